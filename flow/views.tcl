source flow/setup.tcl
set views $::env(FLOW_VIEWS)
set work $::env(FLOW_VIEW_WORK)
file mkdir $views $work

switch $::env(FLOW_VIEW) {
  lef {
    read_db $layout/6_final.odb
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$block getDbUnitsPerMicron]

    # ABSTRACT
    # The layout tool closes every layer in use over the whole block, M8 and M9 too, which would keep the
    # chip's router off the block. Above the signal layers only the supply stays: the M9 straps as the supply
    # pins, and the other supply wires (M8 bars over the macros, via landings) as obstructions of their own size.
    write_abstract_lef -bloat_occupied_layers $work/$top.occupied.lef
    set top_level 0
    foreach range [list $signal_layers $clock_layers] {
      set level [[$tech findLayer [lindex [split $range -] end]] getRoutingLevel]
      set top_level [expr {max($top_level, $level)}]
    }

    # Supply pins by layer
    set pin_boxes {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} continue
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict lappend pin_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }

    # Supply wires above the signal layers that no pin covers. Vias are left out, since their metal lies on
    # these wires; the views check holds the abstract to every shape of the DEF.
    set obstructions {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} continue
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia]} continue
          set layer [$wire getTechLayer]
          if {[$layer getRoutingLevel] <= $top_level} continue
          set name [$layer getName]
          set pins [expr {[dict exists $pin_boxes $name] ? [dict get $pin_boxes $name] : {}}]
          set covered 0
          foreach pin $pins {
            lassign $pin x1 y1 x2 y2
            if {$x1 <= [$wire xMin] && $y1 <= [$wire yMin] && [$wire xMax] <= $x2 && [$wire yMax] <= $y2} {
              set covered 1
              break
            }
          }
          if {!$covered} {
            dict lappend obstructions $name [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
          }
        }
      }
    }

    # Obstructions of the layers above the signal layers give way to the supply wires
    set handle [open $work/$top.occupied.lef]
    set lines [split [string trimright [read $handle] "\n"] "\n"]
    close $handle
    set handle [open $views/$top.lef w]
    set within 0
    set keep 1
    foreach line $lines {
      if {[string trim $line] eq "OBS"} {
        set within 1
      } elseif {$within && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
        set keep [expr {[[$tech findLayer $name] getRoutingLevel] <= $top_level}]
      } elseif {$within && [string trim $line] eq "END"} {
        dict for {name boxes} $obstructions {
          puts $handle "    LAYER $name ;"
          foreach box $boxes {
            puts $handle "     RECT  [lmap value $box {expr {double($value) / $dbu}}] ;"
          }
        }
        set within 0
        set keep 1
      }
      if {$keep} {
        puts $handle $line
      }
    }
    close $handle
    set count [tcl::mathop::+ 0 {*}[lmap boxes [dict values $obstructions] {llength $boxes}]]
    puts "flow: abstract $views/$top.lef, $count supply obstructions above the signal layers"
  }

  sdc {
    set mode $::env(FLOW_VIEW_MODE)

    # CONSTRAINTS
    # The committed SDC names each budget's reference register by its clock arrival, so it is read at the slow
    # corner alone and after the extracted parasitics, in the order that sign-off uses.
    load_corners slow
    read_db $layout/6_final.odb
    read_spef $layout/6_final.spef
    set clock_tree_built 1
    read_sdc $::env(FLOW_VIEW_SDC)

    # STANDALONE COPY
    # Every budget is written out as a number with its reference pin, and the file states its own units, since
    # the writer leaves them to the first library read.
    set_cmd_units -time ps -capacitance fF
    write_sdc $work/$top.$mode.written.sdc
    set handle [open $work/$top.$mode.written.sdc]
    set text [read $handle]
    close $handle

    # HELD CLOCK GATES
    # OpenSTA passes no rising edge through an ASAP7 clock gate whose enable or test enable is held at 1, since
    # the gate's rising arc has no condition and the condition of its falling arcs is then true. Shift mode holds
    # every test enable at 1, so the registers behind the gates, and any budget that counts from one of them,
    # would go untimed there. The view leaves those enables free (set_logic_dc). The gates then pass both edges,
    # as they do in the mode, and only their enable checks, which the mode does not need, are added. Budgets
    # keep the reference that the committed constraints chose, because an ungated one would change the credit
    # that each output budget takes for the clock path it shares with the launching register.
    set held {}
    set seen {}
    foreach clock [all_clocks] {
      set front [get_nets -of_objects [get_property $clock sources]]
      while {[llength $front]} {
        set next {}
        foreach net $front {
          foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[dict exists $seen [get_full_name $cell]]} continue
            dict set seen [get_full_name $cell] 1
            set master [get_lib_cells -of_objects $cell]
            set outputs [get_pins -of_objects $cell -filter "direction == output"]
            if {![get_property $master is_buffer] && ![get_property $master is_inverter]} {
              # Registers and macros end the walk. Any other cell that passes the clock on is a gate.
              set outputs [lmap output $outputs {expr {[llength [get_property $output clocks]] ? $output : [continue]}}]
              foreach input [get_pins -of_objects $cell -filter "direction == input"] {
                if {[llength $outputs] && ![get_property $input is_clock] && [sta::pin_sim_logic_value $input] eq "1"} {
                  lappend held [get_full_name $input]
                }
              }
            }
            foreach output $outputs {
              lappend next {*}[get_nets -quiet -of_objects $output]
            }
          }
        }
        set front $next
      }
    }
    foreach pin [lsort $held] {
      append text "set_logic_dc \[get_pins {$pin}\]\n"
    }

    set handle [open $views/$top.$mode.sdc w]
    puts $handle "set_cmd_units -time ps -capacitance fF"
    puts -nonewline $handle $text
    close $handle
    if {[llength $held]} {
      puts "flow: $mode view leaves [llength $held] clock gate enables free that the mode holds at 1"
    }
    puts "flow: $mode constraints of $top in $views/$top.$mode.sdc"
  }

  lib {
    set corner $::env(FLOW_VIEW_CORNER)
    load_corners [dict get {SS slow TT typical FF fast} $corner]
    read_db $layout/6_final.odb

    # CONSTRAINTS
    # The model would count the ports' driving cell into every arc, and that cell is of the slow library, so
    # the view is timed from a copy of the functional constraints without it.
    set handle [open $views/$top.func.sdc]
    set lines [split [read $handle] "\n"]
    close $handle
    set sdc $work/$top.$corner.model.sdc
    set handle [open $sdc w]
    foreach line $lines {
      if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $handle $line
      }
    }
    close $handle
    read_sdc $sdc
    source $::env(FLOW_PLATFORM)/setRC.tcl
    read_spef $layout/6_final.spef

    # TIMING MODEL
    write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
    puts "flow: $corner timing model of $top in $views/${top}_$corner.lib"
  }

  default {
    error "views: no view $::env(FLOW_VIEW)"
  }
}
