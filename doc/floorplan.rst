Floorplan
=========

The detector is laid out in three levels. The feeder and the four engines are
hardened partitions that stand in one row, west to east, with 10 um channels between
them. The top places them and fills the corridors north and south of the row with
its own logic. Each partition's outline is sized from its synthesized cells at 66%
utilization, counted as cells, taps and macros over the core. The top's outline
follows from the row.

Partition outlines
------------------

We size a partition's core from four areas:

* A_cells, the standard cells of the first synthesis (flops still without scan);
* the growth g that placement adds to them: the swap to scan flops and the buffers
  and sizing of repair;
* A_hold, the hold buffers that the SRAM inputs will take after the clock tree,
  about five for each input that logic drives (tied inputs need none), counted at
  the area of a BUFx2;
* A_macros, the SRAMs at their LEF size.

The taps take a share t of the core, which we measure on a trial floorplan of the
first estimate. The core area is then::

    A_core = (A_cells * (1 + g) + A_hold + A_macros) / (0.66 - t)

and the aspect ratio gives width and height, snapped to the site (0.054 um) and the
row (0.27 um). The die adds 1.08 um on each side for the pins.

We measured g on the engine. The scan swap added 10.7% to the cell area and the
placement's repair about 2%, so g is 0.13. With g at the 0.10 first planned, the
placed engine came to 67.1%. The feeder, with the same g, placed at 66.6%.

================================ ==================== ====================
figure                           engine               feeder
================================ ==================== ====================
instances after synthesis        52,045               76,787
registers                        10,837               15,686
A_cells                          7,369.4 um2          10,924.6 um2
A_cells * (1 + g)                8,327.4 um2          12,344.8 um2
SRAM inputs driven by logic      1,280                2,112
A_hold                           466.6 um2            769.8 um2
A_macros                         7,067.1 um2          12,448.8 um2
t                                0.3%                 0.3%
aspect (height over width)       1.5                  2.0
core                             126.90 x 190.35 um   139.48 x 278.91 um
die                              129.06 x 192.51 um   141.64 x 281.07 um
utilization after placement      66.1%                66.6%
================================ ==================== ====================

Utilization after placement includes A_hold, since those buffers are not in the
placed database yet. The feeder has nearly twice the 40,000 instances of the first
estimate, so its outline is about 20% wider and taller than planned.

Top outline
-----------

The top's core is as wide as the row of partitions with a 5 um margin at each end,
and its height is 0.625 of the width (1.6:1), a core of 707.89 x 442.26 um (die
712.21 x 446.58 um). The partitions share one south edge. The row stands at 0.72 of
the free height, so the south corridor is 116 um high, the north corridor 45 um above
the feeder and 133 um above the engines. The south corridor carries the whole spine,
1,072 bits out of the feeder's south edge, and with the row centred (an 81 um
corridor) the spine turned east directly under the feeder's pin edge and the
detailed route did not converge. The top's own cells (11,132 instances, 1,822 um2,
synthesized with the partitions as black boxes) need little of the area. Placement
and repair add about 15,000 buffers, most of them repeaters on the spine and the
a-priori and extrinsic buses.

Outlines at RTL freeze
----------------------

The RTL is frozen at commit 74d77b8, the last change to ``rtl/``: every level has
been routed to GDS, proved equal to it and taken through a whole sign-off run, and
the coverage bar (90% of lines and branches over all runs) is met at every level by
sign-off's ``coverage`` check, which runs in CI. From here on an RTL change needs a
reason from a report, a review or a failing test, and is named as such in its
commit. The outlines below are fixed with it (die sizes from the routed DEFs).
The partitions' flow settings hold their cores at these sizes (``core_size``),
so the feeder kept its outline when its RTL changed at 8ff304c for the rules
after a rate violation (specification, Rate rule and dropped spans).

========== ======================= ============== ===========
level      die (width x height)    area           aspect
========== ======================= ============== ===========
engine     129.114 x 192.510 um    24,855.7 um2   1:1.49
feeder     141.642 x 281.070 um    39,811.3 um2   1:1.98
detector   712.422 x 446.850 um    318,345.8 um2  1.59:1
========== ======================= ============== ===========

The block's area holds the five partitions (4 x 24,855.7 + 39,811.3 = 139,234.3
um2, 43.7% of the die), the channels between them and the top's corridors.

Macro placement
---------------

Macros are found by master name and instance path, and each is placed by a rule of
the level's settings. Their pins are all on one edge (M4), west when unturned, so
every macro turns that edge towards the logic.

* Engine: lane 0 owns the west half and lane 1 the east half. Each lane's two
  branch-input banks stand along its outer edge, centred in the height, and its
  forward-metric bank above them on the same edge. The west column is mirrored
  (MY) so that its pins face east. The reversal buffer is centred on the north edge,
  pins facing the logic of lane 0.
* Feeder: banks 0 to 3 form the west column (mirrored) and banks 4 to 7 the east
  column, with the logic column between them.
* Top: the five partitions unturned, in one row.

At the top, fences (regions) hold these registers:

* each engine's spine bank in a 45 um band along the core's south edge under its
  engine, so the spine runs low in the corridor and the hop into the engine is a
  short vertical one;
* the a-priori beat registers of each engine in a 45 um band over its north edge;
* the a-priori input registers, the announcement outputs and the extrinsic output
  registers in a strip along the east edge's upper half (the north-east corner),
  beside their pins.

During placement a fence keeps other cells out, so the bands cover only part of each
corridor. The fences are dropped before the clock tree, and the cells stay where
placement put them: left in, they kept the tree's buffers out of the north-east
strip, whose leaves then drove 50 um of wire into it (102.6 ps of clock-pin slew at
TT against a limit of 60), and repair still legalized hold buffers inside them. Fenced
over the whole corridor under each engine, the banks pushed some 3,200 repeaters into
the channel mouths. The feeder's spine nets keep to M4 to M7, which halves their
resistance against the mean of all layers. M6 alone does not have the tracks for
them.

Rows are cut 2 um around each macro. A soft blockage 6 um deep keeps global
placement out of the strip in front of each pin edge, so that repair and the hold
buffers find room next to the pins.

Pins
----

========== ======== ============================================== =========
level      edge     ports                                          layer
========== ======== ============================================== =========
engine     south    ``clk``, ``rst_n``, ``spine_*``, ``scan_*``     M5
engine     north    ``apr_*``, ``ext_*``, ``stat_*``                M5
feeder     west     ``smp_*``                                      M6
feeder     south    ``clk``, ``rst_n``, ``spine_*``, ``scan_*``     M5
feeder     north    ``cfg_*``, ``stat_*``                          M5
detector   west     ``smp_*``                                      M4
detector   east     ``apr_*``, ``ext_*`` (upper half)               M4
detector   south    ``clk`` (middle), resets, ring, ``scan_*``,     M5
                    ``test_mode``
========== ======== ============================================== =========

Each side takes its ports in name order, spread evenly along its stretch of the
edge. At the top, each partition's scan inputs and outputs sit on the south edge under
that partition, ``clk`` at the middle of the edge, and ``ring_clk``, the resets, the
ring ports and the top's own chains between the feeder and engine 0. The feeder's samples use M6 because the west column of banks
blocks M1 to M4 behind most of that edge.

Power grid
----------

The partitions use M1 and M2 rails, M5 straps 0.12 um wide and M6 straps 0.288 um
wide, both at a 5.4 um pitch, with the supply pins on the M6 straps. The SRAMs'
horizontal M4 supply bars join the M5 straps that cross them. The top adds M7
straps 0.544 um wide at a 10.8 um pitch over the whole block, partitions included,
and joins them to the M6 straps with a via cut pitch of 0.34 by 0.08 um, because the
default arrays break the V6 spacing rule.

Top clock
---------

The clock pin drives a trunk of BUFx16f buffers 20 um above the core's south edge,
one every 140 um, routed on M6 and M7. Each partition's clock pin has a tap buffer of
its own under it. The top's registers fall into groups: the four spine banks, and the
north corridor's registers split by the channel nearest to them, each group reached
by a riser of buffers up its channel. The tree builder builds only the trees under
the group taps. The north-east strip's registers (the a-priori input words, the
announcement outputs and the extrinsic output registers) form one more group, the
port registers whose clock sets the budgets of the east ports. Every tap is then delayed by BUFx2 cells until each group's mean
arrival at SS equals the arrival of the partitions' registers, taken as the arrival
at the partition's clock pin plus the insertion delay of its slow view at the pin's
slew (about 263 ps for an engine and 287 ps for the feeder). The arrivals are read on
a global route, since placement estimates price the trunk's wires on the lower
layers. The spine banks of engines 1 to 3 are clocked 55, 80 and 105 ps later, which
moves slack from the short hop into the engine to the long hop from the feeder. The
hops out of banks 1 to 3 kept 99 to 121 ps of setup at SS with 30, 55 and 80 ps, while
the hop from the feeder to bank 3 left routing at -5.8 ps (flow extraction) on the
layout with 9.99 um channels, so the offsets were raised by 25 ps each (see the run
record of the channel fix). With
15, 35 and 55 ps, flat timing on the layout built after the fences were dropped gave
the feeder-to-bank hops -0.7, -6.0 and -15.1 ps at SS, while the hops from each bank
into its engine kept 108 to 171 ps and hold at FF kept more than 69 ps on both hops.
(Those flat-timing figures were read with a stale SPEF of the top and are void; see
the run record of the top's second whole sign-off.)

After routing, the trunk's late arrivals at SS read 16 to 24 ps earlier than in the
clock-tree stage along the south corridor, and about 46 ps earlier on the north
risers, because the stage prices the trunk's lone M6 and M7 wires at the kit's mean
capacitance. Every bank and the feeder's pin move together, so the offsets that the
tree builds stay within 8 ps after routing (bank 3 sits 73.3 ps after bank 0 in the
tree stage and 72.6 ps routed, against 80 planned). They differ from the plan by up
to 14 ps, since the balancing adds whole cells of about 22 ps, and the routed repair
closes the hop from the feeder to the far banks. At the top it keeps 15 ps of setup
margin, since sign-off's extraction read that hop 8 ps slower than the flow's.

That margin was not enough. The hop is already a chain of BUFx12f repeaters in SLVT,
and sign-off's extraction read it 16 ps slower than the flow's on the layout of
861ac55 (-8.1 against +8.0 ps on one bank-3 endpoint). The top's routed database
therefore goes through a post-route clock trim (``flow/clock_trim.tcl``) before fill. For each
spine bank it reads, on the flow's extraction, the worst setup slack into the bank
from outside it at SS, the worst hold slack into it at FF, and the worst setup slack
out of it at SS; paths inside a bank keep their timing. A bank whose incoming setup
slack is under 25 ps gets BUFx2 cells ahead of its trunk tap, at an assumed 22 ps a
cell, as many as bring it over that margin and no more than its outgoing setup
(margin 25 ps) and incoming hold (margin 15 ps) can give up. Only the new cells are
placed, every other cell locked, and only their nets are routed again.

Later banks also move the port budgets, which count from the clock's mean arrival at
the registers, taken at the register nearest the mean. In the flow's reading the two
cells moved that register from a bank-0 register into the north corridor, and the
scan inputs into engines 0 and 1 lost 13.5 ps. The stage therefore reads the SDC
again on the edited clocks and swaps every cell, registers aside, of a path still
under 25 ps at SS for its SLVT twin, which has the same footprint and pins, so no
wire changes. The placer's repair on routed wires was tried for this first and
dropped: its working estimate read the bank-3 hop at -91 ps against +31 ps
extracted, and it gave back 15 ps of that hop. The stage then measures the banks
again and fails if an edit took the outgoing setup or the incoming hold under its
margin, or if the swap lowered the worst hold at FF under its margin. ``make
trim-selftest`` plants an assumed step of 1 ps and must see the stage fail (seen on
the routed database of 861ac55: three cells ahead of each of banks 1 to 3, and bank
1's incoming hold at -19.1 ps).

On the routed database of 861ac55 (rebuilt unchanged at 8 threads) the trim put one
cell ahead of bank 2 and one ahead of bank 3, each worth 22.8 ps at SS, and swapped
17 cells. Bank 1 (incoming setup 10.4 ps) got no cell, since its incoming hold at FF
(20.3 ps) has no room for one; the swap took it to 25.4 ps.

After the trim, the top goes through a post-route sizing (``flow/setup_sizing.tcl``,
levels in ``SIZING_LEVELS``). The stage reads the flow's extraction. On every path
still under 10 ps at SS, each buffer and inverter is tried at each stronger drive of
its own family and threshold. Registers, port buffers and clock cells are left out.
Each cell keeps the drive that gives the path's end the most slack, if that gains at
least 0.5 ps. Only the resized cells are placed, every other cell locked, and only
their nets are routed again. The stage fails if an end it worked on lost slack, or
if the worst hold at FF fell under 10 ps. It was added when the top was built again
on the feeder's edited views. That build's clock tree came out different (21,221
cells against 21,178), and the engine 1 scan output ``scan_out[5]`` missed by 1.37
ps at SS in the sign-off timing. The stage gave its two buffers and the two buffers
of ``scan_out[3]`` BUFx6f and BUFx12f drives (flow reading -5.35 to +19.35 ps and
+5.00 to +36.30 ps), and the sign-off timing then read +1.06 ps worst setup at SS, on
the spine hop into bank 3. The flow's extraction reads the spine hops up to 16 ps
faster than sign-off, so the stage does not see that hop.

The floor was 5 ps when the stage was added. Flat timing of that top then read the
scan input ``scan_in[3]`` 7 ps worse at engine 0's first scan flop (-0.82 ps) than the
top read it at the engine's pin (+6.26 ps), since the engine's timing view does not
carry the spread of its flops' clocks, so the floor is now 10 ps. On the clean build of
81cc7ff the stage resized four buffers on ``scan_out[7]``, ``scan_out[3]`` and
``scan_out[5]`` (flow reading +4.61, +4.76 and +6.49 ps before, +44.78, +52.69 and
+39.81 ps after), and flat timing passed with +7.08 ps of setup at SS.

Routing, the clock trim and the sizing end with a check of the routed design as it
stands (``flow/markers.tcl``): the nets that a router marker names are ripped up and
routed again, at most twice, and a marker left, or a line of the router's report
that the check does not understand, fails the stage. On the clean build of 81cc7ff
the routed repair's last routing had left one M4 spacing marker between a net near
engine 3's west edge and that engine's blockage, which the router counted as fixed;
one round cleared it. ``make markers-selftest`` plants a blockage on the feeder's
routed database, a marker that names a net the design lacks and a line that no
router writes, and the check fails on each.

The ring node's clock gate drives 58 registers in one column 80 um tall, and the tree
builder leaves that gated net without a buffer. The flow gives such a net one BUFx12f
for each run of at most 20 registers along the longer side of their box, each at the
centre of its run (three for the ring node); one buffer for all 58 gave 62.6 ps of
clock-pin slew at TT, over the 60 ps limit.

Scan
----

After the floorplan every flop (``DFFHQN``) is swapped for the scan flop of the same
drive and threshold (``SDFH``), with SE on ``scan_en`` and SI open. After global
placement the flops are grouped by the clock port that they trace back to and split
west to east into the chains of that clock. Each chain is ordered as a loop, north
through the west half of its flops and south through the east half, back and forth
across bands of four rows, and the loop is opened where it passes closest to the
chain's scan pins. Each partition has two chains on ``clk``, and the top has one on
``clk`` (``scan_in[10]``) and one on ``ring_clk`` (``scan_in[11]``). A chain never
ends on a synchronizer's first stage. Placement repair builds the buffer tree on
``scan_en`` (623 buffers in the engine). The SDFH has only QN, so the data inverts at
each flop of a chain. No chain crosses from one clock to the other, so no chain needs
a lockup latch. Within ``clk``, flops behind the clock gates share chains with
ungated ones; the shift from one to the next is a hold check of the ``shift`` mode,
timed with the clock trees as built. At the top the functional constraints hold
``scan_en`` at 0, so after the tree's functional repair a last pass reads the
``shift`` constraints and repairs hold there (10 ps margin); in the build that
introduced it, 135 endpoints were under that margin on placement estimates and the
pass added 128 hold buffers.

In a partition the shift mode's scan enable is a tester input whose minimum delay
counts from the clock's mean arrival at the registers. The feeder's routed layout
of 8ff304c has one former flop beside the ``scan_en`` port, on a clock leaf that
arrives late, and its whole run missed hold there by 10.7 ps at FF. A shift-mode
hold pass in the feeder's clock-tree stage fixed that, but it changed the feeder's
timing views so much that the top's clock tree and repair came out different and
its detailed routing no longer closed. The feeder's routed database therefore goes
through a post-route shift-mode hold edit (``flow/shift_hold.tcl``, levels in
``SHIFT_HOLD_LEVELS``) before fill. At FF in the shift mode, on the flow's
extraction, every hold end under 10 ps that an input port reaches gets a chain of
BUFx2 cells ahead of its pin. The stage assumes 7 ps a cell and allows at most
four. Only the new cells are placed, every other cell locked, and only their nets
are routed again. The stage then times the mode again. It fails if any end is under
the margin, or if an end that it did not touch fell by more than 0.5 ps. ``make
shift-hold-selftest`` plants an assumed step of 100 ps and must see the stage fail.
It was seen failing with one cell, at +6.61 ps.

On the routed feeder of 8ff304c the stage put three cells ahead of that flop's SE
pin. The nearest free sites were 31 um east, at the south edge. The end went from
-9.15 to +29.95 ps in the flow's reading. Beside the touched nets, the router moved
one other wire. The timing views therefore changed slightly: the block's area rose
by 0.22 um2, one output's pin capacitance changed by 0.001 fF, and a few table
entries changed by 0.01 ps. The top was built again on them.

Placement
---------

Placement is timing-driven at 741 ps with the slow libraries and ideal clocks, then
repaired for slew, capacitance and setup and legalized. Signals route on M2 to M6 in
the partitions and M2 to M7 at the top.

======== ========== ========= ======= ==========================================
level    cells      WNS       TNS     note
======== ========== ========= ======= ==========================================
feeder   86,744     +32.6 ps  0       scan flops and clock gates in
engine   57,197     +19.8 ps  0       scan flops and clock gates in
detector 41,224     +41.8 ps  0       partitions by their placed timing views
======== ========== ========= ======= ==========================================

Cells count every placed instance but the macros, taps included (23,031 at the top).
Clocks are ideal, so these figures leave out skew and the clock tree's latency, and
the top times the partitions by views written from their placed, not routed,
databases. The longest top paths are the spine hops from the feeder to the banks
under engines 2 and 3 and the a-priori announcements to the east pins. With an
earlier feeder, whose spine outputs left it 208 ps after the clock, the hop to
engine 3 missed by 81 ps, so these paths need watching as the partitions change.

Checks
------

``make check-LEVEL`` reads the placed DEF and the level's settings and fails unless
all of these hold:

* utilization, with the hold allowance, within one point of 66% (partitions);
* no cell within 2 um of a macro, macros fixed, inside the core and apart;
* each macro on its edge, its pin edge facing at least 20 um of core (the top's
  partitions unturned);
* each spine bank of the top inside the corridor under its engine;
* each signal pin on its edge, its stretch of the edge and its layer;
* no flop without scan, each scan flop in exactly one chain from its ``scan_in``
  to its ``scan_out``, all flops of a chain on the chain's clock, SE driven from
  ``scan_en``, chains of one clock balanced;
* supply pins on the grid's pin layer, no grid wire above M6 (M7 at the top), no
  signal pin or wire above the top routing layer.

``make check-cases`` runs the check on a small generated DEF that must pass and on
eight broken copies of it, each of which must fail on its own check.
