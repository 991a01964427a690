source flow/setup.tcl
source eco/settings.tcl
load_corners {slow fast}
set clock_tree_built 1
read_db $::env(ECO_START)
constrain
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc state_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  foreach pattern $::patch_state_masters {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  return 0
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# FROZEN LAYOUT
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
report_stage 6_frozen

set frozen {}
foreach inst [$block getInsts] {
  dict set frozen [$inst getName] [$inst getPlacementStatus]
}
# Nets whose pins change lose their wires and are routed again
set touched {}

# FILLERS
# Taken out for the new cells, and put back under their names wherever the new cells leave them room
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental

# CONES
# The patched netlist's cones of the changed registers, cell by cell, with each input's source
set handle [open $::env(ECO_CONES)]
set lines [split [string trim [read $handle]] "\n"]
close $handle

set created {}
set sources {}
set count 0
foreach line $lines {
  if {[lindex $line 0] ne "cell"} continue
  lassign $line kind name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master $patch_prefix[incr count]]
  dict set created $name $inst
}

proc source_net {source} {
  global block created sources patch_prefix touched
  if {[dict exists $sources $source]} {
    return [dict get $sources $source]
  }
  switch [lindex $source 0] {
    cell {
      set inst [dict get $created [lindex $source 1]]
      set net [odb::dbNet_create $block ${patch_prefix}net[dict size $sources]]
      [$inst findITerm [lindex $source 2]] connect $net
    }
    pin {
      set inst [$block findInst [lindex $source 1]]
      if {$inst eq "NULL"} {
        error "eco: the layout has no [lindex $source 1], a source of the cones"
      }
      set iterm [$inst findITerm [lindex $source 2]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${patch_prefix}net[dict size $sources]]
        $iterm connect $net
      }
    }
    port {
      # An input port's net feeds only its port buffer, so the cones take the buffer's output
      set net [[$block findBTerm [lindex $source 1]] getNet]
      set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $sinks] == 1 && [string match BUF* [[[lindex $sinks 0] getInst] getMaster] getName]]} {
        set net [[driver_of_inst [[lindex $sinks 0] getInst]] getNet]
      }
    }
  }
  dict set sources $source $net
  dict set touched [$net getName] 1
  return $net
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: [$inst getName] drives nothing"
}

set swept_nets {}
foreach line $lines {
  switch [lindex $line 0] {
    cell {
      lassign $line kind name master_name inputs
      set inst [dict get $created $name]
      foreach {pin source} $inputs {
        [$inst findITerm $pin] connect [source_net $source]
      }
    }
    register {
      lassign $line kind name pin source
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![state_cell $inst]} {
        error "eco: the layout has no register $name"
      }
      set iterm [$inst findITerm $pin]
      lappend swept_nets [[$iterm getNet] getName]
      $iterm disconnect
      $iterm connect [source_net $source]
    }
  }
}
puts "flow: 6_eco patch of [dict size $created] cells into [llength [lmap line $lines {expr {[lindex $line 0] eq "register" ? 1 : [continue]}}]] registers"

# SWEEP
# Gates of the old cones that now drive nothing go, and the nets that fed them lose a pin
set swept {}
while {[llength $swept_nets]} {
  set net [$block findNet [lindex $swept_nets 0]]
  set swept_nets [lrange $swept_nets 1 end]
  if {$net eq "NULL"} continue
  if {[loads $net] > 0} {
    dict set touched [$net getName] 1
    continue
  }
  set iterm [driver $net]
  if {$iterm ne "NULL"} {
    set inst [$iterm getInst]
    if {[state_cell $inst] || [$inst isDoNotTouch] || ![dict exists $frozen [$inst getName]]} {
      dict set touched [$net getName] 1
      continue
    }
    set busy 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne $net && [loads [$output getNet]] > 0} {
        set busy 1
      }
    }
    if {$busy} {
      dict set touched [$net getName] 1
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend swept_nets [[$input getNet] getName]
      }
    }
    lappend swept [$inst getName]
    odb::dbInst_destroy $inst
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
set handle [open [file join $layout 6_eco.swept.txt] w]
puts $handle [join [lsort $swept] "\n"]
close $handle
puts "flow: 6_eco [llength $swept] cells swept"

# PLACEMENT OF THE PATCH
# Each new cell starts at the mean of the pins that it connects to, and the legalizer moves only new cells
proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set placed {}
foreach pass {1 2 3 4 5 6} {
  dict for {name inst} $created {
    set sum_x 0
    set sum_y 0
    set pins 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[dict exists $frozen [$other_inst getName]] || [dict exists $placed [$other_inst getName]]} {
          lassign [pin_centre $other] x y
          incr sum_x $x
          incr sum_y $y
          incr pins
        }
      }
    }
    if {$pins} {
      $inst setLocation [expr {$sum_x / $pins}] [expr {$sum_y / $pins}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
if {[dict size $placed] != [dict size $created]} {
  error "eco: [expr {[dict size $created] - [dict size $placed]}] new cells have no placed neighbour"
}

# SPARES
# Groups on a grid over the standard-cell rows: in a column over the macros, the rows share the height above
# them and their halo. Each group's inputs are on its own tie cell.
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
set halo [expr {round($macro_halo * $dbu)}]
set spares 0
set groups 0
for {set column 0} {$column < $spare_columns} {incr column} {
  set x [expr {[$core xMin] + ([$core xMax] - [$core xMin]) * (2 * $column + 1) / (2 * $spare_columns)}]
  set bottom [$core yMin]
  foreach box $macros {
    if {$x >= [$box xMin] - $halo && $x <= [$box xMax] + $halo} {
      set bottom [expr {max($bottom, [$box yMax] + $halo)}]
    }
  }
  for {set row 0} {$row < $spare_rows} {incr row} {
    set y [expr {$bottom + ([$core yMax] - $bottom) * (2 * $row + 1) / (2 * $spare_rows)}]
    set group $spare_prefix[incr groups]
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${group}_tie]
    set net [odb::dbNet_create $block ${group}_low]
    [driver_of_inst $tie] connect $net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set gates [list $tie]
    set index 0
    set next [expr {$x + [[$tie getMaster] getWidth]}]
    foreach master_name $spare_group {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] ${group}_[incr index]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
      $inst setLocation $next $y
      $inst setPlacementStatus PLACED
      set next [expr {$next + [[$inst getMaster] getWidth]}]
      lappend gates $inst
      incr spares
    }
    foreach inst $gates {
      dict set created [$inst getName] $inst
      dict set touched [$net getName] 1
    }
  }
}
puts "flow: 6_eco $spares spare gates in $groups groups"

# LEGALIZATION
# Frozen cells are locked while the legalizer runs, since it may move legal cells to make room
proc legalize {} {
  global block frozen
  foreach inst [$block getInsts] {
    if {[dict exists $frozen [$inst getName]] && [$inst getPlacementStatus] ne "FIXED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $frozen [$inst getName]]} {
      $inst setPlacementStatus [dict get $frozen [$inst getName]]
    }
  }
  check_placement -verbose
}
legalize

# TIMING OF THE PATCH
# Repair sizes only the new cells, so every frozen cell keeps its master; it may add buffers on any net, such
# as a scan path whose flop now drives the patch too
foreach inst [$block getInsts] {
  if {[dict exists $frozen [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach name [dict keys $created] {
  if {[string match $spare_prefix* $name]} {
    [$block findInst $name] setDoNotTouch 1
  }
}
# Nets that kept their pins keep the frozen layout's parasitics, and the rest are estimated
report_stage 6_eco_placed
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
legalize
foreach inst [$block getInsts] {
  if {[dict exists $frozen [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# FILLERS BACK
set boxes {}
foreach inst [$block getInsts] {
  if {![dict exists $frozen [$inst getName]]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
}
set displaced {}
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [$db findMaster $master_name]
  set x2 [expr {$x + [$master getWidth]}]
  set y2 [expr {$y + [$master getHeight]}]
  set clear 1
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x < $bx2 && $x2 > $bx1 && $y < $by2 && $y2 > $by1} {
      set clear 0
      break
    }
  }
  if {!$clear} {
    lappend displaced $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
filler_placement -prefix $eco_filler_prefix $filler_cells
check_placement -verbose
set handle [open [file join $layout 6_eco.displaced.txt] w]
puts $handle [join [lsort $displaced] "\n"]
close $handle
puts "flow: 6_eco [llength $displaced] fillers displaced by the patch and the spares"

# ROUTE AGAIN
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "flow: 6_eco [dict size $touched] nets with changed pins, $rerouted of them lose their wires"
global_route -end_incremental -congestion_report_file $reports/6_eco.congestion.rpt
set route_options {}
hook route
detailed_route -output_drc $reports/6_eco.drc.rpt -verbose 1 {*}$route_options
set antennas [check_antennas -report_file $reports/6_eco.antenna.rpt]
puts "flow: 6_eco $antennas antenna violations"

write_stage 6_eco
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
write_spef $layout/6_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $layout/6_eco.spef
}
report_stage 6_eco
