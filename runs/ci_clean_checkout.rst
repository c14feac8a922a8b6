CI from a clean checkout
========================

``.ci/run`` was run on a fresh clone with an empty build folder and an empty
``HOME``, as CI runs it, at three points.

=========== ======== ========= ==============================================
commit      minutes  exit      reached
=========== ======== ========= ==============================================
df00a50     33       0         every level placed, checks and self-tests
98c08aa     21       0         feeder and engine to GDS, top through its
                               clock tree, checks and self-tests
cdb57cd     42       0         every level to GDS, the top through its
                               clock-delay ECO, checks and self-tests
=========== ======== ========= ==============================================

The second run is shorter although it does more, because the function checks
of the three levels and the two partition flows now run side by side. An
intermediate run, which also routed the top, was stopped after the top's
detailed route had reached 634 markers in 14 iterations (see the routing
record).

Lines from the run of 98c08aa::

    routing of engine
    pass engine setup: worst slack +18.63 ps
    pass engine hold: worst slack +12.61 ps
    routing of feeder
    pass feeder setup: worst slack +14.23 ps
    pass feeder hold: worst slack +12.63 ps
    clock tree of detector
    open detector setup: worst slack -50.39 ps, listed as detector:slack
    equiv: engine: exit 0, EQUIVALENT, 14 s
    equiv: feeder: exit 0, EQUIVALENT, 21 s
    equiv: detector: exit 0, EQUIVALENT, 3 s
    flush: all 12 chains passed

Sign-off's lock check reads ``N/A`` in these runs because the clone had no
locked limits beside it; ``signoff lock`` passes in the working tree. The
placed top came to +21.6 ps on ideal clocks with the routed partitions'
views, against +18.1 ps with the placed views of the first run.

The run of cdb57cd (flow files as landed with the top's SIGNOFF PASS) rebuilt the
top to the same final DEF as the signed-off layout (same SHA-256). Lines from it::

    clock-delay ECO of detector
    pass detector setup: worst slack +12.81 ps
    pass detector hold: worst slack +2.28 ps
    eco self-test: the ECO's check caught the oversized edit: clock-delay ECO: bank1:
      in_hold -19.073364 ps under the margin
    flat timing self-test: the planted hop failure, the missing SPEF and the SPEF of
      another netlist were caught

The run of 727c229 (timing stage in the slack check, two more bench runs, the channel
fix and new bank offsets) exited 0 in 3,316 s (55 minutes). It shared the machine
with the end-to-end ``make signoff`` (partition builds and whole runs, the top's
build) and an ECO trial, so its time is not that of a quiet machine. Its parts, from
the log: sign-off's function checks of the three levels side by side (mutants 479,
715 and 825 s, bench 156 to 211 s), then the flows with their early checks and the
timing stage, then equivalence and scan flush of every level, then the flat-timing
self-test. Lines from it::

    PASS  mutants      2 of 2 items passed, 825 s
    trim self-test: the trim's check caught the oversized edit: clock trim: bank1:
      in_hold 0.669586 ps under the margin
    flat timing self-test: the planted hop failure, the missing SPEF and the SPEF of
      another netlist were caught

The run of 72a23a9 (the FEC revision's stage in CI after the top's route, with its
slack check, partition hashes, equivalence, scan flush and self-tests) exited 0 in
3,965 s (66 minutes), on a machine shared with the partitions' whole runs and the
FEC revision's whole run. It rebuilt every layout of the working build byte for byte:
final DEF of the top dc090115..., of the FEC revision f2861c44..., of the engine
1547e4dc... and of the feeder 2ac543d8..., and, with the GDS merge writing no time
stamps, the same GDS files too (engine 18751108..., feeder f5d0f9fe..., top
4e9e341b..., FEC revision 1100ff53...). Lines from it::

    cells: 10 added, 263 moved (273 of 26625, 1.03%, limit 532), 30 resized, 119 removed
    clock network: cells and sinks unchanged, 0 of 314 clock wires moved by the router
    pass detector_eco setup func/slow: worst slack +10.25 ps
    ECO PARTITIONS PASS: the revision uses the base's partition files and layouts unchanged
    equiv: detector: exit 0, EQUIVALENT, 2 s
    flush: all 12 chains passed
    eco self-test count: eco: 3512 cells added and moved planned, over the limit of 532
    eco-partitions self-test: both planted faults caught

CI did not run 2044f43 at first: ``.ci/run`` stopped at its disk check (15 GB free
under the build folder, about 16 GB needed) before any build, since the machine's
cache then held three build folders. Once a stale one was removed (44 GB free), the
run of 2044f43 on a fresh clone with an empty environment and ``HOME`` exited 0 in
4,695 s (78 minutes), its largest process at 7.4 GiB, beside the release clone's port
table, equivalence, scan flush and self-tests for its first 15 minutes. Its final
DEF and GDS of the top (d7ccadfa... / 323ea84c...) and its final DEF of the FEC
revision (56a13e3a...), the engine (1547e4dc...) and the feeder (9d5fd02c...) equal
those of release 1.1. Lines from it::

    pass detector setup func/slow: worst slack +0.89 ps
    pass detector hold func/fast: worst slack +12.29 ps
    equiv: detector: exit 0, EQUIVALENT, 3 s
    flush: all 12 chains passed
    ECO PARTITIONS PASS: the revision uses the base's partition files and layouts unchanged
    flat timing self-test: the planted hop failure, the missing SPEF and the SPEF of
      another netlist were caught
