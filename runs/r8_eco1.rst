R8: ECO 1 on the routed database of release 1.0
===============================================

ECO 1 (``doc/eco1.rst``) makes the sticky ``STATUS`` flags clearable by a
write. Every run here starts from release 1.0's final database as make
rebuilds it, whose DEF sign-off's frozen check compares with the ECO's.

E1: the whole patched cones
---------------------------

The first run (``make eco1-final`` on the patched synthesis) took every gate
behind the 16 changed pins and the 19 added registers from the patched
netlist: 166 cone cells. It removed 37 cells of the old cones, placed the
new cells with the start cells locked, and routed the changed nets in two
rounds, in about 90 seconds. ``make eco1-equivalence`` proved its netlist
equal to the patched synthesis on the first try. Sign-off without the bench
checks (the bench patch was not yet written) passed 25 checks, with setup
+53.7 ps at SS and hold +10.9 ps at FF in both modes, and the frozen check
passed once the removed cells and added flops were listed.

The layout met every limit, but its views showed a cost to the top. The
clock-to-output of ``vtx_ready`` at SS was 78.3 ps later than in release
1.0. The synchronous reset of the flag registers comes from the core's reset
synchronizer, and the patched netlist's copy of that logic hung a NOR gate
on ``u_core_reset.stage2``, a weak DFFASRHQNx1, far from it::

  u_core_reset.stage2$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_SL)  fanout 2, 12.7 fF, slew 145.7 ps

The same flop drives the reset term of ``vtx_ready``, ``desc_ready`` and the
other ready outputs.

E2: the release's logic kept, taps on buffer trees
--------------------------------------------------

``eco/eco1/cones.py`` now compares the function of each net in the new
cones, gate by gate up to named registers and ports, with the nets of the
release's routed netlist, and takes a net from the layout where they match.
36 nets were kept, the core reset among them, and the cones shrank to 123
cells. After placement, each new input on a net that the release's repair had
split into a buffer tree moves to the net of that tree whose driver lies
nearest (38 inputs). E2 added 219 cells (123 of the cones, 19 flops, the
rest buffers and hold cells of the repair), removed 34, and resized 15.

.. list-table::
   :header-rows: 1

   * - figure
     - E1
     - E2
   * - cone cells, flops, nets kept
     - 166, 19, 0
     - 123, 19, 36
   * - cells added, removed, resized
     - 252, 37, 34
     - 219, 34, 15
   * - setup, SS (sign-off)
     - +53.7 ps
     - +52.0 ps
   * - hold, FF, both modes (sign-off)
     - +10.9 ps
     - +10.9 ps
   * - largest change of an output arc in the views, from release 1.0
     - +78.3 ps (``vtx_ready``, late, SS)
     - +5.5 ps (``res_valid``, early, SS)
   * - cell area
     - 7,562.5 um2
     - 7,560.9 um2

The whole sign-off run of E2 (``make signoff-eco1`` on commit 334ccd6)
passed 30 checks, with the bench of ``eco/eco1/tb.patch`` at 16 of 16,
coverage of 100% of lines and 99.8% of branches, 29 of 30 mutants caught,
and the goals at 6 of 6. It failed only ``record``, since
``runs/signoff.csv`` had no row for ``dms-eco1``. The own checks passed 133
items and failed the floorplan check's scan coverage, which took the ECO's
synchronizer for a flop left out of scan: the check now gets the ECO's list
of synchronizers (``CHECK_SCAN_EXCLUDE``).

Two findings of that run were followed up:

* Mutant 103 of the control logic survived: the load of the status bus
  held at 1, so that the bus changes while it crosses. The bench now checks
  the least age of a snapshot that the interface states.
* Mutant 15, the corner-level clamp bit that release 1.0's sign-off also
  listed, survived as before. Its code is the release's, and
  ``make proof-corner-clamp`` proves it equal at the ports.

With the floorplan check given the ECO's synchronizers, ``make signoff-eco1
SIGNOFF_RECORD=--record`` on commit 5a2a541 (the same layout) gave
``SIGNOFF PASS dms-eco1: 30 passed`` and wrote the 19 main figures of
``dms-eco1`` to ``runs/signoff.csv``. The own checks passed all 134 items.

``make views-compare-1.1`` wrote E2's views again on the parasitics of that
sign-off run and compared the port arcs. The views on the flow's extraction
differ by at most 7.8 ps (the early clock-to-output of ``fill_rsp_ready`` at
SS, 3.3 ps at FF), against 8.0 ps for release 1.0. Excerpt of
``build/views_compare_1.1/comparison.txt``::

  SS arcs
    arc                      worst pin                  flow  sign-off    diff   largest diff
    setup constraint         apb_psel                  67.50     64.00   +3.50   +3.84 at fill_req_ready
    hold constraint          apb_pwrite               161.66    161.30   +0.36   +2.14 at desc_last
    clock to output, late    vtx_ready                478.88    473.48   +5.40   +5.40 at vtx_ready
    clock to output, early   apb_pslverr              335.59    334.59   +1.00   +7.75 at fill_rsp_ready

