# Celosia-BCJR

Celosia-BCJR is a soft-output max-log BCJR detector for a 128 GBd DP-QPSK
coherent DSP, in ASAP7 at 1.35 GHz. It takes eight 4D symbols per cycle from
carrier recovery, runs sixteen sub-blocks at a time through eight lanes of
forward, warmup and backward recursions over a four-state partial-response
trellis, and returns four 6-bit extrinsic LLRs per symbol to the FEC, at 7
symbols per cycle. It is built as one `feeder` partition, four copies of the
`engine` partition and the `detector` top, with 36 SRAMs inside the
partitions.

![detector after routing](runs/images/detector_routed.png)

**Status: the feeder's RTL changed at 8ff304c (spans after a rate violation), so release 1.0 (commit ac77040) no longer matches the RTL. On the new RTL every level of both revisions passes sign-off (SIGNOFF PASS) in a whole `--record` run: the engine and the feeder at c9ca8ca, whose layouts the current commit builds byte for byte; the top at 8637226 (clean build of 81cc7ff, 29 checks); the FEC revision at 914467a on that build (30 checks). Release 1.1, of the new RTL, is cut at commit 1c41e6f: from a fresh clone of it with its own build folder, every level of both revisions passes its `--release` run (engine and feeder 29 checks each, base top 30, FEC revision 31), every recorded figure held ([record](runs/release_1_1.rst)). Release 1.0 (ac77040) is of the RTL before 8ff304c. Every figure below names the run it comes from.**

- Rate violations (8ff304c, [record](runs/rate_violation.rst)): a sub-block whose
  turn comes less than 512 cycles after its slot's last launch is skipped and counted,
  and a frame-buffer write that could overtake the slot's last span is refused, which
  drops the span that needs it. A stream that keeps the rule is unchanged, and
  exactness returns 421 words after the last flagged word (specification, Rate rule
  and dropped spans). Two new bench runs hold five cases, and both fail on the RTL
  before the fix.
- Whole runs on the new RTL (`--record`, figures in `runs/signoff.csv`): SIGNOFF PASS
  engine (28 checks, layout byte for byte that of release 1.0); SIGNOFF PASS feeder
  (28 checks, run at c9ca8ca): setup +9.0 ps at SS, hold +12.2 ps at FF; SIGNOFF PASS
  detector (29 checks, run at 8637226 on the clean build of 81cc7ff, 18,372 s, largest
  process 35.7 GiB): setup +0.9 ps at SS, hold +12.3 ps at FF, IR drop 1.36% / 1.43%
  (VDD / VSS), 315.7 mW, 0 router violations; SIGNOFF PASS detector_eco (30 checks,
  run at 914467a on the same build, 11,124 s, largest process 39.9 GiB): the same
  setup and hold paths, IR drop 1.36% / 1.43%, 316.0 mW, 0 router violations, 270
  cells added or moved ([record](runs/eco_revision.rst), Whole run on the new RTL).
  The feeder's
  first run missed hold by 10.7 ps at FF in the shift mode, from `scan_en` to a former
  flop beside its port. Three mends missed (two shift-mode hold passes in the
  feeder's flow, which moved its timing views so far that the top no longer routed,
  and a budget on the enable, which sign-off's constraint check refuses). The fourth,
  a post-route edit of the routed feeder (`flow/shift_hold.tcl`), put three BUFx2
  ahead of that pin (+28.1 ps at sign-off) and moved one other wire.
- CI on 220053f failed in the top's sizing stage, and a clean build of that commit
  failed the same way ([record](runs/rate_violation.rst), Clean build). The top of
  the earlier records had been placed on the feeder's views of before its hold edit,
  because the stamps of placement and later stages did not count the partitions'
  views; that top (27,189 cells, its whole run killed before a verdict, flat timing
  -0.82 ps) is not what the committed files build. The stamps now count the views.
  On the current views the routed repair left one router marker beside engine 3's
  blockage, which routing passed silently: routing, the clock trim and the sizing now
  check the routed design, route the nets that a marker names again (at most twice)
  and fail on a marker left (`flow/markers.tcl`, `make markers-selftest`). The
  sizing floor went from 5 to 10 ps, for the scan input that flat timing had read
  7 ps worse than the top; on the clean top it resized four buffers on three scan
  outputs. The clean top: 27,073 cells, setup +0.89 ps at SS (spine hop into
  bank 3) and hold +12.29 ps at FF timed as sign-off times it, flat timing PASS
  (+7.08 ps setup, +9.61 ps hold).
- Mutant survivors of the feeder's draw on the new RTL (3, 10, 23, 105) were
  examined ([fourth record](runs/mutants_fourth.rst)). Survivor 105 (`rst_prev`
  stuck at 1, the feeder takes the word at r + 3 after a core reset) was a gap in the
  bench: the bench now keeps its junk words on through r + 3, which the interface
  says are ignored (Samples), and five runs fail on the mutant. The other three keep
  their earlier verdicts. The top's draw left seven survivors
  ([fifth record](runs/mutants_fifth.rst)), none of them a gap in the bench. Two of
  them (15 and 103, a reset write of one array element disabled) are exercised by no
  run, since no run resets the core while that element is set; after such a reset
  15 shows only through an RTL assertion.
- Release 1.1, partitions ([record](runs/release_1_1.rst)): SIGNOFF PASS engine and
  feeder with `--release` from a fresh clone at 1c41e6f with its own build (29 checks
  each, record 16 of 16 items), on the bench of 75fd1e9 (junk samples kept on through
  r + 3 after a core reset), which their record runs at c9ca8ca predate. Mutant
  survivors: feeder 3, 10 and 23 (105 now caught), engine 0, 24, 94, 101 and 103 (those of the third record).
- Release 1.1, base top: SIGNOFF PASS detector with `--release` on the same clone and
  build (30 checks, record 17 of 17 items, 9,991 s alone at -j 10, largest process
  35.8 GiB): setup +0.90 ps at SS, hold +12.3 ps at FF, 315.7 mW, the same seven
  mutant survivors as its record run.
- Release 1.1, FEC revision: SIGNOFF PASS detector_eco with `--release` on the same
  clone and build (31 checks, record 18 of 18 items, 10,453 s alone at -j 10, largest
  process 43.1 GiB): setup +0.90 ps at SS, hold +12.3 ps at FF, 316.0 mW, goal
  `eco_cells` 270 (at most 541). In the clone after the runs, flat timing, targets,
  partition hashes and the slack check passed for both revisions (flat +7.08 ps setup
  at SS, +9.61 ps hold at FF), and in the next session the port table (the same
  figures as the clean build of 81cc7ff), equivalence (EQUIVALENT), scan flush (12
  chains) and the ECO, partition and target self-tests passed there too
  ([record](runs/release_1_1.rst), Checks after the runs).
- Release 1.0 ([record](runs/release_1_0.rst)): one `make signoff
  SIGNOFF_FLAGS=--release` on a clean clone of ac77040 gave SIGNOFF PASS at every
  level of both revisions, every figure equal to the record of that time.

Figures name their run. In the table below, the partitions' figures on the new RTL
come from their whole runs at c9ca8ca, whose layouts the current commit builds byte
for byte; the top's come from its whole run at 8637226 on the clean build of 81cc7ff, the FEC
revision's from its whole run at 914467a on that build, as named; the partitions' IR drop
and power and the remaining rows are release 1.0's.
Figures that rest on the SRAMs' single-corner timing views (the partitions' timing,
and through their views the top's) or on the macro power of the requirements (power
and IR drop) are estimates.

## Targets and results

| target | required | measured | where |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 741 ps | whole runs on the new RTL: engine +23.7 ps setup, +12.3 ps hold; feeder +9.0 ps setup, +12.2 ps hold (FF). Top, whole run at 8637226 (clean build of 81cc7ff): +0.90 ps setup at SS (spine hop into bank 3), hold +28.0 / +21.8 / +12.3 ps (SS / TT / FF), the same to 0.1 ps as the flow's `make timing-detector`; flat timing PASS, +7.08 ps setup at SS on the same hop, +9.61 ps hold at FF. FEC revision top, whole run at 914467a on the same build: +0.90 ps setup at SS (the same hop), hold +28.0 / +21.8 / +12.3 ps; flat timing PASS, +7.08 / +9.61 ps. Release 1.0: feeder +17.3 / +11.6 ps, top +23.6 / +7.2 ps, flat +17.06 / +7.20 ps; FEC revision top +10.24 / +7.17 ps, flat +6.25 / +7.20 ps. Partition timing rests on the SRAMs' single-corner views (estimates) | [rate violations](runs/rate_violation.rst), [FEC revision](runs/eco_revision.rst), [release](runs/release_1_0.rst) |
| FEC-side port budgets | 330 ps (base), 405 ps (FEC revision) | clean build of 81cc7ff (`make eco-ports`): base a-priori inputs +37.56 ps setup at SS, +28.91 ps hold at FF, extrinsic outputs +156.77 / +59.16 ps; FEC revision +15.11 / +17.60 ps and +142.25 / +57.65 ps; every port above its floor. Release 1.0: base a-priori inputs +29.11 / +20.64 ps, extrinsic outputs +177.83 / +62.33 ps; FEC revision +10.24 / +12.81 ps and +130.44 / +66.65 ps (`make eco-ports`) | [FEC revision](runs/eco_revision.rst) |
| ECO after netlist freeze | at most 2% of the top's instances added or moved, clock tree frozen, equivalent to the base RTL | clean base of 81cc7ff, FEC revision stage (flow): 4 added, 266 moved, 270 of 27,073 (1.00%, limit 541), clock cells and sinks unchanged, 0 of 327 clock wires moved, EQUIVALENT, chains flushed (`make verify-detector_eco`); its whole run at 914467a: goal `eco_cells` 270 (at most 541), [frozen] 7 of 7 items pass. Release 1.0: 273 of 26,625 (1.03%, limit 532), sign-off goal `eco_cells` passes, [frozen] items pass, EQUIVALENT, 12 chains flushed | [FEC revision](runs/eco_revision.rst) |
| throughput | 7 symbols per cycle | 7.000 | bench run `workload`, whole runs on the new RTL |
| latency, sample to extrinsic | at most 900 cycles | 834 (worst, on the launch timeout) | bench run `workload` |
| utilization of the partitions | 66% | feeder 65.99%, engine 65.96% (routed) | [routing](runs/routing_first.rst) |
| SLVT share per level | at most 35% | new RTL, routed (`make targets`, clean build of 81cc7ff): feeder 21.9%, engine 19.3%, top 26.4%, FEC revision top 27.6% (`make targets-detector_eco`); release 1.0: feeder 20.1%, top 26.3% | [release](runs/release_1_0.rst) |
| channels between partitions | at most 10 um | 9.990 um, 4 channels, from 5e41f30 (10.038 um on every earlier layout, passed by a check that allowed a site's width) | [record](runs/top_channel_offsets.rst) |
| outlines | block 1.6:1, feeder 1:2, engine 1:1.5 | 712.4 x 446.9 um (1.59:1), 141.6 x 281.1 um (1:1.98), 129.1 x 192.5 um (1:1.49), both revisions | [floorplan](doc/floorplan.rst) |
| size | about 320,000 instances | 296,866 synthesized cells at release 1.0 (feeder 76,787, engines 4 x 52,262, top 11,031); routed: feeder 88,315, engine 59,310, top 26,625 (FEC revision 26,516). New RTL: feeder 77,246 synthesized (sign-off's count), 88,212 routed; top 27,073 routed (clean build of 81cc7ff, flow's final report) | [runs](runs/index.rst) |
| clock skew and clock-pin slew | sign-off limits | every level passes (top: 16 of 16 items, both revisions; on the new RTL also the whole runs of the top at 8637226 and of the FEC revision at 914467a, 16 of 16 each); insertion across levels passes `make targets` | [release](runs/release_1_0.rst) |
| router DRC, sign-off DRC and LVS | clean | every level passes, both revisions; DRC on the deck's sample windows, LVS traces metal to the cells' pins (the kit has no LVS deck); 0 router markers; on the new RTL also the whole runs of the top at 8637226 and of the FEC revision at 914467a (DRC, LVS, 0 router violations) | [release](runs/release_1_0.rst) |
| static IR drop | at most 3% per rail (1.5% per level) | estimates (macro power of the requirements): top VDD 1.36%, VSS 1.43% (the same in the top's whole run on the new RTL at 8637226); engine 1.02% / 1.04% and feeder 0.57% / 0.59%, fed at the top's M7 crossings; top plus partition per rail: VDD 2.38% (engine) and 1.93% (feeder), VSS 2.47% and 2.02%; FEC revision top VDD 1.36%, VSS 1.43% at 316.0 mW (whole run at 914467a; release 1.0: the same at 316.5 mW) | [release](runs/release_1_0.rst) |
| equivalence of the last netlist with the RTL | proved | proved for the routed netlist of every level and of the FEC revision | `make verify-LEVEL`, `make verify-detector_eco`, sign-off `equiv` |
| scan | full scan, chains flushed | two chains per partition and two at the top; every chain flushed, both revisions | `make verify-LEVEL` |
| coverage | 90% of lines and branches | passes at every level (sign-off `coverage`, in CI) | `make ci` |

## What is closed and what is open

Closed: the specification and interface (with the ring's outcome when a master
breaks the one-request rule), the review table, the bit-exact model, the RTL of every
level, the self-checking testbench (twelve runs), coverage and mutants at
every level, the four-state reset check, gate-level simulation, synthesis,
floorplan, power grid, scan, placement, clock trees, routing and GDS of every level,
the top's clock trunk with its bank offsets and the post-route clock trim with its
self-test, equivalence and scan flush of every routed netlist, the partitions' IR
runs fed at the top's M7 crossings, timing as sign-off times it in the flow
(`make timing-LEVEL`), hand-off views of every level and of the FEC revision, the FEC
revision's plan, review, scripted stage with its self-test, flat timing, targets and
partition hashes, the top's SIGNOFF PASS on the new RTL (whole run at 8637226 on the
clean build of 81cc7ff, [record](runs/rate_violation.rst), Clean build) and the FEC
revision's (whole run at 914467a on that build, [record](runs/eco_revision.rst), Whole
run on the new RTL), release 1.0: one `make signoff` from a clean checkout of ac77040
with SIGNOFF PASS at every level of both revisions, each run with `--release`,
release 1.1 of the new RTL (1c41e6f, SIGNOFF PASS at every level of both revisions
in `--release` runs from a fresh clone), and
the rules after a rate violation in the specification, the feeder's RTL and the bench,
and on the new RTL the engine's and the feeder's SIGNOFF PASS, the feeder's
post-route shift-mode hold edit and the top's post-route sizing, each scripted with
its checks (the edit with a self-test), the examination of the new draws'
mutant survivors, content stamps that count the partitions' views from placement on,
and the router marker check at the end of routing, the trim and the sizing, with its
self-test.

Open:
- The top's thinnest setup is the spine hop into bank 3
  (`g_engine[3].u_bank.out_data[110]`, +0.89 ps at SS timed as sign-off times it,
  +7.08 ps flat), which the flow's extraction reads up to 16 ps faster than sign-off,
  so neither the routed repair nor the post-route sizing sees it.
- The top's layout follows the feeder's timing views closely: each change of the
  views so far changed its clock tree and repair (twice so far that detailed routing
  no longer closed in the south corridor), and the top built on the edited feeder
  needed the post-route sizing of two scan outputs ([record](runs/rate_violation.rst)).
- No bench run resets the core while an a-priori word or a write-queue entry is in
  flight, so two of the top's mutants (15 and 103) are not exercised; after such a
  reset 15 shows only through an RTL assertion ([fifth record](runs/mutants_fifth.rst)).
- The flow's timer reads output ports 17 to 57 ps worse than sign-off, whose timer
  takes the other reference edge on outputs ([record](runs/flow_timing_alignment.rst)).
- The clock-tree stage's absolute arrivals are 16 to 24 ps pessimistic (46 ps on the
  north risers); offsets hold within 8 ps ([record](runs/top_clock_estimate.rst)).
- The clock trim's VT swap now takes over a thousand cells, since its 25 ps margin
  dates from the flow's own extraction.
- The feeder is about twice the planned 40,000 instances.
- Mutant survivors of the release-1.0 draws: of the 20 examined, 3 are now caught by
  bench runs added for them, 1 is seen only through an RTL assertion, 2 are
  equivalent, 2 need an input that the interface forbids (a core reset shorter than
  64 cycles, a sample word inside the reset wait), 1 needs scan chains, which the RTL
  does not have, and 11 change no output under legal use ([second](runs/mutants_second.rst)
  and [third](runs/mutants_third.rst) records). The draws on the new RTL are in the
  [fourth](runs/mutants_fourth.rst) and [fifth](runs/mutants_fifth.rst) records.
- CI took 66 minutes for 72a23a9 on a machine shared with whole sign-off runs
  ([record](runs/ci_clean_checkout.rst)), and 87 minutes for 5e07ab0 (`.ci/run` on a
  clean clone with an empty environment and HOME, exit 0) beside a feeder whole run.
  CI on 220053f failed after 3,351 s in the top's sizing stage (see above); CI on
  8637226 passed in 6,956 s (116 minutes), within its 180-minute limit. CI on 2044f43
  stopped at `.ci/run`'s disk check (15 GB free, 16 GB needed) before building;
  with the space freed, `.ci/run` on a fresh clone of 2044f43 exited 0 in 4,695 s
  (78 minutes) and rebuilt release 1.1's layouts byte for byte
  ([record](runs/ci_clean_checkout.rst)).

## RTL freeze

The RTL was frozen at commit 74d77b8. Since then it has changed once, at 8ff304c,
in the feeder alone, for the rules after a rate violation, which a failing case
asked for ([record](runs/rate_violation.rst)). The outlines are fixed with the
freeze: engine 129.114 x 192.510 um (24,855.7 um2), feeder 141.642 x 281.070 um
(39,811.3 um2), detector 712.422 x 446.850 um (318,345.8 um2), and the partitions'
flow settings hold their cores at these sizes. An RTL change needs a reason from a
report, a review or a failing test ([floorplan](doc/floorplan.rst), "Outlines at
RTL freeze").

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs sign-off's
function checks (design, bench, coverage, mutants), the four-state reset
check, every level through routing and GDS with the floorplan check, sign-off's
early checks and a check that every negative slack stands in
`signoff/pending` (on a timing report of the same layout, by the DEF's SHA-256), a check that the committed IR feed points match the built
layouts, the self-tests of the top's post-route clock trim, of the feeder's post-route
shift-mode hold edit and of the router marker check, the FEC revision's stage
on the routed top with its slack check and partition hashes, the equivalence and
scan flush of every routed netlist and of the FEC revision, the ECO stage's and the
partition check's self-tests, and the flat-timing self-test. Each of the project's
own checks has a self-test that must fail on a planted fault.

Hand-off views, by revision:

| view | base | FEC revision |
|---|---|---|
| GDS, DEF, netlist, routed database | `make gds-detector`: `build/detector/route/` | `make eco`: `build/detector_eco/route/` |
| top's abstract LEF, Liberty at SS, TT and FF (one session a corner, no `set_driving_cell`), SPEF, netlist, SDC of each mode, resolved SDC of each mode and corner, manifest of SHA-256 sums and its check | `make handoff-detector`: `build/detector/handoff/` | `make handoff-detector_eco`: `build/detector_eco/handoff/` |
| partitions' GDS, LEF, Liberty, SPEF, netlist and SDCs | `make handoff-feeder handoff-engine`: `build/LEVEL/handoff/`, with the views of `build/LEVEL/views/` | the base's, shown unchanged by `make eco-partitions` |

`make` builds the base's views of every level (`make handoff` collects them);
`make handoff-detector_eco` adds the FEC revision's. `make signoff` builds both
revisions, runs a whole sign-off of every level and of the FEC revision, then flat
timing and the target checks of each revision, the FEC revision's partition hashes,
slack check, equivalence, scan flush and self-tests. By default
(`SIGNOFF_FLAGS=--record`) each run writes its figures to `runs/signoff.csv`;
`SIGNOFF_FLAGS=--release` makes it a release run, which holds every figure to that
record instead (sign-off refuses both flags in one run). Other targets are listed at the top of the
`Makefile`; stages rerun only when the content of their inputs changes.

The project needs the installed sign-off command `signoff`, which is the
project's sign-off: only a run that ends in SIGNOFF PASS signs a level off.
It also needs the synthesis, layout, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), OpenROAD for pictures, Verilator and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Documents

- [Specification](doc/specification.rst): arithmetic, slots and launch rule,
  schedule, memories, clocks and floorplan.
- [Interface](doc/interface.rst): ports, streams, register ring, registers and
  resets.
- [Integration notes](doc/integration.rst): pins, budgets, supplies, clock, resets
  and scan of both revisions, and the hand-off views.
- [FEC revision ECO](doc/eco.rst): the ECO's plan and stage.
- [Design review](doc/design_review.rst), [constraints](doc/constraints.rst),
  [floorplan](doc/floorplan.rst).
- [Runs](runs/index.rst): the run table and a record of each run that decided
  something.
