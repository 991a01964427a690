# SPARES
# Groups on a grid over the standard-cell rows, placed after global placement and before legalization: in a
# column over the macro row or its keep-out (half a channel beside each macro, where no row runs), the grid's
# rows share the height above the macros and their halo. Each group's
# inputs are on its own tie cell, and every spare and tie is dont_touch, so that repair and the tree leave
# them alone; a metal-only ECO clears it on the spares that it binds.
proc spare_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "spares: [$inst getName] drives nothing"
}

set spare_core [$block getCoreArea]
set spare_dbu [$block getDbUnitsPerMicron]
set spare_macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
set spare_halo [expr {round($macro_halo * $spare_dbu)}]
set spare_side [expr {round([[odb::dbDoubleProperty_find $block macro_keepout_x] getValue] * $spare_dbu)}]
set spare_db [ord::get_db]
set spares 0
set spare_groups 0
for {set column 0} {$column < $spare_columns} {incr column} {
  set x [expr {[$spare_core xMin] + ([$spare_core xMax] - [$spare_core xMin]) * (2 * $column + 1) / (2 * $spare_columns)}]
  set bottom [$spare_core yMin]
  foreach box $spare_macros {
    if {$x >= [$box xMin] - $spare_side && $x <= [$box xMax] + $spare_side} {
      set bottom [expr {max($bottom, [$box yMax] + $spare_halo)}]
    }
  }
  for {set row 0} {$row < $spare_rows} {incr row} {
    set y [expr {$bottom + ([$spare_core yMax] - $bottom) * (2 * $row + 1) / (2 * $spare_rows)}]
    set group $spare_prefix[incr spare_groups]
    set tie [odb::dbInst_create $block [$spare_db findMaster $spare_tie] ${group}_tie]
    set net [odb::dbNet_create $block ${group}_low]
    [spare_driver $tie] connect $net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    set next [expr {$x + [[$tie getMaster] getWidth]}]
    set index 0
    foreach master_name $spare_group {
      set inst [odb::dbInst_create $block [$spare_db findMaster $master_name] ${group}_[incr index]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
      $inst setLocation $next $y
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      set next [expr {$next + [[$inst getMaster] getWidth]}]
      incr spares
    }
    $net setDoNotTouch 1
  }
}
puts "flow: $spares spare gates in $spare_groups groups, each with its tie cell"
