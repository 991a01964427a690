source flow/setup.tcl
load_corners {slow fast}
set clock_tree_built 1
read_stage 5_2_route

set block [ord::get_db_block]

# PARASITICS
proc extract {name} {
  extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
  write_spef $::layout/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::layout/$name.spef
  }
}
extract 6_eco_before
report_stage 6_eco_before

# REPAIR
# Masters and places before the repair tell which nets have pins that moved or changed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $eco_hold_margin
# The smallest hold cells cannot drive a data bus shared by two macros, so slews are mended once more
repair_design -slew_margin $eco_slew_margin
repair_timing -hold -hold_margin $eco_hold_margin

# POWER RECOVERY
# Data paths with slack are downsized and moved to a higher threshold voltage. The clock network, registers and
# hold cells keep their masters, so slew, skew and insertion stay as built; hold is repaired behind it.
set kept [get_cells -quiet -filter "ref_name =~ SDFH* || ref_name =~ ICG* || ref_name =~ DLL*"]
foreach pattern {clkbuf_* hold*} {
  set kept [concat $kept [get_cells -quiet $pattern]]
}
set_dont_touch $kept
repair_timing -recover_power 100 -setup_margin $power_setup_margin
unset_dont_touch $kept
repair_design -slew_margin $eco_slew_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement -verbose

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "flow: 6_eco [dict size $touched] nets routed again"

# ROUTE AGAIN
global_route -end_incremental -congestion_report_file $reports/6_eco.congestion.rpt
set route_options {}
hook route
detailed_route -output_drc $reports/6_eco.drc.rpt -verbose 1 {*}$route_options
filler_placement $filler_cells
check_placement -verbose
set antennas [check_antennas -report_file $reports/6_eco.antenna.rpt]
puts "flow: 6_eco $antennas antenna violations"

write_stage 6_eco
extract 6_eco
report_stage 6_eco
