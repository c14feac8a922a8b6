First placement of the three levels
===================================

Each level was taken from synthesis through floorplan, scan swap, global
placement, scan stitching by location, repair and detailed placement, at
741 ps on ideal clocks. Scan flops and clock gates are in. The figures are
from the CI run of commit df00a50 from a clean checkout (the engine and top
lost two unused a-priori tag ports just before it).

=========== ========= ========== ========= ============= ==========
level       cells     die (um)   util.     WNS / TNS     SLVT
=========== ========= ========== ========= ============= ==========
feeder      76,787    141.6x281  65.3%     +32.6 / 0     24.2%
engine      52,262    129.1x193  65.3%     +22.8 / 0     17.3%
detector    11,031    712.4x447  45.3%     +18.1 / 0     0.3%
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

The engine's worst path runs from a reduced branch metric into the warmup
recursion's add-compare stage, the loop that the plan closes in two cycles::

    Startpoint: g_lane[1].u_lane.u_warmup_reduce.branch[20]$_DFF_P_
    Endpoint: g_lane[1].u_lane.u_warmup.total_q[0][2]$_DFF_P_
             664.45   data arrival time
             687.29   data required time

The floorplan check passes on all three placed layouts (utilization,
keep-outs, pin sides, macro orientation, regions, scan chains, routing
layers), and sign-off's early checks of constraints and taps pass on each.
Not run yet: clock tree, hold repair, routing and anything after.
