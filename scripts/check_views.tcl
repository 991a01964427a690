proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "check_views: $name is not set"
  }
  return [string trim $::env($name)]
}

set out [open [setting VIEWS_RESULT] w]

# DESIGN
# OpenSTA's own shell links the netlist against the Liberty alone and has no LEF reader
if {[llength [info commands read_lef]]} {
  foreach lef [setting VIEWS_LEFS] {
    read_lef $lef
  }
}
foreach lib [setting VIEWS_LIBS] {
  read_liberty $lib
}
read_verilog [setting VIEWS_NETLIST]
link_design [setting VIEWS_TOP]

# CONSTRAINTS
# Parasitics come first, as in sign-off, because the committed SDC picks each budget's reference register by
# its clock arrival. They are read again after the SDC, since a load set after them is timed wrongly until then.
read_spef [setting VIEWS_PARASITICS]
set ::clock_tree_built 1
read_sdc [setting VIEWS_SDC]
read_spef [setting VIEWS_PARASITICS]
puts $out "helper [expr {[llength [info commands at_mean_arrival]] ? {loaded} : {absent}}]"

# SLACK
puts $out "setup [sta::time_sta_ui [sta::worst_slack_cmd max]]"
puts $out "hold [sta::time_sta_ui [sta::worst_slack_cmd min]]"

# PORTS
# The worst path from each input and to each output, at both sides, and the cell pins on the port's net; a
# clock's own port starts no data path
proc worst {side direction port} {
  set paths [find_timing_paths -$direction $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set slacks [lmap path $paths {get_property $path slack}]
  return [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend clock_ports [get_full_name $pin]
  }
}
foreach {direction ports} [list from [all_inputs] to [all_outputs]] {
  foreach port $ports {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set setup [worst max $direction $port]
    set hold [worst min $direction $port]
    # OpenSTA takes no port in get_nets -of_objects, and the net of a port bears its name
    set pins [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]
    puts $out "port $name setup $setup hold $hold slew [get_property $port slew_max] pins $pins"
  }
}
foreach name $clock_ports {
  puts $out "clock_port $name slew [get_property [get_ports $name] slew_max]"
}

# REFERENCES
# Clock arrival of the registers that the budgets count from, early and late
if {[info exists ::env(VIEWS_REFERENCES)]} {
  foreach name $::env(VIEWS_REFERENCES) {
    set pin [get_pins $name]
    puts $out "reference $name early [get_property $pin arrival_min_rise] late [get_property $pin arrival_max_rise]"
  }
}

puts $out "done"
close $out
