proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "idle_ratio: $name is not set"
  }
  return [string trim $::env($name)]
}

# DESIGN
foreach lef [setting POWER_LEFS] {
  read_lef $lef
}
foreach lib [setting POWER_LIBS] {
  read_liberty $lib
}
read_def [setting POWER_DEF]
set ::clock_tree_built 1
read_sdc [setting POWER_SDC]

# CLOCK
set clock [get_clocks -quiet [setting POWER_CLOCK]]
if {[llength $clock] == 1} {
  puts "CLOCK BEGIN"
  puts "period [get_property $clock period] scale [sta::unit_scale time]"
  puts "CLOCK END"
}

# PARASITICS
set parasitics [setting POWER_PARASITICS]
if {$parasitics eq "placement"} {
  source [setting POWER_PLATFORM]/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $parasitics
  puts "PARASITICS BEGIN"
  report_parasitic_annotation
  puts "nets [llength [get_nets *]]"
  # Outputs that drive no net, such as a spare gate's, count as unannotated drivers but have no wire
  set floating 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
        incr floating
      }
    }
  }
  puts "floating drivers $floating"
  puts "PARASITICS END"
}

# ACTIVITY
read_vcd -scope [setting POWER_SCOPE] [setting POWER_VCD]
puts "ANNOTATION BEGIN"
report_activity_annotation
puts "ANNOTATION END"

# POWER
puts "POWER BEGIN"
report_power -digits 6
puts "POWER END"
