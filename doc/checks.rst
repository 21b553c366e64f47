Procyon-DMS own checks
======================

Procyon-DMS is a displacement-map sampler built flat in ASAP7 on a seven-layer
stack at 1.05 GHz. The checks below cover what the sign-off command does not
judge. Each is a make target that exits 1 when it fails or cannot run, and
each has a ``-selftest`` target that passes only where the check fails on a
deliberately damaged input, for the damage done.

Running
-------

``make own-checks`` runs every check on the placed design, and
``make own-checks-selftest`` runs every self-test. ``make signoff`` runs
them on the routed layout after sign-off's whole run, and CI runs both. Add ``-k`` to see every
verdict past the first failure. The inputs are make variables, so the same
targets run on the routed design once it exists, for example with
``CHECK_LAYOUT=build/flow/final/dms.def``. Work files go to ``build/checks``.
``make signoff-eco1`` runs them on the layout of ECO 1 with its netlist, its
patched RTL, its traced scan chains and its synchronizer, into
``build/checks_eco1``.

``make signoff-g12`` runs them on the routed layout of the 1.2 GHz grade
(``build/flow/final_g12``) with the netlist written from it, the grade's RTL
copies and the stitching record of its own flow run, into
``build/checks_g12``, after sign-off's whole run of ``dms-g12``. It passes
the grade's flow settings through ``FLOW_EXTRA``, the grade's SDC as
``CLOCK_SDC`` and the grade's GDS as ``CHECK_FLOORPLAN_NEEDS``, so that no
stage of release 1.0 starts. The verdicts go to
``build/signoff/own_checks_g12.log``.

``make signoff-g12lp`` does the same for the low-power grade into
``build/checks_g12lp``, with a lead bar of 32 ps, and adds the bar's
self-test on the grade's layout. The verdicts go to
``build/signoff/own_checks_g12lp.log``. On the layout of run L4 they passed
172 items with none failed.

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - read by
   * - ``CHECK_LAYOUT``
     - ``3_place.odb`` of the flow
     - grid share, clock skew, and the netlist written for scan shift and
       SLVT share
   * - ``CHECK_NETLIST``
     - the netlist written from ``CHECK_LAYOUT``
     - scan shift
   * - ``SCAN_RECORD``
     - the flow's ``3_1_scan_chains.txt``
     - scan shift
   * - ``XRESET_NETLIST``
     - ``build/synth/dms.v``
     - x after reset
   * - ``SLVT_INPUT``
     - ``CHECK_NETLIST``, or any netlist or DEF
     - SLVT share
   * - ``CHECK_GDS``
     - ``build/flow/final/dms.gds``
     - GDS layers
   * - ``CLOCK_LAYOUT``
     - ``CHECK_LAYOUT``
     - clock skew
   * - ``XRESET_RTL``
     - the RTL files of ``rtl/``
     - x after reset
   * - ``CHECK_SCAN_EXCLUDE``
     - the flow's ``SCAN_EXCLUDE``
     - floorplan (scan coverage)
   * - ``CHECK_FLOORPLAN_NEEDS``
     - the global placement's ``3_3_place_gp.odb``
     - floorplan, as the file that make builds before it
   * - ``CLOCK_SDC``
     - ``constraints/dms_func.sdc``
     - clock skew
   * - ``FLOW_EXTRA``
     - empty
     - every check that runs through the flow, which takes these settings
       last (the grade's ``DESIGN_CONFIG``, for example)

Checks
------

.. list-table::
   :header-rows: 1

   * - target
     - what it checks
     - seen to fail on
   * - ``check-floorplan``
     - The starting utilization of the synthesized netlist (flops at their
       scan twins' size) and macros, within 0.5 of ``START_UTILIZATION``
       (52%), or at most ``START_UTILIZATION_LIMIT`` where the flow settings
       set it (55% for the grade, whose outline is fixed), and the layout's
       own utilization as a figure. The core's width over height within 2%
       of 2.
       Macro count, orientation, keep-outs and places, pin sides, layers and
       order against ``flow/pin_order.txt``, the 16 chains traced from
       ``scan_in`` to ``scan_out`` on one clock each, every other flop
       chained and no synchronizer in a chain, and no routing above M7. It
       reads ``CHECK_DEF`` (the global placement's DEF unless given) and
       also runs in CI.
       Where ``SPARE_PREFIX`` is set (the cost-reduced outline), the spare
       cells count in the starting utilization, and the item
       ``scan_spares`` names the spare flops, which must exist and stay out
       of every chain.
     - A copy of the placed DEF with one pin moved out of order, and a copy
       with one bank flipped. Each failed on its own item.
       ``g12cr-spare-items-selftest`` runs the check with the level's spare
       settings on the low-power grade's placement, which holds no spares,
       and requires ``scan_spares`` to fail.
   * - ``check-scan-shift``
     - A four-state simulation of the netlist with ``test_mode`` and
       ``scan_en`` high and both clocks at 10 ns shifts a distinct
       pseudo-random pattern into each of the 16 chains. The first known bit
       at ``scan_out[n]`` gives the chain's length, which must equal the
       stitching record's, and every later bit must repeat the input that
       many cycles back, inverted where the chain has an odd number of
       flops. Cells are the kit's Liberty functions, and the clock gate and
       macros come from ``tb/models``.
     - A copy of the netlist with chain 3 fed from ``scan_in[4]``, and a copy
       with one flop of chain 2 bypassed. Each failed on its own chain alone.
   * - ``check-x-after-reset``
     - ``tests/cases/reset_x_tb.sv`` applies both resets with the inputs
       idle, releases them and watches every ready and valid output,
       ``apb_pready``, ``apb_pslverr`` and ``scan_out`` for unknown values.
       It then reads ``ID``, ``STATUS`` and an unmapped address, sends a
       vertex that must return at once with ``no_slot``, and a descriptor
       whose first fill request is predicted bit for bit. It runs on the RTL
       and on ``XRESET_NETLIST``.
     - The RTL with the reset of ``res_valid`` removed from the result
       buffer, which left ``res_valid`` unknown.
   * - ``check-slvt-share``
     - SLVT cells are at most 25% of the standard cells of a netlist or DEF.
       Taps, fillers and decaps are not counted, nor are macros.
     - ``tests/cases/slvt_over.v``, three SLVT cells of six.
   * - ``check-grid-share``
     - On M6 and M7, a routing track is closed along the length where a
       minimum-width wire on it would come closer to a supply strap than the
       layer's spacing table allows for the strap's width. The closed length
       over the length of all tracks in the core is at most 20% on M6 and
       25% on M7.
     - The placed DEF with every M6 strap widened to 0.8 um, which measured
       25.7% on M6 and left M7 unchanged.
   * - ``check-gds-layers``
     - No shape in the GDS lies on a layer above M7 (V7, M8, V8, M9, V9), by
       the layer names of the kit's full layer properties. A layer that the
       kit does not name also fails.
     - ``gds_bad.gds``, which adds a V7 and an M8 shape to ``gds_good.gds``.
       ``tests/cases/gds_cases.py`` writes both into
       ``build/checks/gds_cases`` each time the self-test runs.
   * - ``check-clock-skew``
     - With one corner and one mode loaded at a time, slow and fast, in the
       functional mode (``CLOCK_SDC``) and in scan shift, it first requires
       a clock tree, in which the clock ports drive only buffers and no net
       of the clock network drives more than 64 pins. It then reports the
       insertion delay and skew of all registers and of the port registers
       of each clock, and requires each of the twelve macro clock pins (the
       banks' ``clk``, the queue macros' ``wclk`` and ``rclk``) to lead the
       earliest of the registers that drive its pins by ``MACRO_LEAD_BAR`` at
       the fast corner and by 0 at the slow one. A pin that no clock reaches
       fails. The bar is 32 ps for the low-power grade (derived in
       :doc:`specification`) and 0 for the released levels. A placed
       layout is estimated and a routed one extracted.
     - The placed design, which has no tree, and a stock tree built on it by
       ``tests/cases/clock_tree_trial.tcl``, in which the macros are ordinary
       sinks and arrive after their pin registers. The same trial with the
       macros on branches of their own passes.
       ``check-clock-skew-bar-selftest`` runs the check on the grade's
       layout (leads of 31.7 to 51.8 ps at FF) with a bar of 60 ps, and
       requires it to fail at each of the twelve pins in both modes and on
       nothing else.
   * - ``g12cr-leads-typical``
     - The clock-skew check at the typical corner in both modes, with no
       bar, on the cost-reduced outline, to report the macro leads at TT.
     - none of its own; it is the check above at a third corner.
   * - ``g12cr-spares``
     - ``scripts/spare_coverage.py`` writes the spare list of the routed
       layout (name, kind, island, master, place) and measures, for every
       register, the Manhattan distance from its centre to the nearest
       spare of each kind (flop, NAND2, NOR2, AOI21, OAI21, AO22, inverter,
       buffer). A register farther than 30 um from any kind fails. The list
       is committed as ``views/g12cr/spares.csv`` and held to the built one
       by sign-off's rebuilt check. ``g12cr-spares-placed`` runs the same on
       the legalized placement in CI.
     - ``g12cr-spares-selftest`` and ``g12cr-spares-placed-selftest``, the
       same layouts at a reach of 12 um, which fail every kind (3,130
       registers beyond 12 um of a spare flop on C3).
   * - placement check, ``spare_flops`` item
     - The placement step's check (``scripts/check_global_place.tcl``)
       names the spare flops, which ``check_setup`` meets as registers of
       ``clk`` with tied data and so does not report, and requires each to
       sit on ``SPARE_CLOCK`` with D, SI and SE on its island's tie net.
     - ``g12cr-spare-items-selftest``, on a placement without spares.
   * - ``eco2-spares``
     - The spare list of ECO 2's layout with a ``used`` column for the
       patch's spares (``scripts/spare_coverage.py --used``), and the reach
       of the spares left to every register. A kind out of reach is
       reported as what remains for the next change, not as a failure; the
       target fails if a kind goes unreported or a used spare is unmarked.
       A name in the used list that is no spare fails the script.
     - a list naming a register as used, seen to fail once by hand.
   * - ``masks-compare``
     - ``scripts/compare_masks.py`` compares the ECO's GDS with release
       2.3's layer by layer under the kit's layer names, after checking that
       both hold the same library cells in the same places, and lists the
       changed masks. It fails on a layer or datatype that the kit's layer
       properties don't name, an empty or missing GDS, another top cell or
       a moved cell.
     - ``masks-compare-selftest``: an unnamed layer 999/0, a renamed top
       cell, a flop moved by one site, an empty and a missing file each fail
       on their own item alone, and an added M3 box leaves M3 the only
       changed mask.
   * - ``eco2-patch-check``
     - ``eco/eco2/derive_patch.py`` derives the patch again from release
       2.3's final DEF and the spare list, and the committed
       ``eco/eco2/patch.txt`` must equal it. The generator fails where a
       pin it cuts is not on its island's tie net, where the enable is
       entered at other than one pin, or where no net of the read data's
       cone decodes address 0.
     - none of its own; sign-off's rebuilt check compares the same two
       files.
   * - path classes, failing classes
     - ``path-classes-selftest`` runs the path classes on the cost-reduced
       outline's layout at SS with two bad classes of its own, one whose end
       pins match nothing and one whose ends no path from its start reaches.
     - the target is the self-test: both must fail, and nothing else.

Results
-------

The routed column is from ``make record`` on commit 3559d79 (run W7), on
``build/flow/final/dms.def`` with the stitching record of its own flow run.
Run W6 (commit f361963) gave the same figures with 343 cells fewer, before
the hold ECO's buffers, and 55.78% routed.
The placed column is from ``make own-checks`` on ``3_place.odb`` of the same
flow run, with the floorplan check on the global placement's DEF. The
grade's column is from ``make signoff-g12`` on the routed layout of run G2,
where the checks passed 134 of 134 items.

.. list-table::
   :header-rows: 1

   * - target
     - placed design
     - routed design (W7)
     - grade, routed (G2)
   * - ``check-floorplan``
     - pass, 52 items, 52.03% at the start, 53.10% placed
     - pass, 53 items, 52.05% at the start, 55.86% routed, ratio 2.004
     - pass, 53 items, 52.14% at the start against the ceiling of 55%,
       56.15% routed, ratio 2.004
   * - ``check-scan-shift``
     - pass, 16 chains
     - pass, 16 chains (14 of 579 flops, one of 568 and one of 74)
     - pass, 16 chains (14 of 595 flops, one of 581 and one of 82)
   * - ``check-x-after-reset``
     - pass on the RTL and ``build/synth/dms.v``
     - pass on the RTL and the netlist of ``dms.def``
     - pass on the grade's RTL and the netlist of its ``dms.def``
   * - ``check-slvt-share``
     - pass, 6.2%
     - pass, 6.1% (2,889 of 47,629)
     - pass, 12.6% (6,074 of 48,259)
   * - ``check-grid-share``
     - pass, 16.0% on M6 and 12.9% on M7
     - pass, 16.0% on M6 and 12.9% on M7
     - pass, 16.0% on M6 and 12.9% on M7
   * - ``check-gds-layers``
     - not run, no GDS
     - pass, no layer above M7
     - pass, no layer above M7
   * - ``check-clock-skew``
     - fail, no clock tree
     - pass, see below
     - pass, see below

On the routed design the clock-skew check reported a ``clk`` insertion
delay of 238.5 ps at the slow corner and 141.3 ps at the fast one, as the
mean over all registers. The 622 port registers lay within -5.4 to +13.2 ps
of that mean at the slow corner and -5.1 to +6.1 ps at the fast one. The
banks' clocks arrived 48 to 57 ps ahead of their pin registers at the slow
corner and 24 to 33 ps ahead at the fast one. ``pclk`` had 5.9 ps of skew
over its 84 registers. Every self-test passed on the same flow run.

On the grade's layout (G2) the same check read 257.7 ps at the slow corner
and 150.0 ps at the fast one. The 622 port registers lay within -5.9 ps to
+8.6 ps of the mean at the slow corner and -6.6 to +7.1 ps at the fast one,
and the banks' clocks arrived 59 to 89 ps and 32 to 47 ps ahead of their
pin registers. ``pclk`` had 4.6 ps of skew over its 92 registers at the slow
corner. ``make signoff-g12`` runs no self-test, and none has been run on the
grade's layout.

Limits and open items
---------------------

The scan-shift check simulates without delays, so it proves the chains'
connection, length and polarity but not their shift timing, which sign-off
times in the shift mode. It takes a chain's polarity from the parity of its
flops and so also fails a chain that holds one extra inverter. The stitching
record of the flow run is the reference, and the routed netlist is compared
with the record of its own placement.

The x-after-reset check applies both resets together once, from all-unknown
state, and judges the first transfers only.

The clock-skew check holds the released levels' macros to a lead of at
least 0 ps and the low-power grade's to 32 ps at FF, which shows the plan of
the clock tree but is no hold margin. It takes late arrivals at both ends at
one corner, with no early and late split. Hold at the banks' pins is
judged by sign-off's slack check, and the port registers' spread about the
mean arrival by sign-off's clocks check, so this check only reports them. Both
corners use the platform's one set of extraction rules.

The floorplan check's layout utilization is a figure with no limit, and
fails only when it finds no cells. Its ceiling on the starting utilization,
read for the grade, has passed on G1 and G2 but has not yet been seen to
fail, since the self-test damages a pin and a bank and not the
utilization. A damaged input for the ceiling is still to be added.

On the grade, the x-after-reset check still runs ``clk`` at 0.952 ns, the
period of its own bench. Its simulation has no delays.

The checks of ``make signoff-g12`` that run through the flow write their
logs into release 1.0's folder, ``build/flow/logs/asap7/dms/base``, where they
replace those of release 1.0's checks, because ``FLOW_EXTRA`` names no
flow variant. The verdicts themselves are in
``build/signoff/own_checks_g12.log``.

The spare coverage of releases 2.3 and 2.4 measures Manhattan distance
between cell centres, which is not the route a metal change would take. The
derivative's (``--metric path``) measures the shortest rectilinear path
round the macros' keep-outs, exactly, on the grid of the keep-out edges;
``make spare-path-selftest`` runs its cases, among them a register behind a
macro that passes by centre and fails by path. Measured by path, release
2.3's layout has 26 to 55 registers of each kind beyond 30 um, all in the
column between the queue and the west edge (``make g12cr-spares-path``);
release 2.4 used none of the spares there, and both stay signed off by the
centre metric. Either metric judges distance only, not whether the tracks
near a spare are free.

``make signoff-lite`` runs the own checks on the derivative's layout into
``build/checks_lite`` with its flow settings, RTL copies, macro models and
``ID``, the lead bar's self-test on its own layout with a trial bar of
120 ps, and the spare coverage by path with its self-test at a reach of
12 um. On run D2 they passed 172 items with none failed.
``make lite-arrangement-selftest`` places the other bank arrangement,
stacked pairs, and the floorplan check must fail it on each pair's
orientation and place and on nothing else.

The latency and throughput bars of the workload run are judged by sign-off's
goals check from the same figures, so no own check repeats them.
``signoff run signoff/dms.toml --only bench,goals`` judges them alone.

Checks of the crossing and the bench
------------------------------------

These run the RTL and the bench rather than a layout. Each fails when it
cannot run, and each claim has a self-test that must fail.

.. list-table::
   :header-rows: 1

   * - target
     - check
     - self-test
   * - ``make proof-status-bound``
     - no ``STATUS`` flag clears before the fourth ``clk`` edge after A, and
       W comes at least two ``pclk`` edges after the clear edge, with at
       least five ``clk`` edges in a ``pclk`` period
     - ``make proof-status-bound-selftest``, on a copy that clears on the
       third edge
   * - ``make proof-bias-powerup``, ``make proof-bias-powerup-short``
     - under the power-up order of the interface, and with a hold of one
       ``pclk`` edge and no ``clk`` edge, the core takes only biases that
       the APB side sent, from any power-up state
     - ``make proof-bias-powerup-selftest``, with the short hold on a copy
       whose APB reset raises the bias request
   * - ``make reset-cases`` and ``reset-cases-eco1`` to ``-lite``
     - the APB reset in mid-traffic and after a core reset, requests taken
       by the core only after a send, and a culled or lost first patch after
       a lost last vertex, on every level with RTL of its own
     - ``make reset-cases-selftest``, on release 1.0's and 1.1's sources
       with the handshake and the hold of before the mend
   * - ``make g12-status-proofs``
     - both proofs on the grade's crossing
     - the self-tests above, on release 1.1's crossing, which is the same
       text
   * - ``make g12-bench-early-clear``
     - the bench at 0.833 ns fails a flag read on the copy that clears on
       the third edge, not only its stimulus check
     - it is itself a damaged input for the bench
   * - ``make proof-macro-gates``
     - the texel store and the vertex queue of the low-power grade, with
       their macro clocks gated, give the same outputs as the grade's
       ungated ones (:doc:`verification`, Release 2.2)
     - ``make proof-macro-gates-selftest``, on a copy whose bank gates open
       on reads only
   * - ``gate_open_on_access`` (RTL check in ``dms_macro_clock_gate``)
     - every edge at which a macro sees its enable reaches it as a gated
       edge, and no other, in every bench run of the low-power grade
     - ``make g12lp-gate-assertion-selftest``, the same copy on the workload
   * - ``needed_bank_read`` (RTL check in ``dms_addr_gen``)
     - every texel that the row lanes select lies in a bank read in that
       cycle, in every bench run of the low-power grade
     - ``make g12lp-needed-banks-selftest``, on a copy that reads the banks
       of the first column's word alone, which also fails the heights
   * - ``make g12lp-faults``
     - the five faults of ``tests/cases/gate_faults.txt`` (a bank gate and a
       queue write gate a cycle late, a needed bank left unread, the queue
       read gate on the write enable, and on both enables), each applied to
       a copy of the low-power grade's sources and killed by the checks
       that the list names: the workload run, ``gate_open_on_access``,
       ``needed_bank_read``, the gate proof or the duty count. The clean
       level must pass all five. Sign-off's faults check of ``dms-g12-cr``
       plants the same five and requires the bench to fail on each.
     - ``make g12lp-faults-selftest``, a fault that only takes the gate
       check out: it moves no macro edge, survives every check and must
       fail the list
   * - ``make g12lp-duty``
     - each macro clock pin of the low-power grade sees exactly its accesses
       in the workload run, and the table of each port's duty
     - ``make macro-duty-selftest``, the same count on the grade's ungated
       macros
   * - ``make random-starts``
     - the twelve bench runs of each level from random starts at seeds 1 to
       50 at its own clock, in ``make signoff``
     - none; release 2.0's bench failed it on the grade at 0.833 ns (77 of
       600 runs)
