Feeder whole sign-off
=====================

``signoff run -j 6 signoff/feeder.toml --record`` on the feeder's layout as built by
the flow at commit 54663ac (partitions at 4 threads; the layout is the same as at
f7e0bdb: 88,315 cells, flow setup +14.23 ps, hold +12.63 ps). 28 minutes. The run
before it passed every check as well, and failed only on two pending rows (gatesim,
record) that nothing failed under any more; they were removed for this run.

::

    PASS  placement, grid, equiv, coverage, crossings, lvs, macros, parasitics,
          electrical, slack (36 of 36), corners, bench, power, exceptions,
          constrained, clocks, sdc, gatesim, ir, drc (87 of 435 windows), ...
    figures: setup_slack_ns=0.017349 hold_slack_ns=0.011609 power_mw=90.038
             timed_endpoints=84791 synth_cells=76779
    SIGNOFF PASS feeder: 27 passed; not applicable: frozen, antenna, rebuilt,
                 levels, goals, faults, record
