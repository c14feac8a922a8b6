Timing the final layout as sign-off times it
============================================

The flow timed each routed layout in one session with the slow and fast corners loaded.
It read the SDC first and then extracted the wires with the layout tool's own
extraction. Sign-off extracts the DEF with OpenRCX, writes one SPEF (the kit has one RC
set) and times each mode and corner in a session of its own, with the SDC read after the
SPEF. We added a stage that does the same after the final layout, and compared its figures
with those of the whole sign-off runs of the layouts of cdb57cd.

Cause
-----

We found two effects that add up differently on each kind of path.

- The two extractions give each wire nearly the same total R and C, but they place the
  capacitance differently along the wire, so sign-off reads long wires slower. The bank-3
  spine hop read +30.89 ps in the flow against +14.77 ps at sign-off. The clock to the
  east register group reads about 7 ps later at FF under sign-off's SPEF (late arrival at
  ``u_apr_fanout.word[176]`` 288.70 ps in the flow, 295.96 ps from the SPEF).
- Port budgets count from the register nearest the mean clock arrival
  (``at_mean_arrival``). The flow picks that register with both corners loaded and before
  any wire is annotated. On the final top it took ``u_core_regs.access_addr[5]``, whose
  latency at FF (264.87 ps in sign-off's table) lies 9.6 ps before the FF mean (274.43 ps).
  Hold on inputs and setup on outputs lose about that much, and the other two checks gain it.

Fix
---

``make timing-LEVEL`` runs after ``build/LEVEL/route/final.def`` and leaves every earlier
stage and the layout alone. ``flow/extract.tcl`` reads the LEFs and ``final.def`` in
openroad, sets the kit's via resistances from ``setRC.tcl`` on the cut layers, defines
process corner X on model index 0 and extracts with the default coupling threshold and
merge resistance. ``flow/timing.tcl`` then runs once for each mode (``func``, ``shift``)
and corner (slow, typical, fast) in the layout tool, with only that corner's cells and
partition views. It reads ``final.odb``, the SPEF and then the SDC, and writes the
following to ``build/LEVEL/timing/``:

- ``MODE_CORNER.rpt``: worst setup and hold, TNS, the slack of each path group, the port
  budget reference with its clock arrival, and the worst setup and hold slack of each port
  group (apr, ext, smp, scan, ring and so on, split by direction);
- ``MODE_CORNER_paths.rpt``: the worst endpoints and full paths;
- ``MODE_CORNER_endpoints.tsv``: every endpoint's worst slack;
- ``MODE_CORNER.sdc``: the constraints as they were read;
- ``timing.rpt``: all the summaries in one file.

``slack-LEVEL`` now depends on ``timing.rpt``. ``scripts/check_slack.py`` reads it instead of
``final.rpt`` wherever it lies beside the route folder, and it judges every mode and corner.
It fails if the report is older than ``final.rpt``, or if a session lacks a worst-slack line.

The SPEF matched sign-off's ``parasitics/SS.spef`` byte for byte, apart from the date line,
at all three levels. On copies of the final layouts (``final.def`` and ``final.odb`` compared
equal afterwards) the stage took 1 min 36 s at the top, 1 min 9 s on the feeder and 43 s on
the engine, at 4 threads.

Results
-------

Worst slack (ps). "Before" is the flow's ``final.rpt`` (func only), "after" the new stage
and "sign-off" the whole runs in ``build/signoff/LEVEL``.

========  =====  ===========  ======  ========  ========
level     mode   check        before  after     sign-off
========  =====  ===========  ======  ========  ========
detector  func   setup at SS  +12.81  +14.88    +14.77
detector  func   hold at FF   +2.28   +5.71     +5.39
detector  shift  setup at SS  n/a     +4882.62  +4882.44
detector  shift  hold at FF   n/a     +5.71     +5.39
engine    func   setup at SS  +18.63  +22.71    +23.72
engine    func   hold at FF   +12.61  +12.32    +12.32
engine    shift  setup at SS  n/a     +5836.58  +5837.08
engine    shift  hold at FF   n/a     +12.32    +12.32
========  =====  ===========  ======  ========  ========

Port groups and spine hops of the top, func mode, setup at SS and hold at FF (ps). The
last column is the largest difference between the stage and sign-off on any single
endpoint of the group, with the flow's own in brackets.

================  ============  ===========  ==============  ===========  ==========  =============  ============
group             setup before  setup after  setup sign-off  hold before  hold after  hold sign-off  largest diff
================  ============  ===========  ==============  ===========  ==========  =============  ============
apr in            +44.32        +53.38       +53.45          +2.28        +5.71       +5.39          0.4 (12.2)
smp in            +36.72        +34.76       +34.74          +3.45        +13.45      +13.13         0.4 (15.1)
scan in           +12.81        +16.16       +16.11          +16.81       +23.07      +23.09         0.4 (10.6)
ring in           +4707.73      +4705.16     +4705.13        +11.16       +14.92      +14.89         0.1 (10.8)
apr out           +112.17       +106.58      +163.35         +43.89       +47.86      +73.50         56.8 (55.5)
ext out           +66.02        +60.07       +116.84         +35.84       +39.30      +64.92         56.9 (57.4)
scan out          +20.14        +20.06       +76.88          +68.84       +58.59      +94.70         56.9 (57.2)
ring out          +4474.15      +4481.69     +4486.36        +148.41      +156.15     +156.54        4.8 (26.5)
feeder to bank 0  +62.13        +62.34       +62.33          +118.00      +118.74     +118.67        0.5 (13.7)
feeder to bank 1  +25.39        +21.77       +21.86          +138.65      +141.28     +141.20        0.4 (11.7)
feeder to bank 2  +36.45        +29.00       +29.00          +121.67      +126.11     +125.96        0.6 (12.2)
feeder to bank 3  +30.89        +14.88       +14.77          +175.72      +185.54     +185.44        0.5 (26.8)
bank 0 to engine  +190.13       +195.59      +195.71         +92.12       +88.81      +88.82         0.2 (15.5)
bank 1 to engine  +110.86       +116.78      +116.74         +90.55       +87.53      +87.54         0.2 (25.7)
bank 2 to engine  +66.92        +74.00       +74.08          +126.90      +122.73     +122.70        0.2 (20.7)
bank 3 to engine  +78.42        +87.78       +87.87          +127.78      +123.37     +123.38        0.2 (16.5)
================  ============  ===========  ==============  ===========  ==========  =============  ============

On the engine, the input groups agree with sign-off to within 0.9 ps (setup at SS) and
0.9 ps (hold at FF), spine hold to within 2.0 ps. The output groups read 28.9 ps worse
than sign-off at SS and 12.5 to 15.3 ps worse at FF.

At every corner the stage picks its reference register within 0.06 ps of sign-off's
latency, though often a different register with the same latency. The input port paths
therefore agree to within 1.4 ps at every corner of both levels. On the routed database before the clock trim
(``route.odb``, equal to the layout of 861ac55), the stage reads setup at SS as -8.02 ps.
Sign-off read -8.1 ps on that layout, and the flow +8.0 ps.

Differences left
----------------

- Output ports read worse than at sign-off: 57 ps at the top at SS, 29 ps at the engine. The
  layout tool times an output delay against the reference register's early arrival for
  setup and its late arrival for hold, with the shared part of the tree credited. Sign-off
  uses the late arrival for setup and the early one for hold, without that credit. An
  openroad session on the engine's SPEF and SDC gave sign-off's own figures (scan_out[1]
  +90.63 ps, ext_data[19] hold +77.90 ps, where the layout tool gives +61.82 and +49.04).
  No option of the layout tool changes this. The difference is on the safe side. The
  feeder's worst setup at TT and FF is an output (spine_data[409]: +98.69 ps, +115.69 at
  sign-off).
- Register-to-register endpoints far from critical read up to 33 ps worse than at sign-off
  (the feeder's hold at SS), and never more than 0.6 ps better. One path through two AO32x1 gates reads 40.3 and 26.3 ps for them in
  the layout tool, where OpenSTA gives 55.1 and 39.9 ps. At the top, every register endpoint
  within 50 ps of failing at SS agrees to within 0.5 ps. At the engine, the worst setup
  endpoint is 1.0 ps worse than at sign-off, and the largest difference among its 904 setup
  endpoints under 50 ps is 16.6 ps.

A-priori input hold
-------------------

The thinnest figure of the top is ``apr_llr[176]`` into ``u_apr_fanout.word[176]`` at FF. Its
minimum input delay is 0 ps. The data is launched at the reference register's early clock
arrival and captured at the east group's register on its late arrival. Input delays get no
credit for the shared trunk, so the spread between the two (41.2 ps in the stage, mostly
the 5% derates on about 275 ps of latency) must be covered on the input path:

=============================  ===============  ==============  ============  =============
at FF (ps)                     flow, route.odb  flow, final     stage, final  sign-off
=============================  ===============  ==============  ============  =============
reference register             ext_llr[11]      access_addr[5]  hold_1[7][1]  hold_0[2][24]
launch (reference, early)      252.17           244.19          254.79        n/a
capture (word[176] CLK, late)  288.69           288.70          295.96        n/a
port and three hold buffers    61.25            61.25           61.13         n/a
uncertainty and library hold   14.46            14.46           14.25         n/a
slack                          +10.26           +2.28           +5.71         +5.39
=============================  ===============  ==============  ============  =============

The three buffers (hold18667 and hold18668, BUFx4; hold18669, BUFx2) were inserted by the
hold repair of the clock-tree stage. They are in ``cts.odb`` and not in ``placed.odb``. That
repair and the two of the routing stage use 10 ps, the same margin as every other path, and
the routed repair left this path at +10.26 ps in the flow's terms. The 10 ps did not reach
sign-off. On that same database the stage reads +4.10 ps, and the last whole run on it
(861ac55) read +4.2 ps. Sign-off's extraction puts the east group's clock 7 ps later, and
port paths get no common-path credit to cancel it.

The clock trim then delays banks 2 and 3 and reads the SDC again, still with both corners
and before extraction. The flow's reference moved to ``access_addr[5]``, 8 ps earlier at FF,
and its figure fell to +2.28 ps, while sign-off's rose to +5.39 ps. No hold repair runs after
the trim. Its own checks cover only the banks' incoming hold (15 ps) and a VT swap that would
lower the worst hold. It reported "worst hold at FF: 3.82 ps before the swap, 3.82 ps after"
and went on.

So the flow repairs these inputs with its usual 10 ps, but measured in its own terms, which
read this path about 6 ps too good. Nothing repairs them after the trim. We did not change the
repair.

Not checked
-----------

- The stage ran on copies of the final layouts of cdb57cd through ``make -o`` on
  ``final.def``. It has not yet run in a whole build or in ``make ci``, which now runs it
  through ``flow-LEVEL``.
- The failing case of the slack check was a doctored ``timing.rpt`` (hold at func/fast set to
  -3.20 ps). The check failed on it against ``signoff/pending``, passed with a
  ``detector:slack`` row, and failed on a block with no hold line and on a stale report. No
  case for the new report format is committed under ``tests/cases/slack``.
- The stage reports setup and hold only. Recovery, removal, pulse width and the electrical
  limits remain sign-off's.
- The hold of the apr inputs in sign-off terms at the clock-tree stage was not measured,
  since that stage has no routed wires.
