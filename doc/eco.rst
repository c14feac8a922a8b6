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

This note began as the plan, written before any ECO script existed. An
independent review found nine faults in it (E1 to E9 in the design review), and
the stage was then built with them fixed. Where the built stage differs from the
plan, the section says so. Every figure comes from one of these sources:

========= ======================================================================
source    what was read
========= ======================================================================
base      the routed top of cdb57cd: ``build/detector/route/final.odb``,
          ``final.def`` (SHA-256 a02b7b30...), ``final.v``, ``final.spef``.
          This is the layout that the whole sign-off run at f30c319 passed.
sign-off  that run's reports, ``build/signoff/detector/`` (``report.json``,
          ``timing/func/SS`` and ``FF``, ``parasitics/SS.spef`` and ``FF.spef``)
timing    the plan's static timing of the base in the layout tool, with sign-off's
          SPEF, one session per corner
ECO run   ``make eco``, ``make timing-detector_eco``, ``make eco-selftest``,
          ``equiv-detector_eco`` and ``flush-detector_eco`` on a copy of the base
          build of cdb57cd, and again on the base of d18fba5 (its own section).
          Port figures come from the OpenSTA sessions of
          ``timing-detector_eco``.
flow      the flow's reports of the base build (``build/detector/route/``)
========= ======================================================================

The stage
---------

``make eco`` builds ``build/detector_eco/`` from the base's routed and filled top
in four steps:

#. The base is extracted with OpenRCX as sign-off extracts it, and timed in one
   layout-tool session per corner (SS and FF) with the revision's SDC. Each
   session keeps the clock arrival of every register, the port budgets'
   reference register and the worst path of every FEC-side port
   (``measure/before_*``).
#. ``flow/eco.tcl`` (``ECO_STEP=edit``) moves the pins, rebuilds the extrinsic
   runs, takes out the surplus hold buffers, places the moved and added cells
   with every other cell locked, routes the touched nets again, fills and writes
   ``route/final.{odb,def,v,spef}``.
#. The revision is extracted and timed the same way (``measure/after_*``). This
   step fails if a clock arrival or the reference register's latency moved by
   more than 1.0 ps, or if an input that lost a hold buffer is under 10 ps of
   hold at FF.
#. The GDS is merged as the base's is.

The settings are ``eco/settings.json``, in the order of these steps, and the
SDC is ``build/detector_eco/constraints/detector_func.sdc``, the base's with
``eco/detector_func.sdc.patch`` applied. No stage of the base reads either file.
The stage took 6 min 13 s in the ECO run with the GDS merge, of which the edit
session took under two minutes, and two more runs gave the same DEF byte for
byte.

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
mean clock arrival of ``clk``                433.66 ps (SS), 274.43 ps (FF)    sign-off
reference register of the port budgets       SS: ``g_engine[0].u_bank.``       sign-off
                                             ``out_data[254]``, FF:
                                             ``u_ext_merge.hold_0[2][24]``
standard cells of the top                    25,911                            base
============================================ ================================= ========

The bank of extrinsic registers has no bit order (the correlation of bit index
with height is 0.21), so the order of the new pins does not follow from it.

Pins
----

The extrinsic bus keeps the base's name order (``ext_first``, ``ext_llr[0]`` to
``ext_llr[191]``, ``ext_slot[0]`` to ``ext_slot[3]``, ``ext_valid``) and runs from
east to west, so that it keeps its sense of rotation round the die.

=========================== ====================================================
item                        as built
=========================== ====================================================
ports                       198 ``ext_*`` outputs
edge and layer              north, M5, the layer of the base's other horizontal
                            edge
stretch                     0.84 to 1.0 of the edge inside its 2 um corners (as
                            ``flow/pins.tcl`` counts), x = 597.074 to 710.422 um
pitch                       0.5725 um from the east end, each pin on the nearest
                            M5 track (0.012 + 0.048k um)
first and last pin centre   ``ext_first`` at 710.220 um, ``ext_valid`` at
                            597.372 um
strap clearance             0.084 um from a pin's centre line to the edge of an M5
                            strap (0.072 um of the LEF's spacing next to wide
                            wires, and half the pin)
=========================== ====================================================

17 pins lie too close to a VSS/VDD strap pair at the even pitch, and each moves
to the nearest clear track, by at most 5 tracks (0.240 um), with at least one free
track to each neighbour. The plan counted 13 such pins and 4 tracks, with a
0.024 um spacing (E7). The other 522 ports keep their pins, which the stage
compares shape by shape and sign-off's [frozen] ``pins`` checks again.

Port budgets at 405 ps
----------------------

Sign-off's SDC helper (``at_mean_arrival``) refers each port delay to the
register nearest the mean clock arrival at each corner. The plan derived the
output budget from the layout tool's timing, which captures an output at the
reference's early arrival with credit for the shared clock path. Sign-off takes
the late arrival with no credit, and reads every output 56.8 ps better at SS and
25.9 ps better at FF (E3). The ECO therefore judges ports in OpenSTA sessions
(``scripts/port_timing.tcl``). On the base with the base SDC, these sessions give
sign-off's own figures to the picosecond: ``ext_llr[162]`` +116.84 ps and
``apr_llr[108]`` +53.45 ps at SS, ``ext_llr[90]`` +64.92 ps and ``apr_llr[176]``
+5.39 ps at FF.

Worst slack of the base at 405 ps (OpenSTA on the base, setup at SS less 75 ps):

======================== ============== ================ =========================
ports                    setup at SS    ports under 0    hold at FF
======================== ============== ================ =========================
``apr_llr`` inputs       -21.55 ps      49               +5.39 ps (``apr_llr[176]``)
``apr_valid``            +58.57 ps      0                +12.54 ps
``apr_due*`` outputs     +88.35 ps      0                +73.50 ps
``ext_*`` outputs        +41.84 ps      0                +64.92 ps
======================== ============== ================ =========================

So on the base's east pins only the a-priori inputs miss the 405 ps budget. The
plan's claim that the outputs miss too (-14.9 ps) was the layout tool's reading.

Stretch of the north edge
-------------------------

The plan chose the stretch from an estimate of each run: 130 ps plus 59.3 ps per
100 um from the register to the pin, against the layout tool's output budget.
That budget was 56.8 ps short of sign-off's (E3), the estimate left out the
buffer that 39 bits have ahead of the inverter (E4), and its wire rate came from
a horizontal M6 net (E8). The plan's worst estimate for the 0.84 stretch was
+29.7 ps in the layout tool's terms, about +86 ps in sign-off's. The built runs
give +108.2 ps (``ext_llr[26]``), so the estimate was conservative. Corrected by
the 56.8 ps alone, the plan's table puts the 0.75 stretch at about +49 ps and the
whole east half at about -55 ps. These two are estimates, and no layout was
built for them.

Runs of the extrinsic outputs
-----------------------------

Every run is traced by query from its port to its register through buffers and
exactly one inverter, since the SDFH has only QN. The base holds 109 runs of the
form register, inverter, buffer, 50 with a second buffer behind the inverter, and
39 with a buffer ahead of it. The stage rebuilds each run from the first cell
after QN (E4):

* the inverter is driven by QN and stays where it is if it lies within 10 um of
  its register. Otherwise it moves next to the register. 64 inverters moved, all
  those far from the bank, so the QN nets stay short.
* an inverter that stays is resized in place to INVx3 or INVx2 (SLVT) where the
  sites it gains hold only fill (E5). 17 took INVx3 and 24 INVx2. 93 INVx1 keep
  their size, as no site beside them was free.
* the last buffer before the port is upsized to BUFx12f_SL and moves onto the run,
  at most 30 um from the inverter along the straight line to the pin. It drives
  the rest, in stages of up to 110 um. The 8 runs over 140 um (``ext_first``,
  ``ext_llr[182,187,190,191]``, ``ext_slot[0,2,3]``) get one added BUFx12f_SL
  repeater.
* the 57 buffers between inverter and port buffer and 36 of the 39 buffers ahead
  of the inverter are removed. The other three (``rebuffer13528`` and
  ``rebuffer13529``, which also drive a scan input, and ``rebuffer790``, which
  also drives ``hold25213``) keep that branch and leave the run.

The run nets are held to M4 to M7, as the spine's are. Runs are 60.6 to 175.9 um
long (median 96.1). The moved and added cells landed within 12.2 um of their
targets. SLVT is used for the run cells because its share of the top's cells
(22.9%) leaves room under the 35% limit.

================ ======== ================================= =====================
port             run (um) cells                             setup at SS, hold at FF
================ ======== ================================= =====================
``ext_slot[3]``  175.9    INVx3, BUFx12f, BUFx12f           +124.56, +90.20 ps
``ext_slot[2]``  171.9    INVx3, BUFx12f, BUFx12f           +132.79, +86.27 ps
``ext_first``    160.2    INVx3, BUFx12f, BUFx12f           +135.06, +84.10 ps
``ext_slot[0]``  147.9    INVx3, BUFx12f, BUFx12f           +135.80, +82.44 ps
``ext_llr[190]`` 144.5    INVx3, BUFx12f, BUFx12f           +136.14, +82.38 ps
``ext_llr[187]`` 144.5    INVx3, BUFx12f, BUFx12f           +136.22, +82.42 ps
``ext_llr[191]`` 143.4    INVx3, BUFx12f, BUFx12f           +136.97, +81.56 ps
``ext_llr[182]`` 140.1    INVx3, BUFx12f, BUFx12f           +141.56, +78.60 ps
================ ======== ================================= =====================

Hold buffers on the a-priori inputs
-----------------------------------

Every ``apr_valid`` or ``apr_llr`` input whose setup slack at SS is under 15 ps
loses hold buffers (``hold*``, single fanout) from its worst path. The stage takes
the smallest buffer that alone restores 15 ps, or else the largest and goes on,
while the hold slack at FF, less the buffer's delay at FF, stays at 11 ps or more
(the 10 ps margin and 1 ps for the estimate). Slacks and delays come from the
``measure/before`` sessions, one corner each, because sign-off picks the
reference register at each corner alone.

Two kinds of buffer are left in, because their delay does not come back when they
go: the one that the port drives, whose wire the port's outside driver then takes,
and any buffer slower than 1.25 times the median of the candidates on its path,
which drives a long wire that the cell ahead of it then takes. Both rules came
from the base of d18fba5 (below), where the buffer next to the port of
``apr_llr[74]`` was counted at 64 ps and gave back 41 ps. The run on cdb57cd was
made before them. A buffer fed over more than 20 um is slow for its input slew,
which the next buffer takes on when it goes, so it counts only the quickest
candidate's delay. On the base of 8ff304c the first buffer of ``apr_llr[91]``,
fed over 32 um, was counted at 26.1 ps and gave back 18.4 ps, against about
21 ps for the others of its run.

On cdb57cd the rule took 73 buffers off 73 inputs (the plan counted 81 on 73 at
this margin). Measured after routing, setup came within -3.0 to +2.4 ps of the
plan (mean +0.1 ps) and hold within -1.6 to +0.8 ps. The worst input is
``apr_llr[2]`` at +13.15 ps of setup, and the least hold among them is +16.52 ps
(``apr_llr[23]``).

Cells and the 2% limit
----------------------

The limit counts the top's standard cells: 25,911 in the base (logic, registers,
buffers, clock buffers, one tie cell), and not its 23,047 tap cells, 5,583,379
fillers or 5 partitions, whose number follows the area. 2% of 25,911 is 518.
The stage counts from its own record of the base and fails above the limit, both
on the plan and after placement and routing.

================ ======== ======== ========================== =========
change           plan     maximum  ECO run                    sign-off
                          planned                             [frozen]
================ ======== ======== ========================== =========
moved            198      198      262: 198 port buffers,     262
                                   64 inverters
added            8        92       8 repeaters                8
added and moved  206      290      270 (1.04%)                270
resized in place 198               41 inverters               303
removed          129               166: 93 run buffers,       166
                                   73 hold buffers
================ ======== ======== ========================== =========

Sign-off's ``cells_resized`` also counts the 262 moved cells whose master changed.
The fill was the plan's open question. The stage takes out 37,374 fillers round
the targets and the growing inverters, and fills the gaps again. 25,885 of them
come back with the same name, master and place, and the top then holds 5,582,558
fillers. Sign-off's ``cells_added`` is 8, so it does not count fill.

Clock network
-------------

Before any edit, the stage records every clock cell (master, place,
orientation), the sinks of every clock net and a summary of its wire (length,
wire words and their checksum): 323 cells and 324 nets. Its plan refuses a clock
cell or net among the cells to move or remove, and after routing it fails on any
change of a clock cell or of a clock net's sinks. The clock nets and cells are
dont_touch while the router works. No timing repair runs after routing, because
the plan names every cell that may change and a repair could add or move others.
The router's own antenna cure is the only repair left, and the kit's LEF gives it
nothing to cure.

The router may move a clock wire to make way, whatever its wire type (E1). We
let it, and judge the clock by its cells and sinks, compared exactly, and by the
arrival at every register and partition clock pin, compared in the
``measure/after`` sessions against the base at SS and FF within 1.0 ps. The
wires are only reported. The tolerance was 0.5 ps until the base of 8ff304c,
where the wires rerouted round the extrinsic registers moved the arrival at
``u_ext_merge.ext_llr[186]`` by 0.570 ps at SS with no clock cell or wire
changed, and a change of one hold buffer 63 um away decided whether it stayed
under 0.5 ps. In the ECO run the router left all 324 clock wires as
they were, and the largest arrival shift was 0.280 ps at SS and 0.150 ps at FF.
The reference register's latency stayed at 433.645 ps at SS and moved from
274.490 to 274.505 ps at FF. At FF the register nearest the mean changed from
``u_ext_merge.hold_1[7][1]`` to ``u_ext_merge.in_data[173]``, which has the same
latency, so the stage compares the latency and not the name.

Timing of the revision
----------------------

``make timing-detector_eco`` extracts the revision with OpenRCX, times each mode
and corner in a layout-tool session of its own, as ``timing-LEVEL`` does, and
times the FEC-side ports in OpenSTA at SS and FF. It fails on a port under 10 ps
of setup at SS or under 0 ps of hold at FF. Worst slack of each port group in the
ECO run:

================= ============ =================== ============ ====================
group             setup at SS  port                hold at FF   port
================= ============ =================== ============ ====================
``apr_llr``       +13.15 ps    ``apr_llr[2]``      +5.38 ps     ``apr_llr[176]``
``apr_valid``     +58.53 ps    ``apr_valid``       +12.58 ps    ``apr_valid``
``apr_due``       +88.43 ps    ``apr_due``         +115.15 ps   ``apr_due``
``apr_due_first`` +92.65 ps    ``apr_due_first``   +97.59 ps    ``apr_due_first``
``apr_due_slot``  +116.50 ps   ``apr_due_slot[1]`` +73.49 ps    ``apr_due_slot[0]``
``ext_first``     +135.06 ps   ``ext_first``       +84.10 ps    ``ext_first``
``ext_llr``       +108.18 ps   ``ext_llr[26]``     +62.17 ps    ``ext_llr[103]``
``ext_slot``      +124.56 ps   ``ext_slot[3]``     +74.32 ps    ``ext_slot[1]``
``ext_valid``     +163.80 ps   ``ext_valid``       +65.83 ps    ``ext_valid``
================= ============ =================== ============ ====================

The whole top in the layout-tool sessions: func setup at SS +13.10 ps
(``apr_llr[2]``), hold at FF +5.49 ps, shift setup at SS +4,884 ps, hold at FF
+5.49 ps. The outputs keep over 100 ps at 405 ps, so the runs have far more
margin than the plan's 15 ps. The inputs keep the 10 to 15 ps aim for setup.

Hold at FF is under the 10 ps aim on 14 a-priori inputs. 13 of them were under it
in the base, with the same buffers, and moved by less than 0.4 ps. The
fourteenth, ``apr_llr[191]``, fell from +11.79 to +9.03 ps, and 10 other inputs
lost 0.5 to 2.0 ps of hold, although no cell of theirs changed. Their wires run
east along M6 in the corridor that the old extrinsic runs took to the east edge
(``apr_llr[191]`` at y 361 um from x 663 to 710 um, its wire unchanged), and the
removed runs took coupling capacitance off them. The measure step lists every
such loss. No hold fails.

Sign-off setup
--------------

* SDC: ``eco/detector_func.sdc.patch`` sets 405 ps as the maximum delay on
  ``apr_valid``, ``apr_llr[*]``, ``apr_due*`` and ``ext_*``, and every minimum stays
  0. ``apr_due*`` is held to 405 ps as well, because the announcements go to the
  FEC. Scan ports stay at 330 ps and the ``shift`` SDC is unchanged (3 ns on every
  port).
* Port targets (E6): the locked entries for ``apr_*`` and ``ext_*`` (330 ps) bind
  first and ask only that the SDC's maximum be at least 330 ps, so they would pass
  an SDC that was never patched. ``signoff validate`` accepts an extra 0.405 entry
  but checks only keys, types and limits, and by the first-match rule the locked
  entry binds ahead of it, so none is added. ``scripts/check_eco_budgets.py``
  reads the patched SDC with the base netlist's ports and fails unless each of the
  397 FEC-side ports has exactly -max 405 and -min 0 and every other port has the
  base's delays. Make runs it on every new copy of the SDC.
* ``signoff/detector_eco.toml`` includes the same locked limits, keeps the base's
  macro, scan and crossing entries and ``files.synth`` (the RTL is unchanged), and
  its ``files`` name the revision's DEF, GDS and SDC. Its paths take ``$build``
  (default ``build``), so that a copy of the build can be checked with
  ``-D build=FOLDER``.
* [frozen] starts from ``build/detector/route/final.def`` and keeps ``clock_tree``,
  ``logic``, ``ports``, ``outline``, ``pins`` and ``pin_order``, the last two
  except ``ext_*`` (E9). A goal holds ``cells_added + cells_moved`` to 2% of the
  base's standard cells, 541 for the base of 81cc7ff (543 for the top of c9ca8ca, which was placed on
  earlier feeder views; 532 for that of d18fba5, 518 for that of cdb57cd).
* The ECO writes to its own build folder (``build/detector_eco/``), not to
  ``build/detector/eco/``, which still holds the clock trim's output from before
  its rename.

Verification
------------

======================================== =========================================
check                                    ECO run
======================================== =========================================
equivalence with the base RTL            EQUIVALENT (``equiv-detector_eco``); its
                                         self-test swapped a gate and was caught
scan flush                               12 chains passed; the self-test's cut
                                         chain was caught
``make eco-selftest``                    each planted fault stopped the stage with
                                         its own message (below)
sign-off ``--only frozen``               PASS, 7 of 7 items
sign-off ``--only routing``              PASS, 6 of 6 items
sign-off ``--only placement``            PASS, 4 of 4 items
======================================== =========================================

The self-test plants five faults, each in a copy of the settings or the SDC:

* a clock cell among the cells to move: "clock cell or net
  clkbuf_leaf_4_tap_east_net_18 named among the cells to move";
* that cell's master changed after routing: "clock network changed: clock cell
  clkbuf_leaf_4_tap_east_net_18 changed from {BUFx12f_ASAP7_75t_L ...} to
  {BUFx16f_ASAP7_75t_L ...}";
* repeaters every 4 um: "3479 cells added and moved planned, over the limit of
  518";
* the pin of ``apr_valid`` moved by one M4 track: "pin of apr_valid changed";
* ``ext_*`` back at 330 ps in the SDC: "check_eco_budgets: FAIL, 198 delays
  wrong".

The clock cell of the first two is found by query, as the one that clocks the
register of ``ext_first``.

The three checks passed in one run (``--only frozen,placement,routing``)
and each in a run of its own. The first tries were ended by the machine running
out of memory while other whole runs shared it. The rule check of ``routing``
found more raw markers than the base's run in two strips over the edit (8
against 3 and 5 against 0), and cleared them as it cleared the base's, with 0
violations.

On the base of d18fba5
----------------------

The stage ran again on the base that the end-to-end sign-off run passed (channels
of 9.99 um, bank offsets 55, 80 and 105 ps; 26,625 standard cells, so the limit is
532 and the configuration's goal was raised to it). Its first run there, with the
removal rule of cdb57cd, left four a-priori inputs between +0.30 and +7.66 ps of
setup at SS (``apr_llr[74]``, ``[82]``, ``[69]``, ``[94]``), under the 10 ps floor,
because each had lost the buffer next to its port or a buffer on a long wire. With
the two rules above, the ECO run on this base gave:

=========================================== =====================================
figure                                      ECO run on d18fba5
=========================================== =====================================
pins                                        198 placed, 522 others unchanged
cells added and moved                       10 and 263 (273 of 26,625, 1.03%,
                                            limit 532)
resized in place, removed                   30, and 119 (47 run buffers, 72 hold
                                            buffers on 35 inputs)
clock                                       cells and sinks unchanged, 0 of 314
                                            clock wires moved, arrival shift
                                            0.36 ps (SS) and 0.20 ps (FF),
                                            reference latency unchanged
``apr_llr`` setup at SS, worst              +10.24 ps (``apr_llr[51]``), two more
                                            inputs under 15 ps (+12.00 and
                                            +14.97 ps)
``apr_llr`` hold at FF, worst               +12.82 ps (``apr_llr[172]``)
``apr_valid`` setup and hold                +35.52 ps, +30.06 ps
``apr_due*`` setup and hold, worst          +115.94 ps, +71.05 ps
``ext_*`` setup and hold, worst             +130.44 ps (``ext_slot[2]``),
                                            +66.65 ps (``ext_llr[92]``)
whole top, func                             setup +10.25 ps at SS, hold +7.20 ps
                                            at FF (layout-tool sessions)
equivalence, scan flush, ``eco-selftest``   EQUIVALENT, 12 chains passed, all five
                                            faults caught
=========================================== =====================================

Port figures are the OpenSTA sessions of ``timing-detector_eco``. No FEC-side port
is under 10 ps of hold at FF on this base, and six inputs lost 0.5 to 1.1 ps of
hold with no cell of their own changed. Sign-off's ``frozen``, ``placement`` and
``routing`` passed on this base in the revision's whole runs (below).

Whole sign-off run and hand-off
-------------------------------

The revision of d18fba5 went through sign-off's whole run (``signoff/detector_eco.toml``,
run record: FEC revision, whole sign-off run). [frozen] passed all seven items against
the base's routed DEF (0 changes to clock tree, logic, ports and outline, and none to
pins and pin order outside the 198 ``ext_*`` pins), with ``cells_added`` 10 and
``cells_moved`` 263, so the goal ``eco_cells`` read 273 against its 532. The first run
failed only ``levels``, because the partitions' GDS files had been merged again after
their own whole runs and each merge wrote a new time stamp; the merge now writes none,
and the partitions' runs were repeated on the files that the revision uses.

``make eco-partitions`` shows that the revision's configuration names the same
partition files as the base's, with the same SHA-256, and that the partitions' cells in
both top GDS files are identical to the partitions' own GDS, so the base's whole runs of
the partitions stand for the revision. ``make flat-timing-detector_eco`` times the
revision flat with the base's partitions, and ``make handoff-detector_eco`` writes its
hand-off views from its own SDC. ``make signoff`` builds and signs off both revisions,
and CI runs the stage after the top's route with the slack check, equivalence, scan
flush and the self-tests.

Open questions and risks
------------------------

* The FEC's revision is pending approval. We read "the east half of the north
  edge" as a stretch within that half. The whole half is estimated at about
  -55 ps in sign-off's terms, which only a new pipeline register or a moved
  extrinsic bank would close.
* The a-priori inputs keep +10.24 ps of setup at SS in the revision (sign-off), the
  low end of the stage's 10 to 15 ps aim, and +12.81 ps of hold at FF. Flat timing,
  which takes the port budgets' reference register over every level, reads the same
  input 4 ps lower (+6.25 ps).
* The stage finds everything by query and holds no coordinate of a cell. It ran
  on the layouts of cdb57cd and d18fba5 with the same settings.
* The revision's whole run was made on the working build, not yet from a clean
  checkout with the base's in one ``make signoff``.
