Fifth mutant runs
=================

We took the seven survivors of the top's mutant draw on the RTL of 8ff304c. They
come from the mutant check of the top's whole sign-off run, which was still running
on the other steps while we worked (``build/signoff/detector/mutants/mutants.csv``).
Its table lists 26 of 30 caught in the all draw and 17 of 20 in the control draw.
The check's ``mutated.v`` is byte for byte the one that the fourth mutant runs swept
for the CI trial of 5e07ab0, and the seven survivors are the same. By their text
they are the second record's top 7, 14, 21, 26, 102, 104 and 106, now numbered 8,
15, 21, 26, 103, 105 and 107. The feeder's RTL and two bench runs have changed
since that record, so we asked whether its conclusions still hold.

The method is that of the fourth mutant runs. Each change was read from
``mutated.v``, at the cells that its select bit drives, and made by hand in a
scratch copy of ``rtl/`` in the drawn instance only. Beside it each copy carries the
unmodified logic as a reference, and counters compare in every cycle the mutated
signal and what its reader sees with what the reference gives. The bench was built
with Verilator with and without ``-DSYNTHESIS`` and run with
``+verilator+rand+reset+1``, once as it is and once with the bench change of the
fourth mutant runs (junk sample words through r + 3 after a core reset). We also
ran the sign-off's own mutant bench and that bench rebuilt on the changed
testbench, with ``+signoff_mutant=N``.

Reading the changes from ``mutated.v`` corrects two of the second record's
readings. In 15 and 103 the check has split the reset of an array into one write
per element, and the mutation disables the reset write of one element only. It is
``valid[1]`` of engine 1's a-priori delay line and ``entry_pend[1]`` of the write
queue. That element then keeps its value through a core reset, and every other
register resets as before. For 14 the second record tried all valid bits reset
to 1, which we repeated (with assertions ``apriori_one_tap`` fails at 63 ns in
every run), and for 102 it describes a queue that keeps granting during reset.
Neither is the drawn mutant. Mutant 8 is in thread 0
of the lane only (bit 0 of ``backward_high_next``, slot 1). The other four read as
the second record has them.

In the twelve runs the drawn 15 and 103 never differ from their references. Both
need a core reset that reaches the element while it is set. Every run stops its
words and a-priori beats when ``rst_n`` falls, and in none of them was either
element set when the reset reached it, four cycles later. Both elements start at 1
from ``+verilator+rand+reset+1``, but the logic runs for a few cycles before the
first reset arrives and had cleared them by then. In a scratch test with resets
during a stream (see below) both are exercised, the ports stay exactly those of
the unmodified RTL, and 15 fails the RTL assertion ``apriori_with_step``. With the
bench check's assertions 15 would therefore be seen after such a reset, and the
mutant check, which compiles none, would still miss it.

The other five hold as before, and the new runs exercise two of them much more.

* 105 loses the drop mark of every dropped span of slot 9. In rate_flood all 23
  spans of the slot are dropped and run unmarked, and in rate_recover 7 of 32. The
  feeder sends zero branch inputs for the whole of a dropped span, so the computed
  extrinsic words are zero as well. The engine's output beats equal the reference
  in every cycle.
* 107 keeps the read sequencer of slot 6 reading on its own 16-cycle phase after
  each span, 0 to 328 extra reads a run. It held back a write to bank 5 in at most
  5 cycles a run. The queue peaked at the same count as on the unmodified RTL in 11
  runs and at 4 instead of 3 in over_rate. The word buffer gave thread 0 a different
  symbol in 8 steps of over_rate and 24 of rate_recover, all of them zeroed steps.

No survivor is a gap in the bench, so no bench change is given. No verdict differs
between the bench as it is and the changed bench, and every counter printed the
same value in both and with and without ``-DSYNTHESIS``.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - draw, number
     - mutation
     - outcome
     - evidence
   * - top 8 (all)
     - ``lane_schedule.sv:125``: the window-range term of ``on_pattern`` stuck at
       1 in ``backward_high_next`` of engine 1, lane 0, thread 0 (slot 1)
     - cannot be seen. The backward capture fires 14 more times a span, before
       window 0 and after window 6. The early ones are replaced by the capture at
       span cycle 162 and the load at 164, the late ones feed no LLR, and the other
       thread never captures in those cycles.
     - 12 of 12 runs pass with and without assertions. The capture differs in 14
       to 462 cycles a run (1 to 33 spans). A reference backward chain (reduce,
       recursion and LLR fed by the unmodified capture) gives the same word in
       every reversal write, 112 to 7,280 a run. With extra captures inside the
       windows as a control, the writes differ and 11 of 12 runs fail.
   * - top 15 (all)
     - ``apriori_buffer.sv:27``: the reset write of ``valid[1]`` disabled in
       engine 1
     - seen only by an RTL assertion, after a core reset that meets an a-priori
       beat. The bit then survives the reset and raises the early and then the
       late tap match of lane 0 for one cycle each, with zero beat data, when no
       span runs. No run resets the core with a beat in flight.
     - 12 of 12 pass with and without assertions, ``valid`` differs in no cycle.
       Scratch resets during a stream, seeds 1 to 6: ``valid`` differs in 4 to 20
       cycles in 5 seeds, ``step_apriori`` in none, ports equal to the unmodified
       RTL. With assertions those 5 seeds fail ``apriori_with_step``.
   * - top 21 (all)
     - ``reversal_buffer.sv:31``: default write address 1 instead of 0 in
       engine 0
     - cannot be seen. ``waddr`` changes only after a cycle with no write request,
       when ``wen`` is low.
     - 12 of 12 pass. ``waddr`` differs in 2,894 to 15,478 cycles a run, in none of
       the 112 to 14,448 cycles with ``wen``.
   * - top 26 (all)
     - ``extrinsic_sequencer.sv:47``: ``read_request[0]`` stuck at 1 in the
       ``raddr`` mux of engine 3 (the tags are unchanged)
     - cannot be seen. ``raddr`` changes only after a cycle with no read request,
       when ``ren`` is low and the register file holds its output.
     - 12 of 12 pass. ``raddr`` differs in 2,994 to 15,451 cycles a run, in none of
       the 0 to 14,448 cycles with ``ren``.
   * - top 103 (control)
     - ``feeder_write_queue.sv:80``: the reset write of ``entry_pend[1]`` disabled
     - not seen with legal input. A reset that finds entry 1 pending leaves it
       pending, and after the release the queue writes that word once more to its
       old address. The new stream writes that address again before any span
       reads it. No run resets the core with entry 1 pending.
     - 12 of 12 pass with and without assertions, ``entry_pend`` differs in no
       cycle (1 to 5 resets a run). With
       words in the 4 cycles after the reset's fall (scratch), 7 of 66 resets left
       entry 1 pending, each gave one extra bank write, no bank read found such a
       word, ports equal to the unmodified RTL.
   * - top 105 (control)
     - ``span_timer.sv:42``: ``front_drop`` loaded in every cycle in engine 1,
       lane 0, thread 1 (slot 9)
     - not seen with legal input. ``middle_drop`` takes ``spine_drop`` of span
       cycle 126, which is never a first step, so a dropped span of slot 9 is
       computed unmarked. Its branch inputs are all zero and every extrinsic word
       comes out zero.
     - 12 of 12 pass. 0 to 23 dropped spans of slot 9 a run ran unmarked (over_rate
       2, rate_recover 7, rate_flood 23). The drop tag differs in 0 to 2,576 beats,
       none with nonzero data, and the engine's ``ext_data`` in no cycle.
   * - top 107 (control)
     - ``feeder_sequencer.sv:45``: ``read_active`` stuck at 1 in lane 5, thread 0
       (slot 6), for all its readers
     - not seen with legal input. The extra reads take only bank cycles that a
       running span of the same thread would take, and a span that reads reloads
       the word buffer before its step 0. Steps that take another symbol are
       zeroed.
     - 12 of 12 pass with and without assertions. ``read_active`` differs in 3,118
       to 14,328 cycles, 0 to 328 extra reads, bank-5 writes held back in 0 to 5
       cycles, queue peak equal to the unmodified RTL's (over_rate 4 against 3), no
       push into a full queue, the step symbol different in 0 to 24 steps, all
       zeroed.

On the sign-off's mutant bench all seven and the unmutated netlist pass all twelve
runs, with the testbench as it is and with the changed one. Mutant 0 fails stop
with 57 errors on both, as in the check.

Resets during a stream
----------------------

The scratch test ``mid_reset`` (a copy of the bench) enables the a-priori words,
queues 12 sub-blocks at full rate, and resets the core 40 to 300 cycles later,
ten times. Then it sends 4 sub-blocks and two words and checks the counters. The
bench drops its stream plan when ``rst_n`` falls, so in this form the words stop
at the fall. A second copy also drives a word in each of the 4 cycles after the
fall. The feeder is still out of reset then (interface, Samples), so these words
can reach the queue just before its reset. Both copies print the port
outputs of every cycle, and we compared those of each mutant with those of the
unmodified RTL on the same copy and seed.

=========== ============================ ================================ ===========
seeds 1-6   unmodified RTL               mutant                           ports
=========== ============================ ================================ ===========
15          6 pass                       5 fail ``apriori_with_step``     equal
                                         (with assertions), 6 pass
                                         without
103         6 pass                       6 pass, 0 of 66 resets with      equal
                                         entry 1 pending
103, words  6 pass                       6 pass, 7 of 66 resets with      equal
after fall                               entry 1 pending
=========== ============================ ================================ ===========

Commands
--------

The hand-made copies were built and run as follows (warning switches left out)::

    cp -r rtl SCRATCH/rtl                       # then the one change, its reference and counters
    verilator --timing --timescale 1ns/1ps --cc --main --exe --prefix Vbench \
      --top-module detector_tb -o bench --x-initial unique --x-assign unique -DSYNTHESIS \
      models/ICGx1_ASAP7_75t_R.sv models/fakeram7_64x256.sv models/fakeregfile_128x64.sv \
      SCRATCH/rtl/...  REFERENCE  model/bcjr_model_pkg.sv BENCH
    make -C OBJ -f Vbench.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1
    OBJ/bench +verilator+seed+1 +verilator+rand+reset+1 +test=rate_flood +seed=12 +period_ns=0.741

BENCH is ``tb/detector_tb.sv``, its copy with the change of the fourth mutant runs,
or a scratch copy with ``mid_reset``. REFERENCE is a renamed copy of the unmodified
write queue (103) or read sequencer (107), and the other copies keep their
reference in the changed files. The RTL files go in the order of ``design.json``,
and the twelve runs take their plusargs from there, two at a time. A change in one
instance was made with a bit set from ``%m`` in that module only. The counters
start once the reset has been seen and print in a ``final`` block.

The sign-off's mutant bench was run from a copy of ``mutants/bench0/obj/bench``,
and the one on the changed testbench from the build of the fourth mutant runs,
which used the same ``mutated.v``, ``rtl27.sv``, ``nets.v`` and ``models.sv``::

    BENCH +verilator+seed+1 +verilator+rand+reset+1 +test=reset +seed=5 +period_ns=0.741 +signoff_mutant=103

The scratch test was run with ``+test=mid_reset +seed=1`` to ``+seed=6`` and
``+trace=FILE``. The scratch copies, logs and traces are kept outside the
repository.

Not checked
-----------

* The mutant check itself was not rerun and no sign-off step was run. The scores
  are those of the check, and the verdicts above come from our builds.
* The bench check and gatesim were not run on the changed bench.
* No core reset in the twelve runs reaches ``valid[1]`` or ``entry_pend[1]`` while
  it is set, so 15 and 103 are not exercised by them. A run with resets during a stream would
  exercise both, and would let the bench check see 15 by its assertion. The mutant
  check could catch neither, because their ports do not change. We added no run.
* The scratch resets were tried on 6 seeds, with 103 built without assertions only.
  The argument for 103 rests on every word that a span reads being written again
  after the reset, which the counters confirmed for those resets only.
* The hand-made 8 was tried in thread 0 only, which is the drawn one.
* For 107 we did not show that every later launch of slot 6 falls on the phase of
  the extra reads. In the runs with assertions ``read_collision`` and
  ``queue_overflow`` never fired.
