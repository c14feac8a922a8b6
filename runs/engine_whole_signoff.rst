First whole sign-off run of the engine
======================================

The engine was signed off whole, at ``-j 8``, on the layout that the CI run of
commit 98c08aa built from a clean checkout. It took 15 minutes. The verdict
was FAIL: every check passed or had nothing to judge except gate-level
simulation, and the record, which had not been written; the other FAIL lines
came only from rows in ``signoff/pending`` that nothing failed under any more.
Those rows are gone.

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  gatesim      0 of 14 items passed
    figures: synth_cells=52255 power_mw=50.675 setup_slack_ns=0.023721
             hold_slack_ns=0.012317

================================= =========================================
figure                            value
================================= =========================================
setup slack, func, SS             +23.7 ps
hold slack, func, FF              +12.3 ps
setup slack, shift, SS            +5.84 ns
utilization                       65.96%
power, workload run, SS           50.7 mW
static IR drop, VDD and VSS       0.72% and 0.71% (limit 1.5% per level)
================================= =========================================

Gate-level simulation failed every run from every start state at time 0::

    [0] %Error: apr_due_tracker.sv:88: Assertion failed in detector_tb.dut.u_apr_due

The engine's runs simulate its netlist inside the RTL of the rest of the
block. The top's a-priori tracker checks that at most one launch is seen per
cycle in an ``always_ff`` that is guarded only by its synchronized reset, and
that reset starts random too, so the check reads random state before the reset
has acted. The engine's netlist itself was never reached. The fix is for the
RTL's checks to stay quiet until the reset has been seen, which a register
that itself starts random cannot tell; moving such checks out of the design's
files is the likely way, and it is not done yet.

The IR run was fed over the engine's whole M6 supply pins. The design review
asks for feeding at the crossings of the top's M7 straps, which needs the
top's routed grid; that is listed as an own open item.

Feeder
------

The feeder's whole run on the same CI-built layout took 20 minutes with the
same outcome: every check passed but gate-level simulation and the record.
Setup slack is +17.3 ps (SS), hold +11.6 ps (FF), power 90.0 mW on the
workload run, IR drop 0.55% (VDD) and 0.58% (VSS), utilization 65.99%. Its
gate-level runs fail from the random and all-ones starts on the engine's RTL
check ``engine_lane.sv:351`` (one a-priori tap per cycle), for the same reason
as above.
