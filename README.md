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

**Status: the partitions are signed off; the top's current layout is not yet.**
The engine and the feeder pass their whole sign-off runs (SIGNOFF PASS, on the
partition layouts of f7e0bdb, which every later commit rebuilds byte for byte).
The top passed its whole run on the layout built at cdb57cd, but that layout had
channels of 10.038 um between the partitions, over the 10 um limit, which the
target check had let through by one site's width. From 5e41f30 the partitions
stand 9.990 um apart and from d18fba5 the spine banks of engines 1 to 3 are
clocked 55, 80 and 105 ps late, so the top's layout changed
([record](runs/top_channel_offsets.rst)). Its whole run is part of the
end-to-end `make signoff` from a clean checkout of 48a547c, which had not ended
when this file was written. The ECO revision has its plan
([ECO plan](doc/eco.rst)) and no routed database yet.

Figures name their run. The top's whole-run figures below are those of the
layout of cdb57cd and stand for that layout only. The top's flow figures of the
current layout come from `make timing-detector` (OpenRCX extraction as at
sign-off, one session a mode and corner) on the build of d18fba5. The flat-timing
figures that earlier versions of this file gave for the layout of 73b4469 were
read with a stale SPEF of the top and are void
([top sign-off record](runs/top_signoff_second.rst)).

## Targets and results

| target | required | measured | where |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 741 ps | engine +23.7 ps setup, +12.3 ps hold, feeder +17.3 / +11.6 ps, top +14.8 / +5.4 ps (whole sign-off runs; the top's on the layout of cdb57cd, where the run on 861ac55 had read -8.1 ps); top flow +12.81 / +2.28 ps; flat timing (sign-off SPEFs of every level) +11.33 ps setup at SS, +8.76 ps hold at FF, spine hops feeder to bank +18.7 ps or more, bank to engine +76.1 ps or more (SS), hold on both hops +84.3 ps or more (FF) | [engine](runs/engine_signoff_pass.rst), [feeder](runs/feeder_signoff_pass.rst), [top](runs/top_eco_clock.rst) |
| throughput | 7 symbols per cycle | 7.000 | bench run `workload` |
| latency, sample to extrinsic | at most 900 cycles | 834 (worst, on the launch timeout) | bench run `workload` |
| utilization of the partitions | 66% | feeder 65.99%, engine 65.96% (routed) | [routing](runs/routing_first.rst) |
| SLVT share per level | at most 35% | routed: feeder 20.1%, engine 19.3%, top 22.9% (`make targets`, layout of cdb57cd) | [top](runs/top_eco_clock.rst) |
| channels between partitions | at most 10 um | 9.990 um, 4 channels, from 5e41f30 (10.038 um on every earlier layout, passed by a check that allowed a site's width) | [record](runs/top_channel_offsets.rst) |
| outlines | block 1.6:1, feeder 1:2, engine 1:1.5 | 712.4 x 446.9 um (1.59:1), 141.6 x 281.1 um (1:1.98), 129.1 x 192.5 um (1:1.49) | [floorplan](doc/floorplan.rst) |
| size | about 320,000 instances | 296,866 synthesized cells (feeder 76,787, engines 4 x 52,262, top 11,031); routed: feeder 88,315, engine 59,310, top 25,962 | [runs](runs/index.rst) |
| clock skew and clock-pin slew | sign-off limits | engine and feeder pass; top: clocks pass, 16 of 16 items, in its whole run on the layout of cdb57cd (and of 861ac55); insertion across levels passes `make targets` | [top](runs/top_eco_clock.rst) |
| router DRC, sign-off DRC and LVS | clean | engine and feeder pass (DRC on the deck's sample windows); top, layout of cdb57cd: DRC (648 of 3,240 windows), LVS (metal traced to the cells' pins; the kit has no LVS deck) and routing pass, 0 router markers | [top](runs/top_eco_clock.rst) |
| static IR drop | at most 3% per rail (1.5% per level) | fed at the top's M7 crossings: engine 1.05%, feeder 0.59%; the top passes its limit in its whole run on the layout of cdb57cd | [engine](runs/engine_signoff_pass.rst), [top](runs/top_eco_clock.rst) |
| equivalence of the last netlist with the RTL | proved | proved for the routed netlist of every level | `make verify-LEVEL`, sign-off `equiv` |
| scan | full scan, chains flushed | two chains per partition and two at the top; every chain flushed | `make verify-LEVEL` |
| coverage | 90% of lines and branches | passes at every level (sign-off `coverage`, in CI) | `make ci` |

## What is closed and what is open

Closed: the specification and interface, the review table, the bit-exact
model, the RTL of every level (frozen), the self-checking testbench (seven runs with the
throughput and latency goals met), coverage and mutants at every level, the
four-state reset check, gate-level simulation from random starts, synthesis,
floorplan, power grid, scan, placement, clock trees, routing and GDS of every
level, the top's designed clock trunk balanced to the partitions' insertion
delay, the top's clock-delay ECO stage with its self-test, equivalence and scan
flush of every routed netlist, the partitions' IR runs fed at the top's M7
crossings, flat timing across the hierarchy and the target checks on the current
layouts, and the whole sign-off runs of every level (SIGNOFF PASS each).

Open: `make signoff` has not been run end to end (each of its parts has: the
builds, the three whole runs, flat timing and the targets). The ECO revision has
not started. The feeder is about twice the planned 40,000 instances. The flow's
extraction reads the long spine hops up to 16 ps faster than sign-off's, which is
not explained (the kit's via resistances made no difference); the ECO stage keeps
25 ps of margin for it. The clock-tree stage's trunk reading puts the far banks
about 95 ps later than the routed layout does, so the planned bank offsets mostly
vanish after routing, and the ECO restores part of them. Port budgets count from the
register nearest the clock's mean arrival, which the flow and sign-off pick
differently (at SS a north-corridor register in the flow, a bank-0 register in
sign-off), so port paths read up to 13 ps apart between them. Hold on the a-priori
inputs is the top's tightest figure (+5.4 ps at FF in sign-off, +2.3 ps in the
flow).

## RTL freeze

The RTL is frozen at commit 74d77b8, the last change to `rtl/`. Every level has
been routed to GDS, proved equal to the RTL and run through a whole sign-off, and
sign-off's coverage check (90% of lines and branches over all runs) passes at
every level in CI. The outlines are fixed with it: engine 129.114 x 192.510 um
(24,855.7 um2), feeder 141.642 x 281.070 um (39,811.3 um2), detector 712.422 x
446.850 um (318,345.8 um2). From here on an RTL change needs a reason from a
report, a review or a failing test ([floorplan](doc/floorplan.rst), "Outlines at
RTL freeze").

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs sign-off's
function checks (design, bench, coverage, mutants), the four-state reset
check, every level through routing and GDS with the floorplan check, sign-off's
early checks and a check that every negative slack stands in
`signoff/pending`, a check that the committed IR feed points match the built
layouts, the self-test of the top's clock-delay ECO, the equivalence and scan
flush of every routed netlist, and the flat-timing self-test. Each of the project's own checks has a self-test that
must fail on a planted fault.

`make` builds the hand-off views (GDS, netlist, SPEF and DEF of every level in
`build/LEVEL/route/`, the partitions' LEF and timing views in
`build/LEVEL/views/`; the constraints are in `constraints/`). `make signoff`
builds every level and runs a whole sign-off of each, flat timing across the
hierarchy and the target checks. Other targets are listed at the top of the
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
- [Integration notes](doc/integration.rst): partition ports and wrappers.
- [Design review](doc/design_review.rst), [constraints](doc/constraints.rst),
  [floorplan](doc/floorplan.rst).
- [Runs](runs/index.rst): the run table and a record of each run that decided
  something.
