source flow/setup.tcl
read_stage 2_power

set block [ord::get_db_block]

# FIRST PLACEMENT
# Wire length alone, to give the pins and the scan chains their order
global_placement -skip_io -density $place_density
place_ports [[odb::dbDoubleProperty_find $block south_pin_start] getValue]

# SCAN CHAINS
source flow/scan_stitch.tcl

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# TIMED PLACEMENT
global_placement -timing_driven -skip_initial_place -density $place_density
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose

# CONGESTION
global_route -verbose -congestion_report_file $reports/3_place.congestion.rpt -allow_congestion
estimate_parasitics -placement

report_stage 3_place
write_stage 3_place
