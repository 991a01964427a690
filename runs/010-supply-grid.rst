010: supply grid of the macros
==============================

After the fixes of ``runs/009-first-signoff.rst`` a run of ``drc,grid,ir,electrical,structure`` passed the
deck, the grid, the limits and the structure, and failed the static drop::

    FAIL  ir           0 of 2 items passed, 1008 s
            fail drop/VDD: 3.8886 % (at most 3), 27.2 mV at u_flowq.u_desc_mem_7.u_macro (112.36, 18.048)
            fail drop/VSS: 42.605 % (at most 3), 298 mV at u_flowq.u_desc_mem_1.u_macro (43.084, 17.664)

Three macros (``u_head.u_shaper_mem``, ``u_flowq.u_desc_mem_1`` and ``_2``) read 0.29 V on VSS, and the other
seven under 17 mV. The power stage had said as much: it had lengthened three straps of the macro grid to join
the rest (``tools/log-excerpts.rst``).

Cause
-----

The M9 straps were 1.6 um wide with one of each net every 10.8 um, which leaves 9.2 um between two straps of
one net, more than a macro's 8.36 um. Those three macros had no VSS strap above them, and ``desc_mem_7`` none
of VDD, so their M8 bars were lengthened past the macro to the next strap and fed the whole macro through the
narrow stack at its end. The README's claim that the pitch put a strap of each net over every macro was wrong.

Fix
---

The straps are now 0.8 um wide every 5.4 um, the same metal at half the pitch. Two straps of one net leave
4.6 um between them, so every macro has both nets above it, and no strap is lengthened. A rail is now fed at
most 2.7 um from a strap of its net. The feed points of ``signoff/pifo_sched.toml`` follow the new straps
(``scripts/power_sources.py``).

==========================  ===================  ===================
Figure                      1.6 um / 10.8 um     0.8 um / 5.4 um
==========================  ===================  ===================
Straps lengthened           3                    0
Drop on VDD                 3.89% (27.2 mV)      under 1.46%
Drop on VSS                 42.6% (298 mV)       1.46% (10.2 mV)
Routed WNS / hold (ours)    +30.9 / +9.7 ps      +60.2 / +9.5 ps
==========================  ===================  ===================

Sign-off reports the worse rail only, so the after column gives that one. The two layouts also differ in the
tree's skew bound (``runs/008-skew-bound.rst``), which is where most of the slack comes from.
