source flow/setup.tcl
load_corners slow
read_stage 2_power

set block [ord::get_db_block]

# FIRST PLACEMENT
# Wire length alone, to give the pins and the scan chains their order
global_placement -skip_io -density $place_density
place_ports [[odb::dbDoubleProperty_find $block south_pin_start] getValue]

# SCAN CHAINS
source flow/scan_stitch.tcl

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# TIMED PLACEMENT
global_placement -timing_driven -skip_initial_place -density $place_density

# SPARE CELLS
source flow/spares.tcl

# ROOT GATES
# Each root gate and the flop that drives its enable go to the clock port, where the tree starts, one pair a
# row. The legalizer then finds them sites nearby.
proc enable_flop {gate} {
  set iterm [$gate findITerm ENA]
  for {set depth 0} {$depth < 4} {incr depth} {
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} break
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
    set iterm [$inst findITerm A]
  }
  error "place: no flop drives the enable of [$gate getName]"
}

set x [[[$block findBTerm clk] getBBox] xMin]
set y [[$block getCoreArea] yMin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set root_cells {}
foreach cell [get_cells $root_gates] {
  set gate [$block findInst [get_full_name $cell]]
  set flop [enable_flop $gate]
  $gate setLocation $x $y
  $flop setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
  lappend root_cells $gate $flop
  incr y $row_height
}
puts "flow: [expr {[llength $root_cells] / 2}] root gates with their enable flops at the clock port"

# REPAIR
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose
foreach inst $root_cells {
  $inst setPlacementStatus FIRM
}

# CONGESTION
global_route -verbose -congestion_report_file $reports/3_place.congestion.rpt -allow_congestion
estimate_parasitics -placement

report_stage 3_place
write_stage 3_place
