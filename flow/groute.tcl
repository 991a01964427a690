source flow/setup.tcl
load_corners {slow fast}
set clock_tree_built 1
read_stage 4_cts

# GLOBAL ROUTE
# Any overflow left stops the stage: detailed routing starts only from a clean global route.
global_route -congestion_report_file $reports/5_1_groute.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_groute_before

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/5_1_groute.congestion.rpt
estimate_parasitics -global_routing

report_stage 5_1_groute
write_stage 5_1_groute
