Top whole sign-off on the layout of 73b4469
===========================================

The top was signed off whole (``-j 8``, ``--record``, 2 hours 33 minutes) on the
layout that the flow built at commit 73b4469: fences dropped before the clock tree,
shift-mode hold pass, spine banks clocked 30, 55 and 80 ps late. The pending rows of
the top were taken out first, so that every check stood on its own.

::

    PASS  gatesim, equiv, rtl, bench, coverage, mutants, placement, grid, power,
          crossings, macros (11 of 11), parasitics, electrical, corners, lvs, ir,
          constrained, exceptions, sdc, drc (648 of 3,240 windows), routing (6 of 6)
    FAIL  slack   35 of 36: setup/func/SS -2.4 ps, u_feeder/spine_data[776] to
                  g_engine[3].u_bank.out_data[8]; 2 of 11,035 endpoints, 3.4 ps in all
    FAIL  clocks  14 of 16: slew/func/TT and slew/shift/TT 62.6 ps (at most 60),
                  u_ring_node.reply_data[3]/CLK; 17 of 4,718 pins over
    FAIL  levels  1 of 2: build/signoff/engine/report.json says FAIL
    figures: setup_slack_ns=-0.002412 hold_slack_ns=0.0046 power_mw=315.7
             wire_length_um=9.1722e+05
    SIGNOFF FAIL detector: 26 passed; failed: slack, clocks, levels

Compared with the run on the layout of f7e0bdb, shift-mode hold, port skew and the
north-east strip's clock slew (102.6 ps there) now pass, and the macros check,
which had one item open, passes 11 of 11.

Setup on the hop into the last bank
-----------------------------------

The path runs from the feeder's port at the west edge to the spine bank of engine 3,
about 510 um east, through 12 buffers. The flow's own extraction of the same routed
database timed it at +5.84 ps, its worst path; sign-off's extraction at -2.4 ps. In
a session of the project's own with both SPEF files on the same database, the data
path read 4.5 ps slower and the capture clock 3.5 ps earlier under sign-off's, spread
over every stage. Setting the kit's via resistances on the cut layers before the
flow's extraction changed nothing (+5.84 ps again), so the difference is not the
vias, and it was not traced further. The top's routed repair now keeps 15 ps of
setup margin in place of 5 (the routed stage alone, rerun on the same clock tree,
ended at +16.22 ps).

The bank of engine 3 is clocked at 471 ps at SS in the routed layout, against
565 ps in the clock-tree stage's trunk report: that stage's reading puts the long
trunk about 95 ps slower than the routed and extracted wires do, and the feeder's pin
about 27 ps later, so most of the planned 80 ps offset is gone after routing. Only
the routed repair then closes the hop.

Note: the two figures above are of different kinds (a late arrival against the
capture clock of a path report, which carries the early derate), and the 95 ps does
not stand; the like-for-like comparison is in the run record of the clock-tree
estimate.

Clock-pin slew in the ring node
-------------------------------

The ring node's clock gate drives 58 registers in one column 80 um tall. The tree
builder left the gated net without a buffer, and the flow's gated-branch step then
put one BUFx12f ahead of all 58, which gave 62.6 ps at TT. That step now gives such
a net one buffer for each run of at most 20 registers along the column, each at the
centre of its run (three buffers here). No gated net of either partition drives a
register directly, so their layouts are unchanged.

Level reports
-------------

The levels check reads each partition's last whole run. The engine's last run in
``build/signoff/engine`` (the one recorded in engine_signoff_pass) had ended in
SIGNOFF FAIL on two pending rows that nothing failed under any more; the rows were
removed afterwards, but the run was not made again, so the engine had no SIGNOFF
PASS. It is run again on the same layout.

Flat timing read a stale SPEF
-----------------------------

The flat-timing run recorded in top_closure for this layout took the top's SPEF from
sign-off's folder, where it was still the one of the layout of f7e0bdb. Its figures
(+0.98 ps setup, +2.42 ps hold, feeder to bank +63.6 ps or more) are void: the top's
nets that changed were timed on wrong or missing parasitics. Only the count of
unannotated nets (917, under its 2% bar) was checked. Flat timing now fails when a
SPEF names a net, pin or node that the netlist lacks, and its self-test plants such
a SPEF.

The engine again
----------------

The engine's whole run was made again on the same layout (``-j 6``, ``--record``,
about 21 minutes): SIGNOFF PASS engine, 27 checks passed, figures as before
(setup +23.7 ps, hold +12.3 ps, 50.7 mW).

The layout of 861ac55
---------------------

Built with the ring node's gated clock in three runs and 15 ps of routed setup
margin; the partitions' clock-tree stages reran and wrote the same databases, so
their routing was not redone. Top at 8 threads, 17 minutes from floorplan to GDS.

::

    flow (final.rpt)   cells 25,909, setup +8.04 ps (feeder to g_engine[3].u_bank.out_data[61],
                       20 BUFx12f), hold +10.26 ps; global route 5 / 2 overflow; 0 markers
    flat timing        func SS worst setup +1.02 ps (a-priori inputs), func FF worst hold
                       +10.41 ps; feeder->bank +13.7 / +14.3 / +18.1 / +66.4 ps for banks 3 / 1 / 2 / 0,
                       bank->engine +93.5 ps or more (SS); hold on both hops +87.3 ps or more (FF);
                       spef mismatches 0; FLAT TIMING PASS (func mode; the top's SPEF is the
                       flow's, the partitions' are sign-off's)
    flat self-test     planted hop failure, missing SPEF and a SPEF with one net renamed
                       (STA-1650, "there is no net apr_data[0]_stale") all caught
    targets            channels 10 um, SLVT top 22.9% / feeder 20.1% / engine 19.3%,
                       utilization 66.0%, insertion across levels: TARGETS PASS

The routed repair reached +8.04 ps, not the 15 ps asked: the worst hop is already a
chain of BUFx12f in SLVT.

Whole run on the layout of 861ac55
----------------------------------

``-j 10``, ``--record``, 2 hours 33 minutes, started with no pending rows for the top;
the row for its one miss was added afterwards.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 144 s
    PASS  structure    6 of 6 items passed, 145 s
    PASS  equiv        6 of 6 items passed, 152 s
    PASS  design       14 of 14 items passed, 154 s
    PASS  rtl          6 of 6 items passed, 159 s
    PASS  coverage     3 of 3 items passed, 238 s
    PASS  bench        11 of 11 items passed, 239 s
    PASS  gatesim      14 of 14 items passed, 257 s
    PASS  mutants      2 of 2 items passed, 630 s
    PASS  crossings    8 of 8 items passed, 1435 s
    N/A   antenna      the kit has no antenna rules
    PASS  lvs          7 of 7 items passed, 2123 s
    PASS  grid         7 of 7 items passed, 3578 s
    PASS  drc          3 of 3 items passed, 3735 s
    PASS  power        4 of 4 items passed, 4226 s
    PASS  placement    4 of 4 items passed, 5282 s
    PASS  electrical   13 of 13 items passed, 5662 s
    PASS  parasitics   3 of 3 items passed, 5667 s
    FAIL  slack        35 of 36 items passed, 5667 s
            fail setup/func/SS: -0.008137 ns (at least 0), u_feeder/spine_data[829] to g_engine[3].u_bank.out_data
    PASS  corners      11 of 11 items passed, 5667 s
    PASS  macros       11 of 11 items passed, 6780 s
    PASS  clocks       16 of 16 items passed, 7125 s
    PASS  exceptions   3 of 3 items passed, 7125 s
    PASS  constrained  19 of 19 items passed, 7126 s
    PASS  sdc          21 of 21 items passed, 7126 s
    PASS  ir           2 of 2 items passed, 8011 s
    PASS  routing      6 of 6 items passed, 9179 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL detector (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, fa
    figures: setup_slack_ns=-0.008137 hold_slack_ns=0.004241 power_mw=315.74 wire_length_um=9.2029e+05

The one miss is the hop that the flow timed at +8.04 ps. In a session of the
project's own, with the views and sign-off's SS SPEF of this layout, it read
-8.02 ps: each of the 20 buffers is 0.2 to 2 ps slower under sign-off's extraction
(12 ps over the data path) and the capture clock 3.5 ps earlier, so the gap between
the two extractions grows with the number of stages on a wire-heavy path, and
buying margin with more buffers in the flow's repair does not close it. The next
endpoint has +2.89 ps. Ways to close it that were not tried in this run: a later
clock for the bank of engine 3 (the hop from the bank into its engine keeps more
than 90 ps at SS), set in the clock-tree stage so that shift-mode hold is repaired
with it; or a scripted ECO on the routed database that times against sign-off's
SPEF.
