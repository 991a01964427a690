source flow/setup.tcl
load_corners slow
read_stage 1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS
# The rails are as wide as the cells' own supply pins and repeat every two rows.
set rail_width 0
foreach pin [[[$db findMaster TAPCELL_ASAP7_75t_L] findMTerm VDD] getMPins] {
  foreach box [$pin getGeometry] {
    if {[[$box getTechLayer] getName] eq [lindex $rail_layers 0]} {
      set rail_width [expr {max($rail_width, double([$box yMax] - [$box yMin]) / $dbu)}]
    }
  }
}
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
if {$rail_width == 0} {
  error "power: the tap cell has no supply pin on [lindex $rail_layers 0]"
}

# CORE GRID
# Supply straps run on the top layer only, and the block's supply pins are those straps, where the chip's grid
# lands. Between two straps of one net there is less than a macro's width, so each macro has both nets above it.
lassign $strap_layers lower_strap upper_strap
define_pdn_grid -name core -voltage_domains CORE -pins $upper_strap
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
}
add_pdn_stripe -grid core -layer $upper_strap -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid core -layers $rail_layers
# A rail meets a strap through a stack of single vias, which leaves the signal layers between them open. Two
# cuts side by side would stand 34 nm apart on V6, where the deck asks 45.
add_pdn_connect -grid core -layers [list [lindex $rail_layers 1] $upper_strap] -max_rows 1 -max_columns 1

# MACRO GRID
# The macros take their supply on M4 bars across their width. Straps on the next layer up cross every bar, and
# bars on the layer below the top straps join them to those.
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE -halo [lrepeat 4 0.5]
add_pdn_stripe -grid macros -layer $macro_strap_layer -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 2}]
add_pdn_stripe -grid macros -layer $lower_strap -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid macros -layers [list M4 $macro_strap_layer]
# The stack's pads on M6 may stand at most 0.64 um tall, so it takes six rows of cuts, not the bar's width
add_pdn_connect -grid macros -layers [list $macro_strap_layer $lower_strap] -cut_pitch {0.34 0.08} -max_rows 6
add_pdn_connect -grid macros -layers $strap_layers -cut_pitch {0.114 0.114}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

report_stage 2_power
write_stage 2_power
