First mutant runs
=================

Mutants joined once every bench run passed. Sign-off draws 30 mutants over all
modules (at least 26 must be caught) and 20 in control logic (at least 14).
The first run on the top, with the first feeder, caught 23 of 30 over all
modules and passed the control draw.

After the feeder revision the draw caught 25 of 30. One survivor was a real
gap in the bench: the STATUS write decode stuck at 1 (every register write
would also clear the sticky bits) went unnoticed because no test wrote
another register while a sticky bit was set. The over-rate run now writes ID
and CONTROL with bits 1:0 set between the over-rate burst and the status read,
and the next run caught 26 of 30.

The survivors that remain, with our reading of each:

* ``lane_schedule.sv:125``, the window-range test of the backward high-step
  capture stuck at 1: the extra captures fall after window 6, when the
  register is not read again before the next span reloads it.
* ``apriori_buffer.sv:35``, the reset value of the a-priori delay line's valid
  bits inverted: the stale beats leave the short delay line long before the
  first span after reset needs one.
* ``reversal_buffer.sv:31`` and ``extrinsic_sequencer.sv:47``: the address of
  an idle port changes, with its enable low.
* ``feeder_write_queue.sv:80``, ``span_timer.sv:42`` and
  ``feeder_sequencer.sv:45`` in the control draw, which still passes.

Sign-off did not try these for differences that no output uses, because the
design is too large for that analysis, so they count as survivors.

Partition draws
---------------

The engine's own draw passed at once. The feeder's caught 24 of 30. Two of its
survivors were gaps in the bench. A frame count that started at another phase
after reset went unnoticed, because the bench learned the phase from the first
announcement and only checked it loosely; the frame count is now specified as
0 four cycles after ``rst_n`` rises, and checked exactly. The saturation mask
of the branch inputs losing bit 15 needs a metric between 2^15 and 2^16 at
scale 8, which no run produced; the burst run now ends with sixteen
sub-blocks at scale 8 with large main taps, so every lane sees it. The draw
then caught 26 of 30 (control 15 of 20, at least 14).

Feeder survivors that remain: the write queue's double retire (it only costs
occupancy, and the worst legal pattern leaves two entries free), the former
clock gate's test enable inverted (the gate is then always open, which only
costs power), the end count of a sequencer's reads, and one bit of the
512-cycle gap counters' load value.
