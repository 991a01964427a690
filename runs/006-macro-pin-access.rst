006: detailed-route violations at the macro pins
================================================

The first detailed route of the full layout stopped after five rounds with 256 violations, all on M4 at the pin
columns of two descriptor macros: 94 of metal spacing, 72 of end-of-line spacing, 50 shorts, 35 of end-of-line
keep-out and a few others (the router's lines are in ``tools/log-excerpts.rst``).

Sorted by place, 187 were at ``u_flowq.u_desc_mem_7`` (x = 108) and 64 at ``u_flowq.u_desc_mem_4`` (x = 78).
The global route had put its tightest spot in the same channel (115% of what detailed routing can fill), so we
first took the channels to be too narrow and widened them from 6.4 to 12.1 um (a track share of 0.4 in place
of 0.5). That made it worse: 1,413 violations at four macros, one on each side of channels 2 to 5.

Cause
-----

The markers name the macro's own VDD and VSS on M4, with signal metal ending 13 nm short of them, for example
between net ``_010406_`` and VDD from (50.387, 10.032) to (50.400, 10.080) um.

Each pin is a 24 nm square on the macro's edge, and the macro's M4 supply bars start 48 nm inside the edge.
Where an M5 track happens to cross the pin column, the router reaches the pin with a via from M5, whose M4
enclosure runs past the pin towards the bar. Which macros suffer follows from their x position against the M5
track grid (0.012 + k x 0.048 um), so widening the channels only moved the macros onto other tracks. Where no
track crosses the pins, the router comes in along M4 from the channel, which is clean.

Fix
---

``floorplan.tcl`` puts an M5 blockage over each macro's pin column, 0.15 um deep (the clear strip up to the
macro's M4 obstruction and one M5 track). The router then reaches every pin along M4. With the blockage the
channel goes back to its derived width.

===============================  ===========  ============  ===============  ===============
Figure                           Channel 6.4  Channel 12.1  12.1, blockage   6.4, blockage
===============================  ===========  ============  ===============  ===============
Violations after detailed route  256          1,413         0                0
Tightest global-route spot       115%         113%          113%             116%
WNS / hold at SS, routed         (none)       (none)        +23.9 / -6.8 ps  +31.0 / +8.4 ps
===============================  ===========  ============  ===============  ===============

The two failed routes stopped at extraction, which refuses a layout with shorts, so they have no timing.
