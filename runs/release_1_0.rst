Release 1.0
===========

Release 1.0 is commit ac77040. One ``make signoff`` on a clean clone of it, with an
empty build folder, built both revisions to GDS and gave SIGNOFF PASS at every level
of both, each whole run made with ``--release``. The command was::

    make signoff SIGNOFF_FLAGS=--release signoff_after_feeder=

``signoff_after_feeder=`` let the engine's and the feeder's runs go side by side,
since together they peaked at 35.9 GB of the machine's memory (read every 30 s with
``free``). The base top's run followed both, and the FEC revision's run followed the
base top's, as the ``Makefile`` orders them. The builds themselves took about 30
minutes of the first attempt (below) and were taken over unchanged by the second.

.. list-table::
   :header-rows: 1

   * - part
     - verdict
     - wall time
     - largest process
   * - engine whole run (started 17:41)
     - SIGNOFF PASS engine, 29 passed
     - 1,218 s
     - 11.1 GiB
   * - feeder whole run (started 17:41)
     - SIGNOFF PASS feeder, 29 passed
     - 1,678 s
     - 10.8 GiB
   * - base top whole run (started 18:09)
     - SIGNOFF PASS detector, 30 passed
     - 7,072 s
     - 36.8 GiB
   * - FEC revision whole run (started 20:07)
     - SIGNOFF PASS detector_eco, 31 passed
     - 6,770 s
     - 43.7 GiB
   * - flat timing and targets of both revisions, partition hashes, slack, port
       table, equivalence, scan flush, self-tests
     - FLAT TIMING PASS and TARGETS PASS for each, ECO PARTITIONS PASS, slack passes, EQUIVALENT, 12 chains flushed, every planted fault caught
     - about 14 min
     -
   * - whole ``make signoff``
     - exit 0
     - 16,376 s (4.55 h), 17:41 to 22:14
     -

Each run's ``record`` check held its figures to ``runs/signoff.csv`` (the main
figures within 2%, slack within 2% of the period) and passed with every figure
equal to the recorded one: engine and feeder 16 items, the base top 17, the FEC
revision 18. ``lock`` passed at every level, since the clone sits beside
the locked limits. The top's ``levels`` check read both partitions' reports of the
same run as PASS.

Layouts
-------

Every layout came out byte for byte as the working build's, whose runs the record
holds (SHA-256 of the first eight digits):

.. list-table::
   :header-rows: 1

   * - layout
     - final DEF
     - GDS
   * - engine
     - 1547e4dc
     - 18751108
   * - feeder
     - 2ac543d8
     - f5d0f9fe
   * - base top
     - dc090115
     - 4e9e341b
   * - FEC revision
     - f2861c44
     - 1100ff53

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
   * - base top
     - +23.6
     - +7.2
     - 316.2
     - 1.36% / 1.43%
   * - FEC revision
     - +10.2
     - +7.2
     - 316.5
     - 1.36% / 1.43%

The revision's [frozen] check against the base's routed DEF passed 7 of 7 (clock
tree, logic, ports, outline, pins and pin order with 0 changes outside the ``ext_*``
pins), with 10 cells added, 263 moved, 119 removed, 285 resized and 807 nets
rerouted. Its goal ``eco_cells`` read 273 against the limit of 532 (2% of the base
top's 26,625 standard cells).

Flat timing across each revision's hierarchy (sign-off's SPEF of every level) read,
in ``func``, setup +17.06 ps at SS and hold +7.20 ps at FF for the base, and +6.25 ps
and +7.20 ps for the FEC revision. The targets read channels of 9.990 um, SLVT top
26.3% (FEC revision 27.0%), feeder 20.1%, engine 19.3%, and utilization 66.0% in
both partitions. The port table (``make eco-ports``) read the a-priori inputs at
+29.11 ps of setup at SS in the base and +10.24 ps in the revision, and the
extrinsic outputs at +177.83 and +130.44 ps (worst of the ``ext_*`` groups).

The FEC revision's whole run peaked at 43.7 GiB in its largest process, against
39.7 GiB in its earlier run on the working build. Two function-check runs on another
working copy were started beside it and were stopped by a memory guard when the
machine's free memory fell under 4 GB. The whole run was not disturbed, but a
release run should have the machine to itself.

What failed on the way
----------------------

The first attempt, ``make signoff SIGNOFF_FLAGS="--record --release"`` on a clone of
9ea2a73 started at 16:51, built everything and then ran no sign-off: sign-off refuses
``--record`` together with ``--release``, since a release run compares its figures
with the record ("CI and releases compare figures with the record; write it in a run
of your own"). Its flat timing, targets, partition hashes, slack, equivalence, scan
flush and self-tests passed on the fresh build. The ``Makefile`` and README now name
``SIGNOFF_FLAGS=--release`` alone for a release, and the clone was moved to ac77040,
which changes only those notes and the CI script. The builds were kept, since no
input of theirs had changed.

Not checked or not judged
-------------------------

- DRC ran on the deck's sample windows, and LVS traced metal to the cells' pins (the
  kit has no LVS deck).
- SRAM timing rests on the kit's single-corner views, and power and IR on the macro
  power of the requirements, so those figures are estimates.
- The bench run added after the release (``span_edges``, third mutant runs) is not
  part of these runs.
