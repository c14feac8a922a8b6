Feeder size
===========

The first complete feeder synthesized to 97,873 cells, 2.4 times the plan's
40,000, with the clock met by the layout estimate with nothing to spare::

    [FLOW-040] 97873 cells, 23689 of them registers, area 26908.1; the clock of
    741 ps is met with 0 ps to spare, by an estimate of the layout

Most of it sat in the eight lanes (about 9,200 cells each): six register
stages of wide data in each branch-input former, an 8:1 symbol selector on
each 256-bit word buffer, and 16 copies of the prepared tap sums and energies.
The write queue added 8,200 cells.

The same revision removed a gate from the ``smp_valid`` pin into the spine
flops. The launch rule then allowed a post-run word up to 127 cycles after the
last body word, which the scheduler, deciding 11 cycles ahead, could not know
at the earliest timeout launch. The deadline is now 116 cycles (see the
specification, Launch rule), and every feeder input goes straight into a
register.

============================ ========= =========
figure                       before    after
============================ ========= =========
cells                        97,873    76,787
registers                    23,689    15,686
SLVT share                   8.2%      24.2%
estimate slack at 741 ps     0 ps      +1 ps
placed WNS (ideal clocks)    n/a       +32.6 ps
============================ ========= =========

The former now has four stages (symbol, multiply, three-input add with scale
and saturation, output), the word buffers shift half a symbol per cycle, and
the queue takes write data from the granted entry. The feeder is still about
twice its planned size, so its outline is about 20% wider and taller than the
plan's 115 x 230 um (see the floorplan notes). Further cuts that were found
but not made: storing only raw taps per slot (about 1,500 cells), a shorter
sequencer count (about 1,000) and a shared write bus (about 1,000).
