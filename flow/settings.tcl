# FLOORPLAN
set core_utilization 0.52        ;# cells, taps and macros over the core
set core_aspect 1.6              ;# core width over height
set core_margin 1.08             ;# die edge to core on every side, um
set macro_master fakeregfile_128x64
set macro_orientations {MY R0}   ;# west to east, repeated along the row
set macro_order {u_rank.u_state_mem.* u_head.u_shaper_mem.* u_flowq.u_desc_mem_*}
set macro_halo 2.16              ;# keep-out on the macro sides without pins and above the row, um
set channel_track_use 0.5        ;# share of the vertical tracks in and over a pair that the pins may take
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
set strap_width 1.6
set strap_pitch 10.8
set macro_strap_layer M5
set macro_strap_width 0.12
set macro_strap_pitch 2.16

# PLACEMENT
set place_density 0.62
set signal_layers M2-M7
set clock_layers M4-M7
set tap_distance 25
set hold_margin 10               ;# ps
