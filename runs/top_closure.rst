Closing the top
===============

The top had a tree built by the tree builder over the whole clock, missed setup
by 50.4 ps after it, and its detailed route did not converge. These runs took it
to a clean detailed route with setup and hold met in the flow. Flow figures are
from the flow's own reports (extracted wires, THREADS=8); sign-off figures are
from ``signoff run --only`` with the timing groups on the same layouts.

Clock
-----

The tree builder reached the partitions' clock pins at 465 to 514 ps and the top's
registers at 711 to 801 ps, through chains of a dozen BUFx12f stages of 45 to 50 ps
each. With 5% derates on both sides of every path between the top and a
partition, that latency cost about 70 ps on each port path.

The clock pin moved to the middle of the south edge and now drives a designed
trunk (floorplan notes, Top clock). Two faults were found on the way:

* Placement estimates price the trunk's 140 um wires on the lower layers, at 75 to
  112 ps a stage, so the first balancing put up to 32 delay cells on a tap and the
  latency rose to 1,050 ps. The arrivals are now read on a global route that keeps
  the trunk on M6 and M7 (about 25 ps a stage after extraction).
* The trunk's cells and nets were named from two counters with one prefix, so a
  cell and a net could share a name. Sign-off's extraction then read a SPEF node
  ``tap_pin_10:24`` as a pin of the cell ``tap_pin_10``, left 16 clock nets without
  parasitics, and timed the trunk some 60 ps too fast. Nets now end in ``_net_N``.

========================== ============== ==============
figure (SS, late)          tree builder   trunk
========================== ============== ==============
partition clock pins       465 to 514 ps  198 to 230 ps
top register groups        711 to 801 ps  470 to 535 ps
spread of the group means  about 130 ps   24 ps
========================== ============== ==============

Routing
-------

The south corridor carries the 1,072 spine bits out of the feeder's south edge.
Each attempt below was judged on its global and detailed route.

=================================================== =================== ====================
layout                                              global overflow     detailed route
=================================================== =================== ====================
banks fenced under each engine's south edge, 36 um  7,000 and more      634 markers (CI)
spine kept to M6 and M7                             515, 3,954 after    396,000 markers,
                                                    repair              M6 shorts
spine kept to M4 to M7                              584, 4,693          90,000 markers in
                                                                        the channel mouths
no bank fences                                      376, 82             10,456 markers under
                                                                        the feeder's SE corner
row raised to 0.72 of the free height               355, 82             15,753 markers, same
                                                                        place
banks fenced along the core's south edge            903, 321            0 markers
=================================================== =================== ====================

The markers sat within 20 um under the feeder's pin edge: with the banks near the
partitions, the spine turned east directly below its pins. With the banks fenced
along the core's south edge, the spine first drops through the corridor and spreads.

Timing
------

The long hop from the feeder to the banks of engines 2 and 3 was the last to fail
(-29.1 ps). The bank-to-engine hops had 104 to 137 ps of setup slack, so the banks
of engines 1 to 3 take a later clock. The a-priori input registers, the
announcement outputs and the extrinsic outputs sit in a fence at the north-east
corner beside their pins.

Whole sign-off run
------------------

The top was signed off whole (``-j 6``, about 110 minutes) on the layout of commit
f7e0bdb, flow setup -4.8 ps and hold +10.6 ps. Setup passed at every corner and
mode. Gate-level simulation, equivalence, the RTL and structure checks,
crossings, power, IR, grid, DRC (648 of 3,240 windows) and LVS passed; their FAIL
lines were pending rows that nothing failed under any more, now removed.

::

    OPEN  slack   fail hold/shift/FF: -0.002202 ns, scan_en to u_ring_reset.stage1/SE
    OPEN  clocks  fail slew/func/TT: 102.63 ps (at most 60), u_apr_fanout.word[113]/CLK; 86 of 4718 pins over
                  fail port_skew/func/FF/clk: 0.038232 ns (at most 0.03705); 21 of 399 port registers over
    OPEN  placement  fail legal: region placement (766): hold buffers inside the north-east fence

The fence fault is fixed in the flow (the finished layout carries no regions) but
not yet judged by sign-off. The slew and port skew come from the long leaf wires
of the a-priori input registers in the north-east strip. The routing, macros and
record results were not read before this record was written.

Fences, shift-mode hold and later bank clocks
---------------------------------------------

Three changes answer that run. The placement fences are dropped before the clock
tree, since they kept the tree's buffers out of the north-east strip; the strip's
registers now arrive within 493.5 to 504.4 ps at SS in the trunk report (493.8 to
561.9 before). After the tree's functional repair the top repairs hold once more
under the shift constraints (10 ps margin), which the functional SDC cannot see with
``scan_en`` held at 0. With only those two changes the flow ended at -19.85 ps
(feeder to the bank of engine 2) and flat timing put the feeder-to-bank hops of
engines 1 to 3 at -0.7, -6.0 and -15.1 ps at SS, with 108 to 171 ps left on the
hops from each bank into its engine; the banks' later clocks went from 15, 35 and
55 ps to 30, 55 and 80 ps.

Layout built at commit 54663ac plus the new offsets (the commit that carries this
record), top at 8 threads, 24.5 minutes from floorplan to GDS:

::

    flow (final.rpt)   cells 25,962, setup +5.84 ps, hold +10.10 ps, global route 5 / 2 overflow,
                       detailed route 0 markers
    flat timing        func SS worst setup +0.98 ps, func FF worst hold +2.42 ps, shift passes;
                       feeder->bank +63.6 to +102.8 ps (SS), bank->engine +57.8 to +176.6 ps (SS),
                       hold on both hops at FF +73.7 ps or more; FLAT TIMING PASS
    targets            channels, SLVT (top 19.7%, feeder 20.1%, engine 19.3%), utilization
                       (66.0% each partition), clock insertion across levels: TARGETS PASS
    sign-off           placement alone: PASS (4 of 4). The whole run of this layout has not
                       been made; a run of the macros check alone was stopped unfinished.

The feeder's whole run on its layout (unchanged by these commits) ended in SIGNOFF
PASS feeder, 27 checks passed (``-j 6``, 28 minutes, recorded in signoff.csv).
