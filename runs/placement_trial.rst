First placement of the three levels
===================================

Each level was taken from synthesis through floorplan, scan swap, global
placement, scan stitching by location, repair and detailed placement, at
741 ps on ideal clocks. Scan flops and clock gates are in.

=========== ========= ========== ========= ============= ==========
level       cells     die (um)   util.     WNS / TNS     SLVT
=========== ========= ========== ========= ============= ==========
feeder      76,787    141.6x281  65.3%     +32.6 / 0     24.2%
engine      52,045    129.1x192  65.3%     +19.8 / 0     17.5%
detector    11,132    712.2x447  45.4%     +41.8 / 0     0.2%
=========== ========= ========== ========= ============= ==========

Utilization is cells, taps and macros over the core. The floorplan reserves
five BUFx2 for each SRAM input that logic drives, which the clock tree's hold
repair will add; with that allowance the feeder stands at 66.6% and the engine
at 66.1%. We measured the growth from the scan swap (10.7%) and repair (about
2%) on the engine and size both partitions with 13%.

Earlier runs of the top missed the spine hop to engine 3 by 81 ps while the
feeder's spine outputs left 208 ps after the clock, and the ``apr_due``
outputs to the east pins by up to 51 ps. Both close now, but only against
views of placed partitions with ideal clocks. The spine is not yet on M6 with
LVT repeaters, and the hop slacks will be recorded from flat timing once the
levels are routed.

The engine's worst path runs from an a-priori register into the LLR unit's
gain stage::

    Startpoint: g_lane[1].u_lane.llr_apriori[12]$_DFF_P_
    Endpoint: g_lane[1].u_lane.u_llr.gain[1][0][7]$_DFF_P_
      662.06   data arrival time
      676.71   data required time

The floorplan check passes on all three placed layouts (utilization,
keep-outs, pin sides, macro orientation, regions, scan chains, routing
layers), and sign-off's early checks of constraints and taps pass on each.
Not run yet: clock tree, hold repair, routing and anything after.
