Procyon-DMS integration
=======================

Procyon-DMS is a hard block, one in each graphics cluster, beside the
tessellator. It is closed flat in ASAP7 on a seven-layer stack, as a
rectangle of about 2:1 with all wide interfaces on its long south edge. This
note gives what the chip top, the tessellator and the fill responder must
provide. The fields and the behaviour at the ports are in :doc:`interface`,
and the design is in :doc:`specification`.

Ports and budgets
-----------------

The budgets are the time that the top may take outside the block, in the
functional mode. The ready signal of a channel has the budget of its data, and
the minimum delay is 0 at every port.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - peer
     - input
     - output
   * - vertices
     - ``vtx_valid``, ``vtx_ready``, ``vtx_data[127:0]``
     - tessellator
     - 380 ps
     - 380 ps
   * - descriptors
     - ``desc_valid``, ``desc_ready``, ``desc_last``, ``desc_data[127:0]``
     - tessellator
     - 380 ps
     - 380 ps
   * - fill requests
     - ``fill_req_valid``, ``fill_req_ready``, ``fill_req_data[47:0]``
     - fill responder
     - 480 ps
     - 480 ps
   * - fill responses
     - ``fill_rsp_valid``, ``fill_rsp_ready``, ``fill_rsp_data[255:0]``
     - fill responder
     - 480 ps
     - 480 ps
   * - results
     - ``res_valid``, ``res_ready``, ``res_data[63:0]``
     - domain shader
     - 430 ps
     - 430 ps
   * - APB
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``,
       ``apb_pslverr``
     - APB requester
     - 2.5 ns
     - 2.5 ns
   * - other ports
     - ``rst_n``, ``presetn``, ``test_mode``, ``scan_en``, ``scan_in[15:0]``,
       ``scan_out[15:0]``
     - chip control and test
     - 380 ps
     - 430 ps

In scan shift every port has 4.0 ns at a 10 ns period. The block's ready
outputs never depend on its valid inputs in the same cycle.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - pin
   * - ``clk``
     - 0.952 ns (1.05 GHz), 10 ns in scan shift
     - south edge, between ``desc_`` and ``fill_req_``
   * - ``pclk``
     - 5.0 ns (200 MHz), 10 ns in scan shift
     - west edge

``pclk`` is asynchronous to ``clk`` and needs no phase relation to it. The
block's port registers are balanced to the mean arrival of its clock tree, so
the top balances its ``clk`` to the one insertion delay given in the block's
timing views.

The port budgets count from that mean arrival at the block's registers. The
table gives it at each corner, from the clock's ideal edge ahead of the SDC's
``BUFx4`` driver on the pin, with the early and late arrival of the register
nearest the mean, from which the constraints below count. Both modes give
the same figures. They come from W7's routed layout and W7's sign-off
parasitics, resolved by ``make handoff-constraints``. Sign-off's own W7 run,
which leaves out the macros' ten clock pins, reads 220.8, 163.7 and 131.7 ps
for ``clk``.

.. list-table:: Clock insertion delay (ps, W7)
   :header-rows: 1

   * - corner
     - ``clk`` mean
     - ``clk`` early, late
     - ``pclk`` mean
     - ``pclk`` early, late
   * - SS
     - 220.7
     - 204.2, 237.1
     - 233.8
     - 218.1, 249.4
   * - TT
     - 163.6
     - 150.1, 177.2
     - 171.0
     - 159.3, 182.7
   * - FF
     - 131.7
     - 121.0, 142.3
     - 134.5
     - 125.8, 143.1

The means are taken over 8,692 clock pins of ``clk``, the ten macros' among
them, and 84 of ``pclk``. At SS the registers of ``clk`` lie between 212.8
and 241.4 ps, and those of ``pclk`` between 230.5 and 236.6 ps (W6, whose
clock trees W7 keeps unchanged).

Constraints for integration
---------------------------

The project's SDC takes its port budgets from sign-off's procedure
``at_mean_arrival``, which a top does not have. ``make
handoff-constraints`` writes them as plain delays into
``build/handoff/constraints/``, with one SDC for each mode and corner
(``dms_func_ss.sdc`` to ``dms_shift_ff.sdc``) and the insertion delays in
``insertion.csv``. Each corner's run reads the routed layout with sign-off's
parasitics of its corner (``SIGNOFF_PARASITICS``, by default those of the last
``make signoff``), times the tree in the mode's clocks, case analysis,
drivers and derates, and finds the register nearest the mean arrival, as the
procedure does. Each file states these figures in its header.

We write a file for each corner because the insertion delay moves by 89 ps
between SS and FF, ten times the hold margin, so that one set of numbers
would serve one corner only. A top's analysis reads each corner's file with
that corner's libraries and parasitics. The budgets become:

.. list-table::
   :header-rows: 1

   * - delay
     - resolved value
   * - input, ``-max``
     - budget plus the reference register's late arrival
   * - input, ``-min``
     - budget plus its early arrival
   * - output, ``-max``
     - budget less its early arrival
   * - output, ``-min``
     - budget less its late arrival

Everything else (clocks, uncertainty, derates, case analysis, drivers, loads
and exceptions) is the project's SDC unchanged.

The target then times the layout with each resolved file and with the
project's SDC, port by port, and fails where a port's setup or hold slack
differs by more than 0.5 ps. On W7 none of the 752 timed ports differed by
more than that in either mode at any corner, after one difference that plain
delays can't carry. With the reference pin that ``at_mean_arrival`` sets, the
timer credits an output path with the clock path that its register shares
with the reference register (clock reconvergence pessimism removal), up to
31.3 ps at SS on
``apb_prdata[10]``, whose register is the reference itself. The top has no
such credit to give, because its capturing register is not clocked through
the block's tree, so the resolved files leave it out and read the outputs'
slack lower by it. Inputs get no credit and agree as timed.

.. list-table:: Worst port slack, functional mode (ps, W7, make handoff-constraints)
   :header-rows: 1

   * - corner
     - input setup
     - input hold
     - output setup, project / resolved
     - output hold, project / resolved
   * - SS
     - 154.5
     - 21.2
     - 151.4 / 144.2
     - 70.0 / 53.4
   * - TT
     - 236.5
     - 13.9
     - 242.1 / 232.1
     - 44.6 / 34.0
   * - FF
     - 282.1
     - 10.6
     - 287.9 / 280.0
     - 32.7 / 23.1

These are the router's figures. The worst input hold is ``fill_rsp_data[33]``
at SS and TT and ``scan_in[2]`` at FF, and the worst output hold
``apb_prdata[31]``. ``make handoff-constraints-selftest`` raises
the fill inputs' minimum delay in the FF file by 1 ps and passes only where
the comparison then fails on the hold of those 258 inputs alone, as it did.

Hold margin at the top
----------------------

W7 meets hold at FF by 10.8 ps, worst over both modes, from ``scan_in[2]``
to ``u_vertex_queue.skid[93]``, and the fill inputs by 15.0 ps at TT and
19.0 ps at SS (``fill_rsp_data[33]``). The ECO repairs hold under 12 ps in
the router for this reason (``runs/r6_hold_margin_12.rst``). Hold inside a
block reads about 4 to 6 ps worse in flat timing at a top than alone, which
we take as an allowance and have not measured on this block. That leaves
4.8 to 6.8 ps at FF. The top should therefore time the block
flat at FF in both modes and repair hold under its own margin there. The
minimum input delay of 0 assumes that the top's launching registers are
clocked no earlier than the insertion delay above.

Resets and their ordering
-------------------------

Each reset is asserted asynchronously and released through the block's own
synchronizer, so the top needs no synchronizer of its own. The registers reset
on clock edges, so each clock must run for some cycles while its reset is low.

* At power-up both resets are asserted together and held, with both clocks
  running, for at least four ``pclk`` edges and at least 20 ``clk`` edges
  during which both are asserted (about 20 ns). A cluster that holds both
  resets until its clocks are stable and then counts 4 ``pclk`` cycles
  keeps this order. The builds tagged before release 2.6 need it against
  their erratum (below).
* ``presetn`` may be asserted alone in mid-traffic. The core keeps running
  with its bias, and the APB reset makes no request of its own
  (:doc:`interface`, Resets).
* After that hold, and at any later reset, ``rst_n`` and ``presetn`` may be
  asserted and released in either order.
* After a core reset the block accepts vertices at once, but holds
  ``desc_ready`` low until the APB side has sent the stored LOD bias. This
  needs ``pclk`` running and ``presetn`` released.
* The fill responder resets its side of the fill channel with ``rst_n``. It
  then owes no response, and must send none for requests made before the
  reset.
* Vertices left over from before a core reset return with ``no_slot`` set.
  The tessellator should resume at a patch boundary, with the descriptor
  before its vertices.
* After a reset of the APB side alone the core keeps its bias, which
  ``STATUS.bias`` shows, while ``LOD_BIAS`` reads its reset value. Software
  writes ``LOD_BIAS`` again before the next stream.
* In ``test_mode`` the synchronizers pass their reset pins straight through.

What the tessellator guarantees
-------------------------------

* Valid never waits for ready, and once raised it is held with stable data
  until the transfer.
* Both beats of a descriptor are accepted before the first vertex of its
  patch, and a patch's vertices follow in patch order, with ``last`` on the
  last one.
* Eight consecutive patches have distinct tags.
* A culled patch, with an edge factor of 0, sends no vertices.
* ``first`` is set on the first patch of each stream. A bias written by
  software is applied at the next such patch (:doc:`interface`, LOD bias).
* A patch is well formed. Its factors are 1 to 64, its edge and corner levels
  lie within L and L+1, its origin is a multiple of 8 * 2^L, and its corners
  lie 3 to 29 texels inside the window at L. A patch that breaks these rules
  returns its results with ``malformed`` set.
* Two patches that share an edge give it the same two corner coordinates,
  the same factor and endpoint order bits that name the same first endpoint.
  Patches that share a corner give it the same ``corner_level``. They name the
  same map and belong to the same stream.

These last two rules make shared edges bit-identical, between clusters too
when they sample one map with one bias.

What the fill responder guarantees
----------------------------------

* It returns exactly one response for each request, in request order.
* A response carries the block's four rows as :doc:`interface` (Fill channel)
  lays them out.
* It clamps texel coordinates to the map's edge at the block's level, so a
  block across or beyond the edge is still one response.
* The block keeps at most 16 requests outstanding (32 on releases 1.0 to
  2.3), so the responder needs room for no more. A slot needs 80 responses,
  and its fill time is given in :doc:`interface` (Fill channel).
* It resets its side with ``rst_n``, as above.

A response that the responder does not owe is dropped and sets
``STATUS.orphan_fill`` (:doc:`interface`, Fill channel).

Results and software
--------------------

Results leave in vertex acceptance order, one for each accepted vertex.
``res_ready`` may be held low for any time. Issue then stops once the 24
result credits are in use, and the vertex queue fills behind it. With
``res_ready`` held low the block accepts 157 vertices (93 on the derivative)
before ``vtx_ready`` falls. The limit of 20 cycles from acceptance to
``res_valid`` holds for a resident slot with ``res_ready`` high.

The wait states of APB reads and writes and the age of a ``STATUS`` read are
given in :doc:`interface` (APB registers).

Test
----

``test_mode`` and ``scan_en`` are low in the functional mode, and
``scan_out`` is then low. The block has sixteen scan chains, stitched by
location, with ``scan_in[n]`` and ``scan_out[n]`` as chain n. Chains 0 to 14
hold ``clk`` flops and chain 15 the ``pclk`` flops. In scan shift both clocks
run at 10 ns. The clock gates open on ``scan_en``.

Physical
--------

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layers
   * - ``vtx_``, ``desc_``, ``clk`` and ``rst_n``, ``fill_req_``,
       ``fill_rsp_``, ``res_``, from west to east
     - south
     - M3, M5
   * - ``pclk``, ``presetn``, ``apb_``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - west
     - M4
   * - ``VDD``, ``VSS``
     - over the block
     - M7

The south order follows the cluster bus, so the top's buses reach the block
without crossing. The exact pin order is in :doc:`specification` (Pin plan),
and :doc:`pin_order` gives each pin's edge, layer and position as the routed
layout places them. That table is generated from the routed DEF by
``scripts/pin_table.py``, which fails where the DEF departs from the pin order
or the Pin plan. ``make handoff-pins`` writes it into ``build/handoff/`` and
fails where the committed copy differs.

The block uses M1 to M7 throughout, and its GDS holds no shape above M7. M8
and M9 are not in the stack, so the top plans no routing over the block. The
supply pins are the block's M7 straps, and the top joins them on M7.

The specification's static IR limit, 2.5% of the supply on each rail, holds
from the cluster's supply to the block's cells, and the block's grid and the
cluster grid share it. Sign-off feeds the block at its M7 strap pins, so its
figure is the block's own share. The cluster grid may take the rest at those
pins, with the block drawing its load.

.. list-table:: Static IR drop at 0.70 V (W7)
   :header-rows: 1

   * - rail
     - limit
     - block grid, measured
     - cluster grid, left (derived)
   * - VDD
     - 2.5% (17.5 mV)
     - 1.44% (10.1 mV)
     - 1.06% (7.4 mV)
   * - VSS
     - 2.5% (17.5 mV)
     - 1.40% (9.8 mV)
     - 1.10% (7.7 mV)

The block drew 80.0 mW at TT on the bench workload (W7), about 114 mA
(derived). Sign-off's analysis gave each bank 6.48 to 6.49 mW and each
register file 7.79 to 7.80 mW, 67.5 mW in all, above the specification's
floor of 3.5 mW a bank and 2.0 mW a register file.

SRAM views
----------

The block holds eight ``fakeram_256x64`` banks and two
``fakeregfile_128x64`` register files. Their only Liberty view is typical,
and it is used at every corner, with a 10% derate on the macros' own delays in
place of the 5% of the cells. So the following rest on estimates at SS and
FF, in sign-off as in the block's timing views for the top:

* the macros' own arcs (clock to read data, setup and hold at their pins), and
  the paths into and out of them
* the banks' clock lead over their pin registers, which relies on the banks'
  hold times
* the macros' power, taken as above, and the drop near the bank row

In W6 the least slack at a macro's input pin was 246.0 ps of setup at SS
(bank 0's ``ce_in``, from ``u_tile_loader.wr_valid``) and 14.7 ps of hold at
FF (bank 2's ``wd_in[46]``, from ``u_tile_loader.wr_data[110]``). Slow and fast views of
the macros would replace the estimates, and the block would then be timed
again.

Seven-layer technology
----------------------

``flow/tech/asap7_m7.tcl`` derives the seven-layer technology from the
installed kit, and the top uses the same one. It copies the kit and removes
V7, M8, V8, M9, V9 and Pad from the files that the flow and KLayout read.
Run on a copy under ``build/`` from the kit in ``$FLOW_HOME``, it removed
exactly these (the counts of ``derived.txt``, equal to those of the layout's
own platform):

.. list-table::
   :header-rows: 1

   * - file
     - removed
   * - ``lef/asap7_tech_1x_201209.lef``
     - 12 blocks: the layers V7, M8, V8, M9, V9 and Pad, the vias VIA78,
       VIA89 and VIA9Pad, and the via rules M8_M7, M9_M8 and Pad_M9
   * - ``setRC.tcl``
     - 2 lines, the via resistance of V7 and V8
   * - ``rcx_patterns.rules``
     - 202 of 368 sections: all those of metals 8, 9 and 10 (39, 33 and 24),
       the 24 of M7 against a layer above it and its OVERUNDER section, and
       81 of M1 to M6 against metals 8 to 10. ``LayerCount`` becomes 7, and
       M7 keeps empty UNDER and DIAGUNDER tables, as the kit's top metal does.
   * - ``openRoad/make_tracks.tcl``
     - 3 lines, the tracks of M8, M9 and Pad
   * - ``KLayout/asap7.lyt``
     - 17 entries: the LEF/DEF layer map of M8 and M9 (each with its label
       and pin layers), V7, V8 and V9, the connections M7-V7-M8, M8-V8-M9 and
       M9-V9-Pad, and the symbols of V7, M8, V8, M9 and V9
   * - ``KLayout/asap7.lyp``
     - 19 of 108 layer property blocks, those naming a removed layer
   * - ``openlane/config.tcl``
     - 5 entries, the via resistance of V7, V8 and V9 and the layer RC of M8
       and M9

The DRC deck and the GDS files stay as the kit ships them. To run it, give
the kit and a new folder outside it::

  tclsh flow/tech/asap7_m7.tcl $FLOW_HOME/platforms/asap7 OUT
  make tech-check TECH_CHECK_DIR=OUT

The script builds the copy in ``OUT.partial``, exits 1 where an edited file
still names a removed layer, and only then renames it to ``OUT``, with the
counts in ``OUT/derived.txt``. It refuses a folder inside the kit.
``make tech`` does the same into ``build/platform/asap7_m7``, and
``tech-check`` passes only where no removed layer is left in the edited
files. The copy on ``build/`` passed it.

Hand-off views
--------------

``make handoff`` collects the views into ``build/handoff`` from the
signed-off routed database (the ECO variant's ``6_final``) and the sign-off
run in ``build/signoff/dms``. Its ``MANIFEST`` gives each file's checksum,
whether it was built or copied from sign-off, the commit with a dirty flag,
and the sign-off verdict. The bundle is refused when an item is missing, when
the verdict is not PASS, or when its GDS is not the one that sign-off read.

.. list-table:: Views
   :header-rows: 1

   * - view
     - in ``build/handoff``
     - made by
     - contents
   * - abstract
     - ``dms.lef``, committed as ``views/dms.lef``
     - ``make views`` (``flow/views.tcl``)
     - outline, signal pins on M3 to M5, ``VDD`` and ``VSS`` pins on the M7
       straps, obstructions on M1 to M7
   * - timing
     - ``lib/dms_ss.lib``, ``lib/dms_tt.lib``, ``lib/dms_ff.lib``,
       committed in ``views/``
     - ``make views``, one session for each corner
     - functional mode at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C), from constraints without driving cells, with the
       clock's insertion delay; timed on the flow's extraction, see
       ``runs/r5_handoff.rst`` for the difference from sign-off's
   * - layout
     - ``dms.gds``
     - the flow's GDS step, checked by ``scripts/check_gds_layers.py``
       (``reports/layout/gds_layers.txt``)
     - the routed block with no shape above M7; the kit has no layout for
       the SRAM macros, so they stand as empty cells of their names
   * - netlist
     - ``dms.v``
     - the flow's final stage
     - final gate-level Verilog with the scan chains stitched
   * - scan
     - ``scan_chains.txt``
     - scan stitching after global placement
     - the sixteen chains, each flop with its chain and position
   * - parasitics
     - ``spef/dms_ss.spef``, ``spef/dms_tt.spef``, ``spef/dms_ff.spef``
     - copied from the sign-off run
     - the SPEF that sign-off timed at each corner; one set of RC rules
       serves all three, so the files are equal
   * - reports
     - ``reports/timing``, ``reports/grid``, ``reports/ir``
     - copied from the sign-off run; the strap list by
       ``scripts/grid_report.tcl`` from the routed database
     - worst paths and summary for each mode and corner, supply straps and
       via arrays, IR drop for each rail with the macro powers used
   * - constraints
     - ``constraints/dms_func_ss.sdc`` to ``constraints/dms_shift_ff.sdc``,
       ``constraints/insertion.csv``, ``constraints/port_slacks.txt``
     - ``make handoff-constraints`` (``scripts/integration_sdc.tcl``)
     - the SDC of each mode and corner with the port budgets as plain
       delays, the clock insertion delays, and the port-by-port comparison
       with the project's SDC (Constraints for integration, above)
   * - pin table
     - ``pin_order.rst``, committed as ``doc/pin_order.rst``
     - ``make handoff-pins`` (``scripts/pin_table.py``)
     - each pin's edge, layer, position and interface in the cluster bus
       order, checked against the Pin plan
   * - technology
     - not in the bundle
     - ``flow/tech/asap7_m7.tcl`` at build time
     - the seven-layer technology, derived from the installed kit, which
       the top uses as well
   * - simulation
     - not in the bundle
     - none, kept in the repository
     - the RTL in ``rtl/`` and our macro models in ``tb/models/``

Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1 (:doc:`eco1`): a write to ``STATUS``
clears the sticky flags of bits 5:2 whose write bits are 1. For the top:

* Nothing changes at the pins. Ports, pin shapes, pin order and outline are
  those of release 1.0, which sign-off's frozen check of ``dms-eco1`` holds,
  and ``doc/pin_order.rst`` serves both releases. So do the port budgets,
  the clocks, the grid and the test interface.
* Software sees the new ``STATUS`` write and its wait states. ``lost`` and
  ``no_slot`` are now set when the result that carries them transfers, not
  when the vertex issues (:doc:`interface`, Clearing the status flags).
* Scan keeps sixteen chains of the same clocks. Chains 4, 5, 6 and 15 are
  longer by 2, 1, 6 and 8 flops (run E2), and the hand-off's ``scan_chains.txt``
  gives the new order.
* The views are written as for release 1.0, from the ECO's layout, and are
  committed in ``views/eco1/``. ``make views-diff-1.1`` gives the largest
  change of each kind of arc. On the views of run E2 no output arc moved by
  more than 5.5 ps (``res_valid``, 5.4 ps later at SS). The APB inputs'
  constraints moved most, since ``apb_psel``, ``apb_penable`` and
  ``apb_pwrite`` now feed the longer start logic of a transfer: the setup
  constraint of ``apb_penable`` at SS rose from -8.8 to 57.6 ps and its hold
  constraint fell from 173.1 to 92.5 ps, both far inside the APB budget of
  2.5 ns.
* ``make handoff`` builds the 1.1 bundle in ``build/handoff_1.1`` from the
  ECO's layout and the sign-off run in ``build/signoff/dms-eco1``, and
  ``make handoff-1.0`` the release's in ``build/handoff``. The simulation
  model of 1.1 is the patched RTL that ``make eco1-sources`` writes into
  ``build/eco1/src``.


Release 2.0
-----------

Release 2.0 is the block's 1.2 GHz grade, ``dms-g12``: release 1.1 with
``clk`` at 0.833 ns. Its RTL is release 1.1's with the retiming patch
``grade/g12/rtl.patch``, which retimes logic within the existing pipeline
stages at the cost of 228 flops and changes no height, APB register or
latency. The simulation model is the patched RTL that ``make g12-sources``
writes into ``build/g12/src``, and the layout is run G2
(``runs/g2_grade_retimed.rst``).

Sign-off of G2 ended ``SIGNOFF OPEN dms-g12`` with 26 checks passed, so
release 2.0 is not signed off. The bench, coverage, mutants and gate-level
checks are open on one run of the locked bench, ``malformed,status_race``.
At 0.833 ns its trials count no ``lost``, ``orphan_fill`` or ``no_slot``
event as cleared before the clear edge, and the bench's own stimulus check
fails the run. It passes at 0.952 ns, fails in the same way on release
1.1's RTL at 0.833 ns, and is listed in ``signoff/pending``. Release 2.0
put this down to the trials' offsets. The cause, found in release 2.1, is
the bench's clear bound, which took one ``clk`` edge at any period but
0.952 ns.
Coverage and mutants of the grade's RTL were taken with the bench at
0.952 ns (100% of lines, 99.8% of branches, 29 of 30 mutants), and
``make g12-equivalence-final`` proved G2's final netlist equal to the
grade's RTL.

Against release 1.1, the following change for the top:

* ``clk`` runs at 0.833 ns in the functional mode. ``pclk``, the shift
  clocks and the port budgets in picoseconds are unchanged. The integration
  SDC is resolved from the grade's functional SDC, whose maximum delays from
  ``rst_n`` and ``presetn`` and between the clocks are 0.833 ns.
* A resident slot still returns its result 18 cycles after acceptance, now
  15.0 ns (derived), and the block takes one vertex a cycle (1,697 vertices
  in 1,697 cycles).
* The timing views are written as for release 1.1, from G2's layout and the
  grade's SDC, and are committed in ``views/g12/`` (``make views-g12``).
  They hold the same arcs as those of 1.1, and
  ``python3 scripts/diff_views.py --before views/eco1 --after views/g12``
  gives the largest change of each kind. At SS the late clock-to-output of
  ``vtx_ready`` fell from 478.9 to 412.4 ps. The early one of
  ``fill_req_valid`` fell from 375.1 to 341.2 ps, which takes hold margin
  from the top's capturing registers. The hold constraint of ``fill_rsp_valid``
  rose from 94.8 to 158.8 ps, and the setup constraint of ``apb_penable``
  fell from 57.6 to -11.0 ps. At FF the same arcs moved by 38.4, 23.1, 32.1
  and 39.1 ps.
* The clock trees arrive later. ``make handoff-2.0`` resolved the delays
  below over 8,931 clock pins of ``clk`` and 92 of ``pclk``. Sign-off's run,
  which leaves out the macros' ten clock pins, reads 240.4, 176.7 and
  140.7 ps for ``clk``. The 629 port registers of ``clk`` lie within 8.0 ps
  of the mean at SS, where sign-off allows 41.65 ps.

  .. csv-table:: Clock insertion delay (ps, G2, and E2 for 1.1)
     :header: corner, ``clk`` mean, "``clk`` early, late", ``pclk`` mean,
        ``clk`` mean in 1.1

     SS, 240.2, "220.7, 259.7", 249.9, 220.8
     TT, 176.6, "163.3, 189.8", 183.7, 163.7
     FF, 140.6, "129.8, 151.4", 144.9, 131.7

* Hold at FF is met by 12.2 ps in both modes (``u_issue.pipe_info[220]`` to
  ``u_issue.pipe_info[238]``), since the grade's ECO repairs the shift mode
  as well. After the allowance of 4 to 6 ps (Hold margin at the top), 6.2
  to 8.2 ps are left for flat timing at the top. At the ports the router's
  timer reads 13.8 ps of input hold at FF in the functional mode
  (``fill_rsp_data[141]``) and 11.7 ps in the shift mode (``rst_n``, whose
  removal sign-off reads at 12.4 ps).
* The block draws 91.3 mW at TT on the bench workload, about 130 mA
  (derived), with ``clk`` at 0.834 ns in the bench. The macros take
  76.9 mW of it as estimates, 7.38 to 7.39 mW a bank and 8.90 mW a register
  file. Static IR drop is 1.64% on VDD (11.5 mV) and 1.60% on VSS
  (11.2 mV), which leaves the cluster grid 0.86% and 0.90% (derived).
* Scan keeps sixteen chains. Chains 0 to 13 hold 595 flops, chain 14 holds
  581 and chain 15 the same 82 ``pclk`` flops.

Ports, pin shapes, pin order, outline and the supply pins on the M7 straps
are those of releases 1.0 and 1.1, and so are the resets, the test
interface and what the tessellator and the fill responder guarantee.
Sign-off's frozen check of ``dms-g12`` passed ports, pins, pin order and
outline against 1.1's routed DEF, the abstracts of 1.1 and 2.0 have the
same size and the same 756 pins shape for shape, and the pin table of
``make handoff-2.0`` equals ``doc/pin_order.rst``.

``make handoff-2.0`` builds the bundle of Hand-off views in
``build/handoff_2.0`` from G2's layout, the views of ``build/views_g12`` and
the sign-off run in ``build/signoff/dms-g12``. Sign-off gives OPEN only
where every item that did not pass is on the pending list, so the target
accepts that verdict, and its ``MANIFEST`` records it with the open checks
(bench, coverage, gatesim and mutants). It still refuses a missing item, a
FAIL, or a GDS other than the one that sign-off read. On G2 the port slacks
of all 752 ports agreed with the project's SDC within 0.5 ps in both modes
at every corner, once its reconvergence credit (up to 35.1 ps at SS, on
``apb_prdata[19]``) is left out. The self-tests of the integration
constraints and the pin table failed as intended, on the hold of the 258
fill inputs and on the two swapped pins.

    make signoff-g12     # layout, views, sign-off, own checks, equivalence
    make handoff-2.0     # build/handoff_2.0 with its MANIFEST

``make views-compare-2.0`` timed the views of 2.0 again on sign-off's
extraction of G2. Their arcs differ by at most 4.5 ps (the setup constraint
of ``res_ready`` at SS), against 7.8 ps in 1.1. The early clock-to-output
of ``apb_pready`` reads up to 3.3 ps later in the views than on sign-off's
extraction, which is optimistic for hold at the top by as much.

The figures of 2.0 come from G2, that is sign-off's run in
``build/signoff/dms-g12``, the views in ``views/g12/`` and the bundle in
``build/handoff_2.0``. Those of 1.1 come from E2, its views in
``views/eco1/`` and its bundle in ``build/handoff_1.1``.

Release 2.1
-----------

Release 2.1 is release 2.0 signed off: the same RTL, layout, views, pins,
latency, power and timing at the top, so everything under Release 2.0 holds
for it. Only the bench changed (:doc:`verification`, Release 2.1), and the
interface now states the power-up order of Resets and their ordering: both
resets held together, with both clocks running, for at least four ``pclk``
and 20 ``clk`` edges, then released in either order. A cluster that keeps
this order cannot meet the erratum below.

In run G4 (``runs/g4_release_2_1.rst``) sign-off of ``dms-g12`` ended in
``SIGNOFF PASS`` with 31 checks, also with the release bars, and
``make handoff-2.1`` built the bundle in ``build/handoff_2.1`` from G2's
layout, with the verdict PASS in its ``MANIFEST``. The self-tests of the
integration constraints and the pin table failed as intended on that
bundle's inputs.

    make signoff         # every level, with the random starts
    make handoff-2.1     # build/handoff_2.1 with its MANIFEST

Release 2.2
-----------

Release 2.2 is the low-power grade ``dms-g12-lp``: release 2.1 with a clock
gate on each macro clock pin and the banks read only where a footprint needs
them (``grade/g12lp/rtl.patch``, :doc:`specification`, The low-power grade).
Function, heights, flags, cycle counts, latency, throughput, ports, pins,
pin order, outline, clocks, port budgets, resets and their power-up order
are those of release 2.1. The simulation model is the patched RTL that
``make g12lp-sources`` writes into ``build/g12lp/src``, and it needs the
model of the kit's ICGx4 (``grade/g12lp/models``) beside the ICGx2 of the
other releases. The layout is run L4 (``runs/l1_low_power.rst``).

Against release 2.1, the following change for the top:

* The twelve macro clock pins are driven by ``ICGx4_ASAP7_75t_L`` cells, one
  a pin, enabled by the macro's own access and by ``scan_en``. In scan shift
  every gate is open, as before every macro was clocked.
* The register tree sits behind three buffers at its root, so that the
  macros, hung ahead of them, lead their pin registers by 77 to 103 ps at FF.
  The tree therefore arrives later than in 2.1, by 31 ps at FF and 46 ps at
  SS on the mean, and the timing views carry the later clock. At SS the late
  clock-to-output of ``fill_req_valid`` rose from 420.8 to 489.5 ps and its
  early one from 341.2 to 438.7 ps, and the setup constraint of
  ``res_ready`` fell from 28.7 to -56.1 ps (``scripts/diff_views.py
  --before views/g12 --after views/g12lp``). A top that balances its tree
  to the block's insertion delay sees the same budgets as with 2.1.

  .. csv-table:: Clock insertion delay (ps, L4, and G2 for 2.1)
     :header: corner, ``clk`` mean, "``clk`` early, late", ``pclk`` mean, ``clk`` mean in 2.1

     SS, 286.6, "262.6, 310.5", 282.6, 240.2
     TT, 213.1, "195.9, 230.3", 206.9, 176.6
     FF, 171.9, "158.4, 185.4", 162.2, 140.6

* The block draws 73.9 mW at TT on the bench workload, against 91.2 mW for
  2.1, about 106 mA (derived). The macros take 59.2 mW of it as estimates,
  of which 36.6 mW are the specification's IR figures. Static IR drop is
  1.00% on VDD (7.0 mV) and 0.97% on VSS (6.8 mV), against 1.64% and 1.60%.
* Setup at SS is met by 28.6 ps (2.1: 43.5 ps), on the maximum delay from
  ``scan_in[15]`` to a ``pclk`` register, whose input delay counts from the
  later tree. Hold at FF is met by 12.1 ps in the functional mode and
  18.0 ps in scan shift, which leaves 6.1 to 8.1 ps after the allowance of
  Hold margin at the top.

Ports, pin shapes, pin order, outline and the supply pins on the M7 straps
are those of releases 1.0 to 2.1. Sign-off's frozen check of ``dms-g12-lp``
passed ports, pins, pin order and outline against 2.1's routed DEF. In
``make handoff-2.2`` the port slacks of all 752 ports agreed with the
project's SDC within 0.5 ps in both modes at every corner, once its
reconvergence credit is left out, and the self-tests of the integration
constraints and the pin table failed as intended.

    make signoff-g12lp   # layout, views, sign-off, own checks, equivalence
    make handoff-2.2     # build/handoff_2.2 with its MANIFEST

Release 2.3
-----------

Release 2.3 is the cost-reduced outline ``dms-g12-cr``: release 2.2's RTL,
netlist, function, heights, flags, cycle counts, latency, throughput,
ports, pin order, clocks, port budgets, resets and power-up order, on a
die a fifth smaller (:doc:`specification`, The cost-reduced outline). The
simulation model is release 2.2's. The layout is run C3
(``runs/c1_cost_reduced.rst``). The cluster places the block anew, since
its outline and every pin place change.

Against release 2.2, the following change for the top:

* The die is 203.040 x 101.790 um (20,667 um2), against 226.206 x
  115.020 um, and the core 198.720 x 97.470 um, 2.16 um inside it on each
  side. The abstract is ``views/g12cr/dms.lef``.
* The pins keep their edges, layers and order. The 637 south pins stand
  0.306 um apart from x = 4.329 to 198.729 um (0.342 um apart in 2.2), and
  the 117 west pins 0.439 um apart from y = 4.380 to 55.260 um, below the
  bank row (0.552 um in 2.2). :doc:`pin_order_2_3` gives every pin's place,
  generated from the routed DEF and checked in ``make handoff-2.3``.
* ``VDD`` and ``VSS`` are 19 M7 straps each, 0.544 um wide, 10.8 um apart
  and running the die's height from y = 2.151 to 99.639 um, the first
  ``VSS`` strap at x = 3.888 um and the first ``VDD`` strap at 4.528 um, as
  in 2.2 but for the count (21 each there). Static IR drop is 1.01% on VDD
  and 0.98% on VSS at 74.2 mW, against 1.00% and 0.97%.
* The layout holds 32 islands of spare cells for a later change in metal
  only, each of two SDFHx1 flops and a TIELOx1, NAND2x1, NOR2x1, AOI21x1,
  OAI21x1, AO22x1, two INVx1 and a BUFx2. Their inputs are tied low and
  their outputs open; the flops are clocked by ``clk`` and are in no scan
  chain, so the 16 chains keep their lengths. ``spares.csv`` in the bundle
  (committed as ``views/g12cr/spares.csv``) gives each spare's name, kind
  and place. The netlist carries them as cells with no load, which the
  equivalence against the RTL leaves unmatched and unobservable.
* The register tree sits behind one root buffer instead of three, so the
  block's clock arrives earlier than in 2.2, and the macros lead their pin
  registers by 54 to 72 ps at FF.

  .. csv-table:: Clock insertion delay (ps, C3, and L4 for 2.2)
     :header: corner, ``clk`` mean, "``clk`` early, late", ``pclk`` mean, ``clk`` mean in 2.2

     SS, 252.7, "230.4, 274.9", 268.3, 286.6
     TT, 187.6, "172.2, 202.9", 197.4, 213.1
     FF, 151.2, "139.4, 162.9", 155.4, 171.9

* With the earlier clock the views' arcs move back. At SS the late
  clock-to-output of ``fill_req_valid`` fell from 489.5 to 424.7 ps and its
  early one from 438.7 to 377.0 ps, and the setup constraint of
  ``fill_req_ready`` rose from -75.1 to -9.4 ps (``scripts/diff_views.py
  --before views/g12lp --after views/g12cr``). A top that balances its tree
  to the block's insertion delay sees the same budgets as with 2.2.
* Setup at SS is met by 41.3 ps (2.2: 28.6 ps). Hold at FF is met by
  12.7 ps in the functional mode and 11.6 ps in scan shift, which leaves
  5.6 to 8.7 ps after the allowance of Hold margin at the top.
* The block draws 74.2 mW at TT on the bench workload, against 73.9 mW,
  the spare flops' clock pins included.

Sign-off's frozen check of ``dms-g12-cr`` passed ports and pin order
against 2.2's routed DEF.

    make signoff-g12cr   # layout, views, spares, sign-off, own checks, equivalence
    make handoff-2.3     # build/handoff_2.3 with its MANIFEST

Release 2.4
-----------

Release 2.4 is level ``dms-eco2``: release 2.3's layout with ECO 2
(:doc:`eco2`), made in metal alone with the layout's spare cells. The block
keeps to 16 fill requests outstanding, and ``ID`` reads 0x444D5302. The die,
core, pins, pin order, supply straps, clocks, modes and port budgets are
release 2.3's, and :doc:`pin_order_2_3` still gives every pin's place. The
cluster that placed release 2.3 takes 2.4 in its place.

Against release 2.3, the following change for the top:

* The fill responder may hold 16 responses for the block. At a responder
  latency of 30 cycles a slot fills in 189 cycles against 185, and the
  bench's workload took 2.1% more cycles (:doc:`interface`, Fill channel).
* Software that reads ``ID`` sees 0x444D5302. Bits 31:2 and every other
  register are as in 2.3.
* The masks that change are M1, V1, M2, V2, M3, V3 and M4. Base layers, M5
  to M7 and V4 to V6 are release 2.3's. ``masks.txt`` in the bundle gives the
  layer-by-layer comparison, and ``patch.txt`` the patch with each spare
  cell, connection and cut.
* ``spares.csv`` marks the four spares that ECO 2 uses. With them gone, 18
  registers of the APB corner lie beyond 30 um of an unused AO22 and 8 of a
  NAND2, which a later change there has to route further.
* Timing, power and IR drop are those of :doc:`eco2` (Results).

    make signoff-eco2    # layout, views, spares, sign-off, own checks
    make handoff-2.4     # build/handoff_2.4 with its MANIFEST

Release 2.5
-----------

Release 2.5 is level ``dms-lite``: release 2.4's function with three tile
slots, 128x64 banks and a 64-entry vertex queue, on its own outline
(:doc:`specification`, The derivative with other memories). Its ports,
clocks, modes, port budgets, records and pin order are release 2.4's, and
the simulation model is its own (``build/lite/src``, from
``deriv/lite``). The layout is run D2 (``runs/d1_lite.rst``). The cluster
places the block anew, since its outline and every pin place change.

Against release 2.4, the following change for the top:

* Three slots, allocated round robin. With three live, ``desc_ready`` stays
  low and the next descriptor waits. Software that flushes or reads slots 3
  to 5 sees them reserved: ``FLUSH`` ignores bits 5:3, and ``STATUS`` bits
  11:9 read 0.
* The block takes 67 vertices with no slot resident before ``vtx_ready``
  falls, against 131.
* ``ID`` reads 0x444D4C01.
* Fill time is release 2.4's, 165 cycles at a responder latency of 10 and
  189 at 30. With fewer slots ahead, vertices wait longer for fills. The
  bench's workload of one round of three resident patches took 10,892
  cycles against 10,883 on release 2.4 (:doc:`interface`, Fill channel).
* The die is 180.09 x 91.80 um (16,532 um2), against 203.04 x 101.79 um, and
  the core 175.77 x 87.48 um, 2.16 um inside it on each side. The abstract
  is ``views/lite/dms.lef``.
* The pins keep their edges, layers and order. The 637 south pins stand
  0.270 um apart from x = 4.293 to 175.797 um, and the 117 west pins
  0.362 um apart from y = 45.468 to 87.468 um, above the vertex queue,
  since no bank reaches the west edge. :doc:`pin_order_2_5` gives every
  pin's place, generated from the routed DEF and checked in ``make
  handoff-2.5``.
* ``VDD`` and ``VSS`` are 17 M7 straps each, 0.544 um wide and 10.8 um
  apart, as in 2.3 but for the count (19 each there). The M5 straps cross
  each bank. Static IR drop is 1.55% on VDD and 1.45% on VSS at 71.8 mW,
  worst at the low queue macro, against 1.01% and 0.98%.
* The layout holds 36 islands of spare cells as in 2.3, whose coverage is
  measured along a path round the macros' keep-outs. ``spares.csv`` in the
  bundle (``views/lite/spares.csv``) lists them.
* The clock's mean insertion delay is 262.0 ps at SS, 193.4 ps at TT and
  155.0 ps at FF (252.9, 187.6 and 151.2 ps in 2.3), and the macros lead
  their pin registers by 59.7 to 84.9 ps at FF.
* Setup at SS is met by 47.8 ps. Hold at FF is met by 12.5 ps in the
  functional mode and 12.3 ps in scan shift.

Sign-off's frozen check of ``dms-lite`` passed ports and pin order against
2.4's routed DEF.

    make signoff-lite    # layout, views, spares, sign-off, own checks, equivalence
    make handoff-2.5     # build/handoff_2.5 with its MANIFEST

Release 2.6
-----------

Release 2.6 rebuilds every level, ``dms`` (1.0), ``dms-eco1`` (1.1),
``dms-g12`` (2.0 and 2.1), ``dms-g12-lp`` (2.2), ``dms-g12-cr`` (2.3),
``dms-eco2`` (2.4) and ``dms-lite`` (2.5), with the mended APB crossing and
bias rule (Erratum below). Each keeps the ports, pins, pin order, outline,
clocks, modes, port budgets, power-up order and ``ID`` of its release, and
its layout is that of run H2, or of run H3 for 1.1 and 2.2
(``runs/h1_mend.rst``), with new views in ``views/``.
The cluster places each block as before.

Against the builds tagged before it, the following change for the top:

* A reset of the APB side alone, in mid-traffic, makes no bias, flush or
  clear request. The core keeps its bias until ``presetn`` is released and
  then holds the APB side's reset value as pending.
* A pending bias is applied as soon as a descriptor with ``first`` set has
  completed. That descriptor no longer waits for the earlier stream's slots
  to drain, so its fills can start while they drain.
* A ``FLUSH`` or ``STATUS`` write completes as before, but a second one
  waits until the first one's handshake has returned to idle, a few
  ``pclk`` cycles later.
* Releases 1.1 and 2.4 are laid out from their RTL on the settings of 1.0
  and 2.3, not made in metal on those layouts. Every mask of 2.4 differs
  from the build of 2.3 tagged ``v2.3``. The bundle of 2.4 holds the level's
  own spare list and no patch or mask list.

Erratum of the builds tagged before release 2.6
-----------------------------------------------

The builds of releases 1.0 to 2.5, as tagged ``v1.0`` to ``v2.5``, have
three faults that release 2.6 mends in every level. Parts made from them read
the same ``ID`` as the mended ones.

**The APB reset makes requests of its own.** The APB side reset each request
toggle of the bias, flush and clear handshakes together with its bus. An APB
reset that found a toggle at 1 changed it, and the core took the change as a
request: bias 0 while ``presetn`` was still low, a flush or clear with the
mask of whichever flops took the reset first, or, shortly after a core reset,
a bias that raised ``desc_ready`` before the APB side had sent its own. The
directed tests of ``make reset-cases-selftest`` show each case on release
1.0's and 1.1's sources. A cluster on these builds must not assert
``presetn`` alone: it asserts ``rst_n`` with it, in the power-up order of
Resets and their ordering, and writes ``LOD_BIAS`` again afterwards.

**A first descriptor held for the bias can hang the block.** With a bias
pending, a descriptor with ``first`` set waited in the input stage until no
slot was live or draining. If its patch was culled or lost, and an older
slot's last vertex had been lost, no head vertex could come to retire that
slot, and ``desc_ready`` stayed low until ``rst_n``. A cluster on these
builds avoids it by never starting a stream with a culled patch after a
bias write, and recovers by a core reset.

**A bias taken at power-up.** The APB side's ``bias_toggle`` powers up at
any value and falls to 0 when the APB registers take their reset. The core
passes the toggle through a two-flop synchronizer into ``bias_seen``, which
has no reset, so that a request keeps moving through a core reset. A request
seen in reset is dropped. The APB registers reset on a ``pclk`` edge while
their reset is asserted, the second edge in simulation when ``presetn`` is
low from time 0, since the synchronizer then sees no falling edge. If the
toggle powered up at 1 and the core leaves reset within about three ``clk``
edges of that edge, the falling toggle arrives outside reset and the core
takes it as a bias. In the traced simulation at 0.833 ns (Verilator seeds 2
and 8, :doc:`verification`) the toggle fell at 8.87 ns, the core left reset
at 9.59 ns and took the bias at 11.26 ns. At 0.952 ns the same start has the
change arrive inside the core reset.

* The bias taken is the APB side's reset value, 0.
* ``desc_ready`` rises before the stored ``LOD_BIAS`` has reached the core.
  Until then a completed first descriptor takes its level with bias 0, also
  when software has written another bias after the APB reset. The interface
  holds ``desc_ready`` low until the stored bias has arrived.
* The stored bias, sent by the APB side once it sees the core running,
  arrives as a second bias and waits as pending. ``STATUS.bias_pending``
  reads 1 until the next descriptor with ``first`` set, whose level start
  waits one cycle while the bias is applied. That descriptor and the later
  ones take the stored bias.
* In the bench runs from random starts that showed the case, no result
  differed from the reference model. Only the ``STATUS`` reads failed,
  because the first descriptors came after the stored bias had arrived.

Holding both resets as Resets and their ordering states removes the case on
those builds. In release 2.6 the APB reset only lowers a request, which the
core never takes as one, and ``make proof-bias-powerup-short`` shows that no
unsent bias is taken even with one ``pclk`` edge of hold.

