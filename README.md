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

**Status: not signed off.** The feeder and engine are routed to GDS with
clean detailed routes and pass sign-off's timing, layout and deck groups;
the top has a clock tree and misses setup by 50.4 ps, and its detailed route
does not converge yet. The first whole sign-off runs of the engine and the feeder passed every
check but gate-level simulation, which stops on RTL checks that read state
before the random-start reset has acted (see [runs/engine_whole_signoff.rst](runs/engine_whole_signoff.rst)).

Placement figures come from the CI run of commit df00a50 from a clean
checkout, routing and top clock-tree figures from the CI run of 98c08aa
([runs/ci_clean_checkout.rst](runs/ci_clean_checkout.rst)); the RTL and flow
of both are those of this commit.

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
| routed timing, every corner and mode | met | engine +23.7 ps setup (SS), +12.3 ps hold (FF); feeder +17.3 / +11.6 ps; top -50.4 ps setup after its clock tree, -64.9 ps in a trial route | [routing](runs/routing_first.rst) |
| clock skew and clock-pin slew | sign-off limits | engine 17.8 ps, 33.9 ps; feeder 15.9 ps, 34.3 ps | [routing](runs/routing_first.rst) |
| router DRC, sign-off DRC and LVS | clean | partitions clean (DRC on the deck's sample windows); top not judged | [routing](runs/routing_first.rst) |
| static IR drop | at most 3% per rail (1.5% per level) | engine 0.72%, feeder 0.58% (fed over their M6 pins, not yet at the top's M7 crossings); top not measured | [engine sign-off](runs/engine_whole_signoff.rst) |
| equivalence of the last netlist with the RTL | proved | proved for the routed feeder and engine and the placed top | `make verify-LEVEL` |
| scan | full scan, chains flushed | two chains per partition and two at the top; every chain flushed | `make verify-LEVEL` |

## What is closed and what is open

Closed: the specification and interface, the review table, the bit-exact
model, the RTL of every level, the self-checking testbench (seven runs, all
passing, with the throughput and latency goals met), mutants at every level,
the four-state reset check, synthesis, floorplan, power grid, scan and
placement of every level, clock tree, routing and GDS of the feeder and
engine, and equivalence and scan flush of the last netlists.

Open, each with its figure or cause in `signoff/pending`: the top's setup
(the balance of its clock tree against the partitions' insertion delay, and
the spine hops of review finding R7) and its detailed route, gate-level
simulation (RTL checks fire before the random-start reset acts), a whole
sign-off run of the top, IR drop fed at the top's M7
crossings, flat timing on routed data, coverage (held from RTL
freeze on), RTL freeze itself, and the ECO revision. The feeder is about
twice the planned 40,000 instances.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs sign-off's
function checks and mutants, the four-state reset check, the partitions
through routing and GDS and the top through its clock tree, with the floorplan
check, sign-off's early checks and a check
that every negative slack stands in `signoff/pending`, and the equivalence
and scan flush of every level's last netlist. Each of the project's own
checks has a self-test that must fail on a planted fault.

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
