C1 to C4: the cost-reduced outline
==================================

Runs C1 to C3 put the low-power grade's netlist on a die of 20,667 um2,
against the goal of 20,814 um2 in ``signoff/dms_g12_cr.limits.toml`` and the
26,018 um2 of releases 1.0 to 2.2. C1 chose the floorplan, C2 the clock
tree's root buffers, and C3 is the layout, signed off with ``make
signoff-g12cr SIGNOFF_RECORD=--record``, whose figures stand in
``runs/signoff.csv`` under ``dms-g12-cr``. C4 is the release run of 2.3.
Every run used the netlist of the low-power grade (37,380 cells, 9,021
flops), the level's settings in ``grade/g12cr/config.mk`` and 8 threads.

C1: outline and the vertex queue
--------------------------------

The bank row sets the width. Four pairs of 47.48 um with their keep-outs
need 198.56 um, and with 361 rows the core is 97.47 um tall. The first core,
198.612 um wide, passed global route with no overflow, but the floorplan
check failed the keep-outs between pairs 0 and 1 and between pairs 2 and 3
by a few nanometres. Each pair's west edge lies on a site, and 198.612 um
leave only 52 nm, less than a site, for that rounding. Two sites more,
198.72 um, give 2.2 um between every two pairs. The core is then 2.039 times
as wide as it is tall, within the 2% of the check's 2:1 item.

Pair 0's lane band came out 3.4 um deep, not the 7 um of the budget, because
the pair's channel takes most of its cells. The queue pair therefore keeps
release 1.0's set-back of 12.96 um below the band and stays centred on the
vertex pins in the south-west (option A). Option B moves the pair 45 um
east, under the descriptor pins, so that the band and the port registers of
the west corner have the room to themselves. Both ran to global route on the
same outline, spares and tree (``CR_VARIANT=g12cr_b QUEUE_OFFSET=45`` for
B), and ``make g12cr-maps`` drew the open router's congestion map and the
density of each placed design.

.. csv-table:: The two queue places at global route (the flow's timer, estimated wires)
   :header: figure, "A, queue under the vertex pins", "B, queue 45 um east"

   overflow of the first routes, "2,879 tracks on 2,174 edges (683 short)", "8,147 tracks on 4,772 edges (2,418 short)"
   overflow by round, "47, 5, 0", "1,648, 966, 322, 150, 89, 68, 57, 0"
   tightest area, "(78.7, 69.5) um, 99%", "(79.8, 45.6) um, 97%"
   "signal wire, M2 to M7 (um)", "337,259", "353,596"
   "worst setup, registers (ps)", "+57.2, a fill gate's enable", "+48.1, ``u_weight_gen.tap_0[19]``"
   "worst setup, scan input (ps)", +23.4, +47.1
   worst hold at FF (ps), +10.0, +10.0

.. csv-table:: Wire by layer at global route (um)
   :header: layer, A, B, "L4 (2.2)"

   M2, "32,955", "36,115", "31,345"
   M3, "81,223", "82,336", "84,389"
   M4, "77,449", "80,400", "73,361"
   M5, "46,634", "48,949", "46,890"
   M6, "64,022", "68,075", "65,084"
   M7, "34,975", "37,722", "35,404"

In A the only warm spot is the channel of pair 1, where the fill and read
buses of banks 2 and 3 meet the row lanes. In B a hot band runs along the
queue's south end and between its two macros, on the way from the vertex
pins in the west to the queue's pin edges, and the bank row's lower edge
warms over pair 1 as well. B needed nearly three times the
first overflow, eight rounds and 5% more wire, and its worst register path
is 9 ps worse. Its scan input gained, since the west corner's registers sit
closer to the scan pins, but that path is met in A by the tree (C2). We
took A.

.. figure:: ../doc/pictures/g12cr_congestion.png

   Option A, the open router's congestion map of the placed design.

.. figure:: ../doc/pictures/g12cr_congestion_queue_east.png

   Option B, the same map with the queue 45 um east.

``doc/pictures/g12cr_density.png`` is A's placement density. The flow's
own regions, densities and global route are the low-power grade's: the
region densities of 0.6 gave bands of 3.4 to 3.6 um and a filter block of
16.4 um. Global route ended with no overflow in its third round, and its
tightest area, at 99%, lies inside pair 1's channel, 13 um above its mouth,
so no placement blockage was added, and the placement density of 0.60 and
the router's default layer adjustments were kept.

Spare cells
~~~~~~~~~~~

``flow/spares.tcl`` places 32 islands from the tap stage: a grid of 3 rows
and 8 columns below the bank row, found at the nearest free place to each
centre, and two islands in each bank pair's channel. An island is two
SDFHx1 flops on one row and a TIELOx1 with NAND2x1, NOR2x1, AOI21x1,
OAI21x1, AO22x1, two INVx1 and a BUFx2 on the row above, 2.75 x 0.54 um.
The 352 cells take 47 um2, 0.6% of the cell area. ``make g12cr-spares`` on
C3's routed layout:

.. csv-table:: Reach of the spares on C3 (Manhattan, from each register's centre to the nearest spare of a kind)
   :header: kind, spares, farthest register, "um"

   flop, 64, ``u_apb_regs.apb_prdata[24]``, 26.0
   NAND2, 32, ``u_apb_regs.apb_prdata[29]``, 25.5
   NOR2, 32, ``u_apb_regs.apb_prdata[29]``, 25.8
   AOI21, 32, ``u_apb_regs.apb_prdata[29]``, 26.2
   OAI21, 32, ``u_apb_regs.apb_prdata[29]``, 26.6
   AO22, 32, ``u_apb_regs.apb_prdata[29]``, 27.1
   inverter, 64, ``u_apb_regs.apb_prdata[29]``, 27.4
   buffer, 32, ``u_apb_regs.apb_prdata[29]``, 27.8

All 9,021 registers lie within 30 um of every kind. The farthest are the
APB read data registers in the west corner below the bank row. The
self-test at a reach of 12 um fails every kind (3,130 registers out of
reach of a flop).

C2: root buffers
----------------

With release 2.2's three buffers behind the root, the shorter tree left the
macros far ahead of their registers, and the maximum delay from
``scan_in[15]`` to the SI pin of ``u_apb_regs.ready`` met sign-off by only
+4.7 ps (``signoff run --only`` of that layout). That path's input delay
counts from the register tree's mean arrival, which each root buffer
delays, while its capture clock is ignored by the maximum delay. We rebuilt
the tree with two and with one buffer (``CR_VARIANT=g12cr_r2`` and
``g12cr_r1``, ``MACRO_CLOCK_ROOT_DELAY``) and measured the leads with
``make check-clock-skew`` on each routed layout.

.. csv-table:: Root buffers against the leads and the scan input's slack
   :header: root buffers, "bank leads at FF (ps)", "queue leads at FF (ps)", "scan input, after the ECO (ps, flow's timer)", "worst register path (ps, flow's timer)"

   3 (as L4), 79.9 to 89.2, 94.3 to 97.1, "+6.1 (sign-off +4.7)", +70.4
   2, 64.7 to 76.3, 81.0 to 83.0, +38.7, +25.0
   1, 53.9 to 63.8, 69.7 to 71.9, +41.0, +66.8

One buffer keeps 22 ps over the lead bar of 32 ps at FF and gives the scan
input 35 ps, so the level has one. Two buffers gave the scan input nearly
as much, and that run's tree left a register path at +25.0 ps. L4 had paid
about 5 ps of its worst path for each root buffer.

C3: the layout
--------------

``make signoff-g12cr SIGNOFF_RECORD=--record`` (16 min) on C3, whose
settings, hooks and sources are those of commit 6c43022::

    figures: ... die_area_um2=20667 core_area_um2=19369 cell_area_um2=7783.2 wire_length_um=3.3944e+05 power_mw=74.21 period_ns=0.833 setup_slack_ns=0.041316 hold_slack_ns=0.011575 ...
    SIGNOFF PASS dms-g12-cr: 30 passed; not applicable: antenna, levels, faults, record

The own checks passed 181 items with none failed (172 as in 2.2, the
floorplan check's spare item and the eight kinds of the spare coverage),
and ``make g12cr-equivalence-final`` proved the final netlist equal to the
RTL. ``signoff run signoff/dms_g12_cr.toml --only faults`` then passed the
five faults of the gated clocks, each failing the bench.

.. csv-table:: C3 against L4 (release 2.2), sign-off's figures unless named
   :header: figure, "L4, 2.2", "C3, 2.3"

   die, "226.206 x 115.020 um, 26,018 um2", "203.040 x 101.790 um, 20,667 um2"
   core, "221.886 x 110.700 um, 24,563 um2", "198.720 x 97.470 um, 19,369 um2"
   "utilization at the start (floorplan check)", 52.35%, 66.64% with the spares
   "utilization routed, cells and macros over the core", 57.1%, 72.5%
   "cells placed, taps aside", "48,961", "49,603 (352 spares)"
   taps, "4,862", "2,865"
   cell area, "7,709 um2", "7,783 um2"
   "signal wire, M2 / M3 / M4 / M5 / M6 / M7 (mm)", "42.8 / 85.2 / 69.6 / 58.4 / 59.3 / 22.6", "42.4 / 81.7 / 73.1 / 57.2 / 61.3 / 23.8"
   signal wire and vias, "338.0 mm, 458,032", "339.4 mm, 468,033"
   "global route overflow by round (tracks, the flow's log)", "3,896, 39, 1, 0", "2,879, 47, 5, 0"
   setup at SS (functional mode), +28.6 ps, +41.3 ps
   "hold at FF, functional and shift", "+12.1, +12.1 ps", "+12.7, +11.6 ps"
   "``clk`` insertion mean at SS, TT, FF", "286.7, 213.2, 172.0 ps", "252.9, 187.6, 151.2 ps"
   port register skew at SS, 5.2 ps, 10.6 ps
   "static IR drop, VDD and VSS", "1.00%, 0.97%", "1.01%, 0.98%"
   power at TT on the workload, 73.93 mW, 74.21 mW
   SLVT share of cells, 9.6%, 14.5%
   "M6, M7 grid tracks", "16.0%, 12.9%", "15.5%, 13.0%"
   bench cycles and resident latency, "11,991, 18", "11,991, 18"

The router left no violation on C3. The closing ECO found +41.0 ps of setup and +5.4 ps of hold in its own timing
and repaired hold to its margin of 14 ps.

.. csv-table:: Power at TT by group (``scripts/power_split.py``, mW)
   :header: group, "L4, 2.2", "C3, 2.3"

   macro clock pins, 21.16, 21.16
   macro IR figures, 36.60, 36.60
   macro leakage, 1.29, 1.29
   macro outputs, 0.14, 0.13
   clock tree buffers, 3.96, 3.95
   clock gates (register and macro), 0.70, 0.75
   registers, 4.76, "4.91 (9,085, the 64 spare flops included)"
   combinational cells, 5.32, 5.43
   total, 73.93, 74.21

The spare flops are clocked and their inputs tied, so they add their clock
pins' power, about 0.1 mW with the tree's last branches to them. The rest
of the rise is the denser layout's hold buffers and SLVT cells.

Macro leads
~~~~~~~~~~~

``make check-clock-skew`` at SS and FF and ``make g12cr-leads-typical`` at
TT, earliest pin register against the macro pin, the same in both modes:

.. csv-table:: Macro leads of C3 (ps)
   :header: pins, FF (bar 32), TT, SS

   banks 0 to 7, 53.9 to 63.8, 70.0 to 82.7, 96.8 to 112.7
   queue write clocks, 71.3 and 71.9, 88.3 and 88.9, 118.3 and 118.9
   queue read clocks, 69.7 and 70.5, 86.4 and 87.2, 115.9 and 116.6

Path classes
~~~~~~~~~~~~

``make g12cr-path-classes`` on C3 with sign-off's parasitics (the router's
timer), worst path of each class in the functional mode, beside L4's from
``make g12lp-path-classes``:

.. csv-table:: Worst slack of each class, functional mode (ps)
   :header: class, "C3 setup, SS", "C3 hold, FF", "L4 setup, SS", "L4 hold, FF"

   macro_gate_enable, +169.3, +144.8, +186.3, +164.5
   bank_read, +492.7, +129.9, +529.8, +102.7
   fill_to_banks, +407.4, +38.0, +365.7, +52.0
   queue_read, +332.9, +101.2, +350.3, +81.7
   edge_canonicalizer, +73.7, +14.3, +55.2, +14.0
   weight_generator, +86.7, +14.0, +58.8, +14.4
   address_generator, +107.7, +14.3, +75.5, +15.6
   lane_products, +96.0, +46.4, +80.4, +37.7
   lane_sum, +207.5, +16.9, +226.5, +19.0
   lane_upper_add, +104.8, +19.5, +97.1, +19.2
   vertical_products, +91.7, +41.8, +66.8, +53.1
   vertical_sum, +386.3, +13.3, +356.9, +10.2
   vertical_round, +84.4, +15.0, +80.5, +18.7
   vertex_in, +145.7, +13.9, +139.4, +14.6
   vertex_out, +182.3, +45.9, +233.0, +41.6
   descriptor_in, +118.5, +14.3, +103.3, +14.1
   descriptor_out, +172.2, +53.1, +204.6, +56.1
   fill_request_in, +69.1, +20.5, +81.9, +15.3
   fill_request_out, +114.4, +23.6, +75.7, +27.7
   fill_response_in, +93.7, +13.5, +90.7, +13.2
   fill_response_out, +110.9, +58.9, +104.7, +54.5
   result_in, +116.4, +24.2, +110.1, +23.8
   result_in_lost, +137.3, +49.7, +154.2, +39.8
   result_out, +131.8, +48.6, +123.7, +45.3
   apb_in, "+2,084.9", +14.3, "+2,093.3", +14.2
   apb_out, "+2,324.8", +33.0, "+2,312.0", +35.5
   control_in, +39.9, +14.3, +29.0, +14.7
   scan_chain, +39.9, +12.7, +29.0, +12.1
   crossing_to_pclk, +582.1, not timed, +603.0, not timed
   crossing_to_clk, +674.9, not timed, +625.3, not timed
   reset_clear, +712.2, not timed, +694.9, not timed
   reset_release, +114.4, +53.4, +101.2, +46.5

The worst setup path of both levels is ``control_in`` and ``scan_chain``
at once: the maximum delay from ``scan_in[15]`` to the SI pin of
``u_apb_regs.ready``, the first flop of chain 15, which is clocked by
``pclk``. The functional constraints hold ``scan_en`` at 0, yet SDFH's SI
pin keeps its setup arc at SE = 0, and ``constraints/dms_g12_func.sdc``
budgets every ``scan_in`` port on ``clk`` from the register tree's mean
arrival. Into a ``pclk`` register that is a crossing, which the clock pair's
maximum delay of 0.833 ns times with the capture clock ignored. The input
delay of 380 ps therefore starts at the tree's mean arrival (about 313 ps
at SS in L4) and leaves about 140 ps for the input buffer, the hold buffers
that scan shift needs at FF, and setup. The worst register-to-register path
is the edge canonicalizer's, +73.7 ps.

C4: release 2.3 from a clean clone
----------------------------------

C4 began as a clean clone of commit 9cca7ee with an empty ``build/``, in a
folder beside the shared references so that the lock check runs. ``make
signoff`` took 100 minutes and ended with exit 2::

    SIGNOFF PASS dms: 30 passed; not applicable: frozen, antenna, levels, faults
    landing checks of release 1.0: all passed
    SIGNOFF PASS dms-eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS dms-g12: 31 passed; not applicable: antenna, levels, faults
    equivalence of the grade's final netlist: proved
    landing checks of the grade: all passed
    SIGNOFF PASS dms-g12-lp: 31 passed; not applicable: antenna, levels, faults
    equivalence of the low-power grade's final netlist: proved
    landing checks of the low-power grade: all passed
    make[1]: *** No rule to make target '/spares.csv', needed by 'signoff-g12cr'.  Stop.
    dms: bench-random: 600 of 600 runs passed
    dms-eco1: bench-random: 600 of 600 runs passed
    dms-g12: bench-random: 600 of 600 runs passed
    dms-g12-lp: bench-random: 600 of 600 runs passed

The own checks passed 172 items on each of the four layouts. The
cost-reduced outline's layout and views were built, but its sign-off target
named the spare list's folder before the variable was set, so make stopped
before the level's sign-off. Commit 8f8c282 sets it first and changes
nothing else that the build reads (``grade/g12cr/g12cr.mk``, and
``tools/README.rst``). On the same clone checked out at 8f8c282, tagged
``v2.3``, ``make signoff-g12cr`` (19 minutes) gave::

    SIGNOFF PASS dms-g12-cr: 32 passed; not applicable: antenna, levels
    own checks of the cost-reduced outline: 181 items passed, 2 failed
    equivalence of the cost-reduced outline's final netlist: proved

with the lock, rebuilt, faults (5 of 5) and record (21 of 21 against C3's
rows) checks passing. The two "failed" lines were the spare items'
self-test printing the failures it requires, which passed; commit 35bdb99
prints them as expected failures, and changes nothing else.

The DEFs are byte for byte those of W7 (``13204d74``), E2 (``71a6f0e6``),
G2 (``e7504f1c``), L4 (``e19d1158``) and C3 (``739fc349``). ``make
handoff-1.0``, ``make handoff``, ``make handoff-2.1``, ``make handoff-2.2``
and ``make handoff-2.3`` built bundles of 60, 60, 60, 60 and 61 files
(``MANIFEST`` and, for 2.3, ``spares.csv`` included), each with the verdict
PASS.

On the same build, ``signoff run --release`` for each configuration, into
folders of its own, gave::

    SIGNOFF PASS dms: 30 passed; not applicable: frozen, antenna, levels, faults      (732 s)
    SIGNOFF PASS dms-eco1: 31 passed; not applicable: antenna, levels, faults         (846 s)
    SIGNOFF PASS dms-g12: 31 passed; not applicable: antenna, levels, faults          (965 s)
    SIGNOFF PASS dms-g12-lp: 31 passed; not applicable: antenna, levels, faults       (966 s)
    SIGNOFF PASS dms-g12-cr: 32 passed; not applicable: antenna, levels               (1067 s)

CI (``bash .ci/run`` with an empty ``HOME``) on a clean clone of 9cca7ee
passed all 31 steps in 19.2 minutes, while the first 15 minutes of C4 ran
beside it.
