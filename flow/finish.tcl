source flow/setup.tcl
load_corners {slow fast}
set clock_tree_built 1
read_stage 6_eco

# FINAL DATABASE
write_stage 6_final
write_sdc $layout/6_final.sdc
write_abstract_lef -bloat_occupied_layers $layout/6_final.lef

# PARASITICS
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
write_spef $layout/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $layout/6_final.spef
}

# REPORTS
report_stage 6_final
foreach corner {slow fast} {
  report_checks -path_delay min_max -corner $corner -group_path_count 5 -format full_clock_expanded \
    > $reports/6_final.$corner.rpt
  report_clock_latency -corner $corner > $reports/6_final.latency.$corner.rpt
}
report_clock_skew > $reports/6_final.skew.rpt
report_clock_skew -hold >> $reports/6_final.skew.rpt
report_checks -to [get_pins $root_gates/ENA] -group_path_count 6 -format full_clock_expanded \
  > $reports/6_final.root_gates.rpt
