R5: hand-off bundle
===================

Chip integration takes the block from ``build/handoff``, which
``make handoff`` fills from the layout that run W6 signed off (commit
f361963, SIGNOFF PASS) and from that run's folder in ``build/signoff/dms``.
No layout was made again: the routed database, GDS and netlist are W6's,
and the manifest confirms that the bundle's GDS has the checksum that W6's
``report.json`` gives for its input (``5b2fbc78...``). The bundle was built
on commit 28c77a0 with ``make handoff`` in 27 s from an empty
``build/views`` and ``build/handoff`` (views about 20 s of it), and holds
50 files, 290 MB.

What the bundle holds
---------------------

.. list-table::
   :header-rows: 1

   * - item
     - source
   * - ``dms.gds``
     - the flow's GDS, after ``scripts/check_gds_layers.py`` (0 failed,
       highest layer M7)
   * - ``dms.lef``, ``lib/dms_{ss,tt,ff}.lib``
     - ``make views``, equal to the committed ``views/``
   * - ``dms.v``, ``scan_chains.txt``
     - the final netlist and the chain record of scan stitching
   * - ``spef/dms_{ss,tt,ff}.spef``
     - W6's parasitics, copied
   * - ``reports/timing``
     - W6's setup, hold, period, slew and capacitance reports for both
       modes at each corner, and a summary of its slack, clock and
       electrical items
   * - ``reports/grid``
     - ``straps.txt`` from ``scripts/grid_report.tcl`` on the routed
       database, and W6's connectivity logs
   * - ``reports/ir``
     - W6's drop logs and voltage maps, and a summary with the macro powers
   * - ``reports/layout``
     - the GDS layer check's output
   * - ``MANIFEST``
     - checksum, origin and contents of every file, the commit and the
       sign-off verdict

Sign-off's grid folder holds only its connectivity logs (``All shapes on
net VDD are connected``), so the strap list is written from the routed
database.

Excerpts
--------

Timing, from ``reports/timing/summary.txt`` (W6, functional mode)::

  func at SS
    setup         pass  0.051255 ns (at least 0), u_edge_canon.inner_digits_2[24]$_DFFE_PP_/QN to u_edge_canon.out_v[14]$_DFFE_PP_/D
    output_setup  pass  0.17347 ns (at least 0), u_core_reset.stage2$_DFF_PN0_/QN to fill_req_valid
    hold          pass  0.016235 ns (at least 0), fill_rsp_data[19] to u_tile_loader.port_data[19]$_DFFE_PP_/D
    output_hold   pass  0.08487 ns (at least 0), u_apb_regs.apb_prdata[31]$_DFFE_PP_/QN to apb_prdata[31]
  func at TT
    setup         pass  0.23653 ns (at least 0), fill_rsp_valid to u_tile_loader.fill_rsp_ready$_DFF_P_/D
    hold          pass  0.010945 ns (at least 0), fill_rsp_data[19] to u_tile_loader.port_data[19]$_DFFE_PP_/D
  func at FF
    setup         pass  0.28274 ns (at least 0), fill_rsp_valid to u_tile_loader.fill_rsp_ready$_DFF_P_/D
    hold          pass  0.008016 ns (at least 0), u_tile_loader.g_entry[3].data[217]$_DFF_P_/QN to u_tile_loader.g_entry[0].data[214]$_DFF_P_/SI

In scan shift the worst setup at SS is 1.63 ns on an output
(``rst_n`` to ``vtx_ready``) and 4.82 ns at a register (``scan_en`` to a
clock gate's SE), and the worst hold equals the functional one at each
corner.

Supply straps, from ``reports/grid/straps.txt``::

  layer net  direction   wires width (um)       pitch     length   first at  tracks
  M2    VDD  horizontal    977 0.018            0.540    31979.8      0.270   10.0%
  M5    VDD  vertical       42 0.120            5.400     4562.1      0.492    8.6%
  M6    VDD  horizontal     21 0.288            5.400     4600.7      0.897   16.0%
  M7    VDD  vertical       21 0.544           10.800     2325.1      2.640   12.9%
  M7    VSS  vertical       21 0.544           10.800     2325.1      2.000   12.9%

  cut   net  rows x cuts   arrays
  V6    VDD  4x7              441
  V6    VSS  4x7              441

M1 rails follow the rows as M2 does; M3 holds only the short landing pads of
the via stacks from M2 to M5 (1x3 arrays on V2, 1x2 on V3 and V4).

IR drop, from ``reports/ir/summary.txt`` (static, supplies ideal at the 21
M7 pin shapes of each rail; sign-off gave each bank 6.478 to 6.491 mW and
each half of the vertex queue 7.794 and 7.799 mW)::

  drop/VDD   pass  1.4394 % (at most 2.5), 10.1 mV at u_vertex_queue.u_ram_high.u_ram (35.922, 32.064)
  drop/VSS   pass  1.3996 % (at most 2.5), 9.8 mV at u_vertex_queue.u_ram_high.u_ram (35.922, 31.68)
  power_mw           80.009
  macro_power_mw     67.457
  ...
    u_texel_store.g_bank[0].u_bank.u_ram     fakeram_256x64       6.485
    u_vertex_queue.u_ram_high.u_ram          fakeregfile_128x64   7.794

Extraction behind the views
---------------------------

Each Liberty view is timed on ``6_final.spef`` of the ECO variant, the
router's extraction with the seven-layer copy of the kit's rules (52,646
nets). Sign-off timed every corner on its own extraction of the kit's rules
(52,620 nets): its SS, TT and FF files are byte-equal, and its corners check
notes that one set of RC rules serves the slow and the fast corner. Timing
each view on an extraction of its own corner was considered and is not
possible here: the kit's rules hold a single model (``DensityModel 0``), and
the router's ``extract_parasitics`` takes ``-corner`` and ``-corner_cnt``
without effect. So no view is timed on the extraction that sign-off used,
and the views stay buildable by make from committed files, with no sign-off
run needed.

``make views-compare`` (commit 20ec014) writes each corner's view again on
sign-off's SPEF of that corner and reads both at a clock transition of
20 ps, a data transition of 10 ps and a 5 fF load. The difference is the
view as built minus the view on sign-off's extraction, in ps. For setup
constraints and late clock-to-output a positive difference is pessimistic
at the top; for early clock-to-output it is optimistic for hold, and for
hold constraints a negative one is.

.. list-table::
   :header-rows: 1

   * - arc
     - SS worst pin: view, difference
     - TT
     - FF
     - largest difference (corner, pin)
   * - setup constraint
     - ``fill_rsp_valid`` 58.50, +1.57
     - ``fill_req_ready`` 33.90, +2.86
     - ``fill_req_ready`` 20.98, +2.38
     - +3.81 (SS, ``vtx_valid``)
   * - hold constraint
     - ``apb_penable`` 173.08, +0.18
     - ``apb_penable`` 129.82, +0.14
     - ``apb_penable`` 101.41, +0.03
     - +2.23 (SS, ``desc_last``), -1.50 (FF, ``vtx_valid``)
   * - clock to output, late
     - ``vtx_ready`` 478.19, +4.96
     - ``vtx_ready`` 350.39, +3.06
     - ``vtx_ready`` 276.61, +1.99
     - +4.96 (SS), -2.91 (FF, ``fill_req_valid``)
   * - clock to output, early
     - ``apb_pslverr`` 335.46, +1.20
     - ``apb_pslverr`` 242.80, +0.77
     - ``apb_pslverr`` 188.62, +0.53
     - +7.94 (SS), +4.86 (TT), +3.44 (FF), all ``fill_rsp_ready``

The views are within 5 ps of sign-off's extraction on setup and within
2.3 ps on hold constraints. The one optimistic difference that matters for
integration is the early clock-to-output of ``fill_rsp_ready``: a top
reading the FF view sees hold on that output 3.4 ps better than sign-off's
extraction gives, and 7.9 ps at SS.

The same target times the worst port paths in the router on both
extractions, with the driving cells of the constraints as sign-off has
them, beside W6's own slack. Values are in ps for the functional mode, and
diff is the flow's extraction minus sign-off's (SS and FF of
``build/views_compare/comparison.txt``)::

  SS worst port slack, functional mode
    paths          sign-off  router, sign-off SPEF  router, flow SPEF    diff   path
    input_setup      152.53                 151.98             148.63   -3.35   fill_req_ready to clockgate$_322/ENA
    input_hold        16.23                  15.62              16.82   +1.20   fill_rsp_data[19] to u_tile_loader.port_data[19]$_DFFE_PP_/D
    output_setup     173.47                 154.64             165.05  +10.41   u_core_reset.stage2$_DFF_PN0_/QN to fill_req_valid
    output_hold       84.87                  72.27              72.69   +0.42   u_apb_regs.apb_prdata[14]$_DFFE_PP_/QN to apb_prdata[14]
  FF worst port slack, functional mode
    paths          sign-off  router, sign-off SPEF  router, flow SPEF    diff   path
    input_setup      282.74                 282.61             280.70   -1.91   fill_req_ready to clockgate$_322/ENA
    input_hold         8.79                   8.71               8.13   -0.58   fill_rsp_data[43] to u_tile_loader.port_data[43]$_DFFE_PP_/D
    output_setup     297.01                 284.17             289.99   +5.82   u_core_reset.stage2$_DFF_PN0_/QN to fill_req_valid
    output_hold       40.33                  30.83              32.89   +2.06   u_apb_regs.apb_prdata[14]$_DFFE_PP_/QN to apb_prdata[14]

On input paths the router on sign-off's SPEF is within 0.6 ps of sign-off.
On output paths it reads 9 to 19 ps less: the port budgets are anchored at
the register nearest the clock's mean arrival, which each tool picks for
itself (at SS the router anchors ``fill_req_valid`` at
``u_desc_in.u_lod.corner_level_out[1]``, sign-off at
``u_issue.op_corner_u[49]``), and the anchor can move between the two
extractions too. The output rows therefore mix the anchor with the
extraction; the arc table above does not, since the views hold no budget.

Checks seen to fail
-------------------

- Sign-off's rebuilt check passes the committed views (``signoff run
  signoff/dms.toml --only rebuilt --out build/signoff/rebuilt_check``: 4 of
  4 items). In a copy of the project with one setup value of
  ``views/dms_ss.lib`` changed from -6.38 to -4.70 ps it failed:
  ``fail views/dms_ss.lib: 1 entries differ from build/views/dms_ss.lib:
  dms/apb_penable/timing/rise_constraint/values (-4.70 against -6.38)``.
- The manifest refused a bundle without the views
  (``make handoff HANDOFF_TARGETS="handoff-layout handoff-parasitics
  handoff-reports"``): ``FAIL handoff: missing items: dms.lef,
  lib/dms_ss.lib, lib/dms_tt.lib, lib/dms_ff.lib``, exit 2.

What was not run
----------------

- No whole sign-off run and no ``make signoff``; the bundle takes W6's
  reports as they are. The own checks were not run again on this layout.
- The views were not read into a top, and the model's port slack was not
  timed against sign-off's; the comparison is of arcs and of flat timing.
- Only the functional mode has timing views; scan shift has none.
- The abstract was compared once with the GDS by a scratch script: the
  LEF's pins and obstructions cover all metal of M1 to M7. That script is
  not committed.
- The kit has no layout for ``fakeram_256x64`` and ``fakeregfile_128x64``,
  so the GDS holds their ten instances as empty cells of those names (as
  sign-off's DRC and LVS take them, black boxes with LEF pins). The top
  must merge the memories' own layout.
- The integration constraints and the pin table are not yet in the bundle.
