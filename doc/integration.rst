Integration notes
=================

These notes are for the chip team that places the detector, and for the
owners of its partitions. They cover the partition ports, the wrappers and the
order in which the levels are built.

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
stat_dropped     out   1      one-cycle pulse for each dropped span, at launch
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
apr_valid        in    1      a-priori beat valid
apr_lane         in    1      lane of the beat
apr_data         in    48     beat b carries symbols 2b (bits 23:0) and 2b+1
                              (bits 47:24) of the word
ext_valid        out   1      extrinsic beat valid
ext_lane         out   1
ext_thread       out   1
ext_beat         out   2
ext_first        out   1      the beat belongs to word 0 of its span
ext_data         out   48     symbol 2b in bits 23:0, 2b+1 in 47:24
stat_busy        out   2      lane l has a span in progress
scan_en          in    1      scan shift enable
scan_in          in    2      scan chain inputs
scan_out         out   2      scan chain outputs
================ ===== ====== ===================================================

Port timing
~~~~~~~~~~~

With F the cycle in which a span's ``spine_first`` is at the feeder's ports:

* the top delays every spine signal by one register, so the engine sees step
  s in cycle F + 1 + 2s;
* a-priori beat b of word m is at the engine's ports in cycle F + 30 + 16m + 4b
  (zeros when the word is missing or a-priori input is disabled). The engine
  places each beat by its own schedule, so the beat carries only its lane;
* extrinsic beat b of word m is at the engine's ports in cycle
  F + 257 + 16m + 4b, and the top presents the whole word at the block pins
  two cycles after beat 3.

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
close to an edge. The sample source should wait 8 cycles after ``rst_n`` rises
before it sends word 0.
