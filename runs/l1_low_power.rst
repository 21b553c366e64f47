L0 to L5: the low-power grade
=============================

Runs L0 to L4 took the 1.2 GHz grade from 91.24 mW to 73.93 mW on the
workload at TT, against the bound of 76.0 mW in
``signoff/dms_g12_lp.limits.toml``. L0 measured release 2.1, L1 to L3 put
a clock gate on each macro clock pin and found its clock tree, and L4 added
the footprint's banks. L5 is the release run of 2.2. L4 is its layout, signed off with
``signoff run signoff/dms_g12_lp.toml --record`` on commit 4e1c5e1 (RTL and
settings as 750bca4), whose figures stand in ``runs/signoff.csv`` under
``dms-g12-lp``.

L0: where the power goes
------------------------

L0 is the grade rebuilt on this machine (its DEF equals that of run G2) and
``signoff run signoff/dms_g12.toml --only power``: 91.24 mW, as in G4.
``scripts/power_split.py`` split it by group from sign-off's
``power/instances.tsv``, and ``make g12-duty`` counted each macro port's
accesses from a dump of the workload run in Verilator, at the bench's seed 1
(12,047 cycles, against 11,991 in sign-off's own run of the netlist).

.. csv-table:: Power at TT by group (mW)
   :header: group, "L0, release 2.1", "L3, gates", "L4, gates and footprint banks"

   macro clock pins, 38.83, 22.60, 21.16
   macro IR figures, 36.60, 36.60, 36.60
   macro leakage, 1.29, 1.29, 1.29
   macro outputs, 0.15, 0.16, 0.14
   clock tree buffers, 3.82, 3.97, 3.96
   clock gates (register and macro), 0.61, 0.76, 0.70
   registers, 4.73, 4.76, 4.76
   combinational cells, 5.21, 5.21, 5.32
   total, 91.24, 75.35, 73.93

.. csv-table:: Each macro port's accesses in the workload (make g12-duty, make g12lp-duty)
   :header: port, "accesses, 2.1", "clock-pin edges, 2.1", "accesses and edges, L4", "clock pins, L4 (sign-off, mW)"

   bank 0 (even banks alike), "7,679 (63.7%)", "12,047", "6,944 (57.6%)", 1.91
   bank 1 (odd banks alike), "7,679 (63.7%)", "12,047", "7,038 (58.4%)", 1.90
   queue write ports (each macro), "5,399 (44.8%)", "12,047", "5,399 (44.8%)", "1.47 each"
   queue read ports (each macro), "5,399 (44.8%)", "12,047", "5,399 (44.8%)", "1.47 each"

In 2.1 every clock pin sees all 12,047 edges. In L4 each pin sees exactly
its accesses (``make g12lp-duty`` fails otherwise), and the footprint banks
take 735 reads from each even bank and 641 from each odd one, 1,376 x 4 in
all. A vertex that found the queue empty, the case of the plan's queue
bypass, came in 20 of 5,399 writes, so that means was not built.

L1 to L3: the macro clock gates and their tree
----------------------------------------------

With the gates in place and the hooks of release 2.1 extended to take the
gates' clock pins off the tree (``flow/cts.tcl``, ``flow/post_cts.tcl``),
L1 tried the earliest taps within 120 um of each gate, through a BUFx16f
beside the gate. The flow's own report (``4_macro_clocks.txt``, mean of the
pin registers at FF, estimated wires) read:

.. csv-table:: Lead of the macros over their pin registers at FF after the clock tree (ps)
   :header: run, tree, banks, queue

   L1, "gates on taps within 120 um, buffer beside the gate", -25.2 to +19.8, +19.4 to +19.7
   L2, "root net for every gate, buffer beside the root, 2 root buffers", +31.7 to +50.3, +65.0 to +67.6
   L3, "the same, 3 root buffers", +42.9 to +61.3, +76.5 to +78.3
   L4, "as L3, footprint banks", +53.6 to +73.6, +84.8 to +88.2

Even the root net, 31 ps after the port at FF, gave 4 to 20 ps: the gate
(about 25 ps into the 25 fF pin), the buffer and up to 170 um of wire from
the root to the corner banks take about as long as the register tree's own
depth. Since every register sits below the root, buffers between the root
net and the rest of the tree delay them all alike, and the gates, hung on
the root net ahead of those buffers, gain their delay as lead. Two buffers
left the corner banks at the bar in the estimate, so the level has three.
With the buffer of each gate beside the root, it drives the long wire
itself. L3 routed with 789 hold buffers in the closing ECO (G2: 687) and
signed off power at 75.35 mW, setup +26.6 ps and hold +10.8 ps
(``--only power,slack,electrical,clocks``).

L4: banks the footprint needs
-----------------------------

L3 left 0.65 mW of margin, so L4 reads only the banks of the words that a
footprint covers (``rd_bank_valid`` of ``dms_addr_gen``). Of the 5,399
vertex reads, 1,376 footprints lie in one word and leave four banks idle,
which saved 1.42 mW, close to the 1.47 mW derived. Synthesis gave 37,380
cells (G4: 36,630) with 9,021 flops, the eight new read-valid flops
included, and 442 clock gates. The floorplan check read 52.35% at the start
(ceiling 55%).

``signoff run signoff/dms_g12_lp.toml --record`` (17 min) ended as::

    figures: ... power_mw=73.932 period_ns=0.833 setup_slack_ns=0.028552 hold_slack_ns=0.012057 ...
    SIGNOFF PASS dms-g12-lp: 30 passed; not applicable: antenna, levels, faults, record

.. csv-table:: L4 against release 2.1 (G4)
   :header: figure, "2.1, G4", "2.2, L4"

   power at TT on the workload, 91.24 mW, 73.93 mW
   setup at SS (functional mode), +43.5 ps, +28.6 ps
   hold at FF (functional and shift), "+12.2, +12.2 ps", "+12.1, +18.0 ps"
   static IR drop (VDD and VSS), "1.64%, 1.60%", "1.00%, 0.97%"
   "``clk`` insertion, mean at SS and FF", "240.2, 140.6 ps", "286.6, 171.9 ps"
   port register skew at SS, 8.0 ps, 5.2 ps
   cell area (placed and routed), "7,613 um2", "7,709 um2"
   signal wire, 334 mm, 338 mm
   bench cycles and resident latency, "11,991, 18", "11,991, 18"

The worst setup path is the maximum delay from ``scan_in[15]`` to the SI
pin of a ``pclk`` register, whose input delay counts from the register
tree's mean arrival, now later by the root buffers. It held +43.5 ps in
2.1.

Macro leads
~~~~~~~~~~~

``make check-clock-skew`` with the level's settings and a bar of 32 ps, on
the routed layout with its own extraction, earliest pin register against
the macro pin:

.. csv-table:: Macro leads of L4 (ps), the same in both modes
   :header: pins, FF, SS

   banks 0 to 7, 77.0 to 91.1, 133.9 to 149.1
   queue write clocks, 99.1 and 102.6, 157.5 and 159.3
   queue read clocks, 102.3 and 102.7, 159.9 and 160.6

The check reads no TT corner. The flow has the slow and fast corners only,
and a lead at TT lies between the two.

Path classes
~~~~~~~~~~~~

``make g12lp-path-classes`` on L4 with sign-off's parasitics, worst path of
each class in the functional mode (the router's timer, which reads some
slacks a few ps off sign-off's). The macro gates' enables, a class of their
own, have ample room: their worst setup path runs from
``u_tile_loader.wr_parity`` to bank 1's gate, and their worst hold path from
``u_addr_gen.rd_bank_valid[7]`` to bank 7's.

.. csv-table:: Worst slack of each class, L4, functional mode (ps)
   :header: class, "setup, SS", "hold, FF"

   macro_gate_enable, +186.3, +164.5
   bank_read, +529.8, +102.7
   fill_to_banks, +365.7, +52.0
   queue_read, +350.3, +81.7
   edge_canonicalizer, +55.2, +14.0
   weight_generator, +58.8, +14.4
   address_generator, +75.5, +15.6
   lane_products, +80.4, +37.7
   vertical_products, +66.8, +53.1
   vertical_sum, +356.9, +10.2
   vertical_round, +80.5, +18.7
   vertex_in, +139.4, +14.6
   vertex_out, +233.0, +41.6
   descriptor_in, +103.3, +14.1
   descriptor_out, +204.6, +56.1
   fill_request_in, +81.9, +15.3
   fill_request_out, +75.7, +27.7
   fill_response_in, +90.7, +13.2
   fill_response_out, +104.7, +54.5
   result_in, +110.1, +23.8
   result_in_lost, +154.2, +39.8
   result_out, +123.7, +45.3
   apb_in, "+2,093.3", +14.2
   apb_out, "+2,312.0", +35.5
   control_in, +29.0, +14.7
   scan_chain, +29.0, +12.1
   crossing_to_pclk, +603.0, not timed
   crossing_to_clk, +625.3, not timed
   reset_clear, +694.9, not timed
   reset_release, +101.2, +46.5

The target itself fails on the release's class ``lane_sum``, which runs
from ``u_row_lane.partial*`` to ``u_row_lane.row*``. The grade's retiming
put the ``upper`` registers between them, so no such path is left. The
grade's RTL has the same registers, so ``make g12-path-classes`` should fail
the same way; that was read from the RTL, not run here.

Own checks and equivalence
~~~~~~~~~~~~~~~~~~~~~~~~~~

The own checks with the level's settings passed 172 items with none failed,
the lead bar's self-test on the grade's layout included, and
``make g12lp-equivalence-final`` proved the final netlist equal to the RTL
(eqcheck exit 0, macros compared at their pins). ``make handoff-2.2`` built
the bundle with the verdict PASS in its ``MANIFEST``.

L5: release 2.2 from a clean clone
----------------------------------

L5 is a clean clone of commit 9c416d7 (tag ``v2.2``) with an empty
``build/``. ``make signoff`` took 78.8 minutes and ended with exit 0::

    SIGNOFF PASS dms: 30 passed; not applicable: frozen, antenna, levels, faults
    landing checks of release 1.0: all passed
    SIGNOFF PASS dms-eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS dms-g12: 31 passed; not applicable: antenna, levels, faults
    equivalence of the grade's final netlist: proved
    landing checks of the grade: all passed
    SIGNOFF PASS dms-g12-lp: 31 passed; not applicable: antenna, levels, faults
    equivalence of the low-power grade's final netlist: proved
    dms: bench-random: 600 of 600 runs passed
    dms-eco1: bench-random: 600 of 600 runs passed
    dms-g12: bench-random: 600 of 600 runs passed
    dms-g12-lp: bench-random: 600 of 600 runs passed

The own checks passed 172 items on each of the four layouts, with none
failed. The record checks compared each level with ``runs/signoff.csv``,
G4's rows for the first three and L4's for the low-power grade, and every
figure of L4 came out the same (73.932 mW, +28.6 ps, +12.1 ps). The DEFs
are byte for byte those of W7 (``13204d74``), E2 (``71a6f0e6``), G2
(``e7504f1c``) and L4 (``e19d1158``). ``make handoff-1.0``, ``make
handoff``, ``make handoff-2.1`` and ``make handoff-2.2`` each built 60
files, the ``MANIFEST`` included, with the verdict PASS. Sign-off's 198
command lines of ``dms-g12-lp`` that give the bench a period all give
``+period_ns=0.833``.

On the same build, ``signoff run --release`` for each configuration, into
folders of its own, gave::

    SIGNOFF PASS dms: 30 passed; not applicable: frozen, antenna, levels, faults      (727 s)
    SIGNOFF PASS dms-eco1: 31 passed; not applicable: antenna, levels, faults         (928 s)
    SIGNOFF PASS dms-g12: 31 passed; not applicable: antenna, levels, faults          (901 s)
    SIGNOFF PASS dms-g12-lp: 31 passed; not applicable: antenna, levels, faults       (927 s)

CI (``bash .ci/run`` with an empty ``HOME``) on a clean clone of 9c416d7 ran
29 steps in 17.7 minutes and failed one: the own checks' self-tests read
release 1.0's placed design, which the CI step that moved to ``make
signoff`` had built. Commit b279fed puts ``make place`` back into CI, and
``make place`` with ``make -k own-checks-selftest`` then passed on the same
clone in 22 seconds, and CI of a clean clone of b279fed passed all 30 steps
in 16.9 minutes. The fix changes CI alone, so the tag stays on 9c416d7.
CI of 1c079e3, before the released levels' landing steps left it, took 23.3
minutes for 38 steps.

Open
----

* The lead at TT is not measured.
* ``make g12lp-path-classes`` fails on the class ``lane_sum``, whose path
  the grade's retiming removed.
* The macros' power is what their Liberty and the specification's IR
  figures say. Their Liberty charges 1.345 pJ on each clock edge and
  0.013 pJ on each input toggle, with no energy for a read or a write as
  such, so the gates' saving is the clock pins' share alone, and a real
  macro's access energy is not in any figure.
