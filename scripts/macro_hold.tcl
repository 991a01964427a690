proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "macro_hold: $name is not set"
  }
  return [string trim $::env($name)]
}

set out [open [setting HOLD_RESULT] w]

# DESIGN
foreach lef [setting HOLD_LEFS] {
  read_lef $lef
}
foreach lib [setting HOLD_LIBS] {
  read_liberty $lib
}
read_def [setting HOLD_DEF]
set ::clock_tree_built 1
read_sdc [setting HOLD_SDC]

# PARASITICS
set parasitics [setting HOLD_PARASITICS]
read_spef $parasitics
set annotation [file rootname [setting HOLD_RESULT]].parasitics.txt
report_parasitic_annotation > $annotation
set handle [open $annotation]
set text [read $handle]
close $handle
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "macro_hold: unparsed parasitic annotation in $annotation"
}
# Outputs that drive no net, such as a spare gate's, count as unannotated drivers but have no wire
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
puts $out "parasitics $parasitics unannotated [expr {$unannotated + $partial - $floating}] of [llength [get_nets *]] nets"

# MACRO PINS
# Every input pin but the clocks. The timer gives one path end for each pin with a hold check, the worst
# of its rise and fall.
set master [setting HOLD_MACRO]
set clock_pins [setting HOLD_CLOCK_PINS]
set macros [get_cells -quiet -hierarchical -filter "ref_name == $master"]
set pins {}
foreach macro $macros {
  puts $out "macro [get_full_name $macro]"
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni $clock_pins} {
      lappend pins $pin
    }
  }
}

set checked {}
if {[llength $pins]} {
  foreach path_end [find_timing_paths -path_delay min -to $pins -group_path_count [llength $pins] \
                      -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    set slack [expr {[sta::time_ui_sta [get_property $path_end slack]] * 1e12}]
    set name [get_full_name $pin]
    if {[dict exists $checked $name] && [lindex [dict get $checked $name] 0] <= $slack} continue
    set clock_pin [get_property $path_end endpoint_clock_pin]
    dict set checked $name [list $slack [get_full_name [get_property $path_end startpoint]] \
      [expr {$clock_pin in {"" NULL} ? "none" : [get_full_name $clock_pin]}]]
  }
}

# A pin without a check is either constant, from a tie cell or the mode's case analysis, or unconstrained
foreach pin $pins {
  set name [get_full_name $pin]
  set macro [get_full_name [get_cells -of_objects $pin]]
  set pin_name [get_property $pin lib_pin_name]
  if {[dict exists $checked $name]} {
    lassign [dict get $checked $name] slack start clock_pin
    puts $out [format "checked %s %s %.3f %s %s" $macro $pin_name $slack $start $clock_pin]
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set driver floating
  if {$net ni {"" NULL}} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set driver other
    if {[llength $drivers] == 1 && ![llength [get_ports -quiet -of_objects $net]]} {
      set cell [get_cells -of_objects [lindex $drivers 0]]
      set driver [expr {[llength [get_pins -quiet -of_objects $cell -filter "direction == input"]] ? "logic" : "tie"}]
    }
  }
  puts $out [format "unchecked %s %s %s %s" $macro $pin_name [sta::pin_sim_logic_value $pin] $driver]
}

puts $out "done"
close $out
