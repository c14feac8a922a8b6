Top: clock-delay ECO on the routed database
===========================================

The top's whole run on the layout of 861ac55 missed setup by 8.1 ps on one endpoint,
the spine hop from the feeder to the bank of engine 3, which is already a chain of
BUFx12f repeaters in SLVT; sign-off's extraction read it 16 ps slower than the
flow's. The hop from that bank into its engine had more than 90 ps to spare, so the
bank's clock is taken later by an ECO stage on the routed database
(``flow/eco.tcl``, between routing and fill; see the floorplan document, "Top
clock"). The stage has since been renamed the post-route clock trim
(``flow/clock_trim.tcl``, ``make trim-selftest``), so that "ECO" names only the FEC
revision; its logic is unchanged, and this record keeps the names of the time.

Build
-----

The top was rebuilt at 8 threads from the floorplan, since its settings file gained
the ECO's entries. The routed database before the ECO came out byte for byte equal
to that of 861ac55 (same SHA-256), so the layout under the ECO is the one that the
last whole run judged. The ECO stage took under four minutes.

::

    before the ECO (flow extraction, ps)
      group        in_setup    in_hold  out_setup
      bank0           62.14      24.79      15.32
      bank1           10.41      20.30     110.86
      bank2           13.61      47.56      93.07
      bank3            8.04      48.09     104.56
    delay cells: bank2 1, bank3 1 (BUFx2_ASAP7_75t_R ahead of the tap);
                 bank1 0, short of the 1 needed: no room in its incoming hold
    VT swap: 17 cells on paths under 25.0 ps at SS (scan inputs into the engines,
             the bank-1 hop)
    after the ECO (flow extraction, ps)
      bank0           62.14      18.36      40.57
      bank1           25.39      20.30     110.86
      bank2           36.45      34.60      66.92
      bank3           30.89      46.58      78.42

Each delay cell added 22.8 ps at SS. Bank 0's figures move because some of its paths
run to or from the top's ports (``scan_in[10]`` enters the top's chain at a bank-0
register), whose budgets follow the clocks: the SDC is read again after the edit.

::

    flow (final.rpt)   cells 25,911, setup +12.81 ps (scan_in[2] into engine 0),
                       hold +2.28 ps (apr_llr[168] into the a-priori words, FF)
    slack check        pass detector setup +12.81 ps, hold +2.28 ps
    eco self-test      1 ps step: "clock-delay ECO: bank1: in_hold -19.073364 ps
                       under the margin", caught
    flat timing        sign-off's SPEFs of this run for the top and of the partitions'
                       runs; func SS worst setup +11.33 ps, func FF worst hold +8.76 ps;
                       feeder->bank +66.6 / +18.7 / +30.7 / +20.6 ps for banks 0 to 3,
                       bank->engine +196.2 / +119.9 / +76.1 / +90.1 ps (SS);
                       hold on both hops +84.3 ps or more (FF); spef mismatches 0;
                       FLAT TIMING PASS
    targets            channels 10 um, SLVT top 22.9% / feeder 20.1% / engine 19.3%,
                       utilization 66.0%, insertion across levels (skew over all levels
                       139.4 ps at SS, banks 2 and 3 about 100 ps after the top's mean):
                       TARGETS PASS

Before the VT swap was added, a partial sign-off run (``--only slack,electrical``)
on the layout with the two delay cells alone read the bank-3 endpoint that had
failed at +14.8 ps and every setup endpoint at SS in ``func`` positive, the worst
+3.9 ps (scan_in[4] into engine 1). That run was stopped before its shift-mode and
electrical items ended, once the swap changed the layout.

A first version of the stage ran the placer's repair on routed wires after the edit, to
win back the port paths. Its working estimate read the bank-3 hop at -91 ps against
+31 ps extracted, it gave back 15 ps of that hop (+15.4 ps left) and it put 47 to 52
buffers a round on nets "into or over blocks"; it was dropped for the VT swap.

Whole run on the ECO layout
---------------------------

``signoff run -j 10 --record signoff/detector.toml``, started at commit cdb57cd with
no pending row for the top, 2 hours 10 minutes::

    PASS  lock, size, structure, equiv, design, rtl, bench, coverage, gatesim,
          crossings, mutants, placement, grid, power, drc (648 of 3,240 windows),
          lvs, ir, parasitics, electrical (13 of 13), slack (36 of 36), corners,
          constrained, clocks (16 of 16), exceptions, sdc, macros (11 of 11),
          routing (6 of 6), levels (2 of 2), goals (2 of 2)
    N/A   frozen, antenna (the kit has no antenna rules), rebuilt, faults,
          record (15 figures written to runs/signoff.csv)
    figures: setup_slack_ns=0.014765 hold_slack_ns=0.005388 power_mw=315.745
             wire_length_um=9.203e+05 timed_endpoints=27253
    SIGNOFF PASS detector: 29 passed; not applicable: frozen, antenna, rebuilt,
    faults, record

Worst setup endpoints at SS in ``func`` (sign-off's own figures, ps)::

    +14.8  u_feeder/spine_data[829] -> g_engine[3].u_bank.out_data[61]   (was -8.1)
    +16.1  scan_in[2] -> g_engine[0].u_engine/scan_in[0]                   (was +6.8)
    +19.9  scan_in[4] -> g_engine[1].u_engine/scan_in[0]                   (was +4.0)
    +21.9  u_feeder/spine_data[409] -> g_engine[1].u_bank.out_data[153]
    +26.0  u_feeder/spine_data[835] -> g_engine[3].u_bank.out_data[67]

Worst hold is +5.4 ps at FF, on the a-priori inputs (``apr_llr[176]`` into
``u_apr_fanout.word[176]``), where it stood at +4.2 ps before the ECO. Shift mode:
setup +4.88 ns at SS, hold +5.4 ps at FF.

The sign-off notes of the run say what it left out: the partitions are timed by their
Liberty views, not flat (flat timing above covers that); DRC ran on 648 of the
3,240 windows, and 245,887 markers in 13 rules that stock blocks also break are not
judged; ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the cells'
pins and the partitions were not checked inside; IR is static with ideal supplies
over the M7 pin shapes; power activity comes from a run without cell delays.
