015: frozen outline, clock slew limit, macro clock feeds
========================================================

The closure review asked for the die to be the 1.6:1 outline, fixed once, and for a clock slew limit that
the tree meets at SS. Both changed the floorplan and the tree, so the layout was built again from synthesis
on the same netlist (46,423 cells, identical to run 013's).

Outline
-------

``flow/settings.tcl`` now gives the die (177.120 x 110.700 um, 1.600) and the core margin, derived in the
specification's floorplan section. The floorplan no longer sizes anything: it checks that the core is whole
sites and row pairs, places the macros and taps, and stops if the cells and taps need more of the rows than
the placement density of 62%::

    flow: die 177.120 x 110.700 um, core 174.960 x 108.540 um, cells 6974.3 um2 with 10278 scan flops, macros 2809.0 um2
    flow: 1887 taps, cells and taps take 47.7% of 14727.9 um2 of rows, placement density 0.62
    flow: 51.8% of the core used by cells with scan flops, taps and macros

``scripts/check_layout.py`` holds the placed die to the settings, and ``check-bad-case`` shows it failing a
die two rows taller (``FAIL die: 68.256 x 43.200 um placed, 68.256 x 42.660 um frozen``).

Clock slew
----------

Both SDCs now set ``set_max_transition -clock_path 60``. The first tree built against it, at the clock tree
stage with estimated wires, had 21 pins over 60 ps at SS, all at the macros' clock feeds::

    74.6 clkbuf_macro_1/A BUFx12f_ASAP7_75t_L
    65.8 clkbuf_macro_1/Y BUFx12f_ASAP7_75t_L
    62.6 clkbuf_leaf_5__010920_/A BUFx12f_ASAP7_75t_L

Each macro's two clock pins take 50 fF, which a BUFx12f drives at 65 ps, and six of the ten macro buffers
hung on one net of the tree (``clknet_3_1__f__010920_``) over wires of up to 68 um, which slowed that net
and the six leaf buffers on it. The fixes were tried at the clock tree stage, one at a time:

======================================================  ===============  ==============================
Macro clock feed                                        worst slew (SS)  macros against their flops' mean
======================================================  ===============  ==============================
BUFx12f beside the pins, any number on a net            74.6 ps          -22 to +26 ps
BUFx24 beside the pins, at most two on a net            57.7 ps          -24 to +28 ps
as above, with a BUFx8 beside the feed's driver         53.2 ps          -27 to +24 ps
as above, with a BUFx12f beside the feed's driver       54.0 ps          +3 to +10 ps
======================================================  ===============  ==============================

The last is the flow now (``macro_clock_buffer``, ``macro_feed_buffer`` and ``macro_feed_share`` in the
settings). The buffer beside the feed's driver keeps the long wire and the macro buffer's input off the
tree's own net, and its delay lets the feeds come from the level above the leaves, where they land inside the
flops' arrival range.

Routed result
-------------

The layout of commit 42c5a37, from the own clock report on the final stage and sign-off's quick run
(slack, electrical, clocks):

===================================  ==================  ==================
Figure                               run 013             42c5a37
===================================  ==================  ==================
Die                                  176.1 x 111.2 um    177.12 x 110.70 um
Worst clock slew, SS                 94.1 ps (no limit)  52.8 ps
``clk`` arrival at SS                230.0 to 275.0 ps   238.8 to 262.3 ps
``clk`` skew at SS / TT / FF         45.1 / 37.0 / 35.7  23.5 / 19.2 / 19.8
Macros against the flops (SS)        up to 20 ps after   inside the range
Setup slack, func SS (sign-off)      +61.7 ps            +68.9 ps
Hold slack (sign-off)                +9.5 ps             +9.7 ps
===================================  ==================  ==================

With the skew at 23.5 ps the clock report's target goes back to 40 ps, the value that the specification
derives from the period, and the tree builder's bound (``clock_tree_skew``) stays at 40 ps.

Not checked here
----------------

The trials at the clock tree stage used estimated wires; only the last one was routed. The whole sign-off of
this layout is run 016.
