R4: worst paths by class
========================

The layout of run W6 (commit f361963, SIGNOFF PASS, :doc:`r3_hold_margin`)
was timed again class by class, to see where each kind of path binds and how
near it comes to the margins of the specification, setup at least +40 ps at
SS and hold at least +8 ps at FF in every mode. The layout and the parasitics
are W6's. Nothing in the design or the flow was changed.

Method
------

``make path-classes`` on commit 134c4e0 runs
``scripts/report_path_classes.tcl`` in the router through the flow's run
target, one session for each corner and mode (four in all, 12 s together on
4 threads each). A session reads only its corner's Liberty, the slow
libraries with the macros' for setup at SS and the fast ones for hold at FF.
It reads the final layout (``build/flow/final/dms.odb``) and the SPEF that
sign-off extracted for that corner in W6, copied into
``build/signoff/dms/parasitics``. ASAP7 has one RC set, so the SS and FF
files are identical. The mode's SDC is sourced after the parasitics with
``::clock_tree_built 1``, so that the port budgets count from the routed
tree's mean arrival, and the SPEF is read again after it. Clocks are
propagated, the analysis is on-chip variation with the SDC's 5% derates
(10% on the macros), and recovery, removal and clock-gating checks are on,
as in sign-off.

A class is a list of ``-from``, ``-through`` and ``-to`` patterns in the
script. For each class the script takes the worst path to each of up to 100
ends, writes the worst one with its breakdown (launch and capture clock,
clock to output, logic levels, wire, budgets and library times) to
``build/checks/path_classes/MODE_CORNER.tsv``, and the worst five in full to
the ``.rpt`` beside it. A pattern that matches nothing, a class with no path
in a mode where the constraints give it one, or a report without a path
fails the session, and the target with it. The datapath classes end at D
pins, and paths into SI pins form the class ``scan_chain``. We added the
edge canonicalizer and the weight generator as classes because the worst
setup path of the design lies in them.

The check was seen to fail on bad input. With an extra class naming a bank
pin that does not exist (``rdata_out`` is the register file's pin, the bank's is
``rd_out``), the run stopped with exit status 2::

  make path-classes PATH_CLASSES_RUNS=slow:func PATH_CLASS_EXTRA='name bank_read_wrong through {pins u_texel_store.g_bank*.u_bank.u_ram/rdata_out*} to {pins g_lane*.u_row_lane.texel*/D}'
  FAIL bank_read_wrong: pins u_texel_store.g_bank*.u_bank.u_ram/rdata_out* matches nothing
  path classes func slow: 1 failed

A class whose pins exist but which has no path (bank reads ``-through``
``rd_out`` ``-to`` the ``res_data`` ports) failed the same way with
``FAIL bank_read_to_results: no hold path in func at the fast corner``, and
a missing SPEF stopped the session at ``read_spef``.

Agreement with sign-off
-----------------------

.. list-table::
   :header-rows: 1

   * - check
     - mode
     - this run (ps)
     - W6 sign-off (ps)
     - difference (ps)
   * - setup, SS
     - func
     - +50.94
     - +51.26
     - -0.3
   * - setup, SS
     - shift
     - +1589.52
     - +1627.24
     - -37.7
   * - hold, FF
     - func
     - +7.99
     - +8.02
     - -0.03
   * - hold, FF
     - shift
     - +7.99
     - +8.02
     - -0.03

The functional setup and both hold figures agree within 0.3 ps. The shift
setup does not. To tell the set-up from the timer, we timed the same DEF,
SPEF and SDC, read in the same order, once in OpenROAD's own timer, which is
the one sign-off runs. That session is not kept in the repository. It gave
+51.26, +8.02 and +1627.24 ps, sign-off's figures to 0.01 ps, so the set-up
matches and the rest is the router's timer. We then compared every class's
worst path with sign-off's slack at the same end from the same start (the
column W6 below). They agree within 1 ps except in three groups, and in each
the router reads lower.

* Output budgets. The router times the clock at an output's reference
  register with the capture-side derate (early at SS, late at FF), where
  OpenROAD takes the arrival it gives an input referenced to the same
  register. Output classes read 12 to 29 ps low at SS and 9 to 16 ps low at
  FF. From ``rst_n`` to ``vtx_ready`` in the shift mode both budgets
  reference one register, and the router charges its whole early-to-late
  spread, launching at 239.7 ps and capturing at 201.7 ps, where OpenROAD
  has 239.19 ps at both edges. That is the 37.7 ps above. The two timers
  pick different registers as nearest the mean arrival, whose launch
  arrivals differ by 0.5 ps.
* Full adders. On the functional hold path of ``vertical_sum``,
  ``_47315_`` (FAx1) takes -5.9 ps from B rising to SN falling in the
  router and +10.2 ps in OpenROAD, which is the whole 16.4 ps. The
  differences on ``lane_sum`` at SS (13.3 ps), ``vertical_round`` at SS
  (5.8 ps) and ``vertical_products`` at FF (10.1 ps) lie in the same adder
  trees, but were not traced cell by cell.
* ``result_in`` at FF reads 2.5 ps low, not traced.

One path reads higher in the router: ``crossing_to_pclk`` at SS, +775.2
against +769.4 ps, under the maximum delay that ignores clock latency. It was
not traced either. The margins below are judged on sign-off's figure where
the two differ.

Setup at SS
-----------

In the functional mode the datapath binds in its adder trees. Every class
there with less than 100 ps has 16 to 24 logic levels and 698 to 768 ps of
logic, with under 10 ps of wire, and its capture clock 29 to 40 ps ahead of
its launch clock.

.. csv-table:: Datapath, functional mode
   :header: class, slack (ps), W6 (ps), start, end, binding stage

   edge_canonicalizer, +50.9, +51.3, ``u_edge_canon.inner_digits_2[24]``, ``u_edge_canon.out_v[14]``, "four LVT FAx1 in a carry chain, 326 of 744 ps of logic; ``_62450_`` drives four loads with 145 ps slew (134 ps)"
   weight_generator, +55.7, +55.8, ``u_addr_gen.frac_x[1]``, ``u_weight_gen.fraction_cube[15]``, "ripple carry through eleven FAx1, 24 levels, 768 ps"
   vertical_products, +67.9, +67.9, ``u_addr_gen.row_lane[4]``, ``u_vert_filter.partial[24]``, "row select, Booth rows and first 3:2 levels, 16 levels, 719 ps; capture clock 40 ps early"
   lane_sum, +70.8, +84.1, ``g_lane[1].u_row_lane.partial[58]``, ``g_lane[1].u_row_lane.row[16]``, "last 3:2 levels and the 28-bit carry-propagate add, 19 levels, 712 ps"
   lane_products, +82.8, +82.8, ``g_lane[1].u_row_lane.texel[28]``, ``g_lane[1].u_row_lane.partial[21]``, "Booth rows and seven 3:2 levels, 18 levels, 698 ps"
   vertical_round, +231.0, +236.8, ``u_vert_filter.pair[35]``, ``u_vert_filter.height[15]``, "final add and round, 16 levels, 562 ps"
   queue_read, +284.4, other start, ``u_vertex_queue.u_ram_low.u_ram/rdata_out[4]``, ``u_issue.head_equal[3]``, "macro clock to output 240 ps, then the tag compare, 8 levels, 394 ps"
   fill_to_banks, +567.3, +567.3, ``u_tile_loader.wr_data[57]``, ``u_texel_store.g_bank[0].u_bank.u_ram/wd_in[57]``, "an INVx1 driving two banks' ``wd_in`` (104 ps); the bank is clocked 102 ps ahead of the register"
   vertical_sum, +575.4, +575.5, ``u_vert_filter.partial[49]``, ``u_vert_filter.pair[17]``, "four levels"
   bank_read, +592.4, other start, ``u_texel_store.g_bank[5].u_bank.u_ram/rd_out[3]``, ``g_lane[2].u_row_lane.texel[3]``, "macro clock to output 240 ps (with its 10% derate), then the texel select, 92 ps"

Sign-off's worst path into ``texel[3]`` starts at ``u_addr_gen.texel_sel[24]``
(+560.2 ps), not at a bank.

Port paths bind in their budgets. An input's data starts at the reference
register's clock (about 240 ps) plus its budget, and an output's budget is
taken from its reference register's capture clock.

.. csv-table:: Ports, functional mode
   :header: class, slack (ps), W6 (ps), start, end, binding stage

   fill_response_in, +152.0, +152.5, ``fill_rsp_valid``, ``u_tile_loader.fill_rsp_ready``, "480 ps budget, 6 levels, 196 ps"
   fill_request_in, +154.5, +155.1, ``fill_req_ready``, ``clockgate$_322/ENA``, "480 ps budget, 4 levels, 143 ps, 48 ps gating setup"
   fill_request_out, +154.6, +173.5, ``u_core_reset.stage2``, ``fill_req_valid``, "480 ps budget, the synchronized reset through 4 levels, 189 ps"
   control_in, +208.4, +208.9, ``scan_in[15]``, ``u_apb_regs.ready (SI)``, "380 ps budget on ``clk`` into a ``pclk`` flop, under the 952 ps crossing bound; three hold buffers, 90 ps"
   fill_response_out, +211.5, +230.3, ``u_core_reset.stage2``, ``fill_rsp_ready``, "480 ps budget, 4 levels, 146 ps"
   result_in, +212.5, +213.4, ``res_ready``, ``u_result_buf.skid_valid``, "430 ps budget, 6 levels, 209 ps"
   result_out, +229.7, other start, ``u_result_buf.res_valid``, ``res_valid``, "430 ps budget, 3 levels, 137 ps"
   vertex_out, +238.2, +257.9, ``u_core_reset.stage2``, ``vtx_ready``, "380 ps budget, 6 levels, 207 ps"
   descriptor_out, +260.1, +284.1, ``u_desc_in.bias_seen``, ``desc_ready``, "380 ps budget, 4 levels, 177 ps"
   descriptor_in, +267.9, +268.7, ``desc_valid``, ``u_desc_in.port_last``, "380 ps budget, 6 levels, 207 ps"
   vertex_in, +286.3, other start, ``vtx_valid``, ``u_vertex_queue.vtx_ready``, "380 ps budget, 6 levels, 198 ps"
   apb_in, +2079.9, +2079.8, ``apb_paddr[9]``, ``u_apb_regs.apb_prdata[2]``, "2.5 ns budget on ``pclk``, address decode, 8 levels, 334 ps"
   apb_out, +2335.6, +2347.6, ``u_apb_regs.ready``, ``apb_pready``, "2.5 ns budget on ``pclk``"

``scan_in[15]`` is budgeted on ``clk`` in the functional SDC although chain
15 shifts on ``pclk``, so its path into ``u_apb_regs.ready`` falls under the
crossing's maximum delay. Scan is off in that mode, and the path has 208 ps.
The scan outputs are gated by ``scan_en`` in the functional mode and have no
path there.

.. csv-table:: Crossings, reset and scan, functional mode
   :header: class, slack (ps), W6 (ps), start, end, binding stage

   reset_release, +154.6, +173.5, ``u_core_reset.stage2``, ``fill_req_valid``, "the synchronized reset into an output budget (the class's worst register end is ``u_apb_regs.u_core_reset_sync.stage1``, +775.2)"
   scan_chain, +208.4, +208.9, ``scan_in[15]``, ``u_apb_regs.ready (SI)``, "as ``control_in``"
   crossing_to_pclk, +775.2, +769.4, ``u_core_reset.stage2``, ``u_apb_regs.u_core_reset_sync.stage1``, "952 ps maximum delay; 3 levels, 107 ps"
   crossing_to_clk, +796.6, +796.6, ``u_apb_regs.flush_mask[5]``, ``u_cdc_core.flush[5]``, "952 ps maximum delay; clock to output 62 ps, one inverter 53 ps"
   reset_clear, +824.1, +824.1, ``rst_n``, ``u_core_reset.stage2 (RESETN)``, "recovery under the 952 ps maximum delay; four reset delay buffers, 136 ps"

In the shift mode, at 10 ns with 4.0 ns budgets, the nearest paths run from
``rst_n``, which the test bypass takes past its synchronizer, through the
reset logic to the ready and valid outputs. The same bypass takes ``rst_n``
into every register's synchronous reset, so it also comes first into the
edge canonicalizer and the weight generator.

.. csv-table:: Shift mode, classes under 6 ns
   :header: class, slack (ps), W6 (ps), start, end, binding stage

   vertex_out and control_in, +1589.5, +1627.2, ``rst_n``, ``vtx_ready``, "4.0 ns in and 4.0 ns out, 8 levels, 316 ps"
   fill_request_out, +1668.4, +1706.0, ``rst_n``, ``fill_req_valid``, as above
   descriptor_out, +1685.6, +1723.3, ``rst_n``, ``desc_ready``, as above
   result_out, +1698.9, +1736.7, ``rst_n``, ``res_valid``, as above
   fill_response_out, +1725.0, +1762.7, ``rst_n``, ``fill_rsp_ready``, as above
   edge_canonicalizer, +5455.1, +5455.4, ``rst_n``, ``u_edge_canon.stage_valid[0]``, "4.0 ns budget, reset fanout, 9 levels"
   weight_generator, +5488.5, +5488.8, ``rst_n``, ``u_weight_gen.stage_valid[4]``, as above
   apb_in, +5579.9, +5579.8, ``apb_paddr[9]``, ``u_apb_regs.apb_prdata[2]``, "4.0 ns budget, address decode"
   fill_response_in, +5680.0, other start, ``fill_rsp_valid``, ``u_tile_loader.fill_rsp_ready``, 4.0 ns budget
   fill_request_in, +5682.5, +5683.1, ``fill_req_ready``, ``clockgate$_322/ENA``, 4.0 ns budget
   result_in, +5690.5, other start, ``res_ready``, ``u_result_buf.skid_valid``, 4.0 ns budget
   descriptor_in, +5696.2, other start, ``desc_valid``, ``u_desc_in.port_last``, 4.0 ns budget
   vertex_in, +5714.3, other start, ``vtx_valid``, ``u_vertex_queue.vtx_ready``, 4.0 ns budget
   control_out, +5723.8, +5752.8, ``u_tile_loader.port_data[16]``, ``scan_out[8]``, 4.0 ns budget
   scan_chain, +5797.6, +5798.2, ``scan_in[14]``, ``g_lane[0].u_row_lane.texel[57] (SI)``, 4.0 ns budget
   reset_clear, +5804.8, +5805.3, ``rst_n``, ``u_core_reset.stage2 (RESETN)``, "recovery, 4.0 ns budget"
   apb_out, +5835.6, +5847.6, ``u_apb_regs.ready``, ``apb_pready``, 4.0 ns budget

The datapath, fill, queue and crossing classes have 9.1 to 9.8 ns in this
mode, on the same paths as in the functional mode.

Hold at FF
----------

Hold binds on the capture clock being later than the launch, 13 to 28 ps on
the nearest paths below, plus the 8 ps uncertainty and the library hold time,
against a data path of one to five cells. An input's data arrives with its
reference register's clock, the budget's minimum being 0. The two modes give
the same paths except where a row names one mode.

.. csv-table:: Hold at FF, both modes unless named
   :header: class, mode, slack (ps), W6 (ps), start, end, binding stage

   scan_chain, both, +8.0, +8.0, ``u_tile_loader.g_entry[3].data[217]``, ``u_tile_loader.g_entry[0].data[214] (SI)``, "QN straight to SI, capture clock 21 ps later"
   fill_response_in, both, +8.7, +8.8, ``fill_rsp_data[19]``, ``u_tile_loader.port_data[19]``, "input buffer 23 ps and 13 ps of wire against a capture clock 13 ps after the reference"
   control_in, both, +8.9, +9.0, ``scan_in[9]``, ``u_vert_filter.partial[11] (SI)``, "input buffer and two cells, 38 ps; capture 18 ps after the reference"
   apb_in, both, +9.6, +9.7, ``apb_pwdata[4]``, ``u_apb_regs.flush_mask[4]``, "three cells, 37 ps; capture 16 ps after the reference"
   weight_generator, both, +10.8, +10.9, ``u_weight_gen.frac_y_delay[2]``, ``u_weight_gen.frac_y_delay[8]``, "one inverter in a delay line, capture clock 23 ps later"
   vertical_sum, func, +11.7, +28.1, ``u_vert_filter.partial[97]``, ``u_vert_filter.pair[1]``, "one full adder, -5.9 ps in the router (see above)"
   vertical_sum, shift, +18.6, +18.6, ``u_vert_filter.partial[110]``, ``u_vert_filter.pair[14]``, "one full adder, capture clock 21 ps later"
   descriptor_in, both, +12.5, +12.6, ``desc_data[33]``, ``u_desc_in.port_data[33]``, "hold buffers, 43 ps; capture 17 ps after the reference"
   vertex_in, both, +12.8, +13.0, ``vtx_data[111]``, ``u_vertex_queue.port_data[111]``, "hold buffers, 44 ps; capture 17 ps after the reference"
   fill_to_banks, both, +14.7, +14.7, ``u_tile_loader.wr_data[110]``, ``u_texel_store.g_bank[2].u_bank.u_ram/wd_in[46]``, "the bank's 50 ps hold time; the bank is clocked 7.6 ps before the register"
   edge_canonicalizer, both, +17.3, +17.3, ``u_issue.op_t[7]``, ``u_edge_canon.t_double_1[8]``, "one gate, capture clock 19 ps later"
   crossing_to_pclk, shift, +17.4, +17.4, ``u_cdc_core.status_value[6]``, ``u_apb_regs.snapshot[6]``, "two cells, a hold buffer among them, 21 ps; capture clock 22 ps later"
   fill_request_in, both, +19.4, +19.6, ``fill_req_ready``, ``u_tile_loader.fill_req_valid``, "four cells, 48 ps; capture 20 ps after the reference"
   reset_clear, shift, +21.4, +21.5, ``rst_n``, ``u_core_reset.stage1 (RESETN)``, "removal 17.7 ps; the reset delay buffers, 64 ps"
   crossing_to_clk, shift, +23.2, +23.2, ``u_apb_regs.bias_toggle``, ``u_cdc_core.u_sync.stage1[2]``, "two cells, 23 ps"
   result_in, both, +23.8, +26.3, ``res_ready``, ``u_result_buf.res_valid``, "five cells, 52 ps"
   vertical_round, both, +24.9, +24.9, ``u_vert_filter.pair[29]``, ``u_vert_filter.height[13]``, "one full adder"
   lane_sum, both, +29.6, +29.7, ``g_lane[0].u_row_lane.partial[27]``, ``g_lane[0].u_row_lane.row[19]``, "two cells"
   fill_request_out, both, +30.8, +47.1, ``u_tile_loader.fill_req_data[38]``, ``fill_req_data[38]``, "output buffer; budget 0"
   apb_out, both, +32.7, +41.8, ``u_apb_regs.apb_prdata[14]``, ``apb_prdata[14]``, "output buffer; budget 0"
   control_out, shift, +41.6, +57.9, ``u_cdc_core.flush_seen``, ``scan_out[4]``, "scan-out buffer; budget 0"
   vertex_out, both, +46.9, +63.1, ``u_vertex_queue.vtx_ready``, ``vtx_ready``, "budget 0"
   lane_products, both, +49.7, +49.7, ``g_lane[2].u_row_lane.texel[51]``, ``g_lane[2].u_row_lane.partial[17]``, "four cells, 56 ps"
   vertical_products, both, +49.9, +60.0, ``u_weight_gen.weight[126]``, ``u_vert_filter.partial[0]``, "three cells, 44 ps"
   result_out, both, +52.1, +64.2, ``u_result_buf.out_data[29]``, ``res_data[29]``, "budget 0"
   reset_release, func, +61.9, +61.9, ``u_apb_reset.stage2``, ``u_apb_regs.u_core_reset_sync.stage1``, "four cells, 56 ps"
   fill_response_out, both, "+64.4, +63.8 in shift", "+80.6, +80.0", ``u_tile_loader.fill_rsp_ready``, ``fill_rsp_ready``, "budget 0"
   descriptor_out, both, "+75.7, +74.7 in shift", "+91.9, +90.9", ``u_desc_in.complete``, ``desc_ready``, "budget 0"
   queue_read, both, +130.8, +130.8, ``u_vertex_queue.u_ram_low.u_ram/rdata_out[62]``, ``u_vertex_queue.skid[130]``, "macro clock to output 196 ps"
   bank_read, both, +155.5, other start, ``u_texel_store.g_bank[0].u_bank.u_ram/rd_out[3]``, ``g_lane[0].u_row_lane.texel[3]``, "macro clock to output 196 ps"

By the constraints, the crossings and ``reset_clear`` have no hold or
removal check in the functional mode (``set_false_path -hold``), the scan
outputs have no path there, and ``reset_release`` has none in the shift mode,
where the synchronizers are passed by. The script reports these as not
applicable and does not time them.

The reset synchronizers' own flops are the design's only asynchronous clears.
Their outputs release every other register through its synchronous reset,
so the reset release is timed as ordinary setup and hold from
``u_core_reset.stage2`` and ``u_apb_reset.stage2`` (``reset_release``), and
recovery and removal exist only at the synchronizers' clear pins
(``reset_clear``).

SLVT on the datapath
--------------------

Each share counts the distinct standard cells, launching and capturing
registers included, on the worst path to each of the class's worst 100 ends
(fewer where the class has fewer), at SS in the functional mode. The design
as a whole is 6.1% SLVT against the 25% limit (W6, own check).

.. list-table::
   :header-rows: 1

   * - class
     - ends
     - cells
     - SLVT
     - share
   * - edge_canonicalizer
     - 100
     - 753
     - 162
     - 21.5%
   * - weight_generator
     - 100
     - 564
     - 159
     - 28.2%
   * - bank_read
     - 100
     - 300
     - 5
     - 1.7%
   * - lane_products
     - 100
     - 1,035
     - 223
     - 21.5%
   * - lane_sum
     - 80
     - 296
     - 5
     - 1.7%
   * - vertical_products
     - 89
     - 675
     - 63
     - 9.3%
   * - vertical_sum
     - 63
     - 215
     - 0
     - 0%
   * - vertical_round
     - 16
     - 50
     - 0
     - 0%

The bank reads have 560 ps or more and need no SLVT. The full adders on the
worst paths are mostly LVT, and SLVT there is the first margin to take.

Margins
-------

At sign-off's figures every class meets both targets in both modes. The
router's ``scan_chain`` reads 7.99 ps, 0.03 ps under sign-off's 8.02. The
nearest classes are these.

* Setup at SS, target +40 ps: the edge canonicalizer (+50.9 ps, W6 +51.3),
  the weight generator (+55.7), ``vertical_products`` (+67.9),
  ``lane_sum`` (+70.8, W6 +84.1) and ``lane_products`` (+82.8). The next,
  the fill channel's ports, have more than 150 ps.
* Hold at FF, target +8 ps: ``scan_chain`` (+8.0, on the target),
  ``fill_response_in`` (+8.7), ``control_in`` (+8.9), ``apb_in`` (+9.6),
  the weight generator (+10.8), ``descriptor_in`` (+12.5), ``vertex_in``
  (+12.8) and ``fill_to_banks`` (+14.7). ``vertical_sum`` reads +11.7 in the
  router, but +18.6 at sign-off for the class.

What would give margin next
---------------------------

The worst setup class is the edge canonicalizer. Its path spends 326 ps in
four LVT FAx1 of one carry chain, and ``_62450_``, the kit's only full adder
size, drives four loads at 145 ps slew. As a what-if in a separate router
session at SS in the functional mode, with the four cells changed to FAx1
SLVT in the timer only (parasitics kept, nothing written), ``out_v[14]``
rose from +50.9 to +80.5 ps, the class's worst became +63.3 ps
(``inner_digits_2[22]``), and the design's worst became the weight
generator at +55.7 ps. Its eleven-FAx1 ripple carry is the next step,
the same way. The capture clock of ``out_v`` also arrives 36 ps before the
launch clock, and ``out_v`` has at least 192 ps into the address generator,
so a later branch for those registers is a second source. Either needs an
ECO of the routed layout and a whole sign-off run, and neither was done.

The worst hold class is the scan chain, on the target. The flow repaired
that end to its 10 ps margin before routing, and the ECO, which repairs only
ends under ``ECO_HOLD_MARGIN`` (8 ps) in its own timing, left it above that
(its worst was 8.4 ps in W6). Raising ``ECO_HOLD_MARGIN`` to 10 ps would
take in this end and the inputs under 10 ps (``fill_rsp_data``,
``scan_in``, ``apb_pwdata``), with a buffer or a resize at each. That was not
tried.

Open
----

* The router reads output budgets and some full adders lower than sign-off,
  as listed above. Its figures for those classes are bounds, and sign-off's
  govern.
* ``crossing_to_pclk`` at SS reads 5.8 ps higher in the router, and
  ``result_in`` at FF 2.5 ps lower. Neither was traced.
* Only setup at SS and hold at FF were reported by class. TT was not timed.
* The OpenROAD cross-check and the what-if were one-off sessions, not kept
  in the repository.
