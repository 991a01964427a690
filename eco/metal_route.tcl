source flow/setup.tcl
source eco/metal_settings.tcl

# SCRATCH SESSION
# The router moves neighbours and clock trunks even for a small change, so every net whose pins stayed is
# made special, its wires turned into special wires, and only the changed nets are left to route. The
# session reads the DEF, since reading the database this way stopped the router.
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_UNROUTED_DEF)
set block [ord::get_db_block]

set handle [open $::env(METAL_CHANGED)]
set changed {}
foreach name [split [string trim [read $handle]] "\n"] {
  dict set changed $name 1
}
close $handle

# HELD WIRING
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
foreach name [dict keys $changed] {
  if {[$block findNet $name] eq "NULL"} {
    error "metal: no net $name in the scratch session"
  }
}
puts "flow: 6_metal $held nets held as special wiring, [dict size $changed] to route"

# ROUTE
set_routing_layers -signal $metal_layers
global_route -congestion_report_file $reports/6_metal.congestion.rpt
detailed_route -output_drc $reports/6_metal.drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "flow: 6_metal $violations routing violations"
set antennas [check_antennas -report_file $reports/6_metal.antenna.rpt]
puts "flow: 6_metal $antennas antenna violations"

write_def $::env(METAL_ROUTED_DEF)
