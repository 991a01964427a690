001: crossing exceptions on the first full netlist
==================================================

The first run on the full RTL kept the clock-crossing exceptions of the scratch netlist that the flow was built
on. Their register names matched nothing in the real design, so synthesis dropped them with a warning, and every
path between ``clk`` and ``fab_clk`` was timed at the tightest pair of edges of two unrelated clocks::

    Warning: [SDC-002] constraints/pifo_sched.crossings.sdc:10: get_cells: nothing is named acknowledge_core*
    Note: [FLOW-040] 47141 cells, 10279 of them registers, area 8976.0; the clock of 2500 ps is missed by 128 ps, at fab_clk
    Note: [FLOW-046] the latest path runs from u_csr.response_error$_DFFE_PP_/QN to u_ahb.ahb_hresp$_DFFE_PP_/D

Placement then spent its repair on those paths, and SLVT rose to 14.2% of the cells.

Fix
---

The crossings are now named by the registers that carry them: the fabric's request level and held words
(``u_ahb.request_*``), and the core's acknowledge, ready level and held response (``u_csr.acknowledge``,
``u_csr.core_ready``, ``u_csr.response_*``). Each gets one core period with ``-ignore_clock_latency`` and no
hold check, and only towards the other clock, because ``u_ahb.request_level`` and ``u_csr.core_ready`` are also
read in their own domain, where they keep their normal checks.

============  ==========  ==========
Figure        Before      After
============  ==========  ==========
WNS at SS     -122.6 ps   +72.7 ps
TNS           -4373 ps    0
Cells         51,755      50,553
SLVT share    14.2%       9.6%
============  ==========  ==========

The RTL was still being edited between the two runs, so the cell counts differ a little for that reason too.
