First clock tree and routing
============================

The feeder and engine were taken from placement through the clock tree, hold
repair at both corners, global and detailed routing, fill, GDS and routed
timing views; the top was routed once in a trial. Figures are from the flow's
reports and, for the partitions, from sign-off runs limited to the timing,
layout and deck groups (``--only``) on the same layouts.

========================== ============== ============== ==================
figure                     engine         feeder         detector (trial)
========================== ============== ============== ==================
cells after routing        59,310         88,315         27,860
hold buffers (tree, route) 2,953 + 1,283  2,207 + 2,174  2,902
global route overflow      0              0              66 and 194
router markers after fill  0              0              0
setup WNS, SS (sign-off)   +23.7 ps       +17.3 ps       -64.9 ps (flow)
hold WNS, FF (sign-off)    +12.3 ps       +11.6 ps       +10.8 ps (flow)
clock skew / latency       17.8 / 246 ps  15.9 / 274 ps  not judged
worst clock-pin slew (TT)  33.9 ps        34.3 ps        not judged
utilization (sign-off)     65.96%         65.99%         n/a
========================== ============== ============== ==================

Sign-off's placement, macros, grid, routing, antenna, corners, parasitics,
slack, clocks, electrical, DRC and LVS checks pass on both partitions, in
both modes at every corner; DRC ran on the deck's sample windows (52 of 260
for the engine, 87 of 435 for the feeder). Not run yet: gate-level
simulation, equivalence, RTL and structure checks, crossings, power and IR
drop, and a whole sign-off run.

Faults met on the way, with their fixes:

* Clock-pin slew of up to 94 ps at the typical corner (limit 60 ps) on leaves
  that also drove an SRAM clock pin. Each SRAM now has its own BUFx12f fed
  from the net of the nearest leaf buffer, so it is clocked with its
  neighbours; the worst register clock slew is 33 ps.
* Scan-enable slew of 0.337 ns at 18 pins (limit 0.32 ns). Repair skips nets
  under case analysis, so the case on ``scan_en`` is lifted for that one call;
  the worst is 0.204 ns.
* Two ports without a buffer. Every port that meets no buffer or inverter now
  gets one, and the flow stops if one is left.
* Hold about 10 ps worse after extraction than on global routes. A last
  repair on extracted wires with a 10 ps margin, which also covers the 4 to
  6 ps that a partition loses in flat timing.
* The engine's detailed route stopped converging (431 markers) once its
  outline moved by one site: an M3 track fell inside the 24 nm pin strips of
  two register files, and the via dropped there broke the M4 end-of-line rule
  against the macro's supply bar. Vias are now blocked inside SRAM pins during
  routing. Placing each macro's pin edge between M3 tracks would be the
  cleaner fix and is not done yet.
* A small global-route overflow in the feeder's logic column went away with
  lower M3 and M5 adjustments and a full global route after repair.

The top's first global route overflowed by about 13,000 tracks. Its spine-bank
regions covered the whole south corridor under each engine, and regions are
exclusive, so about 3,200 of the top's repeaters piled into the 10 um strips
under the channels. With the regions cut to the upper 36 um of the corridor
the trial routed with no router markers, but setup misses by 64.9 ps (TNS
-1,509 ps) on the extrinsic merge's registers to the ``ext_llr`` ports and on
``scan_out[4]``. At the tree stage the ``scan_in`` paths into the engines
missed by up to 77 ps: the top's registers sit at about 715 ps of clock
latency against 385 to 465 ps at the engines' clock pins plus about 260 ps
inside. Balancing the top's tree against the partitions' insertion delay is
the next step (review finding R7).

The same region cut, written into the committed flow as a band of 36 um below
each engine, did not reproduce the trial in the CI run of a clean checkout:
after the clock tree the top misses setup by 50.4 ps, its global routes
overflow, and its detailed route still had 634 markers after 14 iterations
and 12.5 minutes, when the run was stopped. CI therefore takes the top only
through its clock tree until its route converges.

Flat timing on these layouts, read from the routed partitions and the top's
tree stage, showed the spine hops short at SS: feeder to bank -3, -20 and
-56 ps for engines 1 to 3, and bank to engine 3 -57 ps, with engine 3 clocked
172 ps ahead of its bank. These figures come from an export outside the
flow and are indicative only.

.. image:: images/engine_routed.png
.. image:: images/feeder_routed.png
