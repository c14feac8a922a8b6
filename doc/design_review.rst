Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and worked from the requirements and the plan alone. Each finding below is
a case in which the plan failed, with its fix and the test or run that covers
it. Rows S1 to S4 come from a second reading of the plan. No requirement was
eased to close a finding.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - A burst of 28 valid words writes one frame-buffer bank every cycle while the lane owes reads to its two threads, so the lane slips for good.
     - Shared write queue of 8 words ahead of the banks, reads first. The two threads of a lane read on opposite parities, so reads never meet.
     - Bench run ``burst`` (28 valid and 4 idle in every phase against the launches), every LLR compared with the model.
   * - R2
     - serious
     - A-priori words of pre-run and post-run steps belong to other slots' sub-blocks and never reach the span that needs them.
     - Pre-run, post-run and warmup steps take zero a-priori, in the model and the RTL.
     - Bench runs ``workload`` and ``apriori``, a-priori enabled, every LLR compared.
   * - R3
     - serious
     - A launch waits for the post-run, so a pause or the end of a stream holds a sub-block without bound and breaks the 900-cycle latency.
     - Launch on the post-run or 128 cycles after the last body word; window 6 then warms up from equal metrics.
     - Bench run ``stop`` (stream stops inside a sub-block and at a boundary); ``latency_cycles`` goal of 900.
   * - R4
     - serious
     - If the FEC is one slot late, the plan shifted every later word of the sub-block by one position and counted one miss.
     - Each a-priori word has exactly one due cycle. A missing word is zero and a stray one dropped, each with its own counter.
     - Bench run ``apriori``: late, early, missing and disabled words, both counters read over the ring.
   * - R5
     - serious
     - Clock gates that are closed during reset leave their registers without an edge, so they never see the synchronous reset.
     - Every gate is held open while its domain's reset is asserted. Minimum reset lengths cover the longest clear path.
     - Four-state simulation after reset; bench run ``reset`` at the minimum lengths.
   * - R6
     - serious
     - A core reset alone cleared the clk-side copy of the configuration while the ring side read back old values.
     - Configuration and status live only in the clk domain, reached from the ring by handshake. A ring access during a core reset gets an error.
     - Bench run ``reset``: core reset alone in mid-traffic, ring read-back, access in the first cycle after each reset.
   * - R7
     - serious
     - The 600 um spine hop to engine 3 uses 683 of 741 ps at SS, which leaves nothing for skew between top and partition flops.
     - Spine on M6 with LVT repeaters, top spine banks clocked at the partitions' insertion delay, a second stage for engines 2 and 3 if needed.
     - Flat timing across the hierarchy at SS and FF, hop slacks recorded in runs/.
   * - R8
     - serious
     - Sign-off adds its macro power setting to the Liberty power, which counted the macros twice.
     - The macro totals are 6 and 4 mW; the setting of the 64x256 is the difference.
     - Partition power and IR runs, with the macro figures stated in the run record.
   * - R9
     - serious
     - Partition IR runs fed along their whole M6 pins miss the drop between M7 crossings.
     - The top's M7 pitch over the partitions is fixed, and partition IR runs are fed at the crossings.
     - IR runs of each partition fed at those points, and of the top, added against 3%.
   * - R10
     - minor
     - The first span after reset reads a pre-run that was never written.
     - The first span has no pre-run and starts from equal metrics.
     - Bench run ``reset``: first sub-block after each core reset compared with the model.
   * - R11
     - minor
     - Taps written over several ring accesses leave the formers on a mixed set.
     - Shadow taps with one commit, taken by each slot at its next launch.
     - Bench run ``taps``: every sub-block matches the model with one whole tap set.
   * - R12
     - minor
     - A burst above the rate rule overwrites a slot's data silently.
     - Windowed counts of valid words, a sticky status bit, and the sub-block's words sent as zeros.
     - Bench run ``overrate``: status bit, zero words and the DROPPED counter checked.
   * - R13
     - minor
     - SRAM hold buffers were missing from the area estimate.
     - Counted in the outline derivation.
     - Placement runs record buffer counts and utilization.
   * - R14
     - minor
     - The warmup ends a few cycles into the next period, so backward recursion and the in-place refill of the forward-metric bank could collide.
     - Every offset includes the pipeline depths, and each in-place refill trails the read of the old word by at least one cycle.
     - Engine assertions on the refill order; every output slot phase exercised by the bench.
   * - S1
     - serious
     - The FEC cannot tell which cycle belongs to which slot: the core's start cycle moves with the reset synchronizer, and the plan gave no phase marker.
     - The detector announces each due a-priori word four cycles ahead with its slot and a first flag, and tags every extrinsic word.
     - Bench checks every announcement and every extrinsic tag against the launch rule.
   * - S2
     - serious
     - Threads A and B of a lane launch 256 cycles apart at full rate, so a fixed launch delay puts both on the same cycles of the recursion units.
     - Launches wait for their slot's phase of a 16-cycle frame, which fixes each thread's parity and each lane-thread's phase modulo 4.
     - Bench checks every launch time; engine assertions on bank collisions.
   * - S3
     - serious
     - One early word delays the launches of fifteen other sub-blocks to 511 cycles after their slot's previous one, so spans collide unflagged.
     - Words are also counted over 512 cycles (at most 448). A flagged word is not written, every span that holds one is dropped, and a slot's launches stay 512 cycles apart.
     - Bench run ``overrate``.
   * - S4
     - serious
     - An asynchronous reset assertion reaches the D side of running flops and the clock-gate enables in their setup window, so outputs to running neighbours can glitch.
     - Both edges of each reset are synchronized in its own domain.
     - Reset crossings in sign-off; bench run ``reset``.

FEC revision ECO
----------------

The plan of the FEC revision (the note "FEC revision ECO") was reviewed in the
same way before its scripts were written. Rows E1 to E9 are its findings. E1 was
graded high, E2 to E6 medium and E7 to E9 low. Figures in the last column come
from the ECO run on the routed top of cdb57cd that the note describes.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - serious
     - The plan fails the stage on any change of a clock wire, but the router also moves neighbouring wires and clock trunks, whatever their wire type. The runs start beside three leaf buffers of the east group, so an ordinary round would fail its own check.
     - The clock is judged by its cells and sinks, compared exactly, and by the arrival at every register at SS and FF from sign-off's extraction, within 0.5 ps, with the reference register's latency. Wires are reported. Clock cells and nets are dont_touch while the router works.
     - ECO run: 0 of 324 clock wires moved, largest arrival shift 0.280 ps (SS) and 0.150 ps (FF). ``make eco-selftest``, case ``clock_after_route``.
   * - E2
     - moderate
     - The only planted fault names a clock leaf buffer among the cells to move, which stops at the plan's guard, so a broken comparison after routing would go unseen.
     - One planted fault for each check, each with its own message: a clock cell among the cells to move, the same cell's master changed after routing, a count over the limit and a pin of a port that stays moved by one track.
     - ``make eco-selftest``: every case stopped the stage with its own message.
   * - E3
     - moderate
     - The output budget came from the layout tool, which captures an output at the reference's early arrival with credit for the shared clock path. Sign-off reads every output 56.8 ps better at SS (``ext_llr[162]`` +116.8 against +60.1 ps at 330 ps), so the outputs did not miss at 405 ps and the stretch table was pessimistic.
     - Port paths are timed in OpenSTA from the DEF, the OpenRCX SPEF and the SDC, one corner a session, and the budget table was redone from them.
     - On the base, these sessions equal sign-off's figures for ``ext_llr[162]``, ``ext_llr[90]``, ``apr_llr[108]`` and ``apr_llr[176]``. ``make timing-detector_eco``.
   * - E4
     - moderate
     - 39 runs have a buffer ahead of the inverter, which the plan kept and its estimate left out (``ext_slot[3]`` about 35 ps slower than estimated). The upsized inverter also loads QN.
     - Each run is rebuilt from the first cell after QN. The inverter is driven by QN within 10 um of its register (64 moved), 36 buffers ahead of it are removed, and 3 with a scan or hold branch keep that branch off the run.
     - ECO run: the 8 longest runs have +124.6 to +141.6 ps of setup at SS, listed in the note.
   * - E5
     - moderate
     - 103 of the 198 inverters have no room for INVx3 with their neighbours locked, two of them against clock leaf buffers, so in-place upsizing means moving them or a clock cell, and the count could reach 527.
     - An inverter is resized in place only where the sites that it gains hold fill (17 INVx3, 24 INVx2), and is kept otherwise. A moved inverter counts as moved. Repeaters are added only on runs over 140 um.
     - ECO run and sign-off [frozen]: 262 moved and 8 added (270 of 518), ``clock_tree`` with 0 changes.
   * - E6
     - moderate
     - The locked port entries ask only for a maximum of at least 330 ps, so an SDC that was never patched passes sign-off.
     - ``signoff validate`` cannot show an extra 0.405 entry binding, and the locked entry binds first, so ``scripts/check_eco_budgets.py`` holds all 397 FEC-side ports to -max 405 and -min 0, and the others to the base's delays, on every copy of the SDC.
     - ``make eco-selftest``, case ``ext_330`` (``ext_*`` back at 330 ps): 198 delays found wrong.
   * - E7
     - minor
     - Spacing next to the 0.12 um straps is 0.072 um, so 17 pin positions, not 13, need up to 5 tracks of shift, and the plan's end positions are off the M5 grid.
     - Every pin is on an M5 track with at least 0.084 um from a strap's edge to its centre line, shifted by up to 5 tracks in order and with a free track between pins. The stage fails otherwise.
     - ECO run: 17 pins shifted by at most 5 tracks, router check clean, sign-off ``--only routing`` passed with 0 rule violations.
   * - E8
     - minor
     - The wire rate came from a horizontal M6 net driven by SLVT and LVT buffers, while the new runs are mostly vertical and the repeater Vt was left open.
     - The run cells are SLVT by setting and the run nets are held to M4 to M7. The runs are judged by their measured slack, not by the rate.
     - ECO run: worst output +108.2 ps of setup at SS with 405 ps (``ext_llr[26]``).
   * - E9
     - minor
     - [frozen] kept only the port names, so a moved ``apr_*``, ``smp_*`` or ring pin would pass.
     - [frozen] keeps ``pins`` and ``pin_order`` except ``ext_*``, and the stage compares the other 522 pins shape by shape.
     - Sign-off ``--only frozen`` on the ECO run: both items pass with 198 changes allowed. ``make eco-selftest``, case ``pin_move``.
