proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "power_breakdown: $name is not set"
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
# Every clock with its period in seconds and its source ports, so that each register's clock can be traced
puts "CLOCKS BEGIN"
foreach each [all_clocks] {
  set sources [lmap source [get_property $each sources] {get_full_name $source}]
  puts "[get_full_name $each] [get_property $each period] [sta::unit_scale time] [join $sources]"
}
puts "CLOCKS END"

# PARASITICS
read_spef [setting POWER_PARASITICS]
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

# ACTIVITY
read_vcd -scope [setting POWER_SCOPE] [setting POWER_VCD]
puts "ANNOTATION BEGIN"
report_activity_annotation
puts "ANNOTATION END"

# POWER
puts "POWER BEGIN"
report_power -digits 6
puts "POWER END"

# The table goes to a file of its own: one line an instance, and the activity of the pins of the registers,
# clock gates and macros, in transitions per second and the share of time high
set scene [sta::cmd_scene]
set table [open [setting POWER_TABLE] w]
set cells {}
foreach inst [get_cells *] {
  if {[llength [get_lib_cells -quiet -of_objects $inst]] == 1} {
    lappend cells $inst
  }
}
puts $table "INSTANCES BEGIN"
foreach inst $cells {
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  set name [get_full_name $inst]
  puts $table [join [list $name [get_property $inst ref_name] $internal $switching $leakage $total] "\t"]
}
puts $table "INSTANCES END [llength $cells]"

# The flops are the edge-triggered registers but the macros. Their data pins and outputs are kept by the pair
# of activity and share of time high that the dump gave them, for the passes below.
set flops {}
set macros {}
foreach inst [all_registers -edge_triggered -cells] {
  set cell [get_lib_cells -of_objects $inst]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    lappend macros $inst
  } else {
    lappend flops $inst
  }
}
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
set held {}
set count 0
puts $table "PINS BEGIN"
foreach group [list $flops $gates $macros] kind {flop gate macro} {
  foreach inst $group {
    foreach pin [get_pins -of_objects $inst] {
      lassign [get_property $pin activity] density duty origin
      set clocked [get_property $pin is_register_clock]
      set direction [get_property $pin direction]
      puts $table [join [list [get_full_name $pin] $kind $direction $clocked $density $duty $origin] "\t"]
      incr count
      if {$kind eq "flop" && !$clocked} {
        dict lappend held [list $density $duty] $pin
      }
    }
  }
}
puts $table "PINS END $count"

# dump_flops writes the flops' power under the activity set at that point
proc dump_flops {table name flops scene} {
  puts $table "$name BEGIN"
  foreach inst $flops {
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    puts $table [join [list [get_full_name $inst] $internal $switching $leakage] "\t"]
  }
  puts $table "$name END [llength $flops]"
}

# CONTROL
# The same pins set again to the activity and share that the dump gave them, as read back at the precision
# that the tool prints (five digits of the activity, three of the share): the flops' power must come out as in
# the table above, or the pass below is not measuring what it claims
set period [expr {[get_property $clock period] * [sta::unit_scale time]}]
set pins 0
dict for {pair list} $held {
  lassign $pair density duty
  set_power_activity -pins $list -activity [expr {$density * $period}] -duty $duty -clock [setting POWER_CLOCK]
  incr pins [llength $list]
}
dump_flops $table CONTROL $flops $scene

# CLOCK ONLY
# Every data pin and output of the flops held still at its own share of time high, so that their internal power
# is what the clock alone draws in the states that the dump gives them
set shares {}
dict for {pair list} $held {
  dict lappend shares [lindex $pair 1] {*}$list
}
dict for {duty list} $shares {
  set_power_activity -pins $list -activity 0 -duty $duty
}
dump_flops $table CLOCKONLY $flops $scene
puts $table "HELD $pins"
close $table
