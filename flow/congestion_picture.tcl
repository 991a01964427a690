# The global route's congestion map of a stage, as a table of gcells. The stage is read, routed globally again
# with the flow's layer settings, and the routing-congestion heat map is written out; scripts/congestion_map.py
# draws it. The heat map fills only in GUI mode: openroad -gui with an offscreen display.
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
set stage $::env(FLOW_PICTURE)
read_def $::env(FLOW_LAYOUT)/$stage.def
source flow/settings.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion
set pictures $::env(FLOW_LAYOUT)/pictures
file mkdir $pictures
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $pictures/$stage.congestion.csv
exit
