Top: 10 um channels and larger bank offsets
===========================================

The channels between the partitions were 10.038 um wide on every layout up to
cdb57cd, over the 10 um of the requirements. The floorplan stage snapped each
partition's west edge up to the next site (0.054 um), and the target check allowed a
site's width over the limit, so it passed. The stage now snaps down, which gives
9.990 um, and the check holds the channels to 10 um exactly.

The partitions then stand up to 0.2 um further west, and the top's placement, tree and
routing came out differently. With the bank offsets of the time (30, 55 and 80 ps for
banks 1 to 3), routing ended at -5.75 ps on the hop from the feeder to bank 3 by the
flow's extraction, the post-route clock trim put in four cells and swapped 1,385 cells
to SLVT, and timing as sign-off times it read +3.40 ps of setup at SS. The hops out of
banks 1 to 3 into their engines kept 99 to 121 ps, so we moved 25 ps more of the
period onto the hop from the feeder by raising the offsets to 55, 80 and 105 ps. A
second variant also rounded the balancing's count of delay cells to the nearest
instead of down.

Each variant was built from synthesis at 8 threads on the partitions of 5e41f30, and
timed by ``make timing-detector`` (OpenRCX extraction, one session a mode and corner).

.. list-table::
   :header-rows: 1

   * - variant
     - routed, worst setup (flow)
     - bank 0 to 3 incoming setup before the trim (flow, ps)
     - trim cells, VT swaps
     - setup SS / hold FF as sign-off times it (ps)
     - SLVT share
   * - offsets 30/55/80
     - -5.75
     - +15.6 / -1.2 / -2.4 / -5.8
     - 4, 1,385
     - +3.40 / +7.65
     - 27.8%
   * - offsets 55/80/105
     - -0.51
     - +40.7 / +18.0 / +21.2 / +2.7
     - 3, 1,222
     - +23.56 / +7.20
     - 26.3%
   * - offsets 55/80/105, rounded count
     - +4.24
     - +27.8 / +15.1 / +24.5 / +10.8
     - 3, 1,564
     - +11.35 / +6.39
     - 25.0%

We kept the second variant (d18fba5). Its worst setup at SS is the feeder's sample
input ``smp_data[177]`` (+23.56 ps), then scan into engine 0 (+26.70 ps) and the
a-priori word registers (+29.2 ps). The rounded count added a cell to the feeder's own
tap and put the whole tree 33 ps later, which costs derate on every path.

The trim still adds one BUFx2 to each of banks 1 to 3, and its VT swap now takes over a
thousand cells, since every path under 25 ps at SS qualifies, hold buffers included.
The swap's margin was set when the flow's extraction was its only reading; with the
timing stage now agreeing with sign-off, that margin is larger than it needs to be.
It is left as it is until the top's whole run on this layout has been read.

The engine's IR feed points (``signoff/engine.sources.toml``) were regenerated for the
partitions' new places; the feeder's did not change.
