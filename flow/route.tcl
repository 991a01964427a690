source flow/setup.tcl
load_corners {slow fast}
set clock_tree_built 1
read_stage 5_1_groute

set block [ord::get_db_block]

# FILLERS
# Every gap in the rows is filled before the detailed route, so the router sees the final rows.
filler_placement $filler_cells
check_placement -verbose

# DETAILED ROUTE
global_route -congestion_report_file $reports/5_2_route.congestion.rpt
set route_options {}
hook route
detailed_route -output_drc $reports/5_2_route.drc.rpt -verbose 1 {*}$route_options

# ANTENNAS
# The kit has no antenna rules and no diode cell, so the check has nothing to find; it runs to show that.
set antennas [check_antennas -report_file $reports/5_2_route.antenna.rpt]
puts "flow: 5_2_route $antennas antenna violations"

# The database is written before extraction, which drops the router's patches
write_stage 5_2_route

# PARASITICS
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
write_spef $layout/5_2_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $layout/5_2_route.spef
}
report_stage 5_2_route
