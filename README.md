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

**Status: the feeder's RTL changed at 8ff304c (spans after a rate violation), so release 1.0 (commit ac77040) no longer matches the RTL. On the new RTL the engine passes sign-off with its layout unchanged, the feeder's whole run misses one hold path in the shift mode (pending row `feeder:slack`, three mends missed), and the base top and the FEC revision have not been through a whole run. Release 1.0 stays the last signed-off release, of the RTL before 8ff304c.**

- Rate violations (8ff304c, [record](runs/rate_violation.rst)): a sub-block whose
  turn comes less than 512 cycles after its slot's last launch is skipped and counted,
  and a frame-buffer write that could overtake the slot's last span is refused, which
  drops the span that needs it. A stream that keeps the rule is unchanged, and
  exactness returns 421 words after the last flagged word (specification, Rate rule
  and dropped spans). Two new bench runs hold five cases, and both fail on the RTL
  before the fix.
- Whole runs on the new RTL (`--record`, figures in `runs/signoff.csv`): SIGNOFF PASS
  engine (28 checks, layout byte for byte that of release 1.0); SIGNOFF FAIL feeder on
  slack alone (27 checks passed): hold -10.7 ps at FF in the shift mode from `scan_en`
  to a former flop beside its port, setup +9.0 ps at SS. Two shift-mode hold passes
  in the feeder's flow mended it but moved the feeder's timing views enough that the
  top's detailed routing no longer closed, and a 15 ps budget on the enable, which
  the block's flat timing covers, is refused by sign-off's constraint check; all
  three were taken out. An edit of the routed feeder that keeps its views is
  untried.
- The top on the new feeder, in the flow: 27,205 cells, +17.14 ps setup and +12.27 ps
  hold, no router violation. The FEC revision's stage on it passes its own checks
  (ports above their floors, setup +12.13 ps at SS and hold +10.35 ps at FF timed as
  sign-off times it) after two changes to the stage: a hold buffer fed over a long
  wire is counted at the quickest delay of its run, and the clock arrival tolerance
  is 1.0 ps ([FEC revision ECO note](doc/eco.rst)).
- Release 1.0 ([record](runs/release_1_0.rst)): one `make signoff
  SIGNOFF_FLAGS=--release` on a clean clone of ac77040 gave SIGNOFF PASS at every
  level of both revisions, every figure equal to the record of that time.

Figures name their run. In the table below, whole-run, flat-timing and target figures
of the top and of the FEC revision come from release 1.0 (RTL before 8ff304c); the
feeder's and engine's come from the whole runs on the new RTL where so marked.
Figures that rest on the SRAMs' single-corner timing views (the partitions' timing,
and through their views the top's) or on the macro power of the requirements (power
and IR drop) are estimates.

## Targets and results

| target | required | measured | where |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 741 ps | whole runs on the new RTL: engine +23.7 ps setup, +12.3 ps hold; feeder +9.0 ps setup, hold -10.7 ps at FF in the shift mode on one endpoint (pending `feeder:slack`). Release 1.0: feeder +17.3 / +11.6 ps, top +23.6 / +7.2 ps (estimates, SRAM views); flat timing (sign-off SPEFs of every level) +17.06 ps setup at SS, +7.20 ps hold at FF, spine hops feeder to bank +32.7 ps or more, bank to engine +86.8 ps or more (SS), hold on both hops +82.1 ps or more (FF). FEC revision: top +10.24 ps setup at SS (a-priori input `apr_llr[51]`), +7.17 ps hold at FF (sign-off); flat +6.25 ps setup at SS, +7.20 ps hold at FF | [release](runs/release_1_0.rst), [FEC revision](runs/eco_revision.rst) |
| FEC-side port budgets | 330 ps (base), 405 ps (FEC revision) | worst port slack at SS / FF: base a-priori inputs +29.11 / +20.64 ps, extrinsic outputs +177.83 / +62.33 ps; FEC revision +10.24 / +12.81 ps and +130.44 / +66.65 ps (`make eco-ports`) | [FEC revision](runs/eco_revision.rst) |
| ECO after netlist freeze | at most 2% of the top's instances added or moved, clock tree frozen, equivalent to the base RTL | 10 added, 263 moved: 273 of 26,625 (1.03%, limit 532), sign-off goal `eco_cells` passes; [frozen] clock tree, logic, ports, outline, pins and pin order: 0 changes outside the 198 `ext_*` pins; routed netlist EQUIVALENT to the base RTL and 12 scan chains flushed (release run and CI) | [FEC revision](runs/eco_revision.rst) |
| throughput | 7 symbols per cycle | 7.000 | bench run `workload`, whole runs on the new RTL |
| latency, sample to extrinsic | at most 900 cycles | 834 (worst, on the launch timeout) | bench run `workload` |
| utilization of the partitions | 66% | feeder 65.99%, engine 65.96% (routed) | [routing](runs/routing_first.rst) |
| SLVT share per level | at most 35% | routed: feeder 20.1%, engine 19.3%, top 26.3% (`make targets`, release run); FEC revision passes `make targets-detector_eco` | [release](runs/release_1_0.rst) |
| channels between partitions | at most 10 um | 9.990 um, 4 channels, from 5e41f30 (10.038 um on every earlier layout, passed by a check that allowed a site's width) | [record](runs/top_channel_offsets.rst) |
| outlines | block 1.6:1, feeder 1:2, engine 1:1.5 | 712.4 x 446.9 um (1.59:1), 141.6 x 281.1 um (1:1.98), 129.1 x 192.5 um (1:1.49), both revisions | [floorplan](doc/floorplan.rst) |
| size | about 320,000 instances | 296,866 synthesized cells at release 1.0 (feeder 76,787, engines 4 x 52,262, top 11,031); routed: feeder 88,315, engine 59,310, top 26,625 (FEC revision 26,516). New RTL: feeder 77,246 synthesized (sign-off's count), 88,209 routed; top 27,205 in the flow | [runs](runs/index.rst) |
| clock skew and clock-pin slew | sign-off limits | every level passes (top: 16 of 16 items, both revisions); insertion across levels passes `make targets` | [release](runs/release_1_0.rst) |
| router DRC, sign-off DRC and LVS | clean | every level passes, both revisions; DRC on the deck's sample windows, LVS traces metal to the cells' pins (the kit has no LVS deck); 0 router markers | [release](runs/release_1_0.rst) |
| static IR drop | at most 3% per rail (1.5% per level) | estimates (macro power of the requirements): top VDD 1.36%, VSS 1.43%; engine 1.02% / 1.04% and feeder 0.57% / 0.59%, fed at the top's M7 crossings; top plus partition per rail: VDD 2.38% (engine) and 1.93% (feeder), VSS 2.47% and 2.02%; FEC revision top VDD 1.36%, VSS 1.43% at 316.5 mW | [release](runs/release_1_0.rst) |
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
partition hashes, release 1.0: one `make signoff` from a clean checkout of ac77040
with SIGNOFF PASS at every level of both revisions, each run with `--release`, and
the rules after a rate violation in the specification, the feeder's RTL and the bench.

Open:
- Sign-off of the new RTL: the feeder's shift-mode hold miss (`feeder:slack`, -10.7
  ps at FF on one endpoint, [record](runs/rate_violation.rst)), then
  whole runs of the base top and of the FEC revision, flat timing, targets and a
  release. The top's south corridor is near its capacity: any change of the
  feeder's timing views so far has moved the top's clock tree and repair enough to
  leave thousands of router violations there ([record](runs/rate_violation.rst)).
- The feeder's mutant draw on the new RTL (whole run above) passed with survivors 3
  (write queue `retire[1]` stuck at 0), 10 (former clock gate's test enable
  inverted), 23 (a sequencer's `read_count[0]` inverted in the end compare) and 105
  (`rst_prev` stuck at 1 in the accept term); they have not been examined.
- The flow's timer reads output ports 17 to 57 ps worse than sign-off, whose timer
  takes the other reference edge on outputs ([record](runs/flow_timing_alignment.rst)).
- The clock-tree stage's absolute arrivals are 16 to 24 ps pessimistic (46 ps on the
  north risers); offsets hold within 8 ps ([record](runs/top_clock_estimate.rst)).
- The clock trim's VT swap now takes over a thousand cells, since its 25 ps margin
  dates from the flow's own extraction.
- The top's thinnest hold is the ring's input `ring_in_data[14]` at +7.2 ps (FF, both
  revisions); the a-priori inputs keep +20.6 ps in the base and +12.8 ps in the FEC
  revision, which removed hold buffers there.
- In the FEC revision the a-priori inputs keep +10.24 ps of setup at SS (sign-off),
  the low end of the 10 to 15 ps aim.
- The feeder is about twice the planned 40,000 instances.
- Mutant survivors: of the 20 examined, 3 are now caught by bench runs added for
  them, 1 is seen only through an RTL assertion, 2 are equivalent, 2 need an input
  that the interface forbids (a core reset shorter than 64 cycles, a sample word
  inside the reset wait), 1 needs scan chains, which the RTL does not have, and 11
  change no output under legal use ([second](runs/mutants_second.rst) and
  [third](runs/mutants_third.rst) records).
- CI took 66 minutes for 72a23a9 on a machine shared with whole sign-off runs
  ([record](runs/ci_clean_checkout.rst)), and 87 minutes for 5e07ab0 (`.ci/run` on a
  clean clone with an empty environment and HOME, exit 0) beside a feeder whole run.
- Mutant survivors listed above are those of the release-1.0 draws; the feeder's draw
  on the new RTL has its own (below).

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
`signoff/pending`, a check that the committed IR feed points match the built
layouts, the self-test of the top's post-route clock trim, the FEC revision's stage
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
