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
# Each row takes an end cap at both ends and, as this kit's tap pattern turned out, a tap every three tap
# distances. The outline before them gives their count.
set tap_master [$db findMaster TAPCELL_ASAP7_75t_L]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
  set core_height [expr {sqrt($core_area / $core_aspect)}]
  set core_width [expr {$core_height * $core_aspect}]
  set taps [expr {($core_height / $row_height) * ($core_width / (3 * $tap_distance) + 2)}]
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $core_utilization}]
}
# Rows come in pairs so that both rails end alike at the top
set core_rows [expr {2 * int(ceil($core_height / $row_height / 2))}]
set core_sites [expr {int(ceil($core_width / $site_width))}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site [$site getName]
source $::env(FLOW_PLATFORM)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
puts [format "flow: core %.3f x %.3f um, cells %.1f um2 with %d scan flops, macros %.1f um2, about %.0f taps" \
  $core_width $core_height $cell_area $flops $macro_area $taps]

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

# PINS
# South pins stay east of the macro row, where wires reach the logic without crossing a channel.
set south_start [expr {$row_east + $macro_halo}]
odb::dbDoubleProperty_create $block south_pin_start $south_start
place_ports $south_start

# SCAN FLOPS
source flow/scan_swap.tcl

# RECORD
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {$used / ($core_width * $core_height)}]
puts [format "flow: %.1f%% of the core used by cells with scan flops, taps and macros" [expr {100 * $utilization}]]
set record [open $reports/floorplan.json w]
puts $record [format {{"core_width_um": %.3f, "core_height_um": %.3f, "core_margin_um": %.3f, "utilization": %.3f,
 "aspect": %.3f, "channel_um": %.3f, "macro_halo_um": %.3f, "cell_area_um2": %.1f, "macro_area_um2": %.1f,
 "taps_estimate": %.0f, "macro_row_east_um": %.3f, "floorplan_utilization": %.4f}} $core_width $core_height \
  $core_margin $core_utilization $core_aspect $channel $macro_halo $cell_area $macro_area $taps $row_east $utilization]
close $record

report_stage 1_floorplan
write_stage 1_floorplan
