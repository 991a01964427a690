proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "clock_report: $name is not set"
  }
  return [string trim $::env($name)]
}

set out [open [setting CLOCK_RESULT] w]

# DESIGN
foreach lef [setting CLOCK_LEFS] {
  read_lef $lef
}
foreach lib [setting CLOCK_LIBS] {
  read_liberty $lib
}
read_def [setting CLOCK_DEF]

# CONSTRAINTS
# The SDC's max transition calls are noted on the way in, to find a limit on the clock paths.
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    lappend ::clock_path_limits $args
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
set ::clock_tree_built 1
read_sdc [setting CLOCK_SDC]

# The timer passes no clock edge through a clock gate whose test enable is held at 1, although the gate is
# then transparent. The tree's arrival does not depend on scan_en, so shift mode is measured with it free.
if {[string match *shift* [file tail [setting CLOCK_SDC]]]} {
  unset_case_analysis [get_ports scan_en]
  puts "clock_report: scan_en left free in shift mode, so the clock passes the gates"
}

# PARASITICS
set parasitics [setting CLOCK_PARASITICS]
if {$parasitics eq "placement"} {
  source [setting CLOCK_PLATFORM]/setRC.tcl
  estimate_parasitics -placement
  puts $out "parasitics $parasitics"
} else {
  read_spef $parasitics
  set annotation [file rootname [setting CLOCK_RESULT]].parasitics.txt
  report_parasitic_annotation > $annotation
  set handle [open $annotation]
  set text [read $handle]
  close $handle
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "clock_report: unparsed parasitic annotation in $annotation"
  }
  puts $out "parasitics $parasitics unannotated [expr {$unannotated + $partial}] of [llength [get_nets *]] nets"
}

# LATENCY
# Insertion is the late arrival of the rising edge at every register and macro clock pin, after its arrival
# at the clock's port, and skew the spread of that arrival, so that the derates do not count as skew.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "clock_report: clock $name has [llength $sources] sources"
  }
  set edge [get_property $sources arrival_max_rise]
  set sinks [all_registers -clock_pins -clock $clock -edge_triggered]
  if {![llength $sinks]} {
    error "clock_report: clock $name reaches no register"
  }
  set late {}
  set unreached {}
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      lappend unreached [get_full_name $pin]
      continue
    }
    lappend late [list [expr {$arrival - $edge}] [get_full_name $pin]]
  }
  if {[llength $unreached]} {
    puts $out [format "unreached %s %d of %d sinks, such as %s" $name [llength $unreached] [llength $sinks] \
      [lindex $unreached 0]]
  }
  if {![llength $late]} continue
  set late [lsort -real -index 0 $late]
  lassign [lindex $late 0] earliest earliest_pin
  lassign [lindex $late end] latest latest_pin
  puts $out [format "clock %s sinks %d earliest %.2f latest %.2f skew %.2f first %s last %s" $name \
    [llength $late] $earliest $latest [expr {$latest - $earliest}] $earliest_pin $latest_pin]
}

# CLOCK SLEW
# Only a limit that the SDC sets on the clock paths is checked here, since sign-off holds every pin to
# Liberty's limits.
proc clock_tree_pins {clock} {
  # A register or macro ends the tree at all its pins, so that a macro's second clock pin leads nowhere
  set sinks {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    dict set sinks [get_full_name [get_cells -of_objects $pin]] 1
  }
  set pins {}
  set seen {}
  set front {}
  foreach source [get_property $clock sources] {
    lappend front [get_nets [[[[ord::get_db_block] findBTerm [get_full_name $source]] getNet] getName]]
  }
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [get_full_name $net]]} continue
      dict set seen [get_full_name $net] 1
      foreach pin [get_pins -of_objects $net] {
        lappend pins $pin
        if {[get_property $pin direction] ne "input"} continue
        if {[dict exists $sinks [get_full_name [get_cells -of_objects $pin]]]} continue
        foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
          lappend pins $output
          set output_net [get_nets -quiet -of_objects $output]
          if {$output_net ni {"" NULL}} {
            lappend next $output_net
          }
        }
      }
    }
    set front $next
  }
  return $pins
}

if {![llength $clock_path_limits]} {
  puts $out "slew_limit none"
}
foreach limit $clock_path_limits {
  set words [lsearch -all -inline -not -regexp $limit {^-}]
  set value [lindex $words 0]
  foreach clock [lindex $words end] {
    if {![llength [get_clocks -quiet [get_name $clock]]]} {
      set clock [get_clocks $clock]
    }
    set worst 0.0
    set worst_pin ""
    foreach pin [clock_tree_pins $clock] {
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    puts $out [format "slew_limit %s limit %s worst %.2f at %s" [get_name $clock] $value $worst $worst_pin]
  }
}

puts $out "done"
close $out
