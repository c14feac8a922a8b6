Celosia-BCJR specification
==========================

Celosia-BCJR is a soft-output max-log BCJR detector for a 128 GBd DP-QPSK
coherent receiver. One block takes eight 4D symbols per cycle from carrier
recovery, runs sixteen sub-blocks at a time through eight lanes of forward,
warmup and backward recursions over a four-state partial-response trellis, and
returns four 6-bit extrinsic LLRs per symbol to the FEC. It sustains 7 symbols
per cycle at 1.35 GHz (9.45 GSym/s). The DSP places 28 copies, 14 per turbo
pass.

This document is the plan: the arithmetic, the schedule, the memory map, the
floorplan and the clocking. What is seen at the ports and registers is given
in the interface specification, and the fixes that came out of the plan's
review are listed in the design review.

Levels and names
----------------

The block is built as three levels.

========== ======================================================== ==============
level      contents                                                 copies
========== ======================================================== ==============
detector   register ring node, configuration and status registers,  1 (top)
           reset synchronizers, spine register banks, a-priori
           fan-out, extrinsic merge
feeder     sample input, frame buffer (eight 64x256 banks), launch   1
           scheduler, eight branch-input formers, spine output
engine     two lanes, each with forward, warmup and backward units   4
           and an LLR unit; four 64x256 branch-input banks, two
           128x64 forward-metric banks, one 128x64 reversal buffer
========== ======================================================== ==============

The clocks are ``clk`` (core, 741 ps) and ``ring_clk`` (register ring, 8 ns,
asynchronous). The modes are ``func`` and ``shift``. The sizing parameter
``LANES`` (1 or 2, default 2) sets the lanes per engine.

Arithmetic
----------

Signal model
~~~~~~~~~~~~

A 4D symbol carries four bits, one for each of XI, XQ, YI and YQ. Bit value
b maps to the amplitude A(b) = 1 - 2b, so a positive sample favours bit 0.
The trellis state holds the I bit of the previous symbol of each polarization,
(sX, sY), four states numbered ``st = 2*sY + sX``. A symbol with I bits
(iX, iY) leads to state ``2*iY + iX`` whatever its Q bits are, so 64 branches
leave the four states and 16 enter each one.

Each polarization P has three 8-bit signed taps, the main tap h0 and the
post-cursor taps hI and hQ. The expected samples of polarization P for
previous I bit s and current bits (i, q) are::

    xI = h0*A(i) + hI*A(s)
    xQ = h0*A(q) + hQ*A(s)

Branch inputs
~~~~~~~~~~~~~

For each symbol the feeder forms 16 branch inputs, eight per polarization,
one for each (s, i, q). With received samples rI and rQ (8-bit signed)::

    mu        = 2*(rI*xI + rQ*xQ) - (xI*xI + xQ*xQ)
    B[s,i,q]  = sat8(mu >>> scale)

``>>>`` is an arithmetic shift (floor), ``scale`` is 0 to 15 and sat8
saturates to [-128, 127]. mu needs 20 bits signed. Branch input B of
polarization p (X = 0, Y = 1) and index ``n = 4*s + 2*i + q`` is carried in
bits ``[8*(8*p + n) +: 8]`` of the 128-bit step word.

A-priori fold
~~~~~~~~~~~~~

The a-priori LLRs of a step are lXI, lXQ, lYI and lYQ, 6-bit signed, with a
positive value favouring bit 0. They are zero on pre-run and post-run steps,
on every warmup step, and whenever the interface supplies none. The full
metric of the branch from state (sX, sY) with bits (iX, qX, iY, qY) is::

    g = BX[sX,iX,qX] + BY[sY,iY,qY]
        + (iX==0 ? lXI : 0) + (qX==0 ? lXQ : 0)
        + (iY==0 ? lYI : 0) + (qY==0 ? lYQ : 0)

which fits 10 bits signed. The recursions use the reduced metric of the
transition from state (sX, sY) to state (iX, iY), the maximum over the four
parallel branches that differ only in their Q bits. Because the sum is
separable this is exact::

    gr[st -> nx] = max(BX[sX,iX,0] + lXQ, BX[sX,iX,1])
                 + max(BY[sY,iY,0] + lYQ, BY[sY,iY,1])
                 + (iX==0 ? lXI : 0) + (iY==0 ? lYI : 0)

Recursions
~~~~~~~~~~

State metrics are 10-bit signed and never positive. One step of the forward
recursion, with ``a`` the metrics entering step k::

    t[nx]    = max over st of (a[st] + gr_k[st -> nx])
    a'[nx]   = max(t[nx] - max(t[0..3]), -512)

The backward and warmup recursions are the same with the transition reversed,
``t[st] = max over nx of (b[nx] + gr_k[st -> nx])``, giving the metrics
entering step k from those leaving it. A recursion that starts from equal
metrics starts from all zeros.

LLR unit
~~~~~~~~

For a body step k, with forward metrics ``a`` entering k, backward metrics
``b`` leaving k (entering k+1) and the full metrics g of step k, each of the
64 branches gets ``sigma = a[st] + g + b[nx]`` (12 bits signed). For each bit
u of XI, XQ, YI and YQ the a-posteriori LLR is the maximum of sigma over the
32 branches with u = 0 minus the maximum over the 32 with u = 1, and the
extrinsic LLR is::

    e_u = sat6(app_u - l_u)

with sat6 saturating to [-32, 31].

Sub-blocks and spans
--------------------

The sample stream is counted in accepted words from the end of the core
reset, word n carrying symbols 8n to 8n+7. Sub-block j is words 28j to
28j+27 (224 symbols). It is processed as a span of 256 steps:

=========== ============== ============================================
span steps  words          content
=========== ============== ============================================
0 to 15     28j-2, 28j-1   pre-run, the last 16 symbols of sub-block j-1
16 to 239   28j to 28j+27  body
240 to 255  28j+28, 28j+29 post-run, the first 16 symbols of j+1
=========== ============== ============================================

Span region index i (0 to 31) names the i-th word of the span, so body word p
is region index p+2.

The body is split into seven windows of 32 steps; window w covers span steps
16+32w to 47+32w and body words 4w to 4w+3. The recursions of a span are:

* forward over span steps 0 to 239 from equal metrics at step 0, or from
  equal metrics at step 16 where the span has no pre-run;
* warmup for window w, backward over span steps 63+32w down to 48+32w
  from equal metrics, without a-priori LLRs. For window 6 this covers the
  post-run; without a post-run the warmup of window 6 is skipped and its
  result is equal metrics;
* backward over window w from the warmup result, with a-priori LLRs, feeding
  the LLR unit.

The first sub-block after a core reset has no pre-run. A sub-block whose
post-run has not been accepted by the deadline of the launch rule has no
post-run.

Slots
-----

Sub-block j runs in slot ``k = j mod 16``. Slot k is served by engine
``e = k mod 4``, lane ``l = (k div 4) mod 2`` and thread ``h = k div 8``, and
its feeder lane is ``g = 2e + l``. Each slot owns a phase of the 16-cycle
frame::

    psi(k) = 4*e + 2*l + h

so the four slots of one engine fall on different phases modulo 4, and the
two threads of one lane on different parities.

Launch rule
~~~~~~~~~~~

A span is launched at the cycle F in which its step 0 leaves the feeder. Let
t(n) be the cycle in which sample word n is accepted and c(t) the feeder's
frame count (0 in the first cycle after the feeder leaves reset, four cycles
after the cycle in which ``rst_n`` rises, then incrementing modulo 16). Sub-block j is ready at::

    R = t(28j+29) + 12        if word 28j+29 is accepted by t(28j+27) + 116
    R = t(28j+27) + 128       otherwise (no post-run)

and F is the first cycle with F >= R and c(F) = psi(k). The span is launched
at F if F >= F' + 512, where F' is the previous launch of the same slot, and
is skipped otherwise (Rate rule and dropped spans). Step s of the span leaves
the feeder in cycle F + 2s, so a slot starts at most one span every 512
cycles, and the two threads of a lane use alternate cycles. A sub-block whose
body is not yet complete is not launched. t(n) is the cycle in which ``smp_valid`` is high at
the feeder's input, whose register captures the word at the end of it.

The post-run deadline of t(28j+27) + 116 lets the feeder know which rule
applies when it decides, 11 cycles before the launch. At the earliest timeout
launch, t(28j+27) + 128, a word accepted at + 116 is already in the input
register.

Rate rule and dropped spans
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sample stream may carry at most 28 valid words in any 32 consecutive
cycles, and at most 448 in any 512. A word that breaks either count (the
count of accepted words in the window that ends with it, itself included, is
above the limit) is flagged: it is counted as a stream position but not
written to the frame buffer, and it sets a sticky status bit.

A span is dropped when a word that it reads is missing from its region: a
flagged word in its pre-run, body or post-run (post-run only where the span
has one), or a region word that the frame buffer did not write (Frame
buffer). A dropped span is launched by the same rule, the feeder sends zero
branch inputs for all its steps, and its 28 extrinsic words are sent as
zeros. A skipped sub-block (F < F' + 512) is not launched: nothing is
announced for it and it sends no extrinsic words. Each dropped span and each
skipped sub-block counts once in DROPPED and sets STATUS.span_dropped, at its
F.

A stream that keeps the rule drops and skips nothing. A word n that is not
flagged comes at least 512 cycles after word n - 448, so for sub-blocks j and
j + 16 of one slot R(j+16) >= R(j) + 512 whenever the last word that sets
R(j+16) (28j+477, or 28j+475 without a post-run) is not flagged, and with
F(j) < R(j) + 16 the span j + 16 is never skipped. So only a sub-block with
a flagged word can be skipped, and every launch comes at most 15 cycles after
its R. The frame buffer writes every word of a stream that keeps the rule
(Frame buffer).

After a violation the block returns to exact spans without a reset. If no
word from word n on is flagged, every sub-block j with 28j >= n + 421 is
launched, is not dropped and carries the arithmetic of its own samples: its
words and those from the last word of sub-block j - 16 on keep both counts,
which gives the bounds above for the slot's previous span and for every write
into the region. That is the sixteenth sub-block after the first one that
starts at word n or later, or an earlier one.

Schedule of a span
------------------

All times count from F, the launch. E = F + 1 is the cycle in which step 0 is
at the engine's spine ports (one top register bank between the partitions).

===================================== =====================================
event                                 cycle
===================================== =====================================
frame-buffer read of region word i    F - 8 + 16i (i = 0 to 31)
step s at the feeder spine ports      F + 2s
step s at the engine spine ports      E + 2s
a-priori word m due at the block pins F + 28 + 16m (m = 0 to 27)
a-priori beat b of word m at engine   F + 30 + 16m + 4b
extrinsic beat b of word m at engine  E + 256 + 16m + 4b
extrinsic word m at the block pins    E + 270 + 16m
===================================== =====================================

Inside the engine each thread advances one step every two cycles. Forward
covers window w in the 64 cycles after step 16+32w arrives. The warmup of
window w starts once span step 63+32w is in the branch-input bank (about
E + 130 + 64w) and takes 32 cycles. The backward recursion of window w starts
when its warmup result is ready and takes 64 cycles, and the LLRs of window w
are complete before E + 256 + 64w. The exact depths are the engine's, and
the table above is what the ports see.

Throughput is 16 slots times 224 symbols per 512 cycles, 7 symbols per cycle.

Latency
~~~~~~~

The worst symbol at full rate is the last word of a sub-block. Its post-run
follows within 6 cycles (the four idle cycles can fall right after it), the
launch waits at most 12 + 15 cycles after that, and extrinsic word 27 leaves
at E + 270 + 432, so the word's latency is at most 6 + 27 + 1 + 702 = 736
cycles. At the end of a stream the timeout bounds it at 128 + 15 + 1 + 702 =
846 cycles. Under the rate rule, word 28j + m leaves at most
t(28j+27) - t(28j+m) + 414 + 16m cycles after it arrives, so the limit of 900
cycles holds for every word of a sub-block whose body words come at most 16
cycles apart.

Memories
--------

All SRAMs are used through wrappers with behavioural models (``sram_sp_64x256``
for fakeram7_64x256 and ``sram_2p_128x64`` for fakeregfile_128x64). Both read
synchronously: the data of an address taken at a clock edge is on the output
after that edge.

.. list-table::
   :header-rows: 1

   * - where
     - wrapper
     - count
     - use
   * - feeder
     - sram_sp_64x256
     - 8
     - frame buffer, bank g for feeder lane g; thread h uses words 32h to
       32h+31, one span region
   * - engine
     - sram_sp_64x256
     - 4
     - branch-input banks, one per lane and thread; word ``(s mod 128) div 2``
       holds steps s and s+1
   * - engine
     - sram_2p_128x64
     - 2
     - forward-metric bank, one per lane, 64 words per thread (two windows)
   * - engine
     - sram_2p_128x64
     - 1
     - LLR reversal buffer, 32 words per lane and thread

Frame buffer
~~~~~~~~~~~~

Each accepted word goes to its own sub-block's region (index p+2) and, if it
is one of the last two words of its sub-block, to the pre-run of the next
slot's region (index p-26), or, if it is one of the first two, to the post-run
of the previous slot's region (index 30+p). Writes pass through a shared
queue of 8 words. Reads come first: each bank is read once every 8 cycles at
most, on the fixed cycles of its two threads, which have opposite parity. The
queue drains in the other cycles. The worst legal pattern (28 valid words and
4 idle cycles) queues at most about 5 words.

A region word is rewritten by the span 16 sub-blocks later. A word for region
index i of slot k on the pins in cycle t is not written when
t <= F' + 16i - 12, where F' is the slot's latest launch with F' <= t + 11:
its write could reach the bank by that span's read of index i at
F' - 8 + 16i. The span that reads the word in that region is then dropped
(Rate rule and dropped spans). A stream that keeps the rule meets this bound
only with the post-run words of a span launched without post-run, which drops
nothing. The read of region index 31 happens at F + 488, the rule accepts the
next word for that index at least 512 cycles after word 28j+29, which is
F + 485 or later because F <= t(28j+29) + 27, and a word reaches the bank no
sooner than four cycles after it is on the pins, so the write lands at F + 489
or later. Lower indices and spans without post-run keep wider margins. A read
wins a tie with a write.

Branch-input banks
~~~~~~~~~~~~~~~~~~

A lane writes one step per cycle, alternating threads, so each thread's bank
sees one write every 4 cycles. The backward recursion reads one word every 4
cycles and the warmup one every 4 cycles during half of each period. Because
a thread's launches fall on one phase modulo 4, these three accesses fall on
fixed and different cycles of each 4-cycle group, and the single port needs
no arbitration. A thread keeps at most 96 steps live (the window in backward,
the next one, and the warmup half window), so the 128 steps of its bank
suffice.

Forward-metric banks
~~~~~~~~~~~~~~~~~~~~

A word holds the four 10-bit forward metrics entering a body step (bits 0 to
39, state 0 lowest) and that step's four a-priori LLRs (bits 40 to 63: XI, XQ,
YI, YQ). Window w of thread h uses words ``64h + 32*(w mod 2)`` onwards. The
backward recursion reads window w from its last step down while the forward
recursion writes window w+2 into the same 32 words, so the address order
alternates with each use: in uses where ``(w div 2)`` is even, step i of the
window is at offset i, otherwise at offset 31-i. Every write trails the read
of the old word at that address by at least one cycle.

Reversal buffer
~~~~~~~~~~~~~~~

A word holds the extrinsic LLRs of two consecutive body steps of one thread
(steps 2i and 2i+1 of the window at bits 0 to 23 and 24 to 47; bits 48 to 63
are zero). Lane l, thread h uses words ``32*(2l + h)`` onwards, window w in
half ``w mod 2``, with the address order alternating with each use as in the
forward-metric bank. The four lane-threads of an engine write and read on
different cycles of each 4-cycle group.

Clocks, resets and test
-----------------------

* ``clk`` is 741 ps in ``func`` and ``ring_clk`` 8 ns, asynchronous to it.
  In ``shift`` both run at 10 ns.
* Each reset pin is synchronized in its own domain by an ordinary two-flop
  synchronizer, for both edges, so every reset that the logic sees is
  synchronous. ``test_mode`` selects the reset pins directly in place of the
  synchronizer outputs. The partitions receive the core reset through one
  more register at the top and one inside the partition.
* Core logic uses synchronous resets, because ASAP7 scan flops have none.
* Clock gates are the kit's ICG behind the ``clock_gate`` wrapper, with
  ``scan_en`` on the test enable. Each engine lane, the feeder's branch
  formers and the top's ring node have one. Every gate is held open while its
  domain's reset is asserted, so gated registers see the reset.
* Full scan: flops become scan flops after the floorplan, and chains are
  stitched by location after global placement, ``clk`` and ``ring_clk`` flops
  in separate chains, two chains in each partition.

Floorplan
---------

Areas are estimated at 66% utilization (cells, taps and macros over the
partition's core).

========= ========== ============ =============================
level     instances  macro area   outline (W x H)
========= ========== ============ =============================
feeder    40,000     12,450 um2   about 115 x 230 um (1:2)
engine    65,000     7,070 um2    about 126 x 190 um (1:1.5)
top       20,000     none         about 670 x 420 um (1.6:1)
========= ========== ============ =============================

* The partitions stand in one row, west to east: feeder, then engines 0 to 3,
  with 10 um channels. The corridors north and south of the row hold the top's
  logic.
* South corridor: the spine from the feeder's south edge to each engine's
  south edge, one register bank under each engine, the ring node and register
  file, reset synchronizers and status collection. Ring, clock, reset and scan
  pins are on the south edge.
* North corridor: the a-priori fan-out and extrinsic merge, with the stream
  registers in the north-east corner. The a-priori and extrinsic pins are on
  the upper part of the east edge, the samples on the west edge next to the
  feeder.
* Engine inside: lane 0 in the west half and lane 1 in the east half, each
  with its two branch-input banks along its outer edge, pins facing the logic
  (west banks mirrored). The forward-metric banks sit beside their lanes and
  the reversal buffer near the north edge. Spine pins are on the south edge,
  a-priori, extrinsic and status pins on the north edge.
* Feeder inside: two columns of four banks with pins facing a central logic
  column, samples in at the west edge and the spine out at the south edge.
* Partitions route on M1 to M6 and carry supply pins on M6; the top routes on
  M1 to M7 with M7 straps over the whole block. Static IR drop is shared 1.5%
  to each partition and 1.5% to the top.
