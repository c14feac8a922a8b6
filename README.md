# Celosia-BCJR

Celosia-BCJR is a soft-output max-log BCJR detector for a 128 GBd DP-QPSK
coherent DSP, in ASAP7 at 1.35 GHz. It takes eight 4D symbols per cycle from
carrier recovery, runs sixteen sub-blocks at a time through eight lanes of
forward, warmup and backward recursions over a four-state partial-response
trellis, and returns four 6-bit extrinsic LLRs per symbol to the FEC, at 7
symbols per cycle. It is built as one `feeder` partition, four copies of the
`engine` partition and the `detector` top, with 36 SRAMs inside the
partitions.

![detector after placement](runs/images/detector_placed.png)

**Status: not signed off.** Every level is synthesized, floorplanned and placed
at full size; no level has a clock tree or routing yet, so sign-off has judged
only the function, constraint and tap checks. The figures below come from
the CI run of commit df00a50 from a clean checkout, whose RTL and flow are those of this commit (later commits changed the bench, the records and the open items only).

## Targets and results

| target | required | measured | where |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 741 ps | placed, ideal clocks: feeder +32.6 ps, engine +22.8 ps, top +18.1 ps, no negative slack | [placement](runs/placement_trial.rst) |
| throughput | 7 symbols per cycle | 7.000 | bench run `workload` |
| latency, sample to extrinsic | at most 900 cycles | 834 (worst, on the launch timeout) | bench run `workload` |
| utilization of the partitions | 66% | feeder 66.6%, engine 66.1% (with the hold-buffer allowance) | [placement](runs/placement_trial.rst) |
| SLVT share per level | at most 35% | feeder 24.2%, engine 17.3%, top 0.3% (synthesis) | [feeder size](runs/feeder_size.rst) |
| channels between partitions | at most 10 um | 10 um (floorplan) | [floorplan](doc/floorplan.rst) |
| outlines | block 1.6:1, feeder 1:2, engine 1:1.5 | 712.4 x 446.9 um (1.59:1), 141.6 x 281.1 um (1:1.98), 129.1 x 192.5 um (1:1.49) | [floorplan](doc/floorplan.rst) |
| size | about 320,000 instances | 296,866 synthesized cells (feeder 76,787, engines 4 x 52,262, top 11,031), before clock tree and hold buffers | [runs](runs/index.rst) |
| hold at SS and FF, ring clock, scan shift timing | met | not yet timed (no clock tree) | open |
| static IR drop | at most 3% per rail | not yet measured (no routed grid) | open |
| equivalence of the last netlist with the RTL | proved | proved for the placed netlists of all three levels | `make equiv-LEVEL` |
| scan | full scan, chains flushed | two chains per partition and two at the top; every chain flushed | `make flush-LEVEL` |

## What is closed and what is open

Closed: the specification and interface, the review table, the bit-exact
model, the RTL of every level, the self-checking testbench (seven runs, all
passing, with the throughput and latency goals met), mutants at the top level
(every level passes its draw), the four-state reset check, synthesis,
floorplan, power grid, scan and placement of every level, equivalence of the
placed netlists and the scan flush.

Open, each with its figure in `signoff/pending`: the clock trees, routing,
GDS, parasitics and everything that sign-off judges on a routed layout
(timing at every corner and mode, clocks, electrical rules, the grid and IR
drop, DRC and LVS), coverage (held from RTL freeze on), flat timing across
the hierarchy, and the ECO revision. The feeder is about twice the planned
40,000 instances.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs sign-off's
function checks and mutants, the four-state reset check, every level through
placement with the floorplan check and sign-off's early checks, and the
equivalence and scan flush of every level, each with a self-test that must
fail on a planted fault.

Other targets are listed at the top of the `Makefile`. `make synth-LEVEL`,
`make place-LEVEL` and so on build one level; stages rerun only when the
content of their inputs changes.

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
- [Integration notes](doc/integration.rst): partition ports and wrappers.
- [Design review](doc/design_review.rst), [constraints](doc/constraints.rst),
  [floorplan](doc/floorplan.rst).
- [Runs](runs/index.rst): the run table and a record of each run that decided
  something.
