Runs
====

One line for each run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) in the functional mode, with 30 ps setup uncertainty and
5% derates. Before the clock tree, clocks are ideal.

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
   * - :doc:`p1_trial_place`
     - c965455
     - detailed placement
     - +14.1
     - 0
     - not timed
     - 0 (trial global route)
     - not run
     - 40,409 and 4,874 taps
     - 6,944
   * - :doc:`r1_first_routed` (W2)
     - f4bcb15
     - routed GDS, whole sign-off
     - +49.6
     - 0
     - +8.4
     - 0
     - 0 router violations; DRC deck passed on its sample
     - 47,819 and 4,868 taps
     - 7,582
   * - :doc:`r1_first_routed` (W3)
     - 2353baa
     - routed GDS, whole sign-off
     - +45.2
     - 0
     - -1.8 (removal, shift, FF)
     - 0
     - 0 router violations; DRC deck passed on its sample
     - see the flow report
     - 7,601
   * - :doc:`r2_signoff_pass` (W4)
     - c97dd76
     - routed GDS, whole sign-off, SIGNOFF PASS
     - +51.3
     - 0
     - +1.0
     - 0
     - 0 router violations; DRC deck passed on its sample
     - 47,285 and 4,862 taps
     - 7,523
   * - :doc:`r2_signoff_pass` (W5)
     - 7fdc4a7
     - the layout of W4 rebuilt, whole sign-off, SIGNOFF PASS
     - +51.3
     - 0
     - +1.0
     - 0
     - 0 router violations; DRC deck passed on its sample
     - 47,285 and 4,862 taps
     - 7,523
   * - :doc:`r3_hold_margin` (W6)
     - f361963
     - hold ECO on the routed database, whole sign-off, SIGNOFF PASS
     - +51.3
     - 0
     - +8.0
     - 0
     - 0 router violations; DRC deck passed on its sample
     - 47,286 and 4,862 taps
     - 7,522
   * - :doc:`r4_path_classes`
     - 134c4e0
     - the W6 layout timed by path class in the router, SS setup and FF hold
     - +50.9
     - 0
     - +8.0
     - W6's layout
     - not run
     - W6's
     - W6's
   * - :doc:`r6_hold_margin_12` (W7)
     - 3559d79
     - hold ECO to 12 ps on the routed database, whole sign-off, SIGNOFF PASS
     - +51.5
     - 0
     - +10.8
     - 0
     - 0 router violations; DRC deck passed on its sample
     - 47,629 and 4,862 taps
     - 7,542
   * - :doc:`r7_release_1_0` (W8)
     - 33ffc97
     - release 1.0: clean checkout, CI with make signoff and make handoff, SIGNOFF PASS
     - +51.5
     - 0
     - +10.8
     - 0
     - 0 router violations; DRC deck passed on its sample
     - 47,629 and 4,862 taps
     - 7,542

   * - :doc:`r8_eco1` (E1)
     - 8b2b948
     - ECO 1 routed from release 1.0's database; sign-off without the bench checks
     - +53.7
     - 0
     - +10.9
     - 0
     - 0 router violations; DRC deck passed on its sample
     - 47,844 and 4,862 taps
     - 7,562
   * - :doc:`r8_eco1` (E2)
     - 5a2a541
     - ECO 1 with the release's logic kept; whole sign-off of dms-eco1 recorded, SIGNOFF PASS
     - +52.0
     - 0
     - +10.9
     - 0
     - 0 router violations; DRC deck passed on its sample
     - 47,814 and 4,862 taps
     - 7,561
   * - :doc:`r9_release_1_1` (E3)
     - da2595f
     - release 1.1: clean checkout, make signoff for dms and dms-eco1 and make handoff, SIGNOFF PASS for both
     - +52.0
     - 0
     - +10.9
     - 0
     - 0 router violations; DRC deck passed on its sample
     - 47,814 and 4,862 taps
     - 7,561
   * - :doc:`g1_grade_trial` (G1)
     - b99b1ab
     - 1.2 GHz grade, release 1.1's RTL at 0.833 ns to GDS; whole sign-off, SIGNOFF FAIL on the locked bench's status_race run
     - +37.0
     - 0
     - +12.2
     - 0 (2 tracks after the first extra iteration)
     - 0 router violations; DRC deck passed on its sample
     - 50,768 and 4,862 taps
     - 7,838
   * - :doc:`g2_grade_retimed` (G2)
     - e4e7b85
     - 1.2 GHz grade with its retiming patch, whole sign-off of dms-g12 recorded, SIGNOFF OPEN on the locked bench's status_race run
     - +43.5
     - 0
     - +12.2
     - 0 (1 track after the second extra iteration)
     - 0 router violations; DRC deck passed on its sample
     - 48,259 and 4,862 taps
     - 7,613
   * - :doc:`g3_release_2_0` (G3)
     - 14a2775
     - release 2.0: clean clone, make signoff for dms, dms-eco1 and dms-g12, the three bundles, --release; PASS, PASS and OPEN
     - +43.5
     - 0
     - +12.2
     - 0 (1 track after the second extra iteration)
     - 0 router violations; DRC deck passed on its sample
     - 48,259 and 4,862 taps
     - 7,613
   * - :doc:`g4_release_2_1` (G4)
     - c28a9db
     - release 2.1: clean clone, make signoff for dms, dms-eco1 and dms-g12 with random starts, the three bundles, --release; PASS for all three
     - +43.5
     - 0
     - +12.2
     - 0
     - 0 router violations; DRC deck passed on its sample
     - 48,259 and 4,862 taps
     - 7,613
   * - :doc:`l1_low_power` (L1 to L3)
     - uncommitted trials before 4e1c5e1
     - clock tree with macro gates; L3 routed, --only power,slack,electrical,clocks
     - +26.6 (L3)
     - 0
     - +10.8 (L3)
     - 0
     - 0 router violations
     - not counted
     - not counted
   * - :doc:`l1_low_power` (L4)
     - 4e1c5e1
     - low-power grade: routed GDS, whole sign-off with --record, SIGNOFF PASS, 73.93 mW
     - +28.6
     - 0
     - +12.1
     - 0
     - 0 router violations; DRC deck passed on its sample
     - 48,961 and 4,862 taps
     - 7,709
   * - :doc:`l1_low_power` (L5)
     - 9c416d7
     - release 2.2: clean clone, make signoff for all four levels with random starts, the four bundles, --release; PASS for all four
     - +28.6
     - 0
     - +12.1
     - 0
     - 0 router violations; DRC deck passed on its sample
     - 48,961 and 4,862 taps
     - 7,709
   * - :doc:`c1_cost_reduced` (C1)
     - uncommitted trials before 6c43022
     - two places of the vertex queue on the cost-reduced outline, to global route
     - +57.2 (A, flow's timer)
     - 0
     - +10.0 (flow's timer)
     - 0 after three rounds (A), eight (B)
     - not routed
     - not counted
     - not counted
   * - :doc:`c1_cost_reduced` (C2)
     - uncommitted trials before 6c43022
     - one, two and three root buffers, routed; --only slack,electrical and more for three
     - +4.7 (three buffers, sign-off)
     - 0
     - +13.96 (flow's timer, one buffer)
     - 0
     - 0 router violations
     - not counted
     - not counted
   * - :doc:`c1_cost_reduced` (C3)
     - 6c43022
     - cost-reduced outline: routed GDS, whole sign-off with --record, SIGNOFF PASS, 20,667 um2, 74.21 mW
     - +41.3
     - 0
     - +11.6
     - 0
     - 0 router violations; DRC deck passed on its sample
     - 49,603 and 2,865 taps
     - 7,783
   * - :doc:`c1_cost_reduced` (C4)
     - 9cca7ee, then 8f8c282
     - release 2.3: clean clone, make signoff (the new level's target on 8f8c282), the five bundles, --release for all five
     - +41.3
     - 0
     - +11.6
     - 0
     - 0 router violations; DRC deck passed on its sample
     - 49,603 and 2,865 taps
     - 7,783
   * - :doc:`m1_eco2` (M1)
     - b2018d3 (layout), 11b98d0 (record)
     - ECO 2 in metal on C3's final layout: 4 spares, 11 nets, whole sign-off with --record, SIGNOFF PASS, no cell touched
     - +40.3
     - 0
     - +12.1
     - 0
     - 0 router violations; DRC deck passed on its sample
     - 49,603 and 2,865 taps
     - 7,783
   * - :doc:`d1_lite` (D1)
     - daa7b8a
     - derivative: stacked pairs against two rows of pairs, to detailed route on the level's netlist
     - +39.9 and +40.8 (routed, estimated wires)
     - 0
     - -8.8 and -14.2 at FF, before the closing ECO
     - 12,538 and 3,833 tracks at first, 1 and 3 left
     - 0 router violations in both
     - not counted
     - not counted
   * - :doc:`d1_lite` (D2)
     - daa7b8a (layout), cfda4de (record)
     - derivative dms-lite: routed GDS, whole sign-off with --record, SIGNOFF PASS, 16,532 um2, 71.83 mW
     - +47.8
     - 0
     - +12.3
     - 3 edges after global route, resolved by the router
     - 0 router violations; DRC deck passed on its sample
     - 46,192 (396 spares) and 2,803 taps
     - 7,165
   * - :doc:`d1_lite` (R25)
     - 042225c (tag v2.5)
     - release 2.5: clean clone, make signoff with --release as one command (112 minutes), SIGNOFF PASS for all seven levels, DEFs equal to W7, E2, G2, L4, C3, M1 and D2
     - +47.8
     - 0
     - +12.3
     - 3 edges after global route, resolved by the router
     - 0 router violations; DRC deck passed on its sample
     - 46,192 (396 spares) and 2,803 taps
     - 7,165
   * - :doc:`h1_mend` (H0)
     - e930723
     - all seven levels with the mended crossing and bias rule: routed GDS, sign-off's slack, electrical and clocks checks; three levels failed in the shift mode
     - not recorded (setup passed)
     - not recorded
     - -6.3 (release 1.1, shift, TT); -34.4 removal (grade, shift, SS)
     - not counted
     - not run
     - not counted
     - not counted
   * - :doc:`h1_mend` (H1)
     - d72a11b
     - the closing ECO sees the shift paths at every level, the grade's reset release lead of 160 ps: slack, electrical and clocks checks passed on all seven levels
     - not recorded
     - 0
     - not recorded (passed)
     - not counted
     - not run
     - not counted
     - not counted
   * - :doc:`h1_mend` (H2)
     - f0eae6a (layout), dac2c84 (views)
     - mask sent only in the access phase: make record, SIGNOFF PASS for all seven levels; release 1.1's own scan check and the low-power grade's bars missed
     - +0.8 (low-power grade) to +65.3
     - 0
     - +6.2 (release 1.1, shift)
     - not counted
     - 0 router violations; DRC deck passed on its sample
     - 45,852 (derivative) to 50,507 (2.3)
     - 7,165 to 7,830
   * - :doc:`h1_mend` (H3)
     - f399f96
     - release 1.1 with its own scan exclusion, the low-power grade with a setup floor in its hold repair: SIGNOFF PASS for both with --record, every level of the grade over the grade's bars
     - +25.4 (low-power grade), +49.5 (1.1)
     - 0
     - +11.2 and +9.8 (shift)
     - not counted
     - 0 router violations; DRC deck passed on its sample
     - 49,452 and 47,871
     - not counted
   * - :doc:`h1_mend` (H4)
     - fec997b
     - release 2.6: clean clone, make signoff with --release as one command (112 minutes), SIGNOFF PASS for all seven levels, DEFs equal to H2's and H3's
     - +22.0 (derivative) to +49.5
     - 0
     - +9.8 (release 1.1, shift)
     - not counted
     - 0 router violations; DRC deck passed on its sample
     - 45,852 (derivative) to 50,507 (2.3)
     - 7,165 to 7,830

Sign-off figures of a whole run go to ``runs/signoff.csv``, written by
``make record`` (``signoff run signoff/NAME.toml --record`` for each
level); the file holds the latest recorded run of each configuration, H2
for ``dms``, ``dms-g12``, ``dms-g12-cr``, ``dms-eco2`` and ``dms-lite`` and
H3 for ``dms-eco1`` and ``dms-g12-lp``, and ``make signoff`` compares with
it.

:doc:`r5_handoff` builds the hand-off bundle from W6's layout and makes no
new layout, so it has no line above.
