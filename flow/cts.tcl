source flow/setup.tcl
load_corners {slow fast}
read_stage 3_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO CLOCK PINS
# The tree builder would put the macros on a tree of their own, clocked well before the flops beside them, so
# their clock pins leave the clock nets here and are hung on the register tree once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    dict lappend macro_clocks [[$iterm getNet] getName] $iterm
    $iterm disconnect
  }
}

# TREE
set cts_options {}
hook cts
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_sink_cluster -sink_clustering_max_diameter $clock_sink_diameter {*}$cts_options

# Nets of a gated clock's own tree, reached through buffers and inverters only, and the flops of the whole
# domain, those behind inferred gates too
proc tree_nets {net} {
  set nets {}
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      lappend nets $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set front $next
  }
  return $nets
}

proc domain_flops {net} {
  set flops {}
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
          lappend flops [$inst getName]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master]} {
          lappend next [[$inst findITerm GCLK] getNet]
        }
      }
    }
    set front $next
  }
  return $flops
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  error "cts: net [$net getName] has no driver"
}

proc late_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc mean_arrival {flops} {
  set sum 0.0
  foreach flop $flops {
    set sum [expr {$sum + [late_arrival $flop/CLK]}]
  }
  return [expr {$sum / [llength $flops]}]
}

# Of the tree's nets, the one whose arrival, with the delay through the macro's buffer, comes nearest to the
# domain's flops. Distance counts too, since a long feed wire adds delay that the guess leaves out.
proc feed_distance {net at} {
  set driver [[ord::get_db_block] findInst [lindex [split [driver_pin $net] /] 0]]
  lassign [$driver getLocation] x y
  return [expr {(abs($x - [lindex $at 0]) + abs($y - [lindex $at 1])) / 1000.0}]
}

# The delay from a feed to the macro is modelled as a fixed part and a part for each um between the feed's
# driver and the macro's clock pins, since the feed buffer drives that wire.
proc best_feed {nets at target model {taken {}}} {
  lassign $model fixed per_um
  set best ""
  foreach net $nets {
    if {[llength [lsearch -all -exact $taken $net]] >= $::macro_feed_share} continue
    set far [feed_distance $net $at]
    set cost [expr {abs([late_arrival [driver_pin $net]] + $fixed + $per_um * $far - $target)
      + $::macro_feed_weight * $far}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

# A least-squares line through the measured delays of all macros against their feed distance
proc fit_model {entries} {
  set points {}
  foreach entry $entries {
    lassign $entry buffer feed_buffer inst nets at target
    set feed [[$feed_buffer findITerm A] getNet]
    lappend points [list [feed_distance $feed $at] \
      [expr {[late_arrival [$inst getName]/rclk] - [late_arrival [driver_pin $feed]]}]]
  }
  set count [llength $points]
  set mean_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}]
  set mean_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
  set spread 0.0
  set joint 0.0
  foreach point $points {
    lassign $point x y
    set spread [expr {$spread + ($x - $mean_x) ** 2}]
    set joint [expr {$joint + ($x - $mean_x) * ($y - $mean_y)}]
  }
  set per_um [expr {$spread > 0 ? max(0.0, $joint / $spread) : 0.0}]
  return [list [expr {$mean_y - $per_um * $mean_x}] $per_um]
}

# MACRO CLOCK BUFFERS
# Each macro gets a large buffer of its own beside its clock pins, and a smaller one beside the driver of its
# feed, which keeps the feed net's load and the long wire off the tree. The feed is the net of the gated clock's
# own tree, not behind an inferred gate, that brings the macro nearest to the mean arrival of the domain's flops.
# The delay through the pair is guessed first and measured for a second choice.
proc feed_nets {entries {except ""}} {
  lmap entry $entries {expr {[lindex $entry 0] eq $except ? [continue] : [[[lindex $entry 1] findITerm A] getNet]}}
}

proc place_feed_buffer {feed_buffer feed} {
  set driver [[ord::get_db_block] findInst [lindex [split [driver_pin $feed] /] 0]]
  $feed_buffer setLocation {*}[$driver getLocation]
  $feed_buffer setPlacementStatus PLACED
}

estimate_parasitics -placement
set macro_buffers {}
dict for {net_name iterms} $macro_clocks {
  set root_net [$block findNet $net_name]
  set flops [domain_flops $root_net]
  if {![llength $flops]} {
    error "cts: no flop is clocked from $net_name"
  }
  set nets [tree_nets $root_net]
  set target [mean_arrival $flops]
  foreach inst [lsort -unique [lmap iterm $iterms {$iterm getInst}]] {
    set pins [lmap iterm $iterms {expr {[$iterm getInst] eq $inst ? $iterm : [continue]}}]
    set at [lrange [[lindex $pins 0] getAvgXY] 1 2]
    set feed [best_feed $nets $at $target [list $macro_buffer_delay 0.0] [feed_nets $macro_buffers]]

    set buffer_name "clkbuf_macro_[expr {[llength $macro_buffers] + 1}]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] $buffer_name]
    set feed_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_feed_buffer] ${buffer_name}_feed]
    [$feed_buffer findITerm A] connect $feed
    set drive_net [odb::dbNet_create $block "${buffer_name}_drive"]
    $drive_net setSigType CLOCK
    [$feed_buffer findITerm Y] connect $drive_net
    [$buffer findITerm A] connect $drive_net
    set clock_net [odb::dbNet_create $block "${buffer_name}_clock"]
    $clock_net setSigType CLOCK
    [$buffer findITerm Y] connect $clock_net
    foreach iterm $pins {
      $iterm connect $clock_net
    }
    # Just above the macro row, over the clock pins
    $buffer setLocation [lindex $at 0] [expr {[[$inst getBBox] yMax] + int($macro_halo * $dbu)}]
    $buffer setPlacementStatus PLACED
    place_feed_buffer $feed_buffer $feed
    lappend macro_buffers [list $buffer $feed_buffer $inst $nets $at $target]
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

# Each pass measures the delays, fits the model again and moves the feeds that it would choose otherwise
set moved 0
for {set pass 0} {$pass < $macro_feed_passes} {incr pass} {
  set model [fit_model $macro_buffers]
  puts [format "flow: macro feed delay %.1f ps and %.2f ps a um" {*}$model]
  set changed 0
  foreach entry $macro_buffers {
    lassign $entry buffer feed_buffer inst nets at target
    set feed [[$feed_buffer findITerm A] getNet]
    set better [best_feed $nets $at $target $model [feed_nets $macro_buffers $buffer]]
    if {$better ne $feed} {
      [$feed_buffer findITerm A] disconnect
      [$feed_buffer findITerm A] connect $better
      place_feed_buffer $feed_buffer $better
      incr changed
    }
  }
  detailed_placement
  estimate_parasitics -placement
  incr moved $changed
  if {!$changed} break
}
puts "flow: [llength $macro_buffers] macros hung on the register tree, $moved feeds moved after measuring"

# FEED SIZES
# The tree's levels lie about 40 ps apart, so the nearest feed can still leave a macro 20 ps early. A smaller
# feed buffer drives the long feed wire more slowly: each macro keeps its feed and takes the size of clock
# buffer that brings it nearest its domain's flops, as measured. A size other than the first choice must keep
# the estimated slew at the macro's own buffer 20 ps under the constraints' limit.
source constraints/pifo_sched.grades.sdc
set slew_bound [expr {$clock_slew_limit - $macro_feed_slew_margin}]
set sized {}
foreach entry $macro_buffers {
  lassign $entry buffer feed_buffer inst nets at target
  set best ""
  foreach master $clock_buffers {
    $feed_buffer swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set miss [expr {abs([late_arrival [$inst getName]/rclk] - $target)}]
    if {$master ne $macro_feed_buffer && [get_property [get_pins [$buffer getName]/A] slew_max] > $slew_bound} continue
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $master]
    }
  }
  $feed_buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  dict incr sized [lindex $best 1]
}
detailed_placement
estimate_parasitics -placement
puts "flow: feed buffers by size: $sized"

# REPAIR
# Port budgets follow the tree from here on, so the constraints are read again.
set ::clock_tree_built 1
constrain
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# CLOCK REPORTS
report_clock_skew > $reports/4_cts.skew.rpt
report_clock_skew -hold >> $reports/4_cts.skew.rpt
foreach corner {slow fast} {
  report_clock_latency -clock {clk fab_clk} -corner $corner > $reports/4_cts.latency.$corner.rpt
}
# Each macro's clock against the mean of its domain's flops: late arrivals are the slow corner's, early
# ones the fast corner's
set record [open $reports/4_cts.macro_clocks.rpt w]
puts $record [format "%-30s %10s %10s %10s %10s" macro late flops early flops]
dict for {net_name iterms} $macro_clocks {
  set flops [domain_flops [$block findNet $net_name]]
  foreach inst [lsort -unique [lmap iterm $iterms {[$iterm getInst] getName}]] {
    set line [format "%-30s" $inst]
    foreach side {max min} {
      set sum 0.0
      foreach flop $flops {
        set sum [expr {$sum + [get_property [get_pins $flop/CLK] arrival_${side}_rise]}]
      }
      append line [format " %10.1f %10.1f" [get_property [get_pins $inst/rclk] arrival_${side}_rise] \
        [expr {$sum / [llength $flops]}]]
    }
    puts $record $line
  }
}
close $record

# The root gates' enables are launched at the leaves of the tree and checked at the root
report_checks -to [get_pins $root_gates/ENA] -group_path_count 6 \
  -format full_clock_expanded > $reports/4_cts.root_gates.rpt

report_stage 4_cts
write_stage 4_cts
