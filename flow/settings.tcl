# FLOORPLAN
# Release 2.0's outline, sized once as at the release 1.0 freeze and never again from a netlist: the folded
# netlist's cells with every flop at its scan flop's size, the ten macros, taps and the spare cells take 65% of
# the core, in a 1.6:1 die of whole sites and row pairs (doc/specification.rst, section "Outline").
set die_width 158.976            ;# um, 2,904 sites and the margins
set die_height 99.360            ;# um, 360 rows and the margins
set die_aspect 1.6
set core_margin 1.08             ;# die edge to core on every side, um
set core_utilization 0.65        ;# cells, taps, spares and macros over the core, at the floorplan
set macro_master fakeregfile_128x64
set macro_orientations {MY R0}   ;# west to east, repeated along the row
set macro_order {u_rank.u_state_mem.* u_head.u_shaper_mem.* u_flowq.u_desc_mem_*}
set macro_halo 2.16              ;# keep-out on the macro sides without pins and above the row, um
set channel_track_use 0.5        ;# share of the vertical tracks in and over a pair that the pins may take
set macro_pin_keepout 0.15       ;# um over the pin column where no via may reach a pin from above
set pin_layers {M4 M5}           ;# horizontal, vertical

# PINS
set pin_sides {
  west  {enq_*}
  east  {deq_*}
  north {ahb_* fab_clk fab_rst_n}
  south {clk rst_n scan_*}
}

# SCAN
set scan_chains 16
set scan_fabric_chains 1         ;# the last chains take the fabric clock's flops
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# POWER GRID
set rail_layers {M1 M2}
set strap_layers {M8 M9}
set strap_width 0.8
set strap_pitch 5.4
set macro_strap_layer M5
set macro_strap_width 0.12
set macro_strap_pitch 2.16

# PLACEMENT
# Budget on rows, not core: the macro row with its channels and halo leaves about 10,980 um2 of rows, which the
# netlist fills to about 64% at synthesis and 70% (850 MHz) to 73% (1 GHz) after optimization. The placer's
# target density leaves the legalizer 7 points over the fullest grade after optimization, and the fit cap stops
# a netlist at the floorplan that leaves optimization less than the 9 points it took at 1 GHz.
set place_density 0.80
set fit_cap 0.71
set signal_layers M2-M7
set clock_layers M4-M7
set tap_distance 25

# SPARES
# One group at each point of a grid over the standard-cell rows, its inputs on the group's own tie cell, placed
# after global placement and kept by dont_touch, for metal-only ECOs
set spare_prefix spare_
set spare_tie TIELOx1_ASAP7_75t_R
set spare_group {
  INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R XOR2xp5_ASAP7_75t_R BUFx2_ASAP7_75t_R
}
set spare_columns 8
set spare_rows 5

# CLOCK TREE
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_sink_cluster 24        ;# clock pins a leaf buffer drives
set clock_sink_diameter 20       ;# um
set clock_slew_aim 0.8           ;# share of the clock slew limit that the tree builder aims at
set macro_clock_pins {rclk wclk}
# Both clock pins of a macro take 50 fF, which only the largest buffer drives within the slew limit
set macro_clock_buffer BUFx24_ASAP7_75t_L
set macro_feed_buffer BUFx12f_ASAP7_75t_L
set macro_buffer_delay 75        ;# ps, first guess of the delay through both at SS
set macro_feed_weight 0.1        ;# ps a um between the clock pins and the driver of the feed
set macro_feed_share 3           ;# feed buffers on one net of the tree
set macro_feed_passes 3          ;# measure and choose again
set macro_feed_slew_margin 20     ;# ps under the clock slew limit, at placement's estimate
set root_gates {u_clkctl.u_gate_*}
# Skew and latest insertion delay at the registers and macros, in ps, at every corner with derates
set clock_targets {
  clk     {skew 40 insertion 300}
  fab_clk {skew 20 insertion 100}
}
set clock_tree_skew 40           ;# ps the tree builder may spend on data paths
set setup_margin 20              ;# ps, at SS, for what the routed wires take
set hold_margin 10               ;# ps, at both corners
# The register files' typical-only view has flat setup and hold times of 50 ps that the 10% derate does not
# reach, so the flow keeps 5 ps of setup and 10 ps of hold more at their inputs than the constraints ask
set macro_setup_uncertainty 40   ;# ps, the constraints' 35 and 5 more
set macro_hold_uncertainty 18    ;# ps, the constraints' 8 and 10 more

# ROUTING
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_SL}

# ECO
set eco_hold_margin 4            ;# ps, on extracted wires
set eco_slew_margin 10           ;# percent of the slew limits
set power_setup_margin 40        ;# ps of setup slack at SS that power recovery leaves on every path
