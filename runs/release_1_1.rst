Release 1.1
===========

Release 1.1 is the release of the feeder's new RTL (8ff304c, spans after a rate
violation). It is made level by level from a fresh clone of the project, with a
build folder of its own that started empty. Each level's whole run is made with ``--release``, which holds every
recorded figure to ``runs/signoff.csv`` and allows nothing open.

Build
-----

The clone was taken at 914467a and built with::

    make -j 1 all eco timing-detector_eco ir-sources-check handoff-detector_eco

(exit 0). Every level's routed DEF, the FEC revision's included, is the same byte
for byte as in the clean build of 81cc7ff on which the whole runs of the tops were
made. The clone was then brought to 1c41e6f, which adds the FEC revision's record to
``runs/signoff.csv`` and changes no input of any stage, and each run below was made
there.

Runs
----

The partitions' runs went side by side (``make -j 2 signoff-run-engine
signoff-run-feeder SIGNOFF_FLAGS=--release``); for their first ten minutes the
FEC revision's flat timing and port checks ran beside them in the working copy:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - wall time
     - largest process
   * - engine
     - SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults
     - 1,818 s
     - 10.9 GiB
   * - feeder
     - SIGNOFF PASS feeder: 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults
     - 2,407 s
     - 8.5 GiB
   * - detector (base top)
     - SIGNOFF PASS detector: 30 passed; not applicable: frozen, antenna, rebuilt,
       faults
     - 9,991 s
     - 35.8 GiB
   * - detector_eco (FEC revision)
     - SIGNOFF PASS detector_eco: 31 passed; not applicable: antenna, rebuilt, faults
     - 10,453 s
     - 43.1 GiB

Both partitions' ``record`` check passed 16 of 16 items, each recorded figure within
its bound of the record of c9ca8ca. Excerpt of the engine's log::

   PASS  slack        36 of 36 items passed, 625 s
   PASS  routing      6 of 6 items passed, 1228 s
   PASS  bench        15 of 15 items passed, 1387 s
   PASS  drc          3 of 3 items passed, 1650 s
   PASS  ir           2 of 2 items passed, 1698 s
   PASS  mutants      2 of 2 items passed, 1788 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and of the feeder's::

   PASS  slack        36 of 36 items passed, 1114 s
   PASS  routing      6 of 6 items passed, 1804 s
   PASS  bench        15 of 15 items passed, 776 s
   PASS  drc          3 of 3 items passed, 2223 s
   PASS  ir           2 of 2 items passed, 2182 s
   PASS  mutants      2 of 2 items passed, 2395 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS feeder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures of the two runs: engine setup +23.7 ps at SS, hold +12.3 ps at FF, 50.7 mW,
410,908 um of signal wire; feeder setup +9.0 ps at SS, hold +12.2 ps at FF, 89.5 mW,
701,179 um.

The base top's run followed alone (``make signoff-run-detector SIGNOFF_FLAGS=--release
signoff_after_detector=``, -j 10, 21:51 to 00:38 UTC). Its ``record`` check passed 17
of 17 items. Excerpt of its log::

   PASS  bench        16 of 16 items passed, 381 s
   PASS  mutants      2 of 2 items passed, 695 s
   PASS  lvs          7 of 7 items passed, 3722 s
   PASS  drc          3 of 3 items passed, 4566 s
   PASS  ir           2 of 2 items passed, 7274 s
   PASS  slack        36 of 36 items passed, 7866 s
   PASS  clocks       16 of 16 items passed, 8638 s
   PASS  routing      6 of 6 items passed, 9964 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS detector: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The 15 figures that ``runs/signoff.csv`` holds for the top equal those of this run to the
record's rounding. From its report: setup +0.902 ps at SS (the spine
hop into bank 3), hold +28.0 / +21.8 / +12.3 ps at SS / TT / FF, 315.7 mW, IR drop
1.43% on the worse rail, 907,368 um of signal wire, 0 router violations, 27,073
placed cells. Mutant survivors 8, 15, 21, 26, 103, 105 and 107, the same as in the
record run.

The FEC revision's run followed alone (``make signoff-run-detector_eco
SIGNOFF_FLAGS=--release signoff_after_detector_eco=``, -j 10, 00:38 to 03:32 UTC).
Its ``record`` check passed 18 of 18 items, and the 16 figures that ``runs/signoff.csv``
holds for the revision equal those of this run to the record's rounding. Excerpt of
its log::

   PASS  mutants      2 of 2 items passed, 908 s
   PASS  frozen       7 of 7 items passed, 934 s
   PASS  slack        36 of 36 items passed, 4325 s
   PASS  drc          3 of 3 items passed, 4773 s
   PASS  lvs          7 of 7 items passed, 5112 s
   PASS  ir           2 of 2 items passed, 8778 s
   PASS  routing      6 of 6 items passed, 10415 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS detector_eco: 31 passed; not applicable: antenna, rebuilt, faults

From its report: setup +0.902 ps at SS (the base's spine hop into bank 3), hold
+28.0 / +21.8 / +12.3 ps at SS / TT / FF, 316.0 mW, IR drop 1.43% on the worse rail,
911,824 um of signal wire, 0 router violations, goal ``eco_cells`` 270 (at most 541).
Mutant survivors 8, 15, 21, 26, 103, 105 and 107, as in the base top's run.

Every level's final DEF and GDS in the clone is the same byte for byte as in the clean
build of 81cc7ff (SHA-256, first eight digits): detector d7ccadfa / 323ea84c,
detector_eco 56a13e3a / 8bbf33ab, engine 1547e4dc / 18751108, feeder 9d5fd02c /
fbdb5d1c.

Checks after the runs
---------------------

Run in the clone once the last run had ended (``make flat-timing targets`` and ``make
flat-timing-detector_eco targets-detector_eco eco-partitions slack-detector_eco
eco-ports``, side by side):

* flat timing PASS in both revisions, at SS +7.08 ps setup and +28.03 ps hold, at FF
  +9.61 ps hold (setup +186.43 ps base, +147.86 ps FEC revision);
* targets PASS in both, SLVT 26.4% (base top), 27.6% (FEC revision top), 21.9%
  (feeder), 19.3% (engine);
* ECO PARTITIONS PASS: both GDS place the base's feeder once and engine four times,
  each identical to its own routed GDS;
* slack check of the FEC revision: every mode and corner passes (worst +0.89 ps setup
  at SS, +12.29 ps hold at FF).

The rest of ``make signoff``'s checks were run in the same clone and build in a later
session (``make eco-ports``, then ``make -O -j 2 verify-detector_eco eco-selftest
eco-partitions-selftest targets-selftest``; exit 0, 315 s and 689 s):

* port table of both revisions (setup at SS, hold at FF; the base at its 330 ps budgets,
  the FEC revision at 405 ps): every group positive, the least slack in ``apr_llr``, at +15.11 ps
  setup and +17.60 ps hold in the FEC revision (+37.56 / +28.91 ps in the base);
* equivalence of the FEC revision's routed netlist with the RTL: EQUIVALENT, with the
  partitions as boxes and ``scan_en`` held at 0; its self-test changed one AND2 to an OR2
  and was found NOT-EQUIVALENT, as expected;
* scan flush of the FEC revision: all 12 chains passed; the self-test's cut chain
  (``scan_out[10]``) was caught;
* the ECO self-tests (a clock cell to move, a clock cell changed after routing, 3,496
  cells over the limit of 541, a moved pin, the 330 ps budget on the FEC outputs), the
  partition self-test (another GDS named, an added rectangle) and the target self-tests
  (channels, SLVT share, utilization, clock insertion, a missing input) each failed on
  its planted fault, as each must.

Run time of the base top
------------------------

The base top's ``--release`` run took 9,991 s, against 18,372 s for its ``--record``
run at 8637226 on the clean build of 81cc7ff, with the same layout, the same -j 10
and nothing else started beside either. The two runs' logs give the elapsed time at
which each check ended, and every check that took time ended later in the record run:
placement at 3,146 s against 487 s, crossings at 6,432 s against 553 s, IR at
14,905 s against 7,274 s, routing at 18,325 s against 9,964 s. The memory log of the
record run, read every 30 s, names sign-off's own processes as its two largest
throughout and shows at least 7.9 GB available; no file outside that run's folder
was last changed between 09:40 and 14:25 UTC of that day. The cause of the
difference was not found. It touches no figure: the release run gave the record
run's figures.
