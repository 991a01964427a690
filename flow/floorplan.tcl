source flow/setup.tcl
load_corners slow

# NETLIST
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_verilog $::env(FLOW_NETLIST)
link_design $top
constrain

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[$db findMaster TAPCELL_ASAP7_75t_L] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# AREA
# Flops count at the size of their scan twins, which replace them below, so the outline already holds scan.
set cell_area 0.0
set macro_area 0.0
set macros {}
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    continue
  }
  foreach {plain scan} $scan_flop_map {
    if {[string match ${plain}_* $name]} {
      set master [$db findMaster [string map [list $plain $scan] $name]]
      incr flops
      break
    }
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# OUTLINE
# The die and core come from the settings. A netlist that does not fit them stops the flow below.
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set core_sites [expr {$core_width / $site_width}]
set core_rows [expr {$core_height / $row_height}]
if {abs($core_sites - round($core_sites)) > 1e-6 || abs($core_rows - round($core_rows)) > 1e-6
    || int(round($core_rows)) % 2} {
  error [format "floorplan: a core of %.3f x %.3f um is not whole sites and row pairs" $core_width $core_height]
}
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site [$site getName]
source $::env(FLOW_PLATFORM)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
puts [format "flow: die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2 with %d scan flops, macros %.1f um2" \
  $die_width $die_height $core_width $core_height $cell_area $flops $macro_area]

# MACRO CHANNELS
# Each MY and R0 pair faces its pins into one channel. Their wires leave on the vertical layers above the
# macros' obstructions, in the channel and over the pair, and may take only part of those tracks.
set macro_master_db [$db findMaster $macro_master]
set macro_width [expr {double([$macro_master_db getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master_db getHeight]) / $dbu}]
set macro_pins 0
foreach mterm [$macro_master_db getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    incr macro_pins
  }
}
set tracks_per_um 0.0
set pin_level [[[$db getTech] findLayer [lindex $pin_layers 0]] getRoutingLevel]
set top_level [[[$db getTech] findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "VERTICAL"} continue
  set level [$layer getRoutingLevel]
  if {$level > $pin_level && $level <= $top_level} {
    set tracks_per_um [expr {$tracks_per_um + $dbu / double([$layer getPitch])}]
  }
}
set channel [expr {2 * $macro_pins / ($tracks_per_um * $channel_track_use) - 2 * $macro_width}]
set channel [expr {max($channel, 2 * $macro_halo)}]
set channel [expr {2 * $site_width * ceil($channel / 2 / $site_width)}]
puts [format "flow: %d pins a macro, %.1f vertical tracks a um, channel %.3f um" $macro_pins $tracks_per_um $channel]

# MACRO ROW
set ordered {}
foreach pattern $macro_order {
  set matched {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]] && $inst ni $ordered} {
      lappend matched $inst
    }
  }
  if {![llength $matched]} {
    error "floorplan: no macro matches $pattern"
  }
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $matched] {
    lappend ordered $inst
  }
}
if {[llength $ordered] != [llength $macros]} {
  error "floorplan: [llength $macros] macros, but the order names [llength $ordered]"
}
set x $core_margin
set y $core_margin
set index 0
foreach inst $ordered {
  set orientation [lindex $macro_orientations [expr {$index % [llength $macro_orientations]}]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set x [expr {$x + $macro_width + ($index % 2 == 0 ? $channel : 0)}]
  incr index
}
set row_east [expr {$x + $channel / 2}]
if {$row_east > $core_margin + $core_width} {
  error [format "floorplan: the macro row needs %.1f um of a %.1f um core" [expr {$row_east - $core_margin}] $core_width]
}

# PIN ACCESS
# A via dropped from the layer above straight onto a macro pin leaves its end too close to the macro's own
# supply bars, which start 48 nm inside the edge. A blockage on that layer over the pin column makes the
# router reach every pin along its own layer from the channel.
foreach inst $ordered {
  set box [$inst getBBox]
  set pins_x {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    lappend pins_x [$pin_box xMin] [$pin_box xMax]
    set pin_level [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getRoutingLevel]
  }
  set above [[$db getTech] findRoutingLayer [expr {$pin_level + 1}]]
  set keepout [expr {int($macro_pin_keepout * $dbu)}]
  if {[tcl::mathfunc::min {*}$pins_x] == [$box xMin]} {
    set west [$box xMin]
    set east [expr {$west + $keepout}]
  } else {
    set east [$box xMax]
    set west [expr {$east - $keepout}]
  }
  odb::dbObstruction_create $block $above $west [$box yMin] $east [$box yMax]
}

# ROWS AND TAPS
# The keep-out beside every macro is half a channel, so no row reaches into a channel.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x [expr {$channel / 2}] -halo_width_y $macro_halo

# FIT
# The placer needs the cells, taps and spare cells within the fit cap of the rows left beside the macros, which
# leaves optimization its growth below the placement density (settings, PLACEMENT).
set tap_area 0.0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP} || [string match TAPCELL_* [$master getName]]} {
    set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr taps
  }
}
set spare_area 0.0
foreach master_name [list $spare_tie {*}$spare_group] {
  set master [$db findMaster $master_name]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set spare_area [expr {$spare_area * $spare_columns * $spare_rows}]
set spare_cells [expr {(1 + [llength $spare_group]) * $spare_columns * $spare_rows}]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set row_density [expr {($cell_area + $tap_area + $spare_area) / $row_area}]
puts [format "flow: %d taps, %d spare cells (%.1f um2); cells, taps and spares take %.1f%% of %.1f um2 of rows,\
 fit cap %.0f%%, placement density %.2f" $taps $spare_cells $spare_area [expr {100 * $row_density}] $row_area \
  [expr {100 * $fit_cap}] $place_density]
if {$row_density > $fit_cap} {
  error [format "floorplan: the netlist needs %.1f%% of the rows, over the fit cap of %.0f%%" \
    [expr {100 * $row_density}] [expr {100 * $fit_cap}]]
}

# PINS
# South pins stay east of the macro row, where wires reach the logic without crossing a channel.
set south_start [expr {$row_east + $macro_halo}]
odb::dbDoubleProperty_create $block south_pin_start $south_start
# The keep-out beside the macros, which the spare grid of the placement stage avoids as the rows do
odb::dbDoubleProperty_create $block macro_keepout_x [expr {$channel / 2}]
place_ports $south_start

# SCAN FLOPS
source flow/scan_swap.tcl

# RECORD
# The spare cells are placed after global placement; their area counts here as it will then.
set used $spare_area
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {$used / ($core_width * $core_height)}]
puts [format "flow: %.1f%% of the core used by cells with scan flops, taps, spares and macros" [expr {100 * $utilization}]]
set record [open $reports/floorplan.json w]
puts $record [format {{"die_width_um": %.3f, "die_height_um": %.3f, "core_width_um": %.3f, "core_height_um": %.3f,
 "core_margin_um": %.3f, "utilization": %.3f, "channel_um": %.3f, "macro_halo_um": %.3f, "cell_area_um2": %.1f,
 "macro_area_um2": %.1f, "taps": %d, "spare_cells": %d, "spare_area_um2": %.1f, "row_area_um2": %.1f,
 "row_density": %.4f, "fit_cap": %.3f, "place_density": %.3f, "macro_row_east_um": %.3f,
 "floorplan_utilization": %.4f}} \
  $die_width $die_height $core_width $core_height $core_margin $core_utilization $channel $macro_halo $cell_area \
  $macro_area $taps $spare_cells $spare_area $row_area $row_density $fit_cap $place_density $row_east $utilization]
close $record

report_stage 1_floorplan
write_stage 1_floorplan
