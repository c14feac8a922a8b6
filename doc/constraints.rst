Timing constraints
==================

The detector is timed in two modes, ``func`` and ``shift``, at each level
(detector, feeder and engine). Each level and mode has its own SDC file under
``constraints/``, in picoseconds and femtofarads as the ASAP7 libraries are.
The sign-off configuration of each level names its two files as its modes.

Clocks and modes
----------------

========= ======== ========= =================================================
mode      clock    period    case analysis
========= ======== ========= =================================================
func      clk      741 ps    ``scan_en`` = 0, ``test_mode`` = 0 (top)
func      ring_clk 8 ns      (top only)
shift     clk      10 ns     ``test_mode`` = 1 (top), ``scan_en`` free
shift     ring_clk 10 ns     (top only)
========= ======== ========= =================================================

Every clock carries 22 ps of setup and 8 ps of hold uncertainty, and every
cell and net is derated by 5% early and late. The fakeram7_64x256 and
fakeregfile_128x64 macros have a typical Liberty view only, so their cell
delays carry 10% at the partition levels. Slow-corner slack with those macros
is therefore an estimate.

In ``shift`` we leave ``scan_en`` free and give it an input delay, so that
shift and capture are both timed at the tester period. ``test_mode`` is held
at 1, which selects the reset pins in place of the synchronizer outputs.

Every input is driven by a BUFx4_ASAP7_75t_R and every output carries 5 fF.

Port budgets
------------

Port budgets count from the mean clock arrival at the level's own registers.
Each SDC sources the sign-off helper (``/opt/signoff/sdc.tcl``) and passes
``at_mean_arrival CLOCK`` to every port delay. Before the clock tree is built
this is the plain clock. After it, the delay refers to the register nearest
the mean arrival, so that a flow must source the SDC again once
``clock_tree_built`` is set, between tree synthesis and timing repair.

Top level
~~~~~~~~~

The top's budgets are those of the specification's timing targets.

================================== ====== ========= ===========
ports                              clock  max delay min delay
================================== ====== ========= ===========
``smp_*`` (in)                     clk    300 ps    0
``apr_valid``, ``apr_llr`` (in)    clk    330 ps    0
``apr_due*``, ``ext_*`` (out)      clk    330 ps    0
``scan_in``/``scan_out`` 0 to 10   clk    330 ps    0
``ring_in_*``, ``ring_out_*``      ring   3 ns      0
``scan_in[11]``, ``scan_out[11]``  ring   3 ns      0
every port in ``shift``            own    3 ns      0
================================== ====== ========= ===========

Partitions
~~~~~~~~~~

Every partition port is registered at both ends, either by a top register
(spine banks, a-priori fan-out, extrinsic merge, register file, reset stage)
or by the sender of the sample stream. A path across a partition edge
therefore has one clock cycle, 741 ps less 22 ps of setup uncertainty
(719 ps), which we split between the partition and the top. With the 5%
derate, the slow-corner figures that the split is built on are:

* a register's clock-to-output, about 65 ps, and setup, about 30 ps;
* a port buffer driving a short net, about 25 ps;
* a repeated wire on M6 with LVT repeaters, about 0.5 ps per micron.

The top carries the wire and the offset between its registers and the
partition's. We give it 400 ps by default. A top register near the partition
edge needs about 250 ps for its clock-to-output, up to 300 um of corridor wire
and the buffers, which leaves about 150 ps for the clock offset between levels.
The partition keeps 319 ps for a port buffer and one stage of logic into a
register (about 100 ps), or a register and a port buffer out (about 95 ps).
This leaves it room for the hold buffers that the fast corner needs at its
port registers.

Two interfaces differ:

* The spine runs from the feeder's south edge to the register bank under each
  engine, up to about 600 um. The wire takes about 300 ps and the bank's setup
  30 ps, so the feeder's ``spine_*`` outputs get 450 ps outside and keep
  269 ps inside.
* The samples come from the block pins with 300 ps outside. The feeder stands
  next to the west pins, and we give the top 60 ps for its port buffer and the
  short run to the feeder's west edge, so ``smp_*`` get 360 ps at the feeder.

================================ ======= ========= ===========
ports                            level   max delay min delay
================================ ======= ========= ===========
``smp_*`` (in)                   feeder  360 ps    0
``spine_*`` (out)                feeder  450 ps    0
every other port in ``func``     both    400 ps    0
every port in ``shift``          both    3 ns      0
================================ ======= ========= ===========

Each minimum delay is zero, so a partition holds its port registers even
when the data changes at the mean clock arrival. The top must then clock its
spine banks and stream registers close to the partitions' insertion delay, as
the specification's clocking notes say, for these budgets to add up in flat
timing.

The partitions' timing views are written from the functional SDC without its
``set_driving_cell`` line, one corner at a time, because the view generator
folds the clock port's driver into every arc. Sign-off loads a slow, a typical
and a fast view of each partition. At the top the partitions are timed by
these views alone, so the top's slack leaves out the paths inside them, and
the two spine hops must also be checked in flat timing.

Exceptions
----------

There are no false paths between synchronous logic and no clock groups. The
exceptions all bound asynchronous paths, and each carries its reason in the
SDC.

==================================== ============================== ==========
paths                                bound                          hold
==================================== ============================== ==========
``rst_n`` pin (func)                 741 ps, clock latency ignored  not timed
``ring_rst_n`` pin (func)            8 ns, clock latency ignored    not timed
both reset pins (shift)              10 ns, clock latency ignored   not timed
``ring_clk`` to ``clk`` and back     one ``clk`` period (func), one not timed
                                     tester period (shift), clock
                                     latency ignored
==================================== ============================== ==========

Each reset pin feeds only the first stage of its own two-flop synchronizer
in ``func``. Between the clocks, the request, acknowledge and ready bits pass
``sync_bit`` synchronizers, and the request fields and response words are held
by the handshake until the far side has taken them. Bounding those paths to
one core period keeps every word ahead of its synchronized qualifier.
