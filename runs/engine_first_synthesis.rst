Engine first synthesis
======================

The engine was synthesized at full size as soon as its RTL was complete, with
``LANES`` = 2, on the slow RVT library only and a clock-only constraint. We
count cells here to decide ``LANES``.

::

    LANES  cells   registers  741 ps by the layout estimate
    2      57,525  10,275     met by 1 ps
    1      28,506   5,326     missed by 8 ps

The first version missed by 45 ps, on the LLR unit's three-input sum and on
the start multiplexer of the forward loop. Both were restructured (the LLR
gains are summed in halves, and the start value is loaded behind the
normalize stage) before the figures above.

With 57,525 cells the engine is well under what one sign-off level takes
(about 110,000), and near the 65,000 instances the requirements estimate
once scan and hold buffers are added, so ``LANES`` stays at 2. The flow's
own synthesis over LVT, RVT and SLVT later gave 52,045 cells with 17.5% SLVT.
