003: scan ports in the early sign-off
=====================================

The first early sign-off on the placed DEF failed two groups::

    FAIL  exceptions   fail paths: 2 of 12 exceptions match no path in any mode: set_false_path at
                       constraints/pifo_sched.func.sdc:65, set_false_path at constraints/pifo_sched.func.sdc:66
    FAIL  constrained  fail input_delay/func: 16 inputs have no set_input_delay: scan_in[0], ...
                       fail output_delay/func: 16 outputs have no set_output_delay: scan_out[0], ...

The functional SDC had cut the scan ports with false paths. With ``scan_en`` at 0 the scan inputs reach no timed
check, so the exceptions matched nothing, and the ports still had no delays.

Fix
---

In functional mode the scan ports now take the budgets of the other ports of their clock (470 and 590 ps on
``clk``, 1,000 ps on ``fab_clk`` for chain 15), and ``signoff/pifo_sched.toml`` gives them a
``[[timing.port]]`` entry for that mode, since the locked limits give the functional ``*`` entry no delays.
The false paths are gone.

After the fix the early run passes every group that it judges::

    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          23 of 23 items passed
    SIGNOFF PARTIAL pifo_sched (not signed off): 5 passed
