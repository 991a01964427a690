012: macro clocks fed to match their domain
===========================================

In the layout of ``runs/011-signoff.rst`` the eight descriptor macros were clocked 33 to 39 ps after the flops
they were compared with. All eight buffers hung on one net, driven from (81.8, 47.8) um, while the macros
stand from x = 32 to 108 um::

    clkbuf_macro_1 at 32562 36990 fed by clkbuf_leaf_9__010920_ (BUFx12f_ASAP7_75t_L) at 81756 47790
    clkbuf_macro_8 at 108432 36990 fed by clkbuf_leaf_9__010920_ (BUFx12f_ASAP7_75t_L) at 81756 47790

Most of ``u_flowq``'s registers sit behind inferred clock gates, so its root gate's own tree has few leaves
that drive flops, and the search for the nearest such leaf found the same one for every macro. The long feed
wire made the macros late.

Fix
---

A macro's buffer may hang on any net of its gated clock's own tree, never on one behind an inferred gate,
since that would gate the macro by another enable. ``cts.tcl`` now picks the net whose arrival, with the delay
through the buffer and 0.5 ps for each um of feed, is nearest to the mean arrival of all the domain's flops,
those behind inferred gates included. The delay is guessed at 30 ps, then measured on each buffer, and nine
of the ten buffers moved to a better feed on that second choice.

With the macros on time, the paths into them lost what the late clock had given them, and the routed setup
slack fell to +17.5 ps on a path of ``u_rank``'s pipeline. Repair before routing now aims 20 ps past the
period at SS (``setup_margin``), which brought the routed slack back.

===============================  =================  =================  =================
Figure (SS, late)                Nearest leaf       Matched feed       Matched, margin
===============================  =================  =================  =================
Descriptor macros after flops    +33 to +39 ps      -2 to +16 ps       -2 to +16 ps
Shaper and rank-state macros     +25, +15 ps        +19, +16 ps        +19, +16 ps
Routed WNS / hold (ours)         +60.2 / +9.5 ps    +17.5 / +9.6 ps    +47.9 / +9.4 ps
SLVT share                       6.3%               6.3%               3.9%
===============================  =================  =================  =================

The first column compares each macro with the flops of its leaf, the others with its whole domain.
