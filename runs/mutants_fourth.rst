Fourth mutant runs
==================

We took the four survivors of the feeder's mutant draw on the RTL of 8ff304c, which
skips a sub-block after a rate violation and refuses frame-buffer writes that could
overtake a read, and which added the bench runs rate_recover and rate_flood. They come
from the feeder's whole sign-off of c9ca8ca (SIGNOFF PASS, 28 checks), whose
mutants report (``build/signoff/feeder/mutants/mutants.csv``) gives::

    feeder  all      27 of 30 caught (1 others proved equivalent)
    feeder  control  19 of 20 caught (1 others proved equivalent)

The check's ``mutated.v`` is byte for byte that of the clean-clone CI trial of 5e07ab0,
and both list the same four survivors. Three of them read as the second record's
feeder 3, 10 and 22 and one as the third record's feeder 104, so we asked whether
those conclusions still hold on the new RTL and with the two new runs.

The method is that of the third mutant runs. Each change was made by hand in a
scratch copy of ``rtl/``, in the instance that the draw names, as ``mutated.v``
makes it, and the bench was built with Verilator with and without ``-DSYNTHESIS``.
Every run was started with ``+verilator+rand+reset+1``. This time each copy also
carries a reference beside the change: the unmodified head and count of the write
queue for 3, a second clock gate and a second former in every lane for 10, and the
unmodified read part of the sequencer for 23. The counters therefore compare, in
each cycle, what the reader of the change sees with what the unmodified logic gives
it. We also built the bench on the check's own ``mutated.v`` and ran all twelve runs
with ``+signoff_mutant=N`` for the four survivors and the unmutated netlist.

One survivor is a gap in the bench. Mutant 105 makes the feeder take the word on the
pins 3 cycles after ``rst_n`` rises. Since the third record the interface (Samples)
states that the first word accepted after a core reset is the one at r + 4 and that
earlier words are ignored, so such a word has a defined outcome at the ports. The
bench drives junk words only while ``rst_n`` is low, which is why no run sees it. A
bench change that keeps the junk going through r + 3 catches it (see below). The
same section asks the source to wait 8 cycles before it sends word 0. If that is
read as forbidding any valid word in those cycles, the third record's verdict
stands and the change is not needed. We read the sentence on ignored words as a
promise at the port.

The other three hold as before.

* Mutant 3 lets the head of the write queue lag, and each double retirement leaves
  the count one short until the next core reset. A double retirement needs a count
  of 2 or more, and the head lags for more than a cycle only while the count is 0,
  so the lag plus the occupancy never exceeds the peak occupancy of the unmodified
  queue. In every run the two peaks were equal. The grant order can change only
  once that sum reaches 8, which needs the unmodified queue itself to hold 8 words.
  The new runs do not come near it. rate_recover made 13 double retirements (5, 5
  and 3 in its three cases) and a lag of 5, one more than any older run, but its sum
  stayed at 6. rate_flood made none and peaked at 2, because flagged words are never
  pushed.
* Mutant 10 opens the former gate in every cycle with ``scan_en`` at 0. The former
  registers then change while no lane is busy, but ``spine_data`` differs from the
  reference former only in cycles with ``spine_valid`` low, and the engines use the
  spine data only with ``spine_valid``. The RTL has no scan chains, so the missing
  shift clock has nothing to show it.
* Mutant 23 is equivalent. ``read_active`` ends one cycle early and ``read_count``
  stops at 497 instead of 498 until the next start. Its readers never see it,
  because ``read_soon`` needs a count below 496, ``read_index`` is the same for both
  final counts, and ``active`` is held by the step part.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - draw, number
     - mutation
     - outcome
     - evidence
   * - feeder 3 (all)
     - ``feeder_write_queue.sv:71``: ``retire[1]`` stuck at 0 in ``head_next``
       (the count still takes both retirements)
     - not seen with legal input. The order changes only at a lag plus occupancy
       of 8, and that sum is bounded by the unmodified queue's own occupancy.
     - 12 of 12 runs pass with and without assertions. 0 to 13 double retirements
       a run, the retirement differs in 0 to 2,634 cycles, lag plus occupancy at
       most 6 (rate_recover 6, rate_flood 2), lag at most 5, no grant changed.
       Scratch streams without a reset (300 sub-blocks at full rate, and 20 or 80
       bursts at the greedy legal rate over seeds 1 to 4, up to 52,387 cycles)
       stopped at 3 or 4 double retirements and a sum of at most 6, and passed.
   * - feeder 10 (all)
     - ``clock_gate.sv:9``: test enable of ``u_former_gate`` inverted at pin SE
     - cannot be seen at RTL. The gate stays open, and the formers feed only spine
       data, which the engines take with ``spine_valid``.
     - 12 of 12 pass with ``scan_en`` at 0, and 12 of 12 with it held at 1
       (scratch bench). The gate is open only through the change in 2,441 to
       11,075 cycles a run. ``spine_data`` differs from the reference former in
       1,764 to 11,070 cycles a lane, none with ``spine_valid`` high.
   * - feeder 23 (all)
     - ``feeder_sequencer.sv:61``: ``read_count[0]`` inverted in ``== 497`` in
       lane 3, thread 1 (slot 13)
     - equivalent. The early end reaches no reader.
     - 12 of 12 pass with and without assertions. 0 to 30 early ends a run
       (rate_recover 30, rate_flood 23), ``read_count`` differs in up to 11,340
       cycles, ``read_soon``, ``read_index`` and ``active`` in none.
   * - feeder 105 (control)
     - ``feeder.sv:47``: ``rst_prev`` stuck at 1 in ``accept``
     - a gap in the bench. The feeder takes one more word, the one on the pins at
       r + 3, and every word after it moves by one position.
     - with the bench as it is, 12 of 12 pass. ``accept`` differs in 0 to 163
       cycles a run, all with the intake in reset. With the bench change below,
       5 of 12 runs fail with and without assertions, and the unmodified RTL passes
       all 12.

The hand-made copies and the drawn netlist agree. On ``mutated.v`` the four survivors
and the unmutated netlist pass all twelve runs of the bench as it is. The figures do
not depend on ``-DSYNTHESIS``, since the counters printed the same values in both
builds and no assertion fired.

Bench change for 105
--------------------

While a core reset is asserted the bench drives ``smp_valid`` at random from 8
cycles after the fall. The change keeps ``smp_valid`` high from the cycle in which
``rst_n`` rises up to r + 3 after every reset that has junk. The flag for those
resets is kept after the release. The data is the random word that the bench drives
in every idle cycle, so no random number is drawn in addition and every run keeps its
stimulus. On the unmodified RTL each of the twelve runs prints exactly what it
printed before, the figures included (7.000 symbols per cycle, 834 cycles of
latency). With the junk kept only through r + 2 the mutant passes all twelve runs,
so r + 3 is the word that shows it. A failing run is given with its error count.

=============== ========== ========== ============== ============== ============
run             unmodified unmodified mutant, hand-  mutant, drawn  unmutated,
                as it is   changed    made, changed  changed        drawn
                                                                    changed
=============== ========== ========== ============== ============== ============
workload        pass       pass       pass           pass           pass
burst           pass       pass       pass           pass           pass
apriori         pass       pass       pass           pass           pass
stop            pass       pass       pass           pass           pass
reset           pass       pass       fail (282)     fail (282)     pass
taps            pass       pass       pass           pass           pass
over_rate       pass       pass       pass           pass           pass
restart         pass       pass       fail (148)     fail (148)     pass
ring_rule       pass       pass       pass           pass           pass
span_edges      pass       pass       fail (448)     fail (448)     pass
rate_recover    pass       pass       fail (7,378)   fail (7,378)   pass
rate_flood      pass       pass       fail (121)     fail (121)     pass
=============== ========== ========== ============== ============== ============

The first three columns hold with and without ``-DSYNTHESIS``. The runs that fail are
those with a core reset that carries junk, and the mutant takes one extra word per
such reset (3 in reset, 2 in rate_recover, 1 in the others). The first failures::

    reset:        BENCH FAIL: cycle 6071 ring 563: extrinsic word 0 of sub-block 0 (slot 0, no pre-run) differs
    restart:      BENCH FAIL: cycle 1944 ring 180: first launch at 1920, sub-block 0 ready at 1921
    span_edges:   BENCH FAIL: cycle 6123 ring 568: extrinsic word 0 of sub-block 0 (slot 0, no pre-run, no post-run) differs
    rate_recover: BENCH FAIL: cycle 8585 ring 796: apr_due with nothing due 4 cycles later
    rate_flood:   BENCH FAIL: cycle 9562 ring 887: apr_due with nothing due 4 cycles later

With the changed bench we ran every mutant of the feeder's ``mutated.v`` (150) until
its first failing run. Only 105 changed verdict, from survived to caught, so the
feeder's control draw would catch 20 of 20. We did the same with the mutants of the
top's and the engine's draws of the CI trial of 5e07ab0, whose RTL and bench are
those of c9ca8ca, and every verdict stayed as it was::

    detector  all      26 of 30 caught       control  17 of 20 caught
    engine    all      28 of 30 caught       control  17 of 20 caught (2 others proved equivalent)

The restart run of the changed bench also ran in the four-state simulator (Tools,
Versions), with the same result on the unmodified RTL and on the mutant.

Commands
--------

The hand-made copies were built and run as follows (warning switches left out)::

    cp -r rtl SCRATCH/rtl                       # then the one change, its reference and counters
    verilator --timing --timescale 1ns/1ps --cc --main --exe --prefix Vbench \
      --top-module detector_tb -o bench --x-initial unique --x-assign unique -DSYNTHESIS \
      models/ICGx1_ASAP7_75t_R.sv models/fakeram7_64x256.sv models/fakeregfile_128x64.sv \
      SCRATCH/rtl/...  model/bcjr_model_pkg.sv BENCH
    make -C OBJ -f Vbench.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1
    OBJ/bench +verilator+seed+1 +verilator+rand+reset+1 +test=rate_flood +seed=12 +period_ns=0.741

BENCH is ``tb/detector_tb.sv`` or its changed copy. The RTL files go in the order of
``design.json``, and the other runs take their plusargs from there, two at a time. A
change in one instance was made with a bit set from ``%m`` in that module only. The
counters print in a ``final`` block and count only after the reset has been seen.

The drawn netlist was built with the command of ``mutants/bench0/build.log.cmd`` of
that sign-off, with its ``mutated.v``, ``rtl2.sv``, ``nets.v`` and
``bench0/models.sv`` copied out, and run as::

    OBJ/bench +verilator+seed+1 +verilator+rand+reset+1 +test=reset +seed=5 +period_ns=0.741 +signoff_mutant=105

The sweeps ran the twelve runs in the order of ``design.json`` for each number and
stopped at the first run without ``BENCH PASS``. The scratch copies, logs and
benches are kept outside the repository.

Not checked
-----------

* Sign-off's design, bench, coverage and mutant checks of the feeder (``--only``,
  on a clean clone of c9ca8ca with the change) passed. Its draw caught 27 of 30 over
  all and 20 of 20 in control, and left survivors 3, 10 and 23. The other levels' checks and gatesim were not run on the changed bench
  here; CI runs the function checks of every level.
* Mutant 10 shows only in shift. No run drives the stitched netlist in shift.
* The bound for 3 rests on the unmodified queue never holding 8 words. The runs and
  the scratch streams peaked at 6, but no proof was attempted.
