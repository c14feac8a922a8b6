Runs
====

One row per run that decided something. Slack is at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and 22 ps of setup uncertainty; "ideal" means before the clock
tree. Hold, overflow and DRC figures appear once a run reaches the clock tree and
routing. Cells are synthesized cells of the level alone (the top without its
partitions).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - cells
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area or utilization
   * - `engine_first_synthesis <engine_first_synthesis.rst>`__
     - engine
     - synthesis (RVT only)
     - 57,525
     - +1 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - LANES = 2 kept
   * - `feeder_size <feeder_size.rst>`__
     - feeder
     - synthesis
     - 97,873
     - 0 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 26,908 um2 of cells
   * - `feeder_size <feeder_size.rst>`__
     - feeder
     - synthesis, revised RTL
     - 76,787
     - +1 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 23,064 um2 with macros
   * - `placement_trial <placement_trial.rst>`__
     - feeder
     - placement (ideal)
     - 76,787
     - +32.6
     - 0
     - n/a
     - n/a
     - n/a
     - 65.3% (66.6% with hold allowance)
   * - `placement_trial <placement_trial.rst>`__
     - engine
     - placement (ideal)
     - 52,262
     - +22.8
     - 0
     - n/a
     - n/a
     - n/a
     - 65.3% (66.1% with hold allowance)
   * - `placement_trial <placement_trial.rst>`__
     - detector
     - placement (ideal)
     - 11,031
     - +18.1
     - 0
     - n/a
     - n/a
     - n/a
     - 45.3% (outline set by the row)
   * - `mutants_first <mutants_first.rst>`__
     - detector
     - bench mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 23 of 30, then 25, then 26 caught; feeder 24, then 26
   * - `mutants_second <mutants_second.rst>`__
     - detector, feeder
     - bench mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11 survivors: 1 caught by a new run, 1 by an RTL assertion, 9 unseen
   * - `mutants_third <mutants_third.rst>`__
     - engine, feeder
     - bench mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9 survivors: 2 caught by a new run, 1 equivalent, 6 unseen with legal input
   * - `routing_first <routing_first.rst>`__
     - engine
     - routed, GDS
     - 59,310 placed
     - +23.7
     - 0
     - +12.3 (FF)
     - 0
     - 0
     - 65.96%
   * - `routing_first <routing_first.rst>`__
     - feeder
     - routed, GDS
     - 88,315 placed
     - +17.3
     - 0
     - +11.6 (FF)
     - 0
     - 0
     - 65.99%
   * - `routing_first <routing_first.rst>`__
     - detector
     - routed (trial)
     - 27,860 placed
     - -64.9
     - -1,509
     - +10.8
     - 66 / 194
     - 0
     - n/a
   * - `ci_clean_checkout <ci_clean_checkout.rst>`__
     - all
     - CI, clean checkout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 21 minutes, exit 0
   * - `engine_whole_signoff <engine_whole_signoff.rst>`__
     - engine
     - whole sign-off
     - 52,255
     - +23.7
     - 0
     - +12.3 (FF)
     - 0
     - 0
     - FAIL on gate-level simulation
   * - `engine_whole_signoff <engine_whole_signoff.rst>`__
     - feeder
     - whole sign-off
     - 76,779
     - +17.3
     - 0
     - +11.6 (FF)
     - 0
     - 0
     - FAIL on gate-level simulation
   * - `engine_signoff_pass <engine_signoff_pass.rst>`__
     - engine
     - whole sign-off
     - 52,255
     - +23.7
     - 0
     - +12.3 (FF)
     - 0
     - 0
     - every check passes; the only fails were two stale pending rows
   * - `top_closure <top_closure.rst>`__
     - detector
     - routed, GDS (flow)
     - 26,312 placed
     - -4.8
     - -4.8
     - +10.6 (FF)
     - 440 / 885
     - 0
     - trunk clock, bank fences at the core edge
   * - `feeder_signoff_pass <feeder_signoff_pass.rst>`__
     - feeder
     - whole sign-off
     - 76,779
     - +17.3
     - 0
     - +11.6 (FF)
     - 0
     - 0
     - SIGNOFF PASS feeder
   * - `top_closure <top_closure.rst>`__ (fences dropped, shift hold, later bank clocks)
     - detector
     - routed, GDS (flow), flat timing
     - 25,962 placed
     - +5.8 (flat figures void: stale SPEF)
     - 0
     - +10.1
     - 5 / 2
     - 0
     - judged by top_signoff_second
   * - `top_signoff_second <top_signoff_second.rst>`__ (layout of 73b4469)
     - detector
     - whole sign-off
     - 25,962 placed
     - -2.4
     - -3.4
     - +4.6
     - 5 / 2
     - 0
     - SIGNOFF FAIL detector (slack, clocks, levels)
   * - `top_signoff_second <top_signoff_second.rst>`__ (engine again)
     - engine
     - whole sign-off
     - 52,255
     - +23.7
     - 0
     - +12.3 (FF)
     - 0
     - 0
     - SIGNOFF PASS engine
   * - `top_signoff_second <top_signoff_second.rst>`__ (ring gate buffered, 15 ps routed margin, layout of 861ac55)
     - detector
     - routed, GDS (flow), flat timing, whole sign-off
     - 25,909 placed
     - +8.0 (flat +1.0)
     - 0
     - +10.3 (flat +10.4, FF)
     - 5 / 2
     - 0
     - SIGNOFF FAIL detector on slack alone (-8.1 ps, one endpoint), 28 passed
   * - `top_eco_clock <top_eco_clock.rst>`__ (clock-delay ECO on the routed database of 861ac55)
     - detector
     - ECO, GDS (flow), flat timing, whole sign-off
     - 25,911 placed
     - +14.8 (flow +12.8, flat +11.3)
     - 0
     - +5.4 (flow +2.3, flat +8.8, FF)
     - 5 / 2
     - 0
     - SIGNOFF PASS detector, 29 passed
   * - `top_clock_estimate <top_clock_estimate.rst>`__ (layout of cdb57cd)
     - detector
     - clock tree against routed clock
     - 25,911 placed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bank offsets kept within 8 ps after routing; absolute 16 to 24 ps pessimistic (46 ps on the north risers)
   * - `flow_timing_alignment <flow_timing_alignment.rst>`__ (layouts of cdb57cd)
     - all
     - timing as sign-off times it
     - n/a
     - top +14.88 (sign-off +14.77)
     - 0
     - +5.71 (sign-off +5.39, FF)
     - n/a
     - n/a
     - SPEF equal to sign-off's; spine hops and inputs within 0.6 ps, outputs 17 to 57 ps pessimistic
   * - `top_channel_offsets <top_channel_offsets.rst>`__ (channels 9.99 um, offsets 55/80/105, d18fba5)
     - detector
     - routed, GDS (flow), timing as at sign-off
     - 26,630 placed
     - +23.56
     - 0
     - +7.20 (FF)
     - n/a
     - 0
     - variants with offsets 30/55/80 (+3.40) and a rounded cell count (+11.35) dropped
   * - `signoff_end_to_end <signoff_end_to_end.rst>`__ (clean checkout of 48a547c)
     - all
     - make signoff: builds, whole runs, flat timing, targets
     - 26,625 placed (top)
     - +23.6 (flat +17.06)
     - 0
     - +7.2 (flat +7.20, FF)
     - n/a
     - 0
     - SIGNOFF PASS engine, feeder, detector; 3.13 h, 40.1 GiB
   * - `eco_revision <eco_revision.rst>`__ (FEC revision of d18fba5, working build)
     - detector (FEC revision)
     - ECO stage, whole sign-off
     - 26,516 placed; 273 added and moved (limit 532)
     - +10.24 (flat +6.25)
     - 0
     - +7.17 (flat +7.20, FF)
     - n/a
     - 0
     - SIGNOFF PASS detector_eco, 30 passed (first run failed levels: time-stamped GDS); 7,796 s, 39.7 GiB
   * - `release_1_0 <release_1_0.rst>`__ (clean checkout of ac77040, ``--release``)
     - all, both revisions
     - make signoff: builds, whole runs, flat timing, targets, FEC revision checks
     - 26,625 placed (top), 26,516 (FEC revision)
     - +23.6 and +10.24 (flat +17.06 and +6.25)
     - 0
     - +7.2 (flat +7.20, FF), both revisions
     - n/a
     - 0
     - SIGNOFF PASS engine, feeder, detector, detector_eco; 4.55 h, 43.7 GiB
   * - `rate_violation <rate_violation.rst>`__ (feeder RTL of 8ff304c, working build)
     - feeder
     - whole sign-off (``--record``)
     - 77,246 synthesized, 88,209 routed (flow)
     - +9.0
     - 0
     - -10.7 (FF, shift mode, one endpoint)
     - n/a
     - 0
     - SIGNOFF FAIL feeder on slack alone, 27 passed; pending ``feeder:slack``
   * - `rate_violation <rate_violation.rst>`__ (same build)
     - engine
     - whole sign-off (``--record``)
     - 59,310 routed, layout unchanged
     - +23.7
     - 0
     - +12.3 (FF)
     - n/a
     - 0
     - SIGNOFF PASS engine, 28 passed
   * - `rate_violation <rate_violation.rst>`__ (top on the new feeder, flow)
     - detector
     - routed, GDS (flow), FEC revision stage
     - 27,205 (flow)
     - +17.14 (flow); FEC revision +12.13 (timed as at sign-off)
     - 0
     - +12.27 (flow); FEC revision +10.35 (FF)
     - 0
     - 0
     - not run through sign-off; with either shift-mode hold pass in the feeder the top left 26,085 router violations
   * - `rate_violation <rate_violation.rst>`__ (feeder after the shift-mode hold edit, c9ca8ca)
     - feeder
     - whole sign-off (``--record``)
     - 77,246 synthesized, 88,212 routed (flow)
     - +9.0
     - 0
     - +12.2 (FF); edited end +28.1 (FF, shift mode)
     - n/a
     - 0
     - SIGNOFF PASS feeder, 28 passed
   * - `mutants_fourth <mutants_fourth.rst>`__
     - feeder
     - bench mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4 survivors: 1 caught by a bench change, 1 equivalent, 2 unseen
   * - `mutants_fifth <mutants_fifth.rst>`__
     - detector
     - bench mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 7 survivors: none caught; 2 not exercised by any run, 5 unseen
   * - `rate_violation <rate_violation.rst>`__ (top on the edited feeder, c9ca8ca; placed on earlier feeder views, not what the committed files build)
     - detector
     - whole sign-off (``--record``), killed before its verdict
     - 27,189 routed (flow)
     - +1.00
     - 0
     - +9.17 (SS), +10.70 (FF)
     - n/a
     - 0
     - 26 checks passed, then killed for lack of memory in the routing check; no verdict; routing and levels then passed alone (``--only``)
   * - `rate_violation <rate_violation.rst>`__ (same layouts)
     - detector, flat
     - flat timing with sign-off SPEFs, targets
     - n/a
     - -0.82 (``scan_in[3]`` into engine 0)
     - -0.82
     - +9.20
     - n/a
     - n/a
     - flat timing FAIL at SS, targets PASS
   * - `rate_violation <rate_violation.rst>`__ (Clean build, 81cc7ff)
     - detector
     - flow from a clean checkout, timing as sign-off times it
     - 27,073 routed (flow)
     - +0.89
     - 0
     - +28.03 (SS), +12.29 (FF)
     - 1,955
     - 0
     - one router marker cleared by the marker check; four buffers resized
   * - `rate_violation <rate_violation.rst>`__ (Clean build, 81cc7ff)
     - detector, flat
     - flat timing (the top's timing-stage SPEF, the partitions' sign-off SPEFs)
     - n/a
     - +7.08 (spine hop into bank 3)
     - 0
     - +9.61 (FF)
     - n/a
     - n/a
     - flat timing PASS
   * - `rate_violation <rate_violation.rst>`__ (Clean build, 81cc7ff)
     - detector
     - whole sign-off (``--record``), stopped unfinished
     - 27,073 routed (flow)
     - +0.9
     - 0
     - +28.0 (SS), +12.3 (FF)
     - n/a
     - drc passed
     - 24 checks passed; stopped in macros, IR and routing after about 4 h; no verdict
   * - `rate_violation <rate_violation.rst>`__ (Clean build, 81cc7ff, run at 8637226)
     - detector
     - whole sign-off (``--record``)
     - 27,073 routed (flow)
     - +0.9
     - 0
     - +28.0 (SS), +12.3 (FF)
     - n/a
     - 0 router violations, drc passed
     - SIGNOFF PASS detector, 29 passed; 18,372 s, 35.7 GiB
   * - `eco_revision <eco_revision.rst>`__ (Whole run on the new RTL, 914467a)
     - detector_eco
     - whole sign-off (``--record``)
     - 27,073 routed base, 270 added or moved
     - +0.9
     - 0
     - +28.0 (SS), +12.3 (FF)
     - n/a
     - 0 router violations, drc passed
     - SIGNOFF PASS detector_eco, 30 passed; 11,124 s, 39.9 GiB
   * - `eco_revision <eco_revision.rst>`__ (Whole run on the new RTL, 914467a)
     - detector_eco, flat
     - flat timing (the revision's timing-stage SPEF, the partitions' sign-off SPEFs)
     - n/a
     - +7.08 (spine hop into bank 3)
     - 0
     - +9.61 (FF)
     - n/a
     - n/a
     - flat timing PASS, targets PASS
   * - `release_1_1 <release_1_1.rst>`__ (fresh clone, run at 1c41e6f, ``--release``)
     - engine, feeder
     - whole sign-off of each partition, side by side
     - 59,310 and 88,212 routed
     - +23.7 and +9.0
     - 0
     - +12.3 and +12.2 (FF)
     - n/a
     - 0 router violations, drc passed
     - SIGNOFF PASS engine and feeder, 29 passed each, record 16 of 16
   * - `release_1_1 <release_1_1.rst>`__ (fresh clone, run at 1c41e6f, ``--release``)
     - detector
     - whole sign-off, alone
     - 27,073 routed
     - +0.9
     - 0
     - +28.0 (SS), +12.3 (FF)
     - n/a
     - 0 router violations, drc passed
     - SIGNOFF PASS detector, 30 passed, record 17 of 17; 9,991 s, 35.8 GiB
   * - `release_1_1 <release_1_1.rst>`__ (fresh clone, run at 1c41e6f, ``--release``)
     - detector_eco
     - whole sign-off, alone
     - 27,073 routed base, 270 added or moved
     - +0.9
     - 0
     - +28.0 (SS), +12.3 (FF)
     - n/a
     - 0 router violations, drc passed
     - SIGNOFF PASS detector_eco, 31 passed, record 18 of 18; 10,453 s, 43.1 GiB
