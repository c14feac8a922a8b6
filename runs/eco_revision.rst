FEC revision: whole sign-off run
================================

The FEC revision (FEC revision ECO note) was made by ``make eco`` on the base's routed
top of d18fba5, whose end-to-end run passed sign-off (final DEF SHA-256 dc090115...). Its
routed DEF has SHA-256 f2861c44... and was not changed by anything below. The revision's
whole run is ``signoff run -j 10 --record signoff/detector_eco.toml``, run twice on the
working build:

.. list-table::
   :header-rows: 1

   * - run
     - GDS of the levels
     - verdict
     - wall time, largest process
   * - first (started 11:27)
     - partitions' GDS merged at 05:34, after their whole runs of the day before
     - SIGNOFF FAIL: 29 passed, ``levels`` failed on both partitions ("no run of its
       own has judged this GDS")
     - 8,071 s, 38.5 GiB
   * - second (started 14:26)
     - partitions' GDS merged again without time stamps (engine 18751108..., feeder f5d0f9fe...), their whole runs repeated on them (engine 1,619 s, feeder 2,064 s, both SIGNOFF PASS with 28 checks), the revision's GDS 1100ff53...
     - SIGNOFF PASS detector_eco: 30 passed (``levels`` 2 of 2, ``goals`` 4 of 4 with ``eco_cells`` 273)
     - 7,796 s, 39.7 GiB

What failed on the way
----------------------

* The first whole run failed ``levels``: sign-off accepts a partition only if a whole
  run of its own has judged the same GDS file, and the partitions' GDS had been merged
  again after their runs. The DEFs were the same, but the GDS writer put the time of
  writing into every file, so each merge gave another SHA-256. The merge now writes no
  time stamps (8b28aea), two merges of the engine gave the same file, and the
  partitions' whole runs were repeated on the new files: SIGNOFF PASS engine (28
  checks) and feeder (28 checks). The same fault made the first run's power
  (23.7 mW) and IR drop (0.83%) those of the top's own cells only, since a partition's
  power is counted only from a run that judged its GDS.
* The stage's first run on this base, with the hold-buffer rule of cdb57cd, left four
  a-priori inputs between +0.30 and +7.66 ps of setup at SS, under the stage's 10 ps
  floor; the removal rule was changed before the runs here (FEC revision ECO note, On
  the base of d18fba5).
* On the base of cdb57cd, the first sign-off runs of the quick items were ended by the
  machine running out of memory while other whole runs shared it.

Cells and pins against the 2% limit
-----------------------------------

The limit is 2% of the base top's 26,625 standard cells (sign-off's ``placed_cells`` of
the base's whole run: taps, fill and the five partitions not counted), which is 532.
Sign-off's [frozen] check compares the revision with the base's routed DEF.

.. list-table::
   :header-rows: 1

   * - figure
     - stage (``eco.rpt``)
     - sign-off [frozen], both runs
   * - cells added
     - 10
     - 10
   * - cells moved
     - 263
     - 263
   * - added and moved (goal ``eco_cells``)
     - 273 (1.03%)
     - 273, at most 532: pass
   * - cells resized
     - 30 in place
     - 285 (moved cells whose master changed included)
   * - cells removed
     - 119 (47 run buffers, 72 hold buffers on 35 inputs)
     - 119
   * - nets routed again
     - 674
     - 807
   * - pins moved
     - 198 ``ext_*`` to the north edge (M5, x 597.07 to 710.42 um, 0.5725 um pitch,
       17 of them off the even pitch to clear a strap)
     - ``pins`` and ``pin_order``: 0 changes outside the 198 that ``except`` allows
   * - clock tree, logic, ports, outline
     - clock cells and sinks unchanged, 0 of 314 clock wires moved
     - 0 changes each

Excerpt of the second run's log::

    PASS  frozen       7 of 7 items passed, 609 s
            note: pins: frozen.except allows 198 changes
            note: pin_order: frozen.except allows 198 changes
    PASS  slack        36 of 36 items passed, 4124 s
    PASS  ir           2 of 2 items passed, 5338 s
    PASS  drc          3 of 3 items passed, 6761 s
    PASS  routing      6 of 6 items passed, 7761 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... power_mw=316.45 period_ns=0.741 setup_slack_ns=0.010238 hold_slack_ns=0.007173 ... eco_cells=273
    SIGNOFF PASS detector_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Port slacks: 330 ps in the base, 405 ps in the revision
-------------------------------------------------------

``make eco-ports`` times the FEC-side ports of both layouts in OpenSTA sessions from
their OpenRCX SPEFs (equal to sign-off's), the base with its own SDC (330 ps) and the
revision with the patched one (405 ps). Worst slack of each port group, in ps:

.. list-table::
   :header-rows: 1

   * - group
     - setup at SS, base
     - setup at SS, FEC
     - hold at FF, base
     - hold at FF, FEC
   * - ``apr_due``
     - +230.19
     - +155.17
     - +71.05
     - +71.05
   * - ``apr_due_first``
     - +224.09
     - +149.07
     - +71.65
     - +71.66
   * - ``apr_due_slot``
     - +190.97
     - +115.94
     - +74.86
     - +74.87
   * - ``apr_llr``
     - +29.11
     - +10.24
     - +20.64
     - +12.81
   * - ``apr_valid``
     - +109.97
     - +35.52
     - +30.36
     - +30.06
   * - ``ext_first``
     - +225.42
     - +140.48
     - +73.45
     - +83.07
   * - ``ext_llr``
     - +177.83
     - +134.48
     - +62.33
     - +66.65
   * - ``ext_slot``
     - +218.03
     - +130.44
     - +76.06
     - +75.18
   * - ``ext_valid``
     - +224.29
     - +150.58
     - +77.38
     - +77.86

Every group loses setup slack, because the outside world now takes 75 ps more of each
path. The a-priori inputs lose only 18.9 ps, since the stage took out the hold buffers
that the 330 ps budget had made necessary, down to the stage's 15 ps aim; they lose
7.8 ps of hold for the same reason. The extrinsic outputs lose 43 to 88 ps against the
75 ps: their runs to the north edge are new, with one repeater each.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup at SS, func (worst)
     - +10.24 ps (``apr_llr[51]``)
     - +10.24 ps (``apr_llr[51]``)
   * - hold at FF, func (worst)
     - +7.17 ps (``ring_in_data[14]`` on ``ring_clk``)
     - +7.17 ps (``ring_in_data[14]``)
   * - power
     - 23.7 mW (top's own cells; partitions not counted, see above)
     - 316.5 mW
   * - IR drop
     - 0.83%
     - VDD 1.36% (8.56 mV), VSS 1.43% (9.02 mV)
   * - clock skew, latency at SS
     - 162.0 ps, 438.2 ps
     - 162.0 ps, 438.2 ps

Flat timing across the revision's hierarchy (``make flat-timing-detector_eco``: the
revision's netlist and sign-off SPEF with those of the base's partitions) passes:
setup +6.25 ps at SS (``apr_llr[51]``, whose reference register is taken over all
levels here and over the top alone at sign-off, hence 4 ps less) and hold +7.20 ps at
FF; spine hops at SS, feeder to bank +32.67 ps or more, bank to engine +86.76 ps or
more. ``make targets-detector_eco`` passes (channels, SLVT shares, clock insertion
across levels).

Partitions
----------

``make eco-partitions`` reads both sign-off configurations: each names the same
partition LEF, GDS and Liberty of every corner, with the same SHA-256, beside the
partitions' routed databases and DEFs (engine 1547e4dc..., feeder 2ac543d8...), and
the partitions' cells inside the base's and the revision's top GDS are identical to the
partitions' own GDS (klayout's LayoutDiff, hierarchy, instances and shapes). The base's
whole runs of the partitions therefore stand for the revision. Its self-test plants a
configuration that names the feeder's GDS for the engine and a top GDS whose engine has
one rectangle more, and both fail.

A clean checkout of 72a23a9 (CI trial, CI from a clean checkout) rebuilt the same
files byte for byte: the base top's DEF dc090115... and GDS 4e9e341b..., the
revision's DEF f2861c44... and GDS 1100ff53..., and the partitions' DEFs and GDS files
named above. Every DEF equals the one that the base's end-to-end run signed off (its
GDS files then carried time stamps, so their hashes differ), and the revision is made
from them unchanged.

Equivalence, scan and hand-off
------------------------------

``make verify-detector_eco`` on the working build: the revision's routed netlist is
EQUIVALENT to the base RTL with the partitions as boxes (3 s, its certificate accepted
by the checker), and the self-test's swapped gate (``_14380_`` from AND2x2 to OR2x2)
was found NOT-EQUIVALENT; all 12 scan chains flushed through the revision's netlist
and the partitions' routed netlists, and the self-test's cut chain 0 was caught.

``make handoff-detector_eco`` writes the revision's views (LEF, Liberty at SS, TT and
FF each from a session of its own without ``set_driving_cell``, SPEF, netlist, the SDC
of each mode and the resolved SDC of each mode and corner) into
``build/detector_eco/handoff/``, with a manifest of 15 files, and its check passes (720
pins in the LEF and the DEF; ``clk`` to ``ext_valid`` 584.9 ps at SS, 364.1 ps at FF).

.. image:: images/detector_eco_routed.png

The revision after routing: the extrinsic pins on the east half of the north edge
(top right), the a-priori pins unchanged on the east edge.

.. image:: images/detector_eco_north_east.png

Its north-east corner, x 560 to 712 um and y 300 to 447 um: the runs from the
extrinsic registers to the north edge.

Whole run on the new RTL
------------------------

The sections above are of release 1.0's revision. On the feeder's new RTL (8ff304c,
spans after a rate violation) the revision was made again by ``make eco`` on the clean
base of 81cc7ff (270 of 27,073 cells added or moved). Its whole run,
``signoff run -j 10 --record signoff/detector_eco.toml`` at 914467a on that clean build
(the build of 914467a and of a fresh clone of it are the same byte for byte: every
level's routed DEF), alone on the machine, took 11,124 s with a largest process of
39.9 GiB. Excerpt of its log::

   PASS  bench        16 of 16 items passed, 418 s
   PASS  coverage     3 of 3 items passed, 424 s
   PASS  gatesim      24 of 24 items passed, 524 s
   PASS  mutants      2 of 2 items passed, 860 s
   PASS  frozen       7 of 7 items passed, 885 s
   PASS  grid         7 of 7 items passed, 3553 s
   PASS  slack        36 of 36 items passed, 5993 s
   PASS  lvs          7 of 7 items passed, 6467 s
   PASS  power        4 of 4 items passed, 7256 s
   PASS  clocks       16 of 16 items passed, 7604 s
   PASS  drc          3 of 3 items passed, 7888 s
   PASS  macros       11 of 11 items passed, 8517 s
   PASS  ir           2 of 2 items passed, 9533 s
   PASS  routing      6 of 6 items passed, 11087 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS detector_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures replace the revision's rows of ``runs/signoff.csv`` (1c41e6f):

=========================== ============================== ==============================
figure                      release 1.0's revision         new RTL (914467a)
=========================== ============================== ==============================
setup at SS, func (worst)   +10.24 ps (``apr_llr[51]``)    +0.90 ps (``u_feeder/spine_data[878]``
                                                           to ``g_engine[3].u_bank.out_data[110]``)
hold, func, SS / TT / FF    +7.17 ps at FF                 +28.0 / +21.8 / +12.3 ps
                                                           (``ring_in_data[15]``)
power                       316.5 mW                       316.0 mW
IR drop, VDD / VSS          1.36% / 1.43%                  1.36% / 1.43% (8.56 / 9.02 mV)
cells added or moved        273 (limit 532)                270 (limit 541)
signal wire                 911,544 um                     911,824 um
=========================== ============================== ==============================

The worst setup and hold paths are the base's: the revision moves no cell on them.
At TT and FF the worst setup is on the a-priori inputs (``apr_llr[61]``, +106.6 ps;
``apr_llr[84]``, +151.3 ps). Routing: 0 router violations, 0 opens and 0
shorts over 28,768 signal nets. The mutant check left the same seven survivors as the
base's whole run (fifth record).

After the run, ``make flat-timing-detector_eco targets-detector_eco
slack-detector_eco eco-ports`` on the same build passed: FLAT TIMING PASS (+7.08 ps
setup at SS, +9.61 ps hold at FF), TARGETS PASS (SLVT of the revision's top 27.6%),
every negative slack listed (there is none), and every port above its floor (a-priori
inputs +15.11 ps setup at SS, +17.60 ps hold at FF; extrinsic outputs +142.25 ps and
+57.65 ps).
