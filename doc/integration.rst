Integration notes
=================

The detector is one hard block that the chip places 28 times, 14 in each turbo
pass. It holds the feeder and four engines as hardened partitions, and it is
delivered in two revisions: the base, and the FEC revision, which moves the
extrinsic bus to the north edge and raises the FEC-side budgets (see the FEC
revision ECO note). These notes are for the chip team that places the block and
for the owners of its partitions.

Partition ports
---------------

Both partitions take ``clk`` and a synchronous active-low ``rst_n`` that the
top drives from a register; each partition registers it once more before use.
All other inputs are registered at the partition's edge or feed registers
within one stage of logic, and all outputs come from registers.

Feeder
~~~~~~

================ ===== ====== ===================================================
port             dir   width  function
================ ===== ====== ===================================================
clk              in    1      core clock
rst_n            in    1      core reset, synchronous, active low
smp_valid        in    1      sample word valid (from the block pins)
smp_data         in    256    sample word
cfg_scale        in    4      active branch-input scale
cfg_taps         in    48     active taps: X0 7:0, XI 15:8, XQ 23:16, Y0 31:24,
                              YI 39:32, YQ 47:40
stat_over_rate   out   1      one-cycle pulse for each flagged sample word
stat_dropped     out   1      one-cycle pulse for each dropped span or skipped
                              sub-block, one cycle after its F
spine_valid      out   8      lane g carries a span step
spine_thread     out   8      thread of that step
spine_first      out   8      the step is step 0 of its span
spine_no_pre     out   8      with first: the span has no pre-run
spine_no_post    out   8      with first: the span has no post-run
spine_drop       out   8      with first: the span is dropped
spine_data       out   1024   lane g's 128-bit step word in bits [128g +: 128]
scan_en          in    1      scan shift enable
scan_in          in    2      scan chain inputs
scan_out         out   2      scan chain outputs
================ ===== ====== ===================================================

Engine
~~~~~~

Lane l of engine e is feeder lane 2e+l. Widths below are for ``LANES`` = 2.

================ ===== ====== ===================================================
port             dir   width  function
================ ===== ====== ===================================================
clk              in    1      core clock
rst_n            in    1      core reset, synchronous, active low
spine_valid      in    2      as the feeder's, one bit per lane
spine_thread     in    2
spine_first      in    2
spine_no_pre     in    2
spine_no_post    in    2
spine_drop       in    2
spine_data       in    256    lane l in bits [128l +: 128]
apr_valid        in    1      a-priori beat valid, high in every beat cycle
apr_lane         in    1      lane of the beat
apr_data         in    48     beat b carries symbols 2b (bits 23:0) and 2b+1
                              (bits 47:24) of the word
ext_valid        out   1      extrinsic beat valid
ext_lane         out   1
ext_thread       out   1
ext_beat         out   2
ext_first        out   1      the beat belongs to word 0 of its span
ext_data         out   48     symbol 2b in bits 23:0, 2b+1 in 47:24
stat_busy        out   2      lane l has a span in progress, E + 2 to E + 705
scan_en          in    1      scan shift enable
scan_in          in    2      scan chain inputs
scan_out         out   2      scan chain outputs
================ ===== ====== ===================================================

Port timing
~~~~~~~~~~~

With F the cycle in which a span's ``spine_first`` is at the feeder's ports:

* the top delays every spine signal by one register, so the engine sees step
  s in cycle F + 1 + 2s;
* a-priori beat b of word m is at the engine's ports in cycle F + 30 + 16m + 4b.
  The top drives ``apr_valid`` high in every beat cycle, with zeros when the
  word is missing or a-priori input is disabled, and the engine takes a beat
  cycle with ``apr_valid`` low as zeros. The engine places each beat by its
  own schedule, so the beat carries only its lane;
* extrinsic beat b of word m is at the engine's ports in cycle
  F + 257 + 16m + 4b, and the top presents the whole word at the block pins
  two cycles after beat 3. The span's last extrinsic beat is at E + 700, with
  E = F + 1, and ``stat_busy[l]`` is high from E + 2 to E + 705 of each span
  of lane l.

The engine keeps no frame count, but its banks rely on a fixed phase for each
thread. For all spans since the engine's reset, step 0 of lane l, thread h
must arrive in a cycle E with E = c + 2l + h (mod 4) for one c, and the spans
of one thread must be at least 512 cycles apart. The detector's phases
(specification, Slots) meet this.

Scan chains at the top pins: bits 1:0 are the feeder's, bits 2e+3:2e+2 engine
e's, bit 10 the top's ``clk`` chain and bit 11 its ``ring_clk`` chain.

Wrappers
--------

================== ==================================================================
wrapper            function
================== ==================================================================
sram_sp_64x256     fakeram7_64x256: ce, we, 6-bit address, 256-bit data, read after
                   the edge
sram_2p_128x64     fakeregfile_128x64: one write and one read port on one clock,
                   write mask tied to all ones
clock_gate         ICG cell with enable and test enable
sync_bit           two-flop synchronizer for a level
sync_reset         two-flop synchronizer for a reset, both edges synchronous
================== ==================================================================

Reset release
-------------

If ``rst_n`` rises in cycle r, so that the clock edge that ends cycle r is the
first to see it high, the top's logic leaves reset in cycle r + 2 (two
synchronizer stages) and the partitions in cycle r + 4 (the top's register and
the partition's own). The feeder's frame count is 0 in cycle r + 4. Because
the pin is asynchronous, r itself can move by one cycle when the pin changes
close to an edge, so the sample source must wait 8 cycles after ``rst_n``
rises before it sends word 0 (interface, Samples).

Block on the chip
-----------------

The block is 712.422 x 446.850 um in both revisions and uses M1 to M7. Its
abstract LEF blocks M1 to M7 over the whole outline, so the chip routes over it
on M8 and M9 only. The figures in this section come from these sources:

.. list-table::
   :header-rows: 1

   * - source
     - what was read
   * - layout
     - ``build/detector/route/final.def`` of the build at c5bc53e (SHA-256
       dc090115...), whose flow inputs are those of d18fba5 (9.99 um channels,
       bank offsets 55, 80 and 105 ps). Pins and supply shapes were read from it
       by a short script.
   * - hand-off
     - ``build/detector/handoff/``, written from that layout by ``make
       handoff-detector`` (its check passes, 720 pins in the LEF and the DEF)
   * - timing
     - ``build/detector/timing/``, ``make timing-detector`` on that layout
       (OpenRCX SPEF, one session a mode and corner)
   * - scan
     - ``build/LEVEL/place/scan.rpt`` of the same build
   * - sign-off
     - the top's whole run on the layout of cdb57cd (``build/signoff/detector/``,
       DEF a02b7b30...), and the partitions' whole runs on their layouts of
       f7e0bdb
   * - ECO settings
     - ``eco/settings.json`` and ``eco/detector_func.sdc.patch``
   * - FEC revision
     - ``build/detector_eco/`` made by ``make eco`` from that layout (DEF
       SHA-256 f2861c44...), its stage report, hand-off folder and whole runs
       (run record: FEC revision, whole sign-off run)

The IR figures below are those of the whole runs on the layout of d18fba5: the
base's end-to-end run of 48a547c, and the FEC revision's run on the working build.

Signal pins
~~~~~~~~~~~

Each signal pin is a shape 0.024 um wide that reaches 0.084 um into the die, on
the layer's 0.048 um track grid. Within a group the ports are in name order with
the index ascending, from the south end of a side edge and from the west end of
the south edge. Positions are pin centres from the die origin (south-west
corner).

Base (layout):

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - span (um)
     - pitch (um)
   * - west (x 0)
     - ``smp_data[0]`` to ``smp_data[255]``, then ``smp_valid``
     - M4
     - y 2.844 to 444.012
     - 1.728 (1.680 at some steps)
   * - east (x 712.422)
     - ``apr_due``, ``apr_due_first``, ``apr_due_slot[0]`` to
       ``apr_due_slot[3]``, ``apr_llr[0]`` to ``apr_llr[191]``, ``apr_valid``
     - M4
     - y 223.692 to 334.140
     - 0.576 (0.528 at some steps)
   * - east
     - ``ext_first``, ``ext_llr[0]`` to ``ext_llr[191]``, ``ext_slot[0]`` to
       ``ext_slot[3]``, ``ext_valid``
     - M4
     - y 334.716 to 444.588
     - 0.576 (0.528)
   * - south (y 0)
     - ``scan_in[1:0]``, ``scan_out[1:0]`` (feeder)
     - M5
     - x 28.572 to 60.444
     - 10.608 (10.656)
   * - south
     - ``ring_clk``, ``ring_in_data[15:0]``, ``ring_in_valid``,
       ``ring_out_data[15:0]``, ``ring_out_valid``, ``ring_rst_n``, ``rst_n``,
       ``scan_en``, ``scan_in[10]``, ``scan_in[11]``, ``scan_out[10]``,
       ``scan_out[11]``, ``test_mode``
     - M5
     - x 73.980 to 170.892
     - 2.304 (2.352)
   * - south
     - ``scan_in[3:2]``, ``scan_out[3:2]`` (engine 0)
     - M5
     - x 191.484 to 223.404
     - 10.608 (10.656)
   * - south
     - ``clk``
     - M5
     - x 292.476
     -
   * - south
     - ``scan_in[5:4]``, ``scan_out[5:4]`` (engine 1)
     - M5
     - x 326.124 to 357.996
     - 10.608 (10.656)
   * - south
     - ``scan_in[7:6]``, ``scan_out[7:6]`` (engine 2)
     - M5
     - x 460.716 to 492.588
     - 10.608 (10.656)
   * - south
     - ``scan_in[9:8]``, ``scan_out[9:8]`` (engine 3)
     - M5
     - x 595.308 to 627.180
     - 10.608 (10.656)

In the south group of the top's own pins, ``ring_clk`` is at x 73.980,
``ring_rst_n`` at 154.716, ``rst_n`` at 157.020, ``scan_en`` at 159.324 and
``test_mode`` at 170.892 um. The north edge has no pins.

The FEC revision moves only the 198 ``ext_*`` pins. The figures below are those
of the ECO settings, as the ECO stage places the pins; the stage's report on the
routed revision of d18fba5 gives the same stretch and pitch, with 17 pins moved by
up to 5 M5 tracks to clear the straps, and the revision's hand-off LEF holds the same
720 pins as its DEF:

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - span (um)
     - pitch (um)
   * - north (y 446.850)
     - ``ext_first``, ``ext_llr[0]`` to ``ext_llr[191]``, ``ext_slot[0]`` to
       ``ext_slot[3]``, ``ext_valid``, from east to west
     - M5
     - stretch x 597.07 to 710.42 (0.84 to 1.0 of the edge inside its 2 um
       corners), centres from 710.14 (``ext_first``) to 597.35
       (``ext_valid``)
     - 0.5725, each pin then on its nearest M5 track
   * - east
     - ``apr_*`` as in the base, nothing above y 334.140
     - M4
     - y 223.692 to 334.140
     - 0.576 (0.528)

A pin that falls in line with one of the top's M5 supply straps moves by up to
5 tracks (0.240 um), keeping its order. The west and south edges are as in the
base.

Supply pins and power feed
~~~~~~~~~~~~~~~~~~~~~~~~~~

The supply pins are the top's M7 straps. They run north to south over the whole
block, partitions included, and the partitions' own M6 straps are reached only
through them. The chip grid can join them from M8 with V7 vias. Layout:

======= ===== ====== =========================== ================== ===========
net     layer width  centres, x (um)             y (um)             straps
======= ===== ====== =========================== ================== ===========
VDD     M7    0.544  3.800 + 10.8k, to 705.800   2.151 to 444.699   66
VDD     M7    0.544  431.952, 570.768, 708.432   about 110.5 to     3 short
                                                 316.401
VSS     M7    0.544  3.160 + 10.8k, to 705.160   2.151 to 444.699   66
VSS     M7    0.544  571.408, 709.072            110.529 to 316.401 2 short
======= ===== ====== =========================== ================== ===========

The short straps stand in the channels east of engines 1 and 2 and beside the
east end of engine 3, over the height of the row of partitions.

Sign-off runs the IR analysis at SS. The top's configuration names no feed
points, so sign-off feeds the top over all of these shapes along their whole
length. It feeds each partition where the top's M7 straps cross the
partition's M6 straps, every 10.8 um in x and 5.4 um in y, at the points that
``scripts/ir_sources.py`` writes into ``signoff/engine.sources.toml`` (engine 3,
the sparsest of the four) and ``signoff/feeder.sources.toml``.

============ ========================= ================================= =======
level        run                       drop                              limit
============ ========================= ================================= =======
detector     end-to-end run, 48a547c   VDD 1.36%, VSS 1.43%, at 316.2 mW 1.5%
detector,    whole run, working build  VDD 1.36%, VSS 1.43%, at 316.5 mW 1.5%
FEC revision
engine       end-to-end run, 48a547c   VDD 1.02%, VSS 1.04%              1.5%
feeder       end-to-end run, 48a547c   VDD 0.57%, VSS 0.59%              1.5%
============ ========================= ================================= =======

From the M7 straps to a cell in an engine the drop is at most 1.36 + 1.02 =
2.38% on VDD and 1.43 + 1.04 = 2.47% on VSS in the base, against the 3% per rail
of the requirements. This holds only if the chip grid keeps every M7 strap at the
supply over its whole length, so the chip's M8 straps must cross the block
densely and join every M7 strap they cross. The chip grid's own drop down to
the M7 straps is not in these figures.
The partitions' runs are fed at the crossings of the layout of d18fba5, which the
FEC revision keeps (it changes no strap).

Clocks
~~~~~~

``clk`` runs at 741 ps and ``ring_clk`` at 8 ns, asynchronous to each other. In
test both run at the 10 ns tester period. The top's trunk is balanced to the
partitions' insertion delay, and the insertion delay at the pins is given below.
The min and max columns are the hand-off Liberty's ``min_clock_tree_path`` and
``max_clock_tree_path`` at a rising pin with 20 ps of transition. The views were
written with the functional SDC, less its driving cell, so its 5% derate was in
force. The last column is the clock arrival at the port budgets' reference
register as the timing stage reports it.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - min (ps)
     - max (ps)
     - reference register, early : late (ps)
   * - clk
     - SS
     - 378.22
     - 572.81
     - ``u_apr_fanout.beat_data[52]``, 406.07 : 469.80
   * - clk
     - TT
     - 298.33
     - 416.51
     - ``u_apr_fanout.word[134]``, 312.07 : 361.02
   * - clk
     - FF
     - 245.70
     - 326.24
     - ``u_apr_fanout.hold_a[0][63]``, 255.07 : 293.58
   * - ring_clk
     - SS
     - 176.94
     - 200.43
     - ``u_ring_node.req_addr[6]``, 182.41 : 212.74
   * - ring_clk
     - TT
     - 141.18
     - 157.80
     - ``u_ring_node.out_data[3]``, 144.16 : 167.49
   * - ring_clk
     - FF
     - 119.23
     - 133.31
     - ``u_ring_node.out_data[3]``, 121.46 : 140.64

The ``clk`` pin loads 2.61 fF at SS (hand-off). The spread of ``clk`` is wide
because the spine banks of engines 1 to 3 are clocked 55, 80 and 105 ps late
(see the floorplan note, Top clock). Sign-off picks its reference register
itself at each corner. On the layout of cdb57cd it took ``g_engine[0].u_bank.out_data[254]`` at
SS, ``u_ext_merge.ext_llr[150]`` at TT and ``u_ext_merge.hold_0[2][24]`` at FF,
with mean ``clk`` arrivals of 433.64 ps (SS), 331.96 ps (TT) and 274.43 ps
(FF). On the layout of d18fba5 the whole runs read mean ``clk`` arrivals of
438.15 ps (SS), 334.42 ps (TT) and 275.48 ps (FF) in the base, and 438.19, 334.44
and 275.49 ps in the FEC revision, which moves no register and no clock cell (FEC
revision ECO, Clock network).

Port budgets
~~~~~~~~~~~~

The budgets are those of the requirements, and the FEC revision raises only the
maximum delays of the FEC-side ports. Every input is driven by a
BUFx4_ASAP7_75t_R and every output drives 5 fF, in both modes and revisions
(``constraints/detector_func.sdc``, ``detector_shift.sdc`` and the ECO's patch).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - max, base
     - max, FEC revision
     - min
   * - ``smp_*`` (in)
     - clk
     - 300 ps
     - 300 ps
     - 0
   * - ``apr_valid``, ``apr_llr`` (in)
     - clk
     - 330 ps
     - 405 ps
     - 0
   * - ``apr_due*`` (out)
     - clk
     - 330 ps
     - 405 ps
     - 0
   * - ``ext_*`` (out)
     - clk
     - 330 ps
     - 405 ps
     - 0
   * - ``scan_in``, ``scan_out`` 0 to 10
     - clk
     - 330 ps
     - 330 ps
     - 0
   * - ``ring_in_*``, ``ring_out_*``, ``scan_in[11]``, ``scan_out[11]``
     - ring_clk
     - 3 ns
     - 3 ns
     - 0
   * - every port in ``shift``, ``scan_en`` against both clocks
     - own, 10 ns
     - 3 ns
     - 3 ns
     - 0
   * - ``rst_n`` in ``func``, pin to first flop
     - none
     - 741 ps
     - 741 ps
     - not timed
   * - ``ring_rst_n`` in ``func``, pin to first flop
     - none
     - 8 ns
     - 8 ns
     - not timed

Each port delay counts from the clock's arrival at a reference register, the
register whose arrival (midway between early and late) lies nearest the mean
of all the clock's registers. The SDC finds it with ``at_mean_arrival``, which
it sources from the sign-off helper, and passes it as ``-reference_pin``. The
chip must therefore time the block's ports against the block's ``clk`` pin plus
the reference register's latency of the table above, not against the pin
alone. An input must reach the pin within its maximum delay after the clock
reaches the reference register. An output gives the chip its maximum delay to
reach its destination, counted back from the next arrival of the clock at that
register. Every minimum delay is 0, so an input must not change before the
clock reaches the reference register, and an output does not change before it
either. Without the reference every port moves by that latency. In the
read-back of the resolved slow-corner SDC (see Hand-off views), with its
reference pins taken out, ``smp_data[177]`` read +493.42 ps of setup instead of
+23.61 ps and the hold of ``apr_llr[135]`` read -325.40 ps instead of
+80.69 ps.

A chip that times the block by its Liberty views gets the block's side of each
port path from the arcs, which were written with the clock propagated, so the
latency is inside them. At SS and 20 ps input transition the setup arc of
``apr_valid`` is -196.15 ps and ``clk`` to ``ext_valid`` 587.35 ps into 5 fF
(hand-off check). The budgets then serve the chip's own side of each path.

Resets and test controls
~~~~~~~~~~~~~~~~~~~~~~~~

================ ============================================= ===============================================
pin              mission mode                                  test
================ ============================================= ===============================================
``rst_n``        asynchronous, active low, at least 64 ``clk`` moved only with both clocks stopped
                 and 5 ``ring_clk`` cycles, both clocks
                 running
``ring_rst_n``   asynchronous, active low, at least 5          moved only with both clocks stopped
                 ``ring_clk`` cycles
``test_mode``    tied to 0                                     1 throughout: the reset pins drive the logic
                                                               in place of the synchronizer outputs
``scan_en``      tied to 0                                     1 to shift, 0 to capture
================ ============================================= ===============================================

What each reset clears, and what a reset of one domain alone does, is in the
interface note (Resets). Each reset pin feeds only the first stage of its own
two-flop synchronizer, so the chip needs no timing relation between a reset and
either clock. The release of ``rst_n`` and the 8-cycle wait of the sample
source are under Reset release above.

Scan chains
~~~~~~~~~~~

The block has 12 chains, each from ``scan_in[i]`` to ``scan_out[i]`` on one
clock, shifted at the 10 ns tester period with ``test_mode`` and ``scan_en``
high. The chains are not balanced across levels, so the feeder's 7,843 flops
set the shift length, 78.4 us at 100 MHz. The flop counts are those of the scan
source. The scan flop has only QN, so the data inverts at each flop (floorplan
note, Scan).

============ ============ ========== ==============
chains       level        clock      flops
============ ============ ========== ==============
0, 1         feeder       clk        7,843 each
2e+2, 2e+3   engine e     clk        5,418, 5,419
10           detector     clk        4,637
11           detector     ring_clk   81
============ ============ ========== ==============

Both clocks must toggle in shift, since chain 11 is on ``ring_clk``. The FEC
revision adds no flop and keeps the chains' order.

Hand-off views
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - folder
     - content
   * - ``make``
     - ``build/LEVEL/route/``, ``build/LEVEL/views/``
     - GDS, netlist, SPEF and DEF of every level, and the partitions' LEF and
       timing views. It also builds the hand-off folders below.
   * - ``make handoff`` (``handoff-detector``, ``handoff-feeder``,
       ``handoff-engine``)
     - ``build/LEVEL/handoff/``
     - top: abstract LEF, Liberty at slow, typical and fast, SPEF, netlist, the
       SDC of each mode, ``manifest.sha256`` over these and the GDS, and
       ``check.rpt``. Partition: netlist, SPEF and SDCs beside the views of
       ``build/LEVEL/views/``
   * - ``make handoff-detector_eco``
     - ``build/detector_eco/handoff/``
     - the FEC revision's top, as for the base, from its routed database and its
       own func SDC (the base's with ``eco/detector_func.sdc.patch``); the
       partitions' views are the base's (``make eco-partitions`` shows them
       unchanged)
   * - ``make timing-detector``, ``make timing-detector_eco``
     - ``build/detector/timing/``, ``build/detector_eco/timing/``
     - resolved SDC of each mode and corner (``func_slow.sdc`` and so on) and
       the SPEF it was timed with; the top's hand-off folder holds copies as
       ``detector_MODE_CORNER.sdc``

The mode SDCs of the hand-off folder (``detector_func.sdc``,
``detector_shift.sdc``) are the committed ones, the FEC revision's func SDC being
the patched copy. They source
``/opt/signoff/sdc.tcl`` and call ``at_mean_arrival``, which finds the reference
register only in a session that holds the block's clock tree and parasitics
with ``clock_tree_built`` set, so the chip needs resolved SDCs. ``make
timing-detector`` writes them with ``write_sdc`` after the SPEF and the SDC are
read, one file for each mode and corner because the reference register differs
by corner. Each port delay then names its reference pin. We read
``func_slow.sdc`` into a fresh OpenSTA session without the helper, with the
routed netlist, the timing SPEF and the slow views. It gave the stage's figures
again: worst setup +23.61 ps (stage +23.56), worst hold +25.54 ps (+25.55),
``apr_llr[169]`` +29.12 ps (+29.15). The reference pins are inside the block, so
these files serve flat timing at the chip, with the block's netlist and SPEF.

Open items:

* The resolved SDCs in the hand-off folders were written from the layout tool's
  sessions; only the base's slow-corner file was read back in OpenSTA as above.
* Sign-off's reference registers named above are those of the layout of cdb57cd.
* The chip grid's share of the drop is not set.
