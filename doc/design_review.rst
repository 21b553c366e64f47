Procyon-DMS design review
=========================

The plan of Procyon-DMS was reviewed once before design work, which found
seven failing cases (DR-1 to DR-7). A second review of the plan found six more
(SR-1 to SR-6). Each fix is now part of :doc:`interface` or
:doc:`specification`. Every case names the bench run (``dms_tb`` with the
given ``+test=``) or the check that covers it. Every bench run named in the
first two reviews passed in
``signoff run signoff/dms.toml --only lock,design,bench`` at commit 78c553f,
and the floorplan check passed in run P1 (``runs/``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A slot clamped each edge level to its own L or L+1. Patch A (L = 0,
       edge factors 64, 64, 64 and 8) clamped its factor-8 edge from level 3
       to 1, while its neighbour B (L = 2, all factors 8) sampled that edge at
       level 3. A bias written between A's and B's descriptors split an edge
       in the same way.
     - high
     - L is the finest edge or corner level with the bias, computed at
       acceptance. A descriptor whose levels reach beyond L+1 is malformed.
       The bias reaches the core only while it is idle.
     - ``shared_edge``, ``bias_stream``
   * - DR-2
     - A slot was freed when its last vertex issued and taken by the next
       descriptor a cycle later, while that vertex still read the slot's
       fields in cycles 4 to 8.
     - high
     - The slot stays DRAINING until that vertex has left address
       generation.
     - ``slot_churn``, ``workload``
   * - DR-3
     - The 16x16 window at L+1 has half the margin of the window at L. A
       footprint at L+1 near the window's side was limited in one patch and
       not in its neighbour.
     - medium
     - Corners must lie 3 to 29 texels from the window origin at L, that is
       [192, 1856) in Q.6 terms, and the origin must be aligned. Otherwise the
       descriptor is malformed.
     - ``shared_edge``, ``malformed``
   * - DR-4
     - After a reset of the core alone in the middle of a fill, the responder
       still returned the old responses, and the tracker stayed shifted from
       then on.
     - high
     - ``rst_n`` also resets the responder's side of the channel. A response
       that arrives with the tracker empty is dropped and flagged
       (``orphan_fill``).
     - ``core_reset``, ``malformed`` (orphan response)
   * - DR-5
     - Pairing each vertex with the oldest slot never recovered after a
       malformed descriptor was dropped, or after a core reset in mid-patch.
     - high
     - A malformed descriptor still takes a slot, marked in error. A tag
       mismatch tries the younger slots and retires the older ones.
     - ``malformed``, ``core_reset``
   * - DR-6
     - The APB side could not see a core reset, and a flush of a FREE slot
       made it REFILL, from which it never became free.
     - high
     - A fourth synchronizer carries the core's reset state to ``pclk``. A
       flush of a FREE or DRAINING slot is ignored, and a flush while the core
       is in reset ends with ``apb_pslverr``.
     - ``flush``, ``core_reset``
   * - DR-7
     - An outline sized from the area after placement starts near 42%
       utilization rather than 52%.
     - medium
     - The outline is sized from the synthesized netlist after the scan swap.
     - floorplan check in CI, ``scripts/check_floorplan.tcl``, which reports
       the starting utilization and the aspect ratio

Second review
-------------

The interface now settles all six cases, and each failed the plan as it
stood. The status gives the run that covers each; all of them passed in the
bench run named above.

.. list-table::
   :header-rows: 1
   :widths: 6 34 34 26

   * - case
     - failing case
     - fix
     - status
   * - SR-1
     - Two consecutive patches without vertices, such as patches culled with a
       factor of 0 or patches whose vertices were lost, made every later
       vertex fail, and the block hung.
     - A culled descriptor takes no slot. The head vertex compares its tag
       with every live slot, oldest first, and with the held descriptor, and
       on a match retires every older slot.
     - fixed in the interface (Patch descriptor, Slots and pairing), covered by ``lost_patches``
   * - SR-2
     - A core reset in the middle of a large patch blocked the vertex port for
       good. The head vertex waited for a descriptor that the upstream sends
       only after the patch's last vertex.
     - Every descriptor is accepted before its patch's first vertex, as an
       interface rule. A head vertex that matches nothing returns at once with
       ``no_slot``.
     - fixed in the interface (Vertex record, Slots and pairing), covered by ``reset_stream``
   * - SR-3
     - A slot retired while it was filling was reused, and its old fills were
       counted towards the new patch.
     - A DRAINING slot becomes free only once every request it made has been
       answered and written. Its requests stop when it is retired.
     - fixed in the interface (Slots and pairing), covered by
       ``lost_patches``
   * - SR-4
     - A patch on the map's border had no defined window, and its fill blocks
       could be unaligned.
     - Origins are signed and a multiple of 8 at L, so blocks align at L and
       L+1. The responder clamps texel coordinates to the map's edge at the
       block's level.
     - fixed in the interface (Patch descriptor, Fill channel, Levels and
       windows), covered by ``shared_edge`` (border patch)
   * - SR-5
     - A reset of the core alone lost the LOD bias, so shared edges differed
       between clusters.
     - After a core reset the APB side sends its stored bias again, and
       ``desc_ready`` stays low until the core has it.
     - fixed in the interface (LOD bias, Resets), covered by
       ``core_reset``
   * - SR-6
     - A pending bias was applied in any idle gap within a stream.
     - The descriptor has a first-of-stream bit, ``first``. A pending bias is
       applied only when such a descriptor has completed (up to release 2.5,
       only once no slot was live or draining; RH-2).
     - fixed in the interface (LOD bias), covered by ``bias_stream``

Review of ECO 1
---------------

The plan's section on ECO 1 (the status flags cleared by a write) was
reviewed in the same way, with only the requirements, the plan and the
released interface and crossing RTL, before the change was written. It found
five failing cases, each fixed in the plan and then in :doc:`interface` and
:doc:`eco1`. The bench runs named here are the new tests of
``eco/eco1/tb.patch`` (:doc:`verification`, Release 1.1).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - EC-1
     - The acknowledge and the status snapshot crossed on separate
       synchronizers, so a write completed on "acknowledge, then the next
       snapshot" could load a snapshot taken before the clear, and the next
       read showed a flag whose event was older than the clear. A core reset
       too short for ``pclk`` to see failed the same way.
     - high
     - The snapshot carries the toggle of the last clear applied, and the
       write completes only on a snapshot that carries its own toggle.
     - ``status_phase`` (a read at once after each clear, with A in 24
       phase bins), ``status_reset`` (core resets during the write, then a
       read)
   * - EC-2
     - The ECO's steps ran neither scan swap nor stitching, so the new
       flops were left out of every chain, and replaced flag flops broke
       their chains.
     - high
     - Changed flops keep their scan connections, each new flop outside the
       synchronizer becomes a scan flop in a chain of its own clock, the new
       synchronizer stays out of scan, and the changes are listed.
     - the own scan shift check through all sixteen chains of the ECO's
       netlist and the floorplan check's scan coverage, on the layout of
       ``make signoff``
   * - EC-3
     - ``presetn`` asserted after the toggle and mask were sent let the core
       clear a flag that the interface said a cut-off write would not clear.
     - medium
     - A write cut off after its setup phase may or may not clear the flags
       it names, never others, and the APB reset issues no clear.
     - ``status_reset`` (``presetn`` at each ``pclk`` cycle of a write)
   * - EC-4
     - The clear edge and the flags' event edges were internal, so a
       ``no_slot`` vertex waiting behind a filling slot could set the flag
       long after the clear, and a bench written from the interface could
       not decide the outcome.
     - medium
     - The clear edge is given in port terms, each flag's event is tied to a
       port edge, and the outcome is free only between A and W.
     - ``status_race`` (events on every edge from A - 3 to W + 3),
       ``status_traffic``
   * - EC-5
     - The release's post-route repair used only the functional
       constraints, where hold between ``clk`` and ``pclk`` is false, so new
       paths between the domains would first fail hold in shift mode at
       sign-off.
     - medium
     - The ECO's repair adds the scan paths and the hold between the clocks,
       as the release's tree stage does.
     - sign-off of ``dms-eco1`` in the shift mode at FF

Review of the 1.2 GHz grade
---------------------------

The plan of the grade (:doc:`specification`, The 1.2 GHz grade) was reviewed
as well, against the requirements, release 1.1 and the path-class record of
run W6. The review found five failing cases and one weakness of the locked
bench, and each fix is now part of the plan and of the grade's patches. The
checks in the last column ran on run G2 (``runs/g2_grade_retimed.rst``): the
floorplan check read 52.14% at the start, the placed path classes stand
there beside trial G1's, the latency stayed at 18 cycles, the assertion of
GR-4 held in every bench run, and CI ran the early check of ``dms-g12``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - GR-1
     - The outline is fixed, and the floorplan check allowed 52% within
       0.5% at the start, which leaves 122 um2 over the 6,594 um2 of cells of
       release 1.0. The flops of ECO 1 (about 7 um2) and one more carry-save
       register level in four lanes (336 flops, 122.5 um2) already reach
       52.53%, and synthesis at 0.833 ns takes area back on every path that
       had slack. The plan gave no area budget.
     - high
     - The netlist of the grade after the scan swap, ECO 1 included, starts
       at no more than 55% of the core, that is 7,330 um2 of cells beside
       the 6,180 um2 of macros. The floorplan check reads this ceiling for
       the grade and runs in CI. Means that add no area come before those
       that do.
     - the floorplan check on the grade's synthesis in CI
       (``make g12-check-floorplan``, item ``utilization``), and the
       utilization in the grade's placement record
   * - GR-2
     - The Booth rows and compressor trees of the lanes and the vertical
       filter are written by hand, so synthesis cannot restructure them,
       and the full adder has one size. From the 9.1% that four adders
       gained in the what-if of R4, SLVT on all of these adders is estimated
       to reach only +8 to +14 ps against the +15 ps margin, with more cells
       than the cap leaves (about 9,085 on the layout of release 1.1).
     - high
     - Retiming in the RTL at the same latency comes first. Tree levels move
       into stages with slack (the vertical sum keeps +456 ps at 0.833 ns),
       each move with its path report and its cost in flops.
     - the grade's placed path-class report at SS before and after each
       retime (``make g12-path-classes-placed``)
   * - GR-3
     - The plan counted three spare cycles, but the result port register is
       loaded at edge 18. Extra stages in the lane and the vertical filter
       give 20 cycles, and one more in the canonicalizer gives 21, which
       fails the locked bench and the latency goal.
     - medium
     - 18 cycles are measured and two are spare. Retiming inside the stages
       comes first, at most two stages are added, each in a named unit, and
       a latency change goes into :doc:`integration`.
     - the latency figure of the locked bench
       (``bench_resident_latency_cycles``) against the latency goal of
       ``dms-g12``
   * - GR-4
     - One extra stage in the canonicalizer alone delays the bank read of a
       vertex by a cycle, while the taps of the issue pipeline, among them
       ``pipe_fill[8]``, stay where they are. A fill issued in the next
       cycle then writes in the cycle of the vertex read, and the bank takes
       the address of the fill. The height is wrong and not flagged, on a
       common sequence.
     - medium
     - A stage ahead of the banks moves the issue taps behind it, the fill
       write's included, together from one constant of ``dms_pkg``. An
       assertion in the RTL holds that a fill write and a vertex read never
       meet at a bank.
     - the assertion in ``dms_texel_store`` of the grade's RTL patch, in
       each bench run, and the ``workload`` run and the fill-burst case of
       the ``flush`` run on the grade's RTL and netlists
   * - GR-5
     - CI took 21.8 minutes against an aim of 20, and the plan ran no
       floorplan check, placement or reading of the SDC for the grade in
       CI. A netlist over the area ceiling, or a reset ``set_max_delay``
       left at 0.952 ns, would have passed CI.
     - medium
     - The whole sign-off runs and the routing of releases 1.0 and 1.1 move
       to ``make signoff``. CI runs the grade's synthesis, the floorplan
       check, the flow through global placement with its equivalence proof,
       and sign-off's early run of ``dms-g12``. Every ``set_max_delay`` of
       the grade is at most 0.833 ns.
     - the steps and time of CI in the README, and sign-off's early run of
       ``dms-g12`` in CI (``make g12-early``)
   * - GR-6
     - The clear-edge check of ECO 1's locked bench patch counts on the
       interface's bound of four ``clk`` edges from A to the clear edge only
       when the period is near 0.952 ns. At any other period it takes one
       edge, so at 0.833 ns it holds to the clear only the events no later
       than A. It is a weakness, not a failure.
     - medium
     - The locked bench stays as it is and the weakness is listed. The
       grade's bench patch may add a clear-edge check at the grade's clock.
     - the weaknesses of the grade listed in :doc:`verification`; the
       grade's bench patch adds no clear-edge check

Review of the grade's sign-off (release 2.1)
--------------------------------------------

Release 2.0 left ``dms-g12`` open on one bench run, and runs from random
initial values read ``STATUS.bias_pending`` as 1 after reset. The plan of
release 2.1 was reviewed against the requirements and against release 2.0's
notes, bench patches, RTL and pending list, for failures in ordinary
operation, at limits, at resets and clock changes, and against the release
rules. The five cases below are fixed in release 2.1, and the checks of the
last column ran in run G4 (``runs/g4_release_2_1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - RS-1
     - From random initial values, a start with ``presetn`` already low gives
       no falling edge, so the APB registers take their reset one ``pclk``
       edge late and ``bias_toggle`` falls at 8.87 ns. At 0.833 ns the core
       has left reset at 9.59 ns, and its unreset ``bias_seen`` passes the
       change on at 11.26 ns. The core takes a bias that was never sent and
       holds the real one, sent at 28.87 ns, as pending, so ``STATUS`` bit 1
       reads 1. At 0.952 ns the change lands inside the core reset and is
       dropped. The same order can occur in silicon when the core leaves
       reset within a few ``clk`` edges of the APB side's reset, and the
       interface gave no power-up order.
     - high
     - The cause is traced to register and edge. The interface and
       integration notes state a power-up order (both resets held with both
       clocks running for four ``pclk`` and 20 ``clk`` edges, then released
       in either order), and a proof shows from an arbitrary power-up state
       that under it the core takes no bias that the APB side did not send.
       The bench's power-up follows the order. The case is an erratum of
       releases 1.0, 1.1 and 2.0.
     - ``make proof-bias-powerup`` and its self-test, which fails without
       the order; ``make random-starts`` (seeds 1 to 50, in ``make
       signoff``)
   * - RS-2
     - A clear bound read off the RTL follows the RTL. The least count from A
       to C is one ``pclk`` period of ``clk`` edges and about four more, so
       "six or seven edges" would be ten, a bench at 0.834 ns would wrongly
       expect an event on A + 9 to read 0, and an RTL copy that clears two
       edges after A would prove two and pass.
     - medium
     - The bench takes the interface's bound of four ``clk`` edges at both
       stated periods. A proof shows C at least four edges after A with at
       least five ``clk`` edges in a ``pclk`` period, and its self-test is a
       copy that clears on the third edge.
     - ``make proof-status-bound`` and its self-test; ``make
       g12-bench-early-clear``; ``status_race`` at 0.833 ns
   * - RS-3
     - A grade patch that rewrote the bound of ECO 1's bench would leave the
       bench of release 1.1 as it was, and 2.1 would pass on a bench text
       that release 1.1 does not use.
     - medium
     - The bound is fixed in ECO 1's bench patch itself, so one bench text
       signs off releases 1.1 and 2.1. Every bench change has its reason in
       :doc:`verification`.
     - the bench changes against release 2.0 in :doc:`verification`
   * - RS-4
     - Random starts at periods other than 0.833 and 0.952 ns would fail
       ``status_race`` on any RTL, or be excused by the listed-miss filter,
       whose pending row 2.1 deletes.
     - medium
     - Random starts run at the two stated periods only, and the listed-miss
       filter is removed with the pending rows.
     - ``make random-starts``
   * - RS-5
     - The grade's configuration kept a bench-period variable and a 0.952 ns
       design description, so ``-D bench_clock=_0952`` would have given a
       pass of ``dms-g12_0952`` with the bench, gate runs, coverage and
       mutants at 0.952 ns.
     - low
     - The variable and that design description are removed. CI's coverage
       and mutants of the grade run on the plain configuration, and the
       release record quotes the bench's period from sign-off's command
       lines.
     - the release record ``runs/g4_release_2_1.rst``

Review of the power recovery (release 2.2)
------------------------------------------

The plan of the low-power grade was reviewed with the requirements, its
limits, the RTL, the clock-tree hooks, the run records and the macros'
Liberty views, for failures in ordinary operation, at limits and mode
changes, and against the budgets. The power bound was set from the corrected
budget. The checks of the last column ran in run L5
(``runs/l1_low_power.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - RP-1
     - A budget that counted only the streamed vertices (about 3,700) put a
       bank's duty near a half and a queue port's near a third. With the
       resident window's vertices the workload holds about 5,400 in 12,000
       cycles, so macro gating alone leaves about 74.8 mW, over a bound of
       73.0 mW.
     - high
     - The bound is 76.0 mW, set from the corrected budget. The split and
       the duties are measured before any RTL change, the gates are per
       bank, and the banks that a footprint does not need stay idle.
     - the split and duties of run L0 in :doc:`specification`; sign-off's
       power check
   * - RP-2
     - The hooks took every macro clock pin off the tree and stopped on a
       pin not on ``clk``, so a gated pin stopped the flow at the clock
       tree. A gate in the old branch spends the 32 to 47 ps lead of run
       G2, and a gate left on the tree is balanced to the registers, so
       the macros come late and thousands of hold buffers follow.
     - high
     - The hooks take each macro gate's clock pin off the tree, one group a
       gate, and choose its tap with the gate's delay counted. The root
       tap alone gave 4 to 20 ps (run L1), so three buffers at the root
       delay the register tree and the gates hang ahead of them.
     - the clock-skew check at FF in both modes; sign-off's setup and hold
   * - RP-3
     - The clock-skew check passed any lead of 0 ps or more and looked at
       the banks only, so a 2 ps lead or a late queue macro passed it.
     - medium
     - The bar, 32 ps at FF, is derived from the macro inputs' hold in
       :doc:`specification`, and the check covers all twelve macro clock
       pins. Its self-test runs it on a layout below the bar.
     - ``make check-clock-skew`` in ``make signoff-g12lp`` and its
       self-test
   * - RP-4
     - Releases 1.0, 1.1 and 2.1 run the same hook files, so changing them
       for the new level would change those releases' trees and DEFs.
     - medium
     - The level's hook settings default to today's trees, and the three
       DEFs are compared with those of W7, E2 and G2 byte for byte.
     - the DEF comparison in the release record
   * - RP-5
     - CI took 17.3 of its 20 minutes before the new level.
     - low
     - The released grade's synthesis, placement, floorplan check,
       equivalence and early steps move to ``make signoff``.
     - CI time in the release record

Review of the cost-reduced outline (release 2.3)
------------------------------------------------

The plan of the cost-reduced outline was reviewed with the requirements,
its limits, the floorplan, pin, grid, region and clock-tree hooks, the views
and the run records, for failures in ordinary operation, at limits and mode
changes, and against the budgets, before the level's limits were locked.
The checks of the last column ran on the layout of run C3
(``runs/c1_cost_reduced.rst``) and again in the release run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - RC-1
     - The draft kept the die's width and cut its height to 91.8 um, a core
       of 2.54:1, and let the floorplan check accept the level's own ratio.
       An outline near 2:1 meets the die goal with the bank row's 14.04 um
       channels.
     - high
     - The outline stays near 2:1 and the check keeps its 2:1 item. The
       core is 198.72 x 97.47 um (2.039:1), the south and west pins keep
       their order and layers and are spaced anew, and only ports and pin
       order carry over.
     - ``make g12cr-check-floorplan`` (outline, utilization, pins) in CI;
       sign-off's ``die_area_um2`` goal
   * - RC-2
     - The queue's space left out pair 0's lane band below banks 0 and 1,
       which would have left under 3 um of set-back for the vertex port
       registers at the draft's height.
     - medium
     - The budget counts the band. Placed, the band is 3.4 um deep, so the
       queue keeps its set-back of 12.96 um under the vertex pins. The pair
       moved 45 um east was tried as well and lost on congestion, wire
       length and the worst register path.
     - the region report, the floorplan check's keep-out and queue items,
       and the congestion and density maps of both options (run C1)
   * - RC-3
     - Spare flops with tied clocks raise the placement step's constraint
       check, which fails on any message. The draft's islands named a mux,
       which the kit lacks, and a 28 um grid put the upper islands on the
       banks, about 44 um from the channels' registers.
     - medium
     - Islands sit in the bank channels as well as below the row, with
       AO22 and inverters in place of a mux. The spare flops take the clock
       from the tree, so the constraint check meets no unclocked register,
       and it names them with their tied data; the floorplan check names
       them outside the chains. The coverage script fails a register out of
       reach and is seen to fail.
     - the placement step and the spare coverage in CI; ``make
       g12cr-spares`` and its self-test on the routed layout
   * - RC-4
     - The draft held the south pins' shapes with a project script beside a
       ``[frozen]`` table of ports and pin order, a copy of a comparison
       that sign-off's frozen check makes.
     - medium
     - The pins move by design, so the frozen table keeps ports and pin
       order with that reason, and the project compares no pin shapes of
       its own.
     - ``signoff run signoff/dms_g12_cr.toml --only frozen`` (2 of 2 items
       in run C3)

Review of the metal-only change (release 2.4)
---------------------------------------------

The plan of ECO 2 was reviewed with the requirements, the level's limits,
the tile loader, the APB registers, the bench, the spare list, the closing
ECO script and the run record of release 2.3, for failures in ordinary
operation, at limits and mode changes, and against the budgets, before the
level's limits were locked. The checks of the last column ran on the layout
of run M1 (``runs/m1_eco2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - RM-1
     - The draft found the patch by comparing the fan-in cones of the
       request enable's registers in a fresh synthesis with release 2.3's
       netlist. The enable reaches about 200 registers, and names differ
       between syntheses, so the comparison returned whole cones of adders
       and muxes that no island holds.
     - high
     - The patch is derived by function at two points of release 2.3's own
       netlist: ``inflight[5]`` NOR ``inflight[4]`` where ``inflight[5]``
       enters the enable, and ``select_id`` into the D inputs of
       ``apb_prdata[1:0]``. The patched synthesis is only the reference of
       ``equiv``.
     - sign-off's ``frozen`` (base layers, no cell added, removed, moved or
       resized) and ``equiv`` on ``dms-eco2``; ``eco/eco2/patch.txt`` held
       to its generator by ``rebuilt``
   * - RM-2
     - Run C3's routed database is the router's output ahead of the closing
       ECO, which added hold buffers, placed them and filled before the final
       DEF was written. An ECO on it would start below the hold bar and
       change base layers, and the closing ECO script would add and move
       cells.
     - high
     - The stage and ``[frozen]`` start from ``build/flow/final_g12cr/dms.def``
       (byte-equal to C3's, ``739fc349``), and none of the closing ECO
       script's repair, placement or filler steps runs.
     - ``frozen`` against that DEF; the DEF's hash in the run record
   * - RM-3
     - The router moves neighbours and clock trunks whatever their wire
       type, and the draft held nets only on M5 to M7 where disturbed. Clock
       leaves and nets on M2 to M4 around the tile loader and the APB corner
       would be rerouted, with shift hold 1.6 ps over its bar.
     - medium
     - Every net outside the patch, clock nets included, is held as special
       wiring on all layers in a scratch session, and the patch's wiring is
       spliced in. Goals: no cell added, removed, moved or resized, and at
       most 11 nets rerouted, the patch's count.
     - ``frozen`` figures and goals; hold at FF in both modes on
       ``dms-eco2``
   * - RM-4
     - CI took 19.2 minutes in 2.3, and the change brings a bench, coverage,
       mutants, synthesis and an early run with nothing moved out.
     - medium
     - Release 2.3's placement, floorplan check, placed equivalence and spare
       coverage move to ``make signoff``; its lock, design checks and early
       run stay in CI.
     - the CI time in the run record
   * - RM-5
     - The draft's fill time of about 5R once R exceeds 16 left out the
       counter's own cycles.
     - low
     - The plan states about 5 * (R + 3) once R exceeds about 13, and the
       interface gives the fill time measured on the bench.
     - ``make eco2-fill-time``: the bench's fill time at two latencies on
       2.3 and on the level

Review of the derivative with other memories (release 2.5)
----------------------------------------------------------

The plan of the derivative was reviewed with the requirements, the level's
limits, the flow's scripts and checks, the bench, the kit's views of the
two new macros and the run records of releases 2.3 and 2.4, for failures in
ordinary operation, at limits and mode changes, and against the budgets,
before the level's limits were locked. The checks of the last column ran
on the layout of run D2 (``runs/d1_lite.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - RD-1
     - The constraints, the flow and its checks named the old macros or
       assumed release 2.3's bank row. The macro derate of both modes named
       ``fakeram_256x64`` and ``fakeregfile_128x64`` only, the flow's macro
       list drove LEF, Liberty and grid, the west pin span took its top
       from a bank of the old name (a height of 0 where none matched, so the
       pins ran to the core's top), the regions assumed 8 address bits, and
       the floorplan check expected side-by-side pairs. Most of these stop
       the flow, but the pin span and the regions would have failed
       silently.
     - high
     - Macro names, bank arrangement and address width come from the
       level's settings, with defaults that keep the released layouts. A
       name that matches no macro stops the step. The floorplan check holds
       the chosen arrangement and fails on the other.
     - the level's ``sdc`` and ``constrained`` checks (derate on the new
       macros); ``make lite-check-floorplan`` and
       ``lite-arrangement-selftest``; the final DEFs of W7, E2, G2, L4, C3
       and M1 rebuilt byte-equal
   * - RD-2
     - The workload holds six resident patches back and waits for all six
       to fill. With three slots the fourth never gets one and the hang
       check fails, and ``slot_churn`` likewise. Two rounds of three would
       put a fill inside the throughput window, and the longer workload
       would lower average power with no change to the design.
     - medium
     - One round of three resident patches (about 850 window vertices), and
       release 2.4's layout measured on the same stimulus for the power
       comparison.
     - the level's workload run (throughput, latency and power goals);
       ``make lite-eco2-power`` on release 2.4's layout
   * - RD-3
     - The plan's first area table had a core of 175.4 x 87.7 um, which is
       324.8 rows, and a die of 179.72 x 92.02 um, 16,538 um2, over the
       goal. Its south pin pitch of 0.269 um was not the flow's.
     - medium
     - 324 rows and 3,255 sites: core 175.77 x 87.48 um (2.009:1), die
       180.09 x 91.80 um, 16,532 um2, about 63% at the start, south pins
       0.270 um apart.
     - sign-off's ``die_area_um2`` goal; the floorplan check's outline and
       utilization items
   * - RD-4
     - Below a stacked bank row (47.52 um with keep-outs) 39.96 um remain,
       and the queue needs about 45 um with its keep-outs, set-back and pair
       0's band; two rows of pairs leave less. The macro script spaced pairs
       at a quarter of the core's width, which would have put pair 0 over
       the queue.
     - medium
     - In both arrangements the queue pair stands at the west end behind
       the vertex pins, and the bank row is spaced evenly east of it.
     - the floorplan check's queue and keep-out items; the congestion maps
       of both arrangements (run D1)
   * - RD-5
     - CI took 22.3 minutes in release 2.4, over its aim of 20, and the
       plan added the derivative's lock, design, bench with coverage and
       mutants, synthesis, placement and early run with nothing moved out.
     - medium
     - ECO 1's status proofs and the low-power grade's gate proofs and
       self-tests, whose RTL is frozen, move to ``make signoff`` as landing
       checks. Every level keeps its lock, design and bench checks in CI,
       and the levels that had an early run in CI keep it.
     - the CI time in the release record

Review of the mended crossing and bias rule
-------------------------------------------

The change of release 2.6 was reviewed in the same way, with the
requirements, the interface, the specification and the changed RTL, after
it was written. The review ran a random bench of the crossing alone (both
reset synchronizers, the APB registers and the core side on asynchronous
clocks, synchronizers that may keep the old value in a 60 ps window, buses
0.8 ns late, random resets of both kinds every 20 to 600 ns and ``pclk``
stops), 880 runs on release 1.0's and 1.1's RTL at both clocks, and
mutants of it, and read the rest. The rows below are the change's own
cases and what the review found.

.. list-table::
   :header-rows: 1

   * - case
     - failing case
     - severity
     - fix or reason
     - covered by
   * - RH-1
     - An APB reset that finds a request toggle at 1 changes it, and the
       core takes the change: bias 0 while ``presetn`` is low, a flush or
       clear with the mask of whichever flops took the reset first, or a
       bias that raises ``desc_ready`` after a core reset before the APB side
       has sent its own.
     - high
     - Requests are levels with a four-phase handshake, taken only as they
       rise; the APB reset lowers them and leaves the buses alone.
     - ``make reset-cases`` (``apb_reset_bias``,
       ``apb_reset_after_core_reset``, ``apb_reset_no_request``) on six
       levels, its self-test, ``make proof-bias-powerup-short``
   * - RH-2
     - A first descriptor waits for every slot to drain while a bias is
       pending. With its patch culled or lost and an older slot's last
       vertex lost, no head vertex can retire that slot, and the block hangs.
     - high
     - The bias is applied as the descriptor completes; allocated slots keep
       their levels.
     - ``make reset-cases`` (``culled_first_held``, ``lost_first_held``),
       ``dms_tb`` ``bias_stream`` and ``shared_edge``
   * - RH-3
     - ``presetn`` falls between the end of a ``FLUSH`` or ``STATUS``
       write's setup phase and the next ``pclk`` edge, the requester drops
       ``apb_psel`` and changes ``apb_pwdata`` at once, and the request flop
       takes the reset one edge late: that edge raises a request with a mask
       that no write carried (a reset-skew probe with an asynchronous
       requester; the toggles of before had the same term).
     - low
     - A mask is sent only in the write's access phase.
     - the probe only; a zero-delay simulation takes the reset at one edge
       and cannot show it
   * - RH-4
     - A bias that reaches the core in the cycle that a first descriptor
       completes is applied to it only when another bias was already
       pending, and the descriptor is then held two cycles.
     - low
     - Both outcomes keep one bias a stream. The interface states the hold
       of one or two cycles.
     - a directed simulation of ``dms_desc_in`` in the review
   * - RH-5
     - Dropping the wait for the acknowledge to fall before the next send
       passed the review's 20 runs: at the stated clocks the next send
       cannot come before the acknowledge has fallen.
     - none
     - Kept as margin for a slower ``clk``.
     - the review's mutant runs

