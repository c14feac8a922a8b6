Engine whole sign-off after the check fix
=========================================

The engine was signed off whole again (``-j 6``, ``--record``) after two changes:
the design's assertions now wait until the synchronized reset has been seen low,
and the IR run is fed at the top's M7 crossings (396 points a net, engine 3's
placement, the sparsest of the four). The layout is the one the flow built
before, unchanged. It took 21 minutes.

Every check passed. The two FAIL lines came only from the pending rows for
gate-level simulation and the record, which nothing failed under any more; those
rows are removed, and the figures are in ``runs/signoff.csv``.

::

    PASS  gatesim      14 of 15 items passed   (the 15th: the stale pending row)
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed     (52 of the die's 260 windows)
    PASS  lvs          7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    figures: synth_cells=52255 power_mw=50.675 setup_slack_ns=0.023721
             hold_slack_ns=0.012317 wire_length_um=4.1091e+05

================================= ==============================
figure                            value
================================= ==============================
setup slack, func, SS             +23.7 ps
hold slack, func, FF              +12.3 ps
power (workload, SS)              50.7 mW
IR drop, fed at the M7 crossings  1.05% (0.72% over the whole M6 pins)
================================= ==============================

Gate-level simulation had stopped in every run before, at time 0, on an
assertion of the top's a-priori tracker (simulated as RTL around the engine's
netlist) that read its random start state before the reset synchronizer had
fallen. With the checks waiting for the reset, all fourteen runs (seven tests,
the synthesized and the routed netlist, from random and all-ones starts) pass.
A planted always-false check in the feeder's write queue still fired after reset
in the workload run, so the checks are live once the reset has acted.
