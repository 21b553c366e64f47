D1 and D2: the derivative with other memories
=============================================

Run D1 chose the bank arrangement of ``dms-lite``, and D2 is its layout,
signed off with ``make signoff-lite SIGNOFF_RECORD=--record``, whose
figures stand in ``runs/signoff.csv`` under ``dms-lite``. Both used the
level's netlist (35,029 cells, 8,088 flops, synthesized from
``deriv/lite/rtl.patch`` on release 2.4's sources), the settings of
``deriv/lite/config.mk`` and 8 threads, on the core of 175.77 x 87.48 um.

D1: bank arrangement
--------------------

A first trial placed a netlist of the package and wrapper changes alone,
with the queue centred on the vertex pins, in both arrangements. It routed
both with no violation and showed the same order as below (first overflow
12,843 against 2,895 tracks, worst routed path +35.7 against +48.7 ps). D1
repeated the comparison on the level's own netlist with the queue on the
west edge's keep-out, the stacked pairs in the variant ``lite_stacked``
(``LITE_ARRANGEMENT=stacked``) and the two rows in ``lite``, to detailed
route. ``make lite-maps`` drew the open router's congestion map of each
placed design.

.. csv-table:: The two arrangements (D1, the flow's timer with estimated wires)
   :header: figure, stacked pairs, two rows (chosen)

   overflow of the first routes, "12,538 tracks on 3,443 edges (1,943 short)", "3,833 tracks on 2,343 edges (844 short)"
   overflow by round, "96, 22, 15, 9, 5, 4", "72, 15, 4, 4, 2, 3"
   left after global route, "1 edge, (87.2, 78.7) um", "3 edges, (75.2, 43.9) um"
   global route wire, "392,474 um", "396,681 um"
   "router's violations by pass", "2,941, 676, 306, 181, 90, 0", "3,328, 836, 400, 222, 114, 0"
   "detailed route wire, M2 / M3 / M4 / M5 / M6 / M7 (mm)", "36.2 / 84.4 / 55.3 / 59.8 / 44.8 / 26.0", "43.9 / 76.3 / 66.9 / 51.8 / 49.0 / 22.4"
   "worst register path at SS, global route", +27.9 ps, +30.4 ps
   "worst path at SS, routed", +39.9 ps, +40.8 ps

.. csv-table:: Worst path of each class at SS, routed, estimated wires (D1, ps)
   :header: class, stacked pairs, two rows

   address generator, +67.6, +85.8
   bank read, +412.6, +418.6
   fill to banks, +535.4, +555.0
   macro gate enable, +322.5, +422.5
   queue read, +134.2, +145.6
   lane sum, +252.5, +258.6
   vertical products, +51.2, +63.6
   vertical sum, +420.6, +357.5
   vertical round, +78.5, +97.7
   vertex out, +207.1, +181.3
   descriptor in, +180.1, +229.7
   result out, +136.9, +179.2

Pin access at the bank edges differs most. A stacked pair's channel takes
its 276 signal pins from one side, the two banks' 21.3 um pin edges one
above the other, and every wire to them leaves the channel at its south
end. The map shows a hot wedge along each lower bank's pin edge, where the
address and write buses of both banks turn south, and most of the first
overflow lies there. Two rows keep release 2.3's channel, 138 pins from
each side, and their map is cool at the pin edges and warm only in the
band between the rows, where the upper pairs' lanes sit and their row sums
pass. Both arrangements routed clean in six passes, with 12% fewer
violations in the first pass for the stacked pairs, which end with the
shorter wire (1.2% less). We took two rows for the third of the first
overflow and the slack of the paths into the banks: address, fill write
and macro gate enable kept 18 to 100 ps more. The stacked pairs' vertical
sum was better by 63 ps, a class with over 350 ps in both.

.. figure:: ../doc/pictures/lite_congestion.png

   Two rows, the open router's congestion map of the placed design.

.. figure:: ../doc/pictures/lite_congestion_stacked.png

   Stacked pairs, the same map.

``doc/pictures/lite_density.png`` is the placement density of two rows.

The queue's place
~~~~~~~~~~~~~~~~~

The first layout of two rows had the queue pair centred on the vertex
pins, as in release 2.3, which left a column of cells 5.7 um wide between
the queue and the west edge. The spare coverage by path failed there:
``u_apb_regs.bias_stored[3]`` lay 31.4 um from a spare flop and 33.0 um from
a buffer, 5 to 17 registers out of reach by kind. ``QUEUE_OFFSET=-6`` moves
the pair onto the west edge's keep-out, still over the vertex pins, and
D2 has it there.

D2: the layout
--------------

``make signoff-lite SIGNOFF_RECORD=--record`` on D2 (commit daa7b8a, whose
layout the record commit cfda4de keeps)::

    figures: ... die_area_um2=16532 core_area_um2=15376 cell_area_um2=7164.7 wire_length_um=3.1033e+05 power_mw=71.831 period_ns=0.833 setup_slack_ns=0.047776 hold_slack_ns=0.012262 ...
    SIGNOFF PASS dms-lite: 31 passed; not applicable: antenna, levels, record

The own checks passed 172 items with none failed, and ``make
lite-equivalence-final`` proved the final netlist equal to the RTL. The
faults check passed the five faults of the gated clocks, each failing the
bench, and the frozen check kept ports and pin order against release 2.4's
final DEF. The router left no violation, and the closing ECO found
+40.5 ps of setup and +6.7 ps of hold in its own timing before it
repaired hold to its margin of 14 ps.

.. csv-table:: D2 against C3 (release 2.3), sign-off's figures unless named
   :header: figure, "C3, 2.3", "D2, 2.5"

   die, "203.040 x 101.790 um, 20,667 um2", "180.090 x 91.800 um, 16,532 um2"
   core, "198.720 x 97.470 um, 19,369 um2", "175.770 x 87.480 um, 15,376 um2"
   macros, "6,180 um2", "3,358 um2"
   "utilization at the start (floorplan check)", 66.64% with the spares, 62.38% with the spares
   "utilization routed, cells and macros over the core", 72.5%, 69.0%
   "cells placed, taps aside", "49,603 (352 spares)", "46,192 (396 spares)"
   taps, "2,865", "2,803"
   cell area, "7,783 um2", "7,165 um2"
   "signal wire, M2 / M3 / M4 / M5 / M6 / M7 (mm)", "42.4 / 81.7 / 73.1 / 57.2 / 61.3 / 23.8", "43.9 / 76.5 / 66.8 / 51.7 / 49.0 / 22.4"
   signal wire and vias, "339.4 mm, 468,033", "310.3 mm, 432,531"
   "global route overflow by round (tracks, the flow's log)", "2,879, 47, 5, 0", "3,833, 72, 15, 4, 4, 2, 3"
   setup at SS (functional mode), +41.3 ps, +47.8 ps
   "hold at FF, functional and shift", "+12.7, +11.6 ps", "+12.5, +12.3 ps"
   "``clk`` insertion mean at SS, TT, FF", "252.9, 187.6, 151.2 ps", "262.0, 193.4, 155.0 ps"
   "macro leads at FF, both modes", 53.9 to 71.9 ps, 59.7 to 84.9 ps
   port register skew at SS, 10.6 ps, 8.6 ps
   "static IR drop, VDD and VSS", "1.01%, 0.98%", "1.55%, 1.45%, at the low queue macro"
   "power at TT on the level's workload", "74.21 mW (six resident patches)", "71.83 mW (three)"
   "power at TT on the derivative's workload", "72.36 mW (M1, release 2.4's layout)", "71.83 mW"
   SLVT share of cells, 14.5%, 10.7%
   "M6, M7 grid tracks", "15.5%, 13.0%", "16.4%, 13.1%"
   "spare reach, farthest register", "27.8 um by centre", "22.5 um by path round the keep-outs"
   bench cycles and resident latency, "11,991, 18", "10,864, 18"

``make lite-eco2-power`` ran sign-off's power check on release 2.4's final
layout (M1) with the derivative's bench, whose workload holds one round of
three resident patches: 72.36 mW over 9,122 ns (660.0 nJ), against 71.83 mW
over 9,061 ns (650.9 nJ) on D2. On one stimulus the derivative draws 0.7%
less, almost all of it in its registers and logic (9.46 against 9.95 mW),
since the macro estimates are the same (57.86 and 57.83 mW).

``make lite-path-classes`` on D2 with sign-off's parasitics gave a worst
functional path of +44.8 ps at SS. At FF it read +5.5 ps of hold on
``u_vert_filter.partial[130]`` to ``pair[2]``, through a full adder's sum
arc to which the flow's timer gives a delay of -6.1 ps. Sign-off's slack
check reads at least +12.5 ps of hold at FF in the functional mode; the
flow's timer is known to read some full-adder arcs lower
(:doc:`r4_path_classes`), and margins are judged on sign-off's figures.

Global route ended with three edges of overflow, which the router
resolved. The IR drop peaks at the low queue macro, next to the west edge,
at 1.55%, within the 2.5% limit; the cause of the rise over C3's 1.01% was
not traced.

R25: release 2.5
----------------

R25 took a clean clone of commit 042225c (tag ``v2.5``) with an empty
``build/`` and ran ``make signoff SIGNOFF_RECORD=--release`` as one command
on the build machine's 15 cores:

.. csv-table:: make signoff on a clean clone (R25)
   :header: level, sign-off with --release, own checks, landing checks

   ``dms``, "30 passed", 172, all passed
   ``dms-eco1``, "31 passed", 172, none
   ``dms-g12``, "31 passed, final netlist proved", 172, all passed
   ``dms-g12-lp``, "31 passed, final netlist proved", 172, all passed
   ``dms-g12-cr``, "32 passed, final netlist proved", 181, all passed
   ``dms-eco2``, "32 passed", 173, all passed
   ``dms-lite``, "32 passed, final netlist proved", 172, all passed

The layouts, views, spare lists and references took 11 minutes at two jobs.
The sign-offs ran two at a time with seven threads each, the load about 15,
and the landing checks on frozen RTL and the random starts of six levels,
600 of 600 runs each, followed; the whole command took 112 minutes and
passed. The final DEFs equal W7's, E2's, G2's, L4's, C3's, M1's and D2's
byte for byte. A first attempt on commit acd8269 stopped in its first phase
at release 2.0's ``3_place``: under ``make -j`` the flow's own make ran the
detailed placement and the copy of its result side by side. Commit b8c3979
has the flow's make run its goals in order (``-j 1``), and 042225c runs
each level's own steps in order and builds the shared equivalence
references in the first phase.

After it the seven bundles were built on the same clone, each with the
verdict PASS: ``make handoff-1.0``, ``handoff``, ``handoff-2.1``,
``handoff-2.2``, ``handoff-2.3``, ``handoff-2.4`` and ``handoff-2.5`` (59,
59, 59, 59, 60, 62 and 60 files).
