005: clock tree with the macros on the register tree
====================================================

This is the first clock tree of the full netlist. Before it we moved the six root gates and their enable flops
from the middle of the die, where placement had put them, to the ``clk`` port on the south edge, and took the
ten macros' clock pins off their nets so that the tree builder would not give them a tree of their own.

Macro clocks
------------

After the tree each macro got a buffer of its own, fed from the input net of the nearest leaf buffer of its
gated clock. The first try gave it the size of that leaf buffer (BUFx4), and the macros were clocked far
behind their flops, because their two clock pins load the buffer with 50 fF::

    clkbuf_leaf_6__010924_/Y (BUFx12f_ASAP7_75t_L)     212.40
    clkbuf_macro_9/Y (BUFx4_ASAP7_75t_L)        107.27  319.67
    u_head.u_shaper_mem.u_macro/rclk              8.52  328.18

The buffer is now a BUFx12f, and ``4_cts.macro_clocks.rpt`` compares each macro with the flops of its leaf.
Feeding the buffer from the leaf driver that is nearest to its own feed gave the same arrivals, so the simpler
choice stays.

==============================  ===================  ===================
Figure (SS, late arrival)       BUFx4                BUFx12f
==============================  ===================  ===================
Shaper macro, its leaf's flops  328 / 254 ps         275 / 254 ps
Macros after their flops        75 to 90 ps          15 to 22 ps
WNS / hold after repair         +12.2 / +10.0 ps     +21.9 / +10.0 ps
==============================  ===================  ===================

Tree
----

``clk`` reached its 10,193 registers in 225 to 242 ps with 17.5 ps of skew, through 285 buffers, and ``fab_clk``
its 86 in 69 to 72 ps. Hold repair at SS and FF added 1,552 hold cells, nearly all on the macros' inputs, which
ask 50 ps of hold.

The root gates' enables, launched at the leaves and checked at the gates near the root, had 653 to 793 ps to
spare, so the enables need no earlier clock.

Not yet checked
---------------

- The arrivals are estimates of placement. Sign-off measured them on the routed layout
  (``runs/007-quick-signoff.rst``).
- The tree was built without a bound on skew. ``runs/008-skew-bound.rst`` compares two bounds.
