End-to-end make signoff
=======================

One ``make signoff`` ran in one go on a clean clone of 48a547c with an empty build
folder, started at 05:33 and measured by ``scripts/peak_memory.py``. It built every
level to GDS (partitions at 4 threads, the top at 8), ran the whole sign-off of the
engine and then the feeder (``-j 6``) while the top was still building, then the top's
(``-j 10``), then flat timing across the hierarchy, the target checks and their
self-test. It exited 0.

.. list-table::
   :header-rows: 1

   * - part
     - verdict
     - wall time
     - largest process
   * - engine whole run (started 05:35)
     - SIGNOFF PASS engine, 27 passed
     - 1,531 s
     - 11.1 GiB
   * - feeder whole run (started 06:01)
     - SIGNOFF PASS feeder, 27 passed
     - 1,901 s
     - 10.3 GiB
   * - top whole run (started 06:32)
     - SIGNOFF PASS detector, 28 passed
     - 7,177 s
     - 37.4 GiB
   * - flat timing, targets, targets self-test
     - FLAT TIMING PASS, TARGETS PASS, every planted fault caught
     - about 6 min
     -
   * - whole ``make signoff``
     - exit 0
     - 11,257 s (3.13 h)
     - 40.1 GiB over its process tree

The machine's own use peaked at 47.2 GiB, since an ECO trial and its quick sign-off
items ran beside the top's whole run; that was closer to the machine's memory than
a release run should go. The top's run is most of the time: the slack and corner
checks reached 3,440 s, DRC on 648 of 3,240 windows and the IR, macro and routing
checks took most of the rest. The partitions' runs overlap the top's build, so the
whole takes about 50 minutes more than the top's run alone.

The partitions' layouts are byte for byte those of f7e0bdb (same SHA-256 of
final.def). The top's final DEF (SHA-256 dc090115...) equals the one that the
working build made from d18fba5.

Figures
-------

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS (ps)
     - hold at FF (ps)
     - power (mW)
     - IR drop VDD / VSS
   * - engine
     - +23.7
     - +12.3
     - 50.7
     - 1.02% / 1.04%
   * - feeder
     - +17.3
     - +11.6
     - 90.0
     - 0.57% / 0.59%
   * - detector
     - +23.6
     - +7.2
     - 316.2
     - 1.36% / 1.43%

Flat timing with the sign-off SPEF of every level read setup +17.06 ps at SS and hold
+7.20 ps at FF in ``func``. Spine hops at SS: feeder to bank 0 to 3 +40.9, +50.8,
+59.9 and +32.7 ps, bank to engine +86.8 ps or more; hold at FF on both hops +82.1 ps
or more. The targets read channels of 9.990 um, SLVT top 26.3%, feeder 20.1%, engine
19.3%, and utilization 66.0% in both partitions. ``runs/signoff.csv`` holds the three
runs' figures as ``--record`` wrote them.

Not checked or not judged
-------------------------

- Sign-off's lock check reads N/A, since the clone has no locked limits beside it;
  ``signoff lock`` passes in the working tree.
- The top's slack is timed with the partitions' timing views; the flat timing above is
  the cross-check.
- DRC ran on the deck's sample of 648 windows, and LVS traced metal to the cells' pins
  (the kit has no LVS deck).
- SRAM timing rests on the kit's single-corner views, and power and IR on the macro
  power of the requirements, so those figures are estimates.
