007: first sign-off of slack and limits on the routed layout
============================================================

The first routed layout went through ``signoff run ... --only slack,electrical,clocks``. Slack and clocks
passed in every mode and corner, and the limits failed on four hold cells::

    FAIL  electrical   11 of 13 items passed, 304 s
            fail slew/func/SS: 4 pins over; worst hold17984/Y 0.3666 ns (at most 0.32), hold17974/Y 0.3578 ns ...
    PASS  slack        36 of 36 items passed, 305 s
    PASS  clocks       16 of 16 items passed, 812 s

Each is an HB1xp67 that hold repair put on a bit of the descriptor write data, which is shared by two macros in
neighbouring channels (10 fF of pins and 6.5 fF of wire). Our own extraction saw the same four, but the ECO
had no repair of limits after its hold repair.

The ECO had also added 1,127 hold cells, nearly all to pad ends that met hold by under the 10 ps margin.
Sign-off's hold slack was 11.0 ps where our extraction read 11.8 ps, so a margin of that size is not needed
on extracted wires.

Fix
---

- The ECO mends slews again after its hold repair, and then repairs hold once more.
- The ECO keeps 4 ps of hold margin, and the stages before routing keep 10 ps.

==============================  ============  ============
Figure                          Before        After
==============================  ============  ============
Setup slack (sign-off, SS)      +37.2 ps      +28.6 ps
Hold slack (sign-off, FF)       +11.0 ps      +8.9 ps
Our extraction, setup / hold    +24.2 / 11.8  +19.8 / 9.1
Pins over their slew limit      4             0
Hold cells added by the ECO     1,127         272
==============================  ============  ============

The clocks reached the registers at a mean of 229 ps (SS) with 40 ps of skew and 20 ps at the ports, and the
slowest clock edge at TT was 25.9 ps (limit 60). The routing was redone between the two runs
(``runs/006-macro-pin-access.rst``), so part of the change in slack comes from there.
