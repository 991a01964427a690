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
# The SDC's slew limits on the clock paths are noted on the way in, by clock. A later call for the same clock
# replaces the earlier one, as in the timer.
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  uplevel 1 [list sdc_set_max_transition {*}$args]
  if {"-clock_path" ni $args} return
  if {"-rise" in $args || "-fall" in $args} {
    error "clock_report: a clock path limit of one edge is not read: set_max_transition $args"
  }
  set words [lsearch -all -inline -not -regexp $args {^-}]
  if {[llength $words] != 2} {
    error "clock_report: unparsed clock path limit: set_max_transition $args"
  }
  lassign $words value clocks
  foreach clock $clocks {
    if {[catch {get_name $clock} name]} {
      foreach named [get_clocks $clock] {
        dict set ::clock_path_limits [get_name $named] $value
      }
    } else {
      dict set ::clock_path_limits $name $value
    }
  }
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
# Every pin from the clock port to the register and macro clock pins is read, buffers, inverters, clock gates
# and any other cell on the way included. The walk stops at the registers and macros, whose every clock pin
# must then have been reached.
proc clock_tree {clock} {
  set sink_cells {}
  foreach cell [all_registers -cells -clock $clock] {
    dict set sink_cells [get_full_name $cell] 1
  }
  set source [get_property $clock sources]
  set pins [dict create [get_full_name $source] $source]
  set kinds [dict create buffer 0 inverter 0 gate 0 other 0]
  set tree_cells {}
  set seen {}
  set front [list [get_nets [[[[ord::get_db_block] findBTerm [get_full_name $source]] getNet] getName]]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [get_full_name $net]]} continue
      dict set seen [get_full_name $net] 1
      foreach pin [get_pins -of_objects $net] {
        dict set pins [get_full_name $pin] $pin
        if {[get_property $pin direction] ne "input"} continue
        set cell [get_cells -of_objects $pin]
        if {[dict exists $sink_cells [get_full_name $cell]] || [dict exists $tree_cells [get_full_name $cell]]} continue
        dict set tree_cells [get_full_name $cell] 1
        set master [get_lib_cells -of_objects $cell]
        if {[get_property $master is_buffer]} {
          dict incr kinds buffer
        } elseif {[get_property $master is_inverter]} {
          dict incr kinds inverter
        } elseif {[get_property $pin is_clock]} {
          dict incr kinds gate
        } else {
          dict incr kinds other
        }
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          dict set pins [get_full_name $output] $output
          set output_net [get_nets -quiet -of_objects $output]
          if {$output_net ni {"" NULL}} {
            lappend next $output_net
          }
        }
      }
    }
    set front $next
  }

  # A macro has clock pins without a register arc (wclk), so sinks count every clock pin of the cell
  set sink_pins 0
  set unread {}
  foreach name [dict keys $sink_cells] {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
      if {![get_property $pin is_clock] || [get_nets -quiet -of_objects $pin] in {"" NULL}} continue
      incr sink_pins
      if {![dict exists $pins [get_full_name $pin]]} {
        lappend unread [get_full_name $pin]
      }
    }
  }
  return [list $pins $kinds $sink_pins $unread]
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![get_property $clock is_propagated]} {
    error "clock_report: clock $name is not propagated"
  }
  if {[dict exists $clock_path_limits $name]} {
    puts $out "limit $name [dict get $clock_path_limits $name]"
  } else {
    puts $out "limit $name none"
  }

  lassign [clock_tree $clock] pins kinds sink_pins unread
  set read 0
  set worst 0.0
  set worst_pin ""
  dict for {pin_name pin} $pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= 0 || $slew > 1e9} {
      lappend unread $pin_name
      continue
    }
    incr read
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin_name
    }
  }
  set tree_count [tcl::mathop::+ {*}[dict values $kinds]]
  set expected [expr {$read + [llength $unread]}]
  set line "slew %s read %d of %d sinks %d tree %d buffers %d inverters %d gates %d other %d worst %.2f at %s"
  puts $out [format $line $name $read $expected $sink_pins $tree_count [dict get $kinds buffer] \
    [dict get $kinds inverter] [dict get $kinds gate] [dict get $kinds other] $worst $worst_pin]
  if {[llength $unread]} {
    puts $out [format "unread %s %d such as %s" $name [llength $unread] [lindex $unread 0]]
  }
}

puts $out "done"
close $out
