Runs
====

One line for each run of the flow that decided something. Times are at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV and 38.7 ps setup uncertainty,
ideal clocks before the clock tree, and hold at the flow's corners unless a
row says otherwise. The full pass gives sign-off's figures, with extracted
parasitics. Cells exclude taps and end caps.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
   * - trial at depth 32
     - before 3ffcc99
     - global placement
     - -1831.7
     - -7,830,472
     - not run
     - not run
     - not run
     - 67,538
     - 10,366
   * - trial at depth 24
     - 3ffcc99
     - global placement
     - -13.6
     - -147.2
     - not run
     - not run
     - not run
     - 62,466
     - 9,644
   * - first clock tree
     - cf03c97
     - clock tree, stopped in hold repair
     - +4.0 after setup repair
     - not reported
     - -78.7 after 7,195 buffers
     - not run
     - not run
     - not reported
     - not reported

   * - scan order by clock-gate domain
     - 380e334
     - clock tree with setup and hold repair
     - +11.8
     - not reported
     - +4.9
     - not run
     - not run
     - 72,427
     - 15,388

   * - port registers aimed at the late end, enable flops on their gates
     - 078e105
     - clock tree with setup and hold repair
     - +13.1
     - 0
     - +5.8
     - not run
     - not run
     - 77,035
     - not reported
   * - first full pass, ``make signoff``
     - 1888042 (route), f4813b5 (sign-off)
     - GDS and the whole sign-off; FAIL in slack, clocks and electrical
     - -91.4
     - -4,967
     - -92.5 at SS, -77.6 at FF (func); -310 at SS (shift)
     - 0
     - 0 (router and deck)
     - 77,171
     - 11,083

   * - clock nets split by region (three forms)
     - 66a9dff
     - clock tree, before repair
     - not reported
     - not reported
     - not reported
     - not run
     - not run
     - not reported
     - not reported
   * - second pass, route stage signed off as it stands
     - 5841832
     - GDS and the whole sign-off; FAIL in slack and record, open in clocks and electrical
     - -51.4
     - -1,964
     - -92.8 at SS, -82.4 at FF (func and shift)
     - 0
     - 0 (router and deck)
     - 80,833
     - 11,353

   * - second pass, repair stage routed again
     - 5841832
     - detailed route of the repaired block, extracted in the flow
     - -213.8
     - -12,103
     - -67.7
     - 0
     - 0 (router)
     - 81,739
     - not reported

   * - third pass, route stage (port registers aimed at the mean)
     - fcc30a6
     - detailed route, extracted in the flow
     - -51.6
     - -1,188
     - -116.3
     - 0
     - 0 (router)
     - 74,637
     - not reported
   * - third pass, repair round 1
     - fcc30a6
     - routed repair round, extracted in the flow and signed off
     - -31.6
     - -1,234
     - -35.7 at FF, -26.1 at SS
     - 0
     - 0 (router and deck)
     - 80,129
     - 11,316
   * - third pass, repair round 2 and Vt round
     - 5632878
     - GDS and the whole sign-off; FAIL in slack (a pending row to remove), open in slack, clocks, electrical and record
     - +5.7
     - 0
     - -2.6 at FF (one endpoint); shift -0.8 at SS
     - 0
     - 0 (router and deck)
     - 84,889
     - 11,665
   * - 800 MHz ECO round 1 (Vt swaps) on the third pass
     - 9cf805d
     - GDS and the whole sign-off of ``tsu_800``; FAIL in power and ir (workload at 1.29 ns, passed again at 1.250 ns), open in slack, clocks, electrical and record
     - +6.0 at 1.250 ns (flow); met in sign-off
     - 0
     - -2.6 at FF
     - 0
     - 0 (no routing change)
     - 84,889
     - not reported

   * - fourth pass, patch keeping the untouched wires, on the Vt round
     - 7eb182b
     - detailed route stopped at 252 markers after 64 iterations
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 252 (router)
     - not reported
     - not reported
   * - fourth pass, patch round 1 on repair round 2
     - 7eb182b
     - routed patch, extracted in the flow
     - -5.8
     - -22
     - -37.6 at FF, -16.1 at SS
     - 0
     - 0 (router)
     - 85,091
     - not reported
   * - fourth pass, patch round 2, Vt round and final
     - 7c12cf4
     - GDS and the whole sign-off; FAIL only through stale pending rows, open in electrical (5 slew pins), clocks (one pin at TT) and record
     - +6.6
     - 0
     - +3.2 at FF, +11.3 at SS (func and shift)
     - 0
     - 0 (router and deck)
     - 85,136
     - 11,690
   * - 800 MHz ECO round 1 (Vt swaps) on the fourth pass
     - 7c12cf4
     - GDS and the whole sign-off of ``tsu_800``; FAIL only through a stale pending row, open in electrical, clocks and record (the base's misses)
     - +5.2 at 1.250 ns
     - 0
     - +3.2 at FF
     - 0
     - 0 (no routing change)
     - 85,136
     - not reported
   * - fifth pass, clock stage (routing only the two changed nets)
     - before 59f2e7a
     - detailed route; stopped on DRT-1231 twice, then 9 markers after 64 iterations
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 9 (router)
     - 85,136
     - not reported
   * - fifth pass, clock stage drawn again, Vt round with SLVT slew drivers, final
     - 59f2e7a, signed off at 47d2379
     - GDS and the whole sign-off; SIGNOFF PASS
     - +5.1
     - 0
     - +1.7 at FF, +12.4 at SS (func and shift)
     - 0
     - 0 (router and deck)
     - 85,136
     - 11,690
   * - 800 MHz ECO round 1 (Vt swaps) on the fifth pass
     - 59f2e7a, signed off at 123c650
     - GDS and the whole sign-off of ``tsu_800``; SIGNOFF PASS
     - +5.4 at 1.250 ns
     - 0
     - +1.7 at FF
     - 0
     - 0 (no routing change)
     - 85,136
     - 11,690
   * - clean clone of ddce018, routing on fourteen threads
     - ddce018
     - repair round 1, detailed route stopped in its fourth iteration
     - -40.5 at the route stage's extraction
     - -1,803.2
     - -111.0, worst of SS and FF (route stage)
     - 0
     - 34,169 (router, round 1, stopped)
     - 75,059 at the route stage
     - not reported
   * - clean clone of fdbc644, resumed from its route stage
     - fdbc644 (611e6ec)
     - repair round 1, detailed route stopped in its fifth iteration
     - -48.7 at the route stage's extraction
     - -3,015.3
     - -111.2, worst of SS and FF (route stage)
     - 0
     - 10,119 (router, round 1, stopped)
     - 74,871 at the route stage
     - not reported
   * - clean clone, route stage rebuilt at 3803168 (hold on global-route parasitics), fourteen routing threads
     - 3803168
     - repair round 1 routed; round 2 running
     - -26.2 after round 1 (route stage extracted: -114.1)
     - -701.0
     - -122.8 after round 1 (route stage extracted: -31.6)
     - 0
     - 0 (router, route stage and round 1)
     - 79,782 after round 1
     - not reported
   * - the same clone, repair round 1 again with the routed balancing (leaf nets, splits)
     - c9b10b1
     - repair round 1 routed; its split nets lost parasitics in SPEF (STA-1652), so it runs again
     - -31.9 after round 1
     - -1,293.4
     - -38.9 after round 1
     - 0
     - 0 (router, round 1)
     - 79,917 after round 1
     - not reported
   * - the same clone, repair round 1 again with the split net named apart
     - 208d1b5
     - patch round 1 routed; patch round 2 next
     - -47.3 after patch round 1 (-56.8 after repair round 2, -25.3 after round 1)
     - -2,153.1
     - -31.8 at FF after patch round 1 (-0.3 after repair round 2)
     - 0
     - 0 (router, repair rounds 1 and 2, patch round 1)
     - 84,085 after patch round 1
     - not reported
   * - the same clone, resumed at patch round 2 (no stage changed since 208d1b5)
     - 6b59c33
     - sign-off of the base, SIGNOFF FAIL (slack, clocks, electrical, record)
     - +7.3 after the Vt round (-49.5 after patch round 2)
     - 0.0
     - -27.7 at FF (-35.5 after patch round 2), port skew 72.1 ps at SS, clock-pin slew 151.4 ps at TT, one pin 326 ps at SS
     - 0
     - 0 (router, patch round 2; sign-off DRC and LVS pass)
     - 84,190
     - not reported
   * - the same clone, patch round 2 again with the split driver moved to its registers
     - 3b6c639
     - sign-off of the base, SIGNOFF FAIL (slack only)
     - +5.1 after the Vt round (-42.4 after patch round 2)
     - 0.0
     - -13.9 at FF, 3 endpoints, TNS -23.3 (-23.8 after patch round 2); clocks and electrical pass
     - 0
     - 0 (router, patch round 2; sign-off DRC and LVS pass)
     - 84,287
     - not reported
   * - clean clone of 5b09b04 on a new machine, patch rounds of 08f83e5
     - 08f83e5
     - sign-off of both revisions, SIGNOFF FAIL: clocks (46 pins over 60 ps at TT, worst 96.4 ps) in both, and two stale pending rows in the base
     - +10.5 (+5.1 at 1.250 ns after the ECO round; -29.5 at 1.250 ns on the base)
     - 0.0 (-1,027.1 at 1.250 ns on the base, 123 endpoints)
     - +8.6 at FF (+3.8 shift FF in sign-off)
     - 0
     - 0 (router, every round; sign-off DRC and LVS pass)
     - 84,677
     - 11,656
   * - release run, the same databases to patch round 1, make signoff from patch round 2 with the tree-net split
     - 944154d
     - sign-off of both revisions, SIGNOFF PASS in both with the release bars, every own check passing
     - +9.8 (+5.2 at 1.250 ns after the ECO round; -30.2 at 1.250 ns on the base)
     - 0.0 (-1,062.9 at 1.250 ns on the base, 118 endpoints)
     - +8.8 at FF, shift +5.2 at FF
     - 0
     - 0 (router, patch round 2; sign-off DRC and LVS pass)
     - 84,893
     - 11,672
   * - clean checkout of 944154d on a slower machine, make signoff from synthesis, stopped for time
     - 944154d
     - final stage, GDS and the base's views (flow's figures; sign-off not finished)
     - +5.6
     - 0.0
     - +3.1 at FF
     - 0
     - 0 (router, every round)
     - 85,092
     - not reported
   * - the same checkout, make signoff started again after the stop, every stage up to date, both sign-offs in full
     - 944154d
     - sign-off of both revisions, SIGNOFF PASS in both with the release bars, every own check passing
     - +5.6 (+5.0 at 1.250 ns after the ECO round; -34.4 at 1.250 ns on the base)
     - 0.0 (-1,718.6 at 1.250 ns on the base, 166 endpoints)
     - +6.9 at FF, shift +0.5 at FF
     - 0
     - 0 (router, every round; sign-off DRC and LVS pass)
     - 85,092
     - 11,686
   * - mended RTL, make signoff from synthesis in a clean clone, stopped in repair round 1's redraw
     - 9d97a39 with dd73ce1
     - repair round 1, detailed route stuck at one marker
     - -64.7 at global route, +5.3 estimate after round 1's repairs
     - -169.1 at global route
     - -40.5 at global route, +5.0 estimate after round 1's repairs
     - 0
     - 0 after the route stage, 1 in round 1's redraw
     - 78,925 after the route stage
     - not reported
   * - the same checkout at 7850d89, the clock stage and route stage built again, stopped in repair round 1
     - 7850d89
     - route stage
     - -131.8 at global route
     - -15,008.7 at global route
     - -15.9 at global route
     - 0
     - 0 (router)
     - 79,406
     - not reported
   * - the same checkout, repair rounds 1 and 2 and patch round 1 on 14 threads; patch round 2 stopped on DPL-0033, ran again with e41186b and stopped with one M2 short after three routing attempts
     - 7850d89, e41186b for patch round 2
     - patch round 1
     - +11.7 after patch round 1 (-0.8 after repair round 2)
     - 0.0 after patch round 1
     - -42.2 at FF after patch round 1 (SS +8.2, TT -14.4)
     - 0
     - 0 (router, repair rounds 1 and 2, patch round 1), 1 to 3 in patch round 2 through three attempts
     - 85,224 after patch round 1
     - not reported
   * - the same checkout at 194af14, patch round 2 again with the marker loop of 19dfbc8, which stopped with the same M2 short after three attempts and was finished by the swap of 1027907 from its markers database; the Vt round on it was stopped
     - 194af14, 1027907 for the last attempt
     - patch round 2
     - +12.4 after patch round 2
     - 0.0
     - -64.0 at FF after patch round 2 (SS -32.7, TT -39.9, TNS -2,571.4)
     - 0
     - 1 to 2 in the full route and three attempts, 0 after the swap
     - 85,696 after patch round 2
     - not reported

Records: ``reset-rename.rst``, ``trial-placement.rst``, ``clock-tree-first.rst``, ``scan-order.rst``,
``clock-tree-ports.rst``, ``first-full-pass.rst``, ``clock-regions.rst``,
``second-pass.rst``, ``third-pass.rst``, ``fourth-pass.rst``, ``fifth-pass.rst``, ``clean-run.rst``,
``routed-clock-hold.rst``, ``routed-port-balancing.rst``.
