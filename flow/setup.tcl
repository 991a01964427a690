source flow/settings.tcl

set top $::env(FLOW_TOP)
set layout $::env(FLOW_LAYOUT)
set reports $layout/reports
file mkdir $reports

# Placement times the slow corner alone. From the clock tree on, a stage loads the slow and the fast corner
# together, so that one repair sees setup and hold at both.
proc load_corners {names} {
  if {[llength $names] > 1} {
    define_corners {*}$names
  }
  foreach name $names {
    foreach lib $::env(FLOW_[string toupper $name]_LIBS) {
      if {[llength $names] > 1} {
        read_liberty -corner $name $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

# Only the cells of the libraries read here; the list also names those of other corners and flavours
proc dont_use_cells {} {
  set handle [open $::env(FLOW_DONT_USE)]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  set cells {}
  foreach name $names {
    lappend cells {*}[get_lib_cells -quiet */$name]
  }
  return $cells
}

# Constraints, wire values and the dont-use list of every stage after the netlist is in
proc constrain {} {
  read_sdc $::env(FLOW_SDC)
  # Layout leaves scan enable free, so that repair builds its tree and sees the shift paths; the modes of
  # sign-off hold it by case analysis.
  unset_case_analysis [get_ports scan_en]
  # The register files have only a typical view, so their inputs get more margin than the flow's own
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin $::macro_clock_pins {
      set_clock_uncertainty -setup $::macro_setup_uncertainty [get_pins [$inst getName]/$pin]
      set_clock_uncertainty -hold $::macro_hold_uncertainty [get_pins [$inst getName]/$pin]
    }
  }
  source $::env(FLOW_PLATFORM)/setRC.tcl
  # The platform prices clock wires at a mean of all layers; the tree is routed on the upper ones
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use [dont_use_cells]
  hook timing
}

# A hook of the layout tool's own, where the tool set has one for this point of the flow
proc hook {point} {
  set script $::env(FLOW_HOOK_DIR)/$point.tcl
  if {[file exists $script]} {
    uplevel #0 [list source $script]
  }
}

proc read_stage {name} {
  read_db $::layout/$name.odb
  constrain
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc write_stage {name} {
  # Cells added since the grid was built take their supplies here
  global_connect
  write_db $::layout/$name.odb
  write_def $::layout/$name.def
  write_verilog $::layout/$name.v
}

proc report_stage {name} {
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    > $::reports/$name.setup.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $::reports/$name.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/$name.electrical.rpt
  report_design_area > $::reports/$name.area.rpt
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    dict incr counts [lindex [split [$master getName] _] end]
  }
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
  puts [format "flow: %s %d cells, %s, SLVT %.1f%%" $name $cells $counts [expr {100.0 * $slvt / $cells}]]
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts [format "flow: %s wns %.1f ps tns %.1f ps hold %.1f ps" $name [sta::time_sta_ui $wns] \
    [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
}

proc place_ports {south_start} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set south_end [expr {double([$die xMax]) / $dbu - 2 * $::core_margin}]
  set ports {}
  foreach {side patterns} $::pin_sides {
    set names {}
    foreach pattern $patterns {
      foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]] && [$bterm getName] ni $ports} {
          lappend names [$bterm getName]
        }
      }
    }
    if {![llength $names]} {
      error "pins: no port for the $side side"
    }
    lappend ports {*}$names
    set edge [dict get {west left east right north top south bottom} $side]
    if {$side eq "south"} {
      set edge [format "bottom:%.3f-%.3f" $south_start $south_end]
    } else {
      set edge "$edge:*"
    }
    set_io_pin_constraint -pin_names $names -region $edge
  }
  set signals [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm}}]
  if {[llength $ports] != [llength $signals]} {
    error "pins: [expr {[llength $signals] - [llength $ports]}] ports have no side"
  }
  place_pins -hor_layers [lindex $::pin_layers 0] -ver_layers [lindex $::pin_layers 1] -corner_avoidance 2 \
    -min_distance 0.2
}
