FEC revision ECO
================

The FEC team's floorplan revision, still pending their approval, moves the
extrinsic bus (``ext_*``) to the east half of the north edge and raises both
FEC-side delays from 330 to 405 ps (the requirements, ECO after netlist
freeze). The base ships without it and both revisions are delivered. The base
keeps its RTL, constraints and scripts, so make rebuilds its database
unchanged. The ECO is a stage of its own on the base's routed top database, and
any constraint, RTL or test change is a patch in ``eco/`` that make applies to a
copy. The clock tree is frozen, at most 2% of the top's instances may be added or
moved, and the result must be proved equal to the base RTL.

This note is the plan, written before any ECO script exists. Every figure comes
from one of these sources:

========= ======================================================================
source    what was read
========= ======================================================================
base      the routed top of cdb57cd: ``build/detector/route/final.odb``,
          ``final.def`` (SHA-256 a02b7b30...), ``final.v``, ``final.spef``.
          This is the layout that the whole sign-off run at f30c319 passed.
sign-off  that run's reports, ``build/signoff/detector/`` (``report.json``,
          ``timing/func/SS`` and ``FF``, ``parasitics/SS.spef`` and ``FF.spef``)
timing    our static timing of the base database in ``func``, with sign-off's
          SPEF and sign-off's reference register for each corner, one session
          per corner, worst path to or from every FEC-side port. It repeats
          sign-off's worst setup (+14.88 ps, sign-off +14.77, feeder to bank 3)
          and worst hold (+5.37 ps, sign-off +5.39, ``apr_llr[176]``).
flow      the flow's reports of the same build (``build/detector/route/``)
========= ======================================================================

Base figures
------------

============================================ ================================= ========
figure                                       value                             source
============================================ ================================= ========
die                                          712.422 x 446.850 um              base
core                                         2.16 um inside the die            base
north edge pins                              none                              base
east edge pins (M4, 0.558 um pitch)          397: ``apr_*`` at y 223.69 to     base
                                             334.14, ``ext_*`` at 334.72 to
                                             444.59
extrinsic output registers (198 SDFHx1)      one column, x 661.4 to 665.7,     base
                                             y 334.4 to 403.5 (cell centres)
their clock arrival at SS (late)             456.85 to 459.75 ps               timing
their clock to QN at SS, as loaded           82.4 to 128.7 ps (mean 97.8)      timing
mean clock arrival of ``clk``                433.66 ps (SS), 274.43 ps (FF)    sign-off
reference register of the port budgets       SS: ``g_engine[0].u_bank.``       sign-off
                                             ``out_data[254]``, FF:
                                             ``u_ext_merge.hold_0[2][24]``
============================================ ================================= ========

The bank of extrinsic registers has no bit order (the correlation of bit index
with height is 0.21), so the order of the new pins does not follow from it.

Pin plan
--------

The extrinsic bus keeps the base's name order (``ext_first``,
``ext_llr[0]`` to ``ext_llr[191]``, ``ext_slot[0]`` to ``ext_slot[3]``,
``ext_valid``) and runs from east to west. On the east edge the base runs it
northward, so the bus keeps its sense of rotation round the die and the FEC
sees the same sequence. ``ext_first`` is nearest the north-east corner and
``ext_valid`` comes last, at the west end. Timing does not care, since every
bit has the same budget and the bank has no bit order. ``ext_valid``'s register
stands high in the bank (y 398.1), so its run to the far end is only 114 um.

=========================== ====================================================
item                        plan
=========================== ====================================================
ports                       198 ``ext_*`` outputs
edge                        north, y = 446.85 um
stretch                     0.84 to 1.0 of the edge inside its 2 um corners
                            (as ``flow/pins.tcl`` counts), x = 597.07 to
                            710.42 um, inside the east half (356.21 to
                            712.42 um)
first and last pin centre   ``ext_valid`` at 597.36 um, ``ext_first`` at
                            710.14 um
pitch                       0.5725 um, snapped to M5 tracks (0.528 or 0.576 um)
layer                       M5, the layer of the base's other horizontal edge
order                       name order from east to west
=========================== ====================================================

Checks against the edge:

* the stretch takes 113.35 um of the 356.21 um east half. At 0.048 um the
  stretch has 2,361 M5 tracks, so each pin has at least 10 free tracks beside
  it. The pin density is that of the base's east edge (0.558 um), so the
  chip-level route to the FEC needs no more tracks per bit than before.
* the north edge has no pins in the base. The top's M5 straps (VSS at
  591.06 + 5.4k um, VDD 0.192 um east of it, 0.12 um wide) end at y 444.71, 2 um
  short of the pins. 13 of the 198 pin positions lie in line with a strap pair,
  and the ECO moves each of them by at most 4 tracks (0.192 um) so that every
  pin has a straight M5 approach.
* nothing changes for the other 520 signal ports. The 199 ``apr_*`` ports
  (``apr_valid``, ``apr_llr[191:0]``, ``apr_due``, ``apr_due_first``,
  ``apr_due_slot[3:0]``) keep their east-edge places and shapes. Their input
  paths are the most hold-critical ones at FF, so they are not moved. The east
  edge above 334.14 um is left free.

We do not spread the bus over the whole east half (1.789 um pitch). The far
pins would then be up to 416 um from the bank, which buffering cannot close
(see below). The stretch was chosen from the estimate in the next section, and
it stands as an open question for the FEC team.

Port budgets at 405 ps
----------------------

Sign-off's SDC helper (``at_mean_arrival``) refers each port delay to the
register whose clock arrival (midway between early and late) is nearest the mean
of all registers. It picks
that register for each corner in sign-off's sessions. Static timing then
launches an input at that register's late arrival plus the input delay, and
captures an output at its early arrival less the output delay, with clock
reconvergence credit on the shared trunk. Every clock path carries 5% OCV.

Setup at SS (sign-off SPEF, 22 ps uncertainty):

======================================= ========================= =========================
term                                    ``ext_*`` outputs         ``apr_*`` inputs
======================================= ========================= =========================
741 - 405 - 22, from the mean arrival   314 ps                    314 ps
launch clock above the mean             23.2 to 26.1 ps (ext      31.1 ps (reference, late
                                        registers, late 456.85    464.78)
                                        to 459.75)
capture clock below the mean            25.7 ps (reference, early 37.4 to 41.5 ps (word
                                        402.63, plus 5.34 CRPR)   registers, early 392.2
                                                                  to 396.3)
setup time                              none (inside the 405)     17.7 to 42.8 ps
left for the path, per port             262.2 to 265.1 ps, clock  200.1 to 227.2 ps, port
                                        pin to port               to D
base path                               165.1 to 279.9 ps         137.2 to 248.0 ps
base slack at 330 ps, worst             +60.1 ps                  +53.3 ps
base slack at 405 ps, worst             -14.9 ps                  -21.7 ps
                                        (``ext_llr[162]``),       (``apr_llr[108]``),
                                        5 ports under 0           49 ports under 0
======================================= ========================= =========================

All figures in the table come from the timing source. The announcement outputs
``apr_due*`` keep +31.6 ps at 405 ps (``apr_due``), so they need no edit.

Hold at FF (8 ps uncertainty, minimum delay 0, reference
``u_ext_merge.hold_0[2][24]``, timing source):

* ``apr_*`` inputs: the path from port to D must take at least 51.1 to 62.6 ps,
  by port, and takes 61.1 to 100.0 ps in the base. The worst is +5.37 ps (``apr_llr[176]``). The
  405 ps raises only the maximum delay, so this hold is unchanged unless the ECO
  removes buffers from these paths.
* ``ext_*`` outputs: worst +39.0 ps (``ext_llr[90]``). Longer runs add delay, so
  the margin grows.
* ``apr_due*``: worst +47.5 ps (``apr_due_slot[0]``).

Even on the base's east pins, the extrinsic outputs miss at 405 ps. Their paths
end in BUFx2 port buffers that drive up to 160 um with a slew near 100 ps. The
inputs miss because several carry up to eight hold buffers (248 ps at SS) while
keeping 37 to 40 ps of hold at FF. The hold buffers cost 2.47 times as much at
SS as at FF (median of 878 cells).

Repeated wire at SS, measured on existing long nets of the base:

.. list-table::
   :header-rows: 1

   * - net
     - repeaters
     - layers
     - length
     - sign-off, per 100 um
     - flow, per 100 um
   * - a-priori beat to engine 0 in the north corridor (``rebuffer6998`` to
       ``rebuffer16818``)
     - BUFx12f_L and BUFx5_L, stages of 118 and 70 um
     - M6 99%
     - 187.9 um
     - 59.3 ps
     - 54.9 ps
   * - spine hop to bank 3 (``wire24335`` to ``rebuffer24537``)
     - 18 BUFx12f_SL, 24 um apart
     - M6 62%, M5 16%, M7 13%, M4 9%
     - 431.0 um
     - 100.9 ps
     - 98.7 ps
   * - clock trunk (``trunk_root_1`` to ``trunk_node_6``)
     - BUFx16f_L, 140 um apart
     - M6 68%, M7 32%
     - 298.1 um
     - 41.8 ps
     - 41.7 ps

Distances are Manhattan between the repeaters (timing source and the base DEF's
routes). The spine hop is dense because repair packed its repeaters 24 um
apart, so its cell delays set its rate. The beat net runs in the same corridor,
on the same layer and in the same direction as the new extrinsic runs, so we
plan with 59.3 ps per 100 um.

Each extrinsic path is then estimated as 130 ps plus 59.3 ps per 100 um of
Manhattan distance from its register to its new pin. The 130 ps is clock to QN
(85 ps, the lightest-loaded register reads 82.4 ps) plus 45 ps for the inverter
and the port stage. The base's 198 paths, less clock to QN and fitted against
distance, give 47.6 ps at zero length. The estimate for each bit uses its own
budget from the table above:

====================== ======================= ========= ========== =============== ===========
stretch of north edge  x (um)                  pitch     longest    worst estimate  ports
                                                         run                        under 0
====================== ======================= ========= ========== =============== ===========
0.50 to 1.0            356.21 to 710.42        1.789 um  415.7 um   -112.0 ps       72
0.75 to 1.0            533.32 to 710.42        0.894 um  239.2 um   -7.8 ps         2
0.80 to 1.0            568.74 to 710.42        0.716 um  204.1 um   +13.0 ps        0
0.84 to 1.0 (plan)     597.07 to 710.42        0.572 um  175.9 um   +29.7 ps        0
0.88 to 1.0            625.41 to 710.42        0.429 um  160.2 um   +39.0 ps        0
====================== ======================= ========= ========== =============== ===========

On the planned stretch the runs are 61.3 to 175.9 um (median 94.9). Each is
0.1 to 66.0 um along the edge and 43.3 to 112.5 um up to it, and 113 pins lie
west of their register. The worst estimate moves with the wire rate as follows:
+60.5 ps at the trunk's 41.8 ps per 100 um, +37.5 ps at the flow's 54.9, +2.1 ps
at 75 (3 ports under 15 ps) and -43.5 ps at the spine's 100.9 (16 ports under 0).
The planned stretch closes by buffering alone if the repeaters are kept 70 to
100 um apart. The whole half does not close, even at the trunk's rate (-39.4 ps,
35 ports under 0).

For the a-priori inputs, the ECO removes surplus hold buffers. It takes them
from every input whose setup slack at 405 ps is under 10 ps, keeping its FF hold
at 10 ps or more. By the delays of each removed cell at SS and FF, this fixes
67 inputs with 72 buffers removed (73 inputs and 81 buffers at a 15 ps setup
margin), and every such input has the hold to spare.

Cell changes
------------

Every extrinsic run is rebuilt from the inverter that follows the register's
QN, because the SDFH has only QN. Nothing ahead of that inverter is touched,
which includes the scan connection from QN. The inverters (x 654.1 to 660.7 um)
stand on the way north, so keeping them in place lengthens no run by more than
14.7 um (``ext_first``). Each bit gets one repeater, its own port buffer moved
onto the run, so that the run has two driving stages of at most 88 um. The 8
runs over 140 um get a second, added repeater. The horizontal part runs on M6
and the vertical part on M5 or M7, and the nets are limited to M4 to M7 as the
spine's are.

================================================ ====================== ===============
change                                           cells                  counts in the
                                                                        2% goal
================================================ ====================== ===============
port buffer of each ``ext_*`` port, moved onto   198                    moved
its run at the split point and upsized (BUFx6f
or BUFx12f)
repeater added on runs over 140 um               8 expected, 92 at most added
                                                 (every run over
                                                 100 um)
inverter after each extrinsic register, upsized  up to 198              no (resized)
in place (INVx3 or INVx4)
buffers between that inverter and the old port   57                     no (removed)
buffer
hold buffers on the a-priori inputs              72 on 67 inputs        no (removed)
registers, clock cells, tie cells, partitions    0
================================================ ====================== ===============

No register moves. A register is a sink of the frozen tree, and moving it would
move a leaf pin, change its clock wire and break the clock_tree table below. It
would also move the port budgets' reference if the register were the nearest to
the mean. No flop is added.

Instance count and the 2% limit
-------------------------------

The limit counts the top's standard cells. We read the base database (DEF
components and the database's instances, with the same totals) by script:

=============================================== ========== =============
instances of the base top                       count      in the basis
=============================================== ========== =============
standard cells (logic, registers, buffers,      25,911     yes
clock buffers, one tie cell)
tap cells                                       23,047     no
fill                                            5,583,379  no
decap                                           0          no
partitions (feeder, engines 0 to 3)             5          no
total                                           5,632,342
=============================================== ========== =============

Taps and fill are physical cells whose number follows the area, not the
design, and the partitions are left unchanged. 25,911 equals the flow's
``cells`` (final.rpt) and sign-off's ``placed_cells``. Adding the partitions
would give 25,916, which rounds to the same limit. The ECO may add and move at
most 2% of 25,911, which is 518 cells. We expect 198 moved and 8 added (206,
0.80%), and at most 198 and 92 (290, 1.12%). Sign-off's [frozen] figures
``cells_added`` and ``cells_moved`` are the ones held to the limit.

Staying inside the rules
------------------------

* Clock network. Before any edit, the stage records every cell on a clock net
  with its master, place and orientation: trunk buffers, delay cells, group
  taps, tree buffers, clock gates and the ring node's buffers. It also records
  each clock net's sinks and the length and shape count of its wire. Its edit
  steps refuse a cell or net of that set, and only the moved and added cells are
  placed, every other cell locked, as in the post-route clock trim. Only the
  touched nets are routed again. After routing, the stage compares the record
  and fails on any difference. ``make eco-selftest`` runs the stage with a
  planted edit, a settings copy that names the leaf buffer
  ``clkbuf_leaf_6_tap_east_net_18`` among the cells to move, and must see the
  stage fail on its clock check. Sign-off's [frozen] clock_tree checks the same
  independently.
* Equivalence. Pins move and logic does not. The netlist differs from the base
  only in buffers (moved, added, removed) and inverter sizes, and every port and
  register keeps its name. The flow's equivalence run on the ECO netlist
  against the RTL, and sign-off's equiv and rtl checks, prove it.
* Scan. There is no new flop, no register moves, and no edit reaches an SI, SE
  or the clock. The chains keep the base's order, and the scan flush simulation
  runs again on the ECO netlist.
* Partitions. Feeder and engine are unchanged and keep the base's databases,
  GDS, LEF and timing views (``build/feeder``, ``build/engine``). The ECO
  configuration names the same files.

Sign-off setup
--------------

* SDC: a patch in ``eco/`` against ``constraints/detector_func.sdc``, which make
  applies to a copy in the ECO's build folder. It sets 405 ps as the maximum
  delay on ``apr_valid``, ``apr_llr[*]``, ``apr_due*`` and ``ext_*``, and every
  minimum stays 0. ``apr_due*`` is held to 405 ps as well, because the
  announcements go to the FEC. Scan ports stay at 330 ps and the ``shift`` SDC is
  unchanged (3 ns on every port).
* ``signoff/detector_eco.toml`` includes the same locked limits. Their ``apr_*``
  and ``ext_*`` entries of 330 ps bind first and ask only that the SDC's maximum
  be at least 330 ps, so the 405 ps stands in the ECO's SDC, which sign-off
  times. The configuration adds no port entry. It keeps the base's macros, scan
  and crossing entries and ``files.synth`` (the RTL is unchanged), and its
  ``files`` name the ECO's DEF and GDS.
* The ECO writes to its own build folder (``build/detector_eco/``), not to
  ``build/detector/eco/``, which still holds the clock trim's output from before
  its rename.
* [frozen] and the goal. These two tables were read by ``signoff validate`` in a
  scratch copy of the top's configuration (valid). Nothing was run.

::

    [frozen]
    start = "build/detector/route/final.def"
    keep = ["clock_tree", "logic", "ports", "outline"]
    reason = "FEC revision: extrinsic pins to the north edge, buffers only"

    [[goal]]
    figure = "eco_cells"
    value = "cells_added + cells_moved"
    max = 518

Open questions and risks
------------------------

* The FEC's revision is pending approval. We read "the east half of the north
  edge" as a stretch within that half. If the FEC needs the bus spread over the
  whole half, runs reach 416 um and miss by up to 112 ps. Only a new pipeline
  register or a moved extrinsic bank would close that, which means a functional
  change or a moved clock sink.
* The long route from the register bank to the north edge has about 30 ps of
  estimated margin, and only if the repeaters stay 70 to 100 um apart. At the
  spine's packing, 16 ports would miss. Sign-off reads long M6 runs slower than
  the flow: 59.3 against 54.9 ps per 100 um on the beat net, and +14.9 against
  +30.9 ps on the spine hop. The ECO stage should therefore close the extrinsic
  and a-priori paths with 15 ps to spare on the flow's extraction.
* Hold at FF on the a-priori inputs has 5.37 ps in the base and no room to
  spare. Each hold buffer that the ECO removes must leave 10 ps. Sign-off's
  reference register differs between SS (a bank-0 register) and FF (an
  extrinsic-merge register on a north tap), and a session that times both
  corners picks only one. The stage must therefore time each corner in its own
  session, as sign-off does.
* The reference register sets the CRPR on every port path: 5.3 ps at SS with
  the bank-0 register, 14.1 ps at FF with sign-off's register and 33.2 ps at FF
  with an extrinsic register in its place. If the ECO's wires changed the
  extraction of clock nets, sign-off could pick another register and move every
  port budget. The reference should be compared after the first trial.
* Congestion on the north edge looks low. The base's global route flagged
  5,827 gcells, of which 5,825 are in the south corridor, 2 in the north
  corridor's east half and none above the extrinsic bank (flow,
  ``congestion.rpt``). The area between the bank and the edge
  (590 to 710 x 403 to 445 um) holds 142 cells and 545 taps.
* Fill in the frozen figures. Each placed or moved cell displaces fillers, and
  each vacated site takes new ones (about 3 for a BUFx2). That makes several
  hundred new fillers. If sign-off counts them in ``cells_added``, the 518 cells
  are exceeded. We will run ``signoff run --only frozen`` (own ``--out``
  folder) on the first trial database. Until then the stage fills only the
  vacated sites and reports its fillers apart.
* The a-priori announcements are held to 405 ps on the reading that they are
  FEC-side outputs. They pass either way (+31.6 ps).
