Second mutant runs
==================

We took the eleven survivors that the first mutant runs left open, seven in the
top's draw and four in the feeder's, from the mutants reports of the full build of
cdb57cd (``build/signoff/detector/mutants/mutants.csv`` and the feeder's). The RTL
has not changed since that build. For each one we applied the change by hand to a
scratch copy of ``rtl/``, in the one instance that the draw names, built the bench
with Verilator as the bench check does, and ran all nine runs. The mutant runs of
sign-off read the RTL without its assertions, so we built each copy with
``-DSYNTHESIS`` as well as without it. Each copy also counted how often the change
altered its own signal, so that a passing run shows the mutant at work and not
asleep.

Only one survivor can be seen at a port. Slot 0's 512-cycle gap counter resets to
4 frames instead of 0, which holds back the first launch of slot 0 after a reset
until four frames have passed. That matters only if sub-block 0 is ready within
about 64 cycles of the reset. No run did that, because every test starts its
stream after the reset checks over the ring. The new run ``+test=restart +seed=8``
resets the core in the middle of a burst and starts the next stream at the first
word the bench allows (8 cycles after ``rst_n`` rises). On the mutant the bench
reports::

    BENCH FAIL: cycle 1963 ring 182: no launch announced for sub-block 0 (ready at 1921)
    BENCH FAIL: cycle 1976 ring 183: first launch at 1952, sub-block 0 ready at 1921

One more shows only through an RTL assertion. With the a-priori delay line's valid
bits reset to 1, ``apriori_one_tap`` (``engine_lane.sv:362``) fails at 63 ns in
every run. The bench check compiles the assertions and would fail. The mutant
check does not, so this one stays a survivor there.

The other nine change their own signal in the runs, often thousands of times (the
counts are in the table), and no output differs. Two are RAM ports that change
only while their enables are low. One is equivalent to the correct RTL. One needs
a core reset shorter than the interface allows, and one would need the scan
chains, which the RTL does not have. The schedule itself hides the other four.

The top's control-draw survivors ``feeder_write_queue.sv:80``, ``span_timer.sv:42``
and ``feeder_sequencer.sv:45`` are a lost reset of the queue's pending bits, a drop
flag loaded in every cycle and a read sequencer that never stops. They are not the
feeder's double retire (``:71``), former gate or read end count (``:61``), which
have similar names. The gap counter's bit is that of slot 0's reset value, not of
the load value 31 that the first record names.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - draw, number
     - mutation
     - outcome
     - evidence
   * - top 7
     - ``lane_schedule.sv:125``: the window-range term of ``on_pattern`` stuck at
       1 in ``backward_high_next`` of engine 1, lane 0
     - cannot be seen. The backward capture also fires at span cycles 130 to 158
       and 610 to 630, outside windows 0 to 6 (14 extra pulses a span). The early
       ones are replaced by the capture at 162 and the load at 164. The late ones
       follow the last step of window 6 and feed only a step that no LLR uses. The
       other thread of the lane launches an odd number of cycles away, so its
       captures never share a cycle with the extra ones.
     - both threads tried: 9 of 9 runs pass, 0 to 56 changed cycles a run
   * - top 14
     - ``apriori_buffer.sv:27``: valid bits reset to 1 in engine 1
     - seen only by an RTL assertion. early_valid and late_valid stay high for
       5 cycles after a reset, when no lane of the engine runs a span. The forward recursion loads
       zeros at span cycle 2, and the a-priori registers are rewritten before the
       first forward-metric write at span cycle 35. The RTL assertion
       ``apriori_one_tap`` fails.
     - without assertions 9 of 9 pass (5 to 22 changed cycles); with them 9 of 9
       fail at 63 ns
   * - top 21
     - ``reversal_buffer.sv:31``: default write address 1 instead of 0 in
       engine 0
     - cannot be seen. waddr changes only after a cycle with no write request,
       when wen is low. The register file writes only with wen high.
     - 9 of 9 pass, 3,000 to 11,700 changed cycles a run
   * - top 26
     - ``extrinsic_sequencer.sv:47``: ``read_request[0]`` stuck at 1 in the raddr
       mux of engine 3
     - cannot be seen. raddr changes only after a cycle with no read request, when
       ren is low. The register file holds its output while ren is low.
     - 9 of 9 pass, 3,100 to 12,000 changed cycles a run
   * - top 102
     - ``feeder_write_queue.sv:80``: reset of ``entry_pend`` lost
     - not seen with a legal reset. The grant logic keeps clearing pending bits
       during reset, and ``bank_write`` is held low by its own reset, so stale
       entries drain within 9 cycles without writing anything. Only a core reset
       shorter than that could show it. The interface asks for 64 cycles.
     - from an all-ones start (``+verilator+rand+reset+1``) 9 of 9 pass, 6
       differing entry-cycles a run, none after reset
   * - top 104
     - ``span_timer.sv:42``: ``front_drop`` loaded in every cycle in engine 1,
       lane 0, thread 1 (slot 9)
     - not seen with legal input. middle_drop takes ``spine_drop`` of span cycle
       126. The other thread's first steps are 1 or 15 cycles away modulo 16, so
       a running span never picks up their drop. A dropped span of slot 9 loses
       its mark and is computed instead of zeroed. With all branch inputs zero
       the backward metrics are equal and each a-posteriori LLR equals its
       a-priori LLR, so every extrinsic word is zero all the same.
     - 9 of 9 pass. In the over-rate run two dropped spans of slot 9 ran unmarked
       and still came out zero.
   * - top 106
     - ``feeder_sequencer.sv:45``: ``read_active`` stuck at 1 in lane 5, thread 0
       (slot 6)
     - not seen with legal input. The sequencer keeps reading after its span, on
       its own 16-cycle phase. These reads take only bank cycles that a running
       span of the same thread would take, so the queue fills no more than with
       both threads busy. The data goes to word buffer 0 of lane 5, which the
       next span reloads before its step 0.
     - 9 of 9 pass, 186 to 708 extra reads a run. The write queue count peaked
       at 6, the same as on the unmodified RTL.
   * - feeder 3
     - ``feeder_write_queue.sv:71``: ``retire[1]`` left out of ``head_next``
       (double retire)
     - not seen with legal input. The head lags and the count drops too fast.
       Both set only the grant order, never whether an entry is granted, pushed
       or written. The order changes only when the head lag plus the occupancy
       reaches 8, two more entries than any run filled.
     - 9 of 9 pass, up to 4 double retirements a run, lag plus occupancy at most
       6, no grant changed
   * - feeder 10
     - ``clock_gate.sv:9``: test enable of ``u_former_gate`` inverted
     - cannot be seen at RTL. With ``scan_en`` at 0 the gate is always open. With
       it at 1 the gate follows its enable, as the unmodified gate does in
       function. The formers feed only spine data, which the engines take with
       ``spine_valid``. The RTL has no scan chains, so the missing shift clock
       has nothing to show it.
     - 9 of 9 pass with ``scan_en`` at 0 and 9 of 9 with it held at 1 (scratch
       bench), 2,400 to 11,000 changed cycles a run
   * - feeder 22
     - ``feeder_sequencer.sv:61``: ``read_count[0]`` inverted in ``== 497`` in
       lane 3, thread 1
     - equivalent. read_active ends one cycle early. read_soon already needs
       ``read_count < 496``, read_index is the same for the final counts 497 and
       498, and ``active`` stays high through the step part.
     - 9 of 9 pass, 0 to 4 early ends a run
   * - feeder 30
     - ``feeder_scheduler.sv:62``: bit 2 of slot 0's gap reset value (0 becomes 4
       frames)
     - caught by ``+test=restart +seed=8``
     - restart fails, with and without assertions (30 errors shown, then the
       watchdog). The other 8 runs pass. The unmodified RTL passes all 9.

The runs behind the table were each made as follows (warning switches left out)::

    cp -r rtl SCRATCH/rtl                       # then the one change, in the drawn instance
    verilator --timing --timescale 1ns/1ps --cc --main --exe --prefix Vbench \
      --top-module detector_tb -o bench --x-initial unique --x-assign unique -DSYNTHESIS \
      models/ICGx1_ASAP7_75t_R.sv models/fakeram7_64x256.sv models/fakeregfile_128x64.sv \
      SCRATCH/rtl/...  model/bcjr_model_pkg.sv tb/detector_tb.sv
    make -C OBJ -f Vbench.mk -j 4
    OBJ/bench +verilator+seed+1 +test=restart +seed=8 +period_ns=0.741

The scratch copies are under ``build/h_tests`` and not part of the repository. The
RTL files go in the order of ``design.json``. A change in one instance was made
with a bit set from ``%m`` in that module only.

Ring node and the one-request rule
----------------------------------

The new run ``+test=ring_rule +seed=9`` breaks the ring master's rule. It logs every
ring word both ways and checks them against the rules now written in the interface
specification. Forwarded words must leave two cycles after they arrive. A reply head
must follow an idle output cycle and an idle input cycle before that. The reply data
must take the first cycle that no forwarded word takes. A request for this node is
dropped when it arrives two or more cycles before the last word of the pending
reply, and served otherwise. Each reply and each register read after it must match
the writes that were served. The run saw 2 replies split by a forwarded packet, 1
request dropped exactly at the edge and 22 served one cycle after it. Four altered
ring nodes each fail the run: reply data not held back, reply head not waiting for
an idle input, busy requests forwarded, and the serve edge one cycle late.

With the two new runs the bench check passes at every level, on the working tree
over c50fdd4 (``signoff run signoff/LEVEL.toml --only bench``)::

    detector  PASS  bench  13 of 13 items passed, 177 s
    feeder    PASS  bench  12 of 12 items passed, 80 s
    engine    PASS  bench  12 of 12 items passed, 69 s

The nine runs take 1.5 s of simulation together (``rtl_simulation_s``).

Not checked
-----------

* The mutant check itself was not rerun, so the new scores are not known. The
  feeder's draw should catch number 30 now.
* The feeder's other control survivors (numbers 91, 104, 105 and 110) and the
  engine's five survivors were not examined.
* The new runs have not been through gatesim on the netlists.
