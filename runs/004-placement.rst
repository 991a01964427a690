004: placement with scan, clock gates and crossings
===================================================

This is the first placement of the full netlist that we judge against the plan: the outline from the netlist's
area, the macro row with its channels, scan flops swapped in after the floorplan and stitched into 16 chains
after the first placement, 982 inferred clock gates beside the six root gates, and timing at SS with 5% OCV
(10% on the macros) and the locked 35 ps of setup uncertainty, on ideal clocks.

Figures
-------

==============================  ===========================================
Figure                          Value
==============================  ===========================================
Core                            173.2 x 108.5 um (1.60), die 175.3 x 110.7 um
Used at the floorplan           51.8% (cells with scan flops, taps, macros)
Used after placement            54.0% (design area 10,141 um2)
Cells after placement           50,900, of them 10,279 scan flops
SLVT share                      5.6% of the cells
WNS / TNS at SS                 +66.0 ps / 0
Hold at SS, ideal clocks        +20.8 ps
Global route overflow           0, after 2,593 tracks in the first routes
Equivalence with the RTL        proved, scan_en held at 0
Early sign-off                  PARTIAL, every judged group passes
Crossings on the placed DEF     7 of 7 pass (``--only crossings``)
Layout check                    passes
==============================  ===========================================

The worst path is the plan's insert path, from the head stage's result into the scheduling sorter::

    u_head.result_rank[13]$_DFFE_PP_ -> u_sched.insert[18]$_DFFE_PP_   slack 66.0 ps
    u_head.h0_flow[5]$_DFFE_PP_ -> u_head.backlog_count[2]$_SDFF_PP0_   slack 71.6 ps

The busiest routing layer is M4 at 23% and the tightest area lies in the channel between two descriptor
macros::

    [INFO GRT-9011] Tightest area (62.7, 11.4) (65.0, 13.7) um: 107% of what detailed routing can fill;
                    0.3% of the die is above 100%.

The pictures come from ``make pictures`` (``build/layout/pictures/3_place.png`` and ``3_place.grid.png``).

Not yet checked
---------------

- Clocks are ideal. The root gates, the inferred gates and the macros' clock pins are not balanced yet, and
  hold at the fast corner and in shift mode waits for the clock tree.
- Only the slow corner is loaded in the layout sessions.
- Static IR drop is not analysed in the flow; sign-off measures it on the final layout.
- Routing, DRC and the full sign-off run are later stages.
