G2: the retimed grade
=====================

Run G2 is the 1.2 GHz grade with its RTL patch (``grade/g12/rtl.patch``,
commit 4efaf0f), taken through the same flow and settings as
:doc:`g1_grade_trial`, and then signed off whole with
``make signoff-g12 SIGNOFF_RECORD=--record`` on commit e4e7b85, whose
figures stand in ``runs/signoff.csv`` under ``dms-g12``.

Cause and fix
-------------

Trial G1 placed at -53.5 ps on the address generator and at -5 to -19 ps on
four datapath classes, and reached its sign-off slack through threshold
swaps (SLVT 17.3% of cells). The patch moves logic between existing
registers and keeps the latency of 18 cycles.

* Weight generator, cycle 9. The two cubes and the middle term are functions
  of the 6-bit fraction alone, so they come from 64-entry constant tables,
  built at elaboration by the multipliers' own arithmetic. No flops.
* Address generator, cycle 7. The footprint start and the fraction are
  formed for both windows, and ``fine_window``, which arrives last from the
  level select, picks one after the adds. No flops.
* Row lanes, cycles 11 to 13. The flight register's cycle takes the upper 20
  bits of the carry-propagate add, with the carry of the low 8 bits added in
  cycle 12, and cycle 12 takes one more 3:2 level from cycle 11. 49 flops a
  lane, 196 in all.
* Vertical filter, cycles 14 and 15. One 3:2 level moves into the vertical
  sum cycle, which kept over 400 ps. 32 flops.
* Texel store. An assertion that a fill write and a vertex read never meet
  at a bank, read by no logic.

Synthesis went from 38,295 to 36,640 cells and from 12,140.3 to
12,016.9 um2 with the macros, with 228 more flops (9,013), and its SLVT share
fell from 20.3% to 11.9%. Every height is unchanged: the locked bench gave
the same results in the simulator and in Verilator as on release 1.1's RTL.

Placement
---------

.. list-table:: Placed, SS, functional mode, ideal clocks (ps)
   :header-rows: 1

   * - class
     - G1
     - G2
   * - address_generator
     - -53.5
     - +39.5
   * - lane_products
     - -18.9
     - +0.7
   * - edge_canonicalizer
     - -9.9
     - +36.4
   * - vertical_products
     - -7.8
     - +29.7
   * - weight_generator
     - -5.3
     - +31.7
   * - worst of the design
     - -53.5
     - +0.7

The starting utilization fell from 52.58% to 52.14% (12,807.6 um2), under
the ceiling of 55%. Global routing ended with no overflow, the detailed
router with 0 violations. This record first gave 1 track on one gcell edge,
the figure after the second of three extra iterations (Correction). The ECO found +35.5 ps of
setup and +3.5 ps of hold in its own timing, and added 687 hold buffers and
resized 349 cells to its 14 ps margin in both modes.

Sign-off
--------

``SIGNOFF OPEN dms-g12: 26 passed; open: bench, coverage, mutants,
gatesim``. Every open item is the locked bench's ``malformed,status_race``
run, which fails on its own stimulus check at 0.833 ns::

  status_race: lost cleared before C 0, raced 44 (35 kept, 9 cleared), kept after C 5
  ERROR 260437.8 ns cycle 312275: bench: lost events did not reach every part of the write

Its trials count no ``lost``, ``orphan_fill`` or ``no_slot`` event as
cleared before the clear edge at this clock (see Correction). The run passes at 0.952 ns and fails the same way
on release 1.1's unchanged RTL at 0.833 ns, so the grade cannot avoid it. It
is listed in ``signoff/pending``, with coverage and mutants, which cannot run
while a run fails, and the gate-level runs that repeat it. Coverage and
mutants of the grade's RTL were taken with the bench at 0.952 ns
(``signoff run signoff/dms_g12.toml -D bench_clock=_0952 --only
design,bench,coverage,mutants``): 100% of lines, 99.8% of branches, 29 of
30 mutants over all modules and 20 of 20 in control logic. The survivor is
mutant 15 of release 1.0, which ``make proof-corner-clamp`` proves equal at
the ports.

.. list-table::
   :header-rows: 1

   * - figure
     - G2 (0.833 ns)
     - release 1.1, E2 (0.952 ns)
   * - setup, SS
     - +43.5 ps (``u_issue.op_corner_v[16]`` to ``u_edge_canon.outer_pair``)
     - +52.0 ps
   * - hold, FF, functional / shift
     - +12.2 / +12.2 ps
     - +10.9 / +10.9 ps
   * - power at TT, workload
     - 91.3 mW (macros 76.9 mW as estimates)
     - 80.0 mW
   * - static IR drop, VDD / VSS
     - 1.64% / 1.60%
     - 1.44% / 1.40%
   * - cells placed, taps aside
     - 48,259
     - 47,814
   * - cell area
     - 7,613 um2
     - 7,561 um2
   * - SLVT share (own check)
     - 12.6%
     - 6.0%
   * - signal wire
     - 334 mm
     - 330 mm
   * - latency, throughput
     - 18 cycles, 1.00
     - 18 cycles, 1.00
   * - port register skew of ``clk``, SS, functional mode
     - 8.0 ps (limit 41.65 ps)
     - 20.6 ps (limit 47.6 ps)

The own checks passed 134 of 134 items on G2's layout, among them the
floorplan check with the ceiling, SLVT share, grid tracks (M6 16.0%, M7
12.9%), no GDS shape above M7, the scan shift simulation through all sixteen
chains and the four-state run after reset.

Not checked
-----------

* The power and IR figures rest on the macros' typical views and the
  specification's per-macro figures, and are estimates.
* The overflow of one track at global route, listed here as residual, was
  traced in release 2.1 (Correction).

Correction
----------

The cause of the ``status_race`` miss was found in release 2.1
(:doc:`g4_release_2_1`). It is not the trials' placement of events but the
bench's clear bound: ECO 1's bench patch applied the interface's four
``clk`` edges only for periods near 0.952 ns and one edge at any other, so
no window event could count as cleared before C, and the stimulus check
failed at any other period on any RTL. The bench patch now applies the
bound at 0.833 ns as well.

The overflow of one track is that of the global router's second extra
iteration, not of its end. Run again from G2's clock-tree database with
the flow's settings and two extra iterations, it sits on one M4 gcell edge
at (77.52, 68.40) to (78.09, 68.97) um, just below the lower right corner
of bank 2's RAM (which spans x 61.61 to 78.33 um from y 70.85 um), with 15
signal nets across it (``_12430_``, ``_21583_``,
``_23373_``, ``_23412_``, ``_23583_``, ``_23587_``, ``_31620_``,
``net2083``, ``net2615``, ``net4625``, ``net4686``, ``net5029``,
``net5251``, ``net5448``, ``net5523``). The third extra iteration removes
it, and the flow's final congestion report of G2 reads 0 on every layer
(``5_1_grt.log``). The flow stops on any overflow left. ``make
g12-grt-trace`` repeats the trace into ``build/g12/grt_trace``.

