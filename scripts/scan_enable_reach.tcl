source flow/setup.tcl

# How long scan_en takes to reach the last of the pins that it drives, at SS on the final stage's
# parasitics: the latest arrival over every load of its tree, counted from the port with no input delay.
# Run by make layout-script SCRIPT=scripts/scan_enable_reach.tcl (GRADE=1000 for the 1 GHz grade).
load_corners slow
read_stage 6_final
read_spef $::env(FLOW_LAYOUT)/6_final.spef
unset_case_analysis [get_ports scan_en]
set_input_delay 0 [get_ports scan_en]
set worst 0.0
set pins 0
set kinds {}
# Every input pin in the fan-out of the port, through buffers and inverters
set frontier [list [get_nets -of_objects [get_ports scan_en]]]
set seen {}
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]} {
      set out [get_pins -of_objects $cell -filter "direction == output"]
      set next [get_nets -quiet -of_objects $out]
      if {$next ne "" && ![dict exists $seen [get_full_name $next]]} {
        dict set seen [get_full_name $next] 1
        lappend frontier $next
      }
      continue
    }
    incr pins
    dict incr kinds [regsub {_ASAP7.*} $master {}]
    foreach value [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]] {
      if {$value ne "" && $value ne "INF" && $value > $worst} {
        set worst $value
      }
    }
  }
}
puts "flow: scan_en loads by master: $kinds"
puts [format "flow: scan_en reaches %d pins, the last %.3f ns after the port at SS" $pins [expr {$worst / 1000.0}]]
