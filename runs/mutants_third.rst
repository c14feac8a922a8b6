Third mutant runs
=================

We took the nine survivors that the second mutant runs left unexamined, five from
the engine's draw and four from the feeder's. They come from the release run of
ac77040 (``build/signoff/engine/mutants/mutants.csv`` and
``build/signoff/feeder/mutants/mutants.csv`` of that run), whose draws passed::

    engine  all      28 of 30 caught (0 others proved equivalent)
    engine  control  17 of 20 caught (2 others proved equivalent)
    feeder  all      27 of 30 caught (1 others proved equivalent)
    feeder  control  16 of 20 caught (1 others proved equivalent)

For each one we applied the change by hand to a scratch copy of ``rtl/``, in the
instance that the draw names, and built the bench with Verilator with and without
``-DSYNTHESIS``. A change in the engine module was made in all four engines, as the
mutant check makes it. The mutants folders hold the check's ``mutated.v``, and each
change was read from there, so that it reaches the same readers as in the netlist.
Every run was started with ``+verilator+rand+reset+1``, as the mutant check starts
its runs. Each copy counted the cycles in which the change altered its own signal,
and, where the signal has a single reader that matters, the cycles in which that
reader saw a different value.

Two of the nine are gaps in the bench, both in the feeder, and both in spans that
lack a pre-run or a post-run. Such a span must not use the frame-buffer words of the
missing part, which belong to other spans. Six of the nine older runs keep the reset
taps, whose post-cursor terms are zero. The trellis state then changes no branch
input, and a pre-run or post-run cannot move an LLR whatever it holds.

* Feeder 91 never writes the pending copy of the no-pre flag, so sub-block 0 after
  a reset launches with a pre-run whenever it waits for the phase of slot 0. Every
  run made such a launch (1 to 3 a run). The feeder then sends region words 0 and 1
  of slot 0 as a pre-run and the engine runs the forward recursion over them. With
  the reset taps that changes nothing. In the taps run the region still held the
  power-up content of the bank, whose constant samples give every state the same
  metric.
* Feeder 105 holds the no-post flag of slot 2 at 0. A span of slot 2 without
  post-run then reads region words 30 and 31 and sends them as its post-run, and
  the engine warms up window 6 over them. No run had a span without post-run in
  slot 2.

The new run ``+test=span_edges +seed=10`` covers both. It writes taps with
post-cursor terms of 8 to 20 and sends 16 sub-blocks and two more words of random
samples at full rate, so that every region is written, the pre-run of slot 0
included. Then it resets the core. After the reset it commits new post-cursor taps
and sends 16 sub-blocks, each followed by 130 idle cycles. Every slot then has one
span whose post-run words come after the deadline and sit in the frame buffer before
that span reads them. The stream starts so that sub-block 0 becomes ready about half
a frame after the phase of slot 0, and so launches from the pending state. The run
fails its own stimulus when a slot has no span without post-run, or when sub-block 0
launches in its ready cycle. We made each check fail once with the stimulus changed
in a scratch copy of the bench: with 60 idle cycles after each sub-block the
post-runs arrive in time and 15 slots are reported, and with the start moved to the
phase of slot 0 sub-block 0 launches at once.

Because the trellis remembers one symbol, a wrong start is forgotten within a few
steps, and before the samples were shaped the pre-run mutant passed two of the five
seeds we tried. The run therefore shapes its samples after the reset: the two words
after each body (its post-run) are drawn at random, and the last body word of each
sub-block and the first word of the stream carry zero samples, so that their LLRs
follow the metrics that the span's edge brings in. Over seeds 10 to 16 both mutants
then failed every time and the unmodified RTL passed. On the mutants the bench
reports::

    feeder 91:  BENCH FAIL: cycle 6123 ring 568: extrinsic word 0 of sub-block 0 (slot 0, no pre-run, no post-run) differs
    feeder 105: BENCH FAIL: cycle 6867 ring 637: extrinsic word 27 of sub-block 2 (slot 2, no post-run) differs

The run takes 9,400 cycles, 32 spans and 896 extrinsic words.

Of the other seven, the engine's window-range change is equivalent to the correct
RTL. Three engine changes show only inside the block: a beat index that no reader
takes while its valid is low, and two ways of holding lane 1's clock gate open. The
fifth changes a flag that lane 1 never receives. Feeder 104 needs a sample word
within the 8 cycles that the source must wait after ``rst_n`` rises, and feeder 110
needs a stream that has broken the rate rule, after which the unmodified RTL already
disagrees with the bench (see below). The draws' other survivors (feeder 3, 10 and
22) are those that the second mutant runs examined.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - draw, number
     - mutation
     - outcome
     - evidence
   * - engine 0 (all)
     - ``lane_schedule.sv:125``: bit 9 of ``middle_age + 1`` stuck at 1 in the
       ``cycle >= first`` term of ``warmup_load_next``, lane 1
     - equivalent. ``first`` is 132, so for any cycle below it the 10-bit offset
       ``cycle - first`` is 892 or more, and the ``offset[9] == 0`` term already
       rejects it.
     - both threads tried: 10 of 10 runs pass with and without assertions. The
       comparison differs in 2,000 to 11,800 cycles a run in each engine,
       ``warmup_load_next`` in none
   * - engine 24 (all)
     - ``extrinsic_sequencer.sv:82``: bit 1 of the idle constant inverted, so
       ``ext_beat`` is 1 instead of 0 between beats
     - cannot be seen. The top's extrinsic merge takes the beat index only
       together with the beat's valid.
     - 10 of 10 pass, 2,900 to 11,700 changed cycles a run in each engine
   * - engine 94 (control)
     - ``engine_lane.sv:136``: ``rst_n`` stuck at 0 in the ``!rst_n`` term of
       lane 1's clock-gate enable
     - cannot be seen. The gate stays open, which only costs power. Gated
       registers with an enable take it from the schedule, which runs on the free
       clock and is idle while the gate would be shut. The others are pipeline
       stages and recursion registers that are loaded again before their next
       use.
     - 10 of 10 pass, the enable differs in 2,500 to 11,800 cycles a run in each
       engine
   * - engine 101 (control)
     - ``engine_lane.sv:64``: ``in_valid`` of lane 1 stuck at 1
     - cannot be seen. Its readers are the same gate enable, held open as above,
       and the assertion ``apriori_with_step``, which can then no longer fail.
     - 10 of 10 pass with and without assertions, ``in_valid`` differs in 3,000
       to 12,200 cycles a run in each engine, the gate enable as for engine 94
   * - engine 103 (control)
     - ``span_timer.sv:42``: ``start`` inverted as the load condition of
       ``front_no_pre`` in lane 1, thread 0 (slots 4 to 7)
     - not seen with legal input. The flag follows ``spine_no_pre`` in every
       cycle but the start. Only sub-block 0 after a reset lacks a pre-run, and
       it runs in slot 0, so lane 1 never receives the flag and its spans load
       it as 0 either way.
     - 10 of 10 pass, the flag differs in 9 to 35 cycles a run in each engine,
       never in the cycle that decides the forward load at step 16
   * - feeder 91 (control)
     - ``feeder_scheduler.sv:71``: the write condition of ``pend_no_pre`` stuck
       at 0
     - caught by ``+test=span_edges +seed=10``
     - the nine older runs pass (512 to 9,700 changed cycles, 1 to 3 launches
       with the wrong flag). span_edges fails with and without assertions. The
       unmodified RTL passes all ten.
   * - feeder 104 (control)
     - ``feeder.sv:47``: ``rst_prev`` stuck at 1 in ``accept``
     - needs what the interface forbids. The feeder accepts one more word, the one
       on the pins 3 cycles after ``rst_n`` rises. The integration notes
       (Reset release) ask the source to wait 8 cycles, and the bench sends
       nothing in that gap.
     - 10 of 10 pass. accept differs in 0 to 153 cycles a run, all with the
       intake in reset. With one word driven 3 cycles after the rise (scratch
       bench, restart run) the mutant fails and the unmodified RTL passes. The
       unmodified RTL ignores such a word 2 or 3 cycles after the rise and takes
       it 4 cycles after.
   * - feeder 105 (control)
     - ``feeder_sequencer.sv:67``: ``read_no_post`` of lane 4, thread 0 (slot 2)
       stuck at 0
     - caught by ``+test=span_edges +seed=10``
     - the nine older runs pass, with no span without post-run in slot 2 (the
       flag differs only from power-up to the slot's first span, 2,000 to 4,000
       cycles). span_edges fails with and without assertions.
   * - feeder 110 (control)
     - ``feeder_sequencer.sv:96``: ``start_delay[2]`` stuck at 1 as the load
       condition of ``span_no_post``, lane 7, thread 0 (slot 7)
     - not seen with legal input. The flag follows ``read_no_post`` at once, so
       the next span's flag reaches step 255 of the running span only when the
       slot launches again exactly 512 cycles later. If the later span has the
       post-run, the earlier one has none and the engine skips its window-6 warmup.
       The other order needs a launch held back by the 512-cycle spacing, which
       only a stream that has broken the rate rule builds up.
     - 10 of 10 pass, the flag differs in 1 to 5 cycles a run and changes no
       step. A scratch burst of 1,200 words at one a cycle made the change zero
       step 255 of one span, but the unmodified RTL failed that stimulus as well.

The mutant runs were made as follows (warning switches left out)::

    cp -r rtl SCRATCH/rtl                       # then the one change, in the drawn instance
    verilator --timing --timescale 1ns/1ps --cc --main --exe --prefix Vbench \
      --top-module detector_tb -o bench --x-initial unique --x-assign unique -DSYNTHESIS \
      models/ICGx1_ASAP7_75t_R.sv models/fakeram7_64x256.sv models/fakeregfile_128x64.sv \
      SCRATCH/rtl/...  model/bcjr_model_pkg.sv tb/detector_tb.sv
    make -C OBJ -f Vbench.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1
    OBJ/bench +verilator+seed+1 +verilator+rand+reset+1 +test=span_edges +seed=10 +period_ns=0.741

The RTL files go in the order of ``design.json``, and the other runs take their
plusargs from there. A change in one instance was made with a bit set from ``%m``
in that module only, or from the ``LANE`` parameter. The counters sit beside the
change and print in a ``final`` block. The scratch copies are kept outside the
repository.

Spans after a rate violation
----------------------------

While trying to build the order that feeder 110 needs, we sent (in a scratch copy
of the bench, seed 11, post-cursor taps) two sub-blocks at full rate, a burst at one
word a cycle, 70 idle cycles, and then words at the highest legal rate. The burst's
spans are dropped, and the launches after it lag behind the stream because each
slot keeps its 512-cycle spacing. With bursts of 800, 1,000 and 1,200 words the
unmodified RTL sent wrong extrinsic words in spans after the burst that are not
dropped (9, 35 and 49 errors). At 800 words they were the last two words of
sub-blocks 32 to 36. The bench accepted these stimuli and takes those spans as
ordinary ones. Shorter bursts (200 to 600 words) showed no wrong word, but there the
bench rejected its own stimulus for one sub-block at the end of the burst, which is
dropped under one reading of the rate rule only. Our reading is that a span held
back by more than about 28 cycles reads region words that the next round has
already rewritten, because the reuse margin of the frame buffer (specification,
Frame buffer) assumes F <= t(28j+29) + 27. We have not confirmed this in the
waveforms. Whether such spans
must come out right is a question for the interface specification, which says only
that a word breaking the rule drops its own span. No run covers the case, and none
was added.

Check against the drawn netlists
--------------------------------

The hand-made copies were checked against the check's own mutants. We built the
mutant bench of each draw with the command that sign-off used
(``mutants/bench0/build.log.cmd`` of the release run), the run's ``mutated.v`` and
the new bench, and ran all ten runs with ``+signoff_mutant=N`` and
``+verilator+rand+reset+1``. Feeder 91 and 105 fail span_edges with the same lines
as above. The other seven survivors, feeder 3, 10 and 22, and the unmutated netlist
pass all ten runs. The feeder's control draw would then catch 18 of 20 (90%), and
the other draws keep their scores.

Bench check
-----------

With the new run the bench check passes at every level, on the working tree over
ac77040 (``signoff run -j 2 signoff/LEVEL.toml --only bench``)::

    detector  PASS  bench  14 of 14 items passed, 64 s
    feeder    PASS  bench  13 of 13 items passed, 68 s
    engine    PASS  bench  13 of 13 items passed, 58 s

The figures stay at 7 symbols per cycle and a latency of 834 cycles. The ten runs
take 1.2 s of simulation together at the top (``rtl_simulation_s``).

Not checked
-----------

* The mutant check itself was not rerun, because it takes 20 to 28 minutes a level
  and shared the machine with a release run. The scores above come from the drawn
  netlists, not from the check.
* Feeder 110 remains a survivor. Its one visible case follows a rate violation,
  where the unmodified RTL already disagrees with the bench.
* span_edges gives every slot one span without post-run, so a stuck no-post flag
  should fail it in any slot. The hand-made mutant was tried in slots 0, 2 and 13
  (word 27 of that slot's sub-block fails each time), not in the other 13.
* The new run has not been through gatesim on the netlists.
