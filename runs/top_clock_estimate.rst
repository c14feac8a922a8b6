Top: clock-tree estimate against the routed clock
==================================================

Two earlier records (the top's second whole sign-off, and the floorplan document's
"Top clock") said that the clock-tree stage puts the bank of engine 3 about 95 ps later
than the routed layout does: 565 ps in the trunk report against 471 ps routed. That
comparison mixed two kinds of arrival. The 565 ps is the late arrival that the trunk's
balancing reads (``arrival_max_rise``, with the 5% late derate), while the 471 ps was
the capture clock of a setup path report, which carries the early derate and the
reconvergence credit. Compared like for like, the tree stage predicts every bank's
offset within 8 ps of the routed layout, and its absolute arrivals are 16 to 24 ps
pessimistic along the south trunk and about 46 ps pessimistic on the north risers.

Method
------

The same script reads the mean late arrival at SS over each trunk group's registers,
and the late arrival at each partition's clock pin, on three databases of the layout
built at cdb57cd (top at 8 threads):

* the clock-tree stage's ``cts.odb``, with the stage's own estimate (global route with
  the flow's layer adjustments, then ``estimate_parasitics -global_routing``, clock
  wires priced on M5 as the stage sets them),
* the routed ``route.odb`` before the post-route clock trim, with the flow's extraction,
* the final ``final.odb`` (after the trim), with the flow's extraction and with
  sign-off's SPEF of the whole run on that layout.

Results
-------

Late arrival at SS in ps (group: mean over its registers; partitions: clock pin).

.. list-table::
   :header-rows: 1

   * - target
     - tree stage estimate
     - routed, before trim
     - difference
     - final, flow extraction
     - final, sign-off SPEF
   * - feeder pin
     - 212.2
     - 188.1
     - -24.1
     - 188.1
     - 189.0
   * - bank 0 (268 registers)
     - 498.4
     - 474.9
     - -23.5
     - 474.9
     - 473.6
   * - bank 1
     - 528.1
     - 511.6
     - -16.5
     - 511.6
     - 507.7
   * - bank 2
     - 566.9
     - 544.3
     - -22.6
     - 570.5
     - 566.1
   * - bank 3
     - 571.7
     - 547.5
     - -24.2
     - 573.7
     - 569.9
   * - east (397)
     - 494.3
     - 449.1
     - -45.2
     - 449.2
     - 457.8
   * - north (3,161)
     - 485.3
     - 438.6
     - -46.7
     - 438.6
     - 445.4
   * - engine 0 to 3 pins
     - 209.5 / 222.4 / 224.6 / 224.0
     - 192.2 / 210.2 / 206.5 / 199.6
     - -17.3 / -12.2 / -18.1 / -24.4
     - as routed
     - 194.6 / 210.2 / 206.8 / 201.2

Offset of each bank from bank 0 (ps; the plan sets bank 0 on the feeder's effective
arrival, its pin plus the insertion of its timing view, and the other banks later by
their offsets):

.. list-table::
   :header-rows: 1

   * - bank
     - planned
     - tree stage
     - routed, before trim
   * - 1
     - 30
     - 29.7
     - 36.7
   * - 2
     - 55
     - 68.5
     - 69.4
   * - 3
     - 80
     - 73.3
     - 72.6

The tree therefore builds its offsets, and routing keeps them within 8 ps. They differ
from the plan by up to 14 ps because the balancing adds whole delay cells of about
22 ps and stops once a target is within a cell of the latest.

Cause of the absolute difference
--------------------------------

Stage by stage on the clock path of a bank-3 register, the trunk's wires account for
the difference: ``trunk_node_2`` 72.3 ps estimated against 61.6 ps extracted,
``trunk_node_3`` 53.3 against 46.7 ps, the first delay cell 38.1 against 34.8 ps; the
delay cells, tap and leaf buffers agree within 1 ps. The estimate prices M6 and M7 at
the kit's mean capacitance per micron (0.176 and 0.147 fF/um), which a fit over every
net of the routed top confirms for wires in ordinary surroundings (0.19 and 0.13 fF/um
extracted). The trunk runs alone along the south corridor, and its longest net
extracts at 41.6 fF against 67.6 fF at the mean rates for its 282 um of M6 and 122 um
of M7. The north risers cross the partitions' channels in the same way, hence the
larger difference there.

What changed and what did not
-----------------------------

Nothing in the tree stage was changed. A calibrated capacitance for the trunk's
layers would move every target's estimate by about the same amount and leave the
offsets where they are, and the layout under the top's whole sign-off run would
change with no gain at the banks. The post-route clock trim is not there for the tree
stage's estimate: it adds one BUFx2 to banks 2 and 3 because sign-off's extraction
reads the long spine hop some 16 ps slower than the flow's (see the run record on
timing alignment). The earlier records' 95 ps figure is withdrawn in the floorplan
document.

Not checked: the fast corner, and any layout other than that of cdb57cd.
