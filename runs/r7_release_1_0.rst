R7: release 1.0
===============

Run W8 is the release run. Commit 33ffc97 was cloned into an empty folder,
so that ``build/`` started empty, and ``bash .ci/run`` ran there with an
empty ``HOME``. It ran ``make ci``, whose steps include ``make signoff`` and
``make handoff``: the bench from random initial values, the proof of mutant
15, synthesis, the flow to GDS, the views, the whole sign-off run with the
record compared, the own checks, the hand-off bundle and the self-tests.
All 15 steps passed in 18.7 minutes on 8 cores (``ci: 15 passed, 0
failed``). The whole sign-off run took 755 s of it and the bundle 35 s.

The routed DEF is byte-identical to that of W7 (:doc:`r6_hold_margin_12`),
and so are the figures that sign-off records. The GDS has W7's length and
differs from it in 1,086 bytes, in the library and cell headers where the
stream writes its date. ``lock`` is not applicable in a
clone that has no locked copy beside it; on W7 in the project's own
checkout it passed 2 of 2.

Sign-off
--------

Sign-off's summary lines (excerpt of build/signoff/dms.log)::

  N/A   lock         (not applicable in a clone without the locked copy)
  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      4 of 4 items passed, 2 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 30 s
  PASS  size         2 of 2 items passed, 36 s
  PASS  structure    7 of 7 items passed, 38 s
  PASS  grid         7 of 7 items passed, 43 s
  PASS  design       14 of 14 items passed, 74 s
  PASS  crossings    10 of 10 items passed, 98 s
  PASS  equiv        6 of 6 items passed, 133 s
  PASS  lvs          7 of 7 items passed, 194 s
  PASS  parasitics   3 of 3 items passed, 200 s
  PASS  electrical   13 of 13 items passed, 201 s
  PASS  slack        45 of 45 items passed, 202 s
  PASS  corners      11 of 11 items passed, 202 s
  PASS  macros       11 of 11 items passed, 262 s
  PASS  routing      6 of 6 items passed, 314 s
  PASS  bench        16 of 16 items passed, 315 s
  PASS  coverage     3 of 3 items passed, 317 s
  PASS  power        4 of 4 items passed, 461 s
  PASS  gatesim      24 of 24 items passed, 556 s
  PASS  drc          3 of 3 items passed, 634 s
  PASS  ir           2 of 2 items passed, 650 s
  PASS  rtl          7 of 7 items passed, 665 s
  PASS  mutants      2 of 2 items passed, 707 s
  PASS  constrained  19 of 19 items passed, 719 s
  PASS  exceptions   3 of 3 items passed, 719 s
  PASS  clocks       16 of 16 items passed, 719 s
  PASS  sdc          23 of 23 items passed, 719 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS dms: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The record check compared 21 figures with ``runs/signoff.csv`` (W7), and
the own checks gave ``own checks: 134 items passed, 0 failed``.

The same layout was then judged with the release bars, in the project's own
checkout at commit 33ffc97, by ``signoff run signoff/dms.toml --release --out
build/signoff/release``. It gave ``SIGNOFF PASS dms: 30 passed; not
applicable: frozen, antenna, levels, faults``, with ``lock`` passed and the
DRC deck on the same 56 of 276 windows.

.. list-table::
   :header-rows: 1

   * - figure
     - W8
   * - setup slack, worst over modes and corners
     - +51.5 ps (func, SS)
   * - hold slack, worst over modes and corners
     - +10.8 ps (FF)
   * - die area (goal at most 26,019 um2)
     - 26,018 um2
   * - cell area, standard cells
     - 7,542.1 um2
   * - signal wire
     - 326,925 um
   * - power on the workload, TT
     - 80.0 mW
   * - throughput and latency, resident
     - 1.00, 18 cycles

Hand-off bundle
---------------

``make handoff`` wrote 59 files into ``build/handoff`` and its manifest::

  Hand-off bundle of dms
  
  commit    33ffc973b852eeb9b4b5cf542f9a074e18c712f5
  sign-off  build/signoff/dms/report.json, SIGNOFF PASS, signoff 1.6d
  layout    dms.gds sha256 d267c6dfdf6a449f3b0c540a213ea1bd9389ccf0311bc7fef09fe9391cc14cce, equal to the GDS of that run
  
  built: made by make handoff at the commit above; signoff: copied from the sign-off run above.
  
  file                                 sha256            from      contents
  ...
  dms.gds                              d267c6dfdf6a449f  built     layout, GDS of the routed block, the SRAM macros placed as empty cells of their names
  dms.lef                              28d2248e16d21145  built     abstract, LEF with the outline, pins, M7 supply pins and obstructions
  dms.v                                81ef98f5decb8022  built     netlist, final gate-level Verilog with the scan chains stitched
  lib/dms_ff.lib                       1f67dd5b9b293402  built     timing view, Liberty at FF (0.77 V, 0 C)
  lib/dms_ss.lib                       a56bddf460f2e7cf  built     timing view, Liberty at SS (0.63 V, 100 C)
  lib/dms_tt.lib                       299d558a67e3c4c8  built     timing view, Liberty at TT (0.70 V, 25 C)
  pin_order.rst                        f93bcf1770bc4c07  built     pin table, each pin's edge, layer, position and interface in the cluster bus order
  spef/dms_ff.spef                     cf45346789dd3740  signoff   parasitics, the SPEF that sign-off timed at FF (0.77 V, 0 C)
  spef/dms_ss.spef                     cf45346789dd3740  signoff   parasitics, the SPEF that sign-off timed at SS (0.63 V, 100 C)
  spef/dms_tt.spef                     cf45346789dd3740  signoff   parasitics, the SPEF that sign-off timed at TT (0.70 V, 25 C)

Timing summary at FF, functional mode (``reports/timing/summary.txt``)::

  func at FF
    setup         pass  0.28231 ns (at least 0), fill_rsp_valid to u_tile_loader.fill_rsp_ready$_DFF_P_/D
    recovery      pass  0.88293 ns (at least 0), rst_n to u_core_reset.stage2$_DFF_PN0_/RESETN
    output_setup  pass  0.29755 ns (at least 0), u_core_reset.stage2$_DFF_PN0_/QN to fill_req_valid
    hold          pass  0.010784 ns (at least 0), scan_in[2] to u_vertex_queue.skid[93]$_DFFE_PP_/SI
    output_hold   pass  0.040334 ns (at least 0), u_apb_regs.apb_prdata[31]$_DFFE_PP_/QN to apb_prdata[31]
    pulse_width   pass  0.4437 ns (at least 0), u_weight_gen.middle[33]$_DFFE_PP_/CLK
    min_period    pass  0.795 ns (at least 0), u_texel_store.g_bank[0].u_bank.u_ram/clk

Clock insertion delay used by the integration constraints, functional mode
(``constraints/insertion.csv``, in ps)::

  corner,mode,clock,clock_pins,mean_ps,lowest_ps,highest_ps,early_ps,late_ps,reference
  SS,func,clk,8692,220.69,155.79,241.46,204.24,237.14,u_tile_loader.g_entry[1].data[133]$_DFF_P_/CLK
  SS,func,pclk,84,233.76,230.48,236.60,218.09,249.43,u_apb_regs.apb_prdata[10]$_DFFE_PP_/CLK
  TT,func,clk,8692,163.61,113.78,176.81,150.06,177.17,u_slot_table.g_field[3].corner_v[52]$_DFF_P_/CLK
  TT,func,pclk,84,170.98,168.05,173.65,159.25,182.70,u_apb_regs.snapshot[15]$_DFFE_PP_/CLK
  FF,func,clk,8692,131.67,90.60,140.21,121.04,142.30,u_tile_loader.skid_tag[4]$_DFFE_PP_/CLK
  FF,func,pclk,84,134.46,131.69,137.44,125.83,143.07,u_apb_regs.apb_prdata[7]$_DFFE_PP_/CLK

The resolved constraints agreed with the project's SDC at every port, in
both modes at every corner (``constraints/port_slacks.txt``)::

  PASS port slacks func SS: 752 ports, 0 differences over 0.5 ps
  PASS port slacks shift SS: 752 ports, 0 differences over 0.5 ps
  PASS port slacks func TT: 752 ports, 0 differences over 0.5 ps
  PASS port slacks shift TT: 752 ports, 0 differences over 0.5 ps
  PASS port slacks func FF: 752 ports, 0 differences over 0.5 ps
  PASS port slacks shift FF: 752 ports, 0 differences over 0.5 ps

Static IR drop (``reports/ir/summary.txt``)::

  drop/VDD   pass  1.4394 % (at most 2.5), 10.1 mV at u_vertex_queue.u_ram_high.u_ram (35.922, 32.064)
  drop/VSS   pass  1.3996 % (at most 2.5), 9.8 mV at u_vertex_queue.u_ram_high.u_ram (35.922, 31.68)

Supply straps above M4 (``reports/grid/straps.txt``)::

  layer net  direction   wires width (um)       pitch     length   first at  tracks
  M5    VDD  vertical       42 0.120            5.400     4562.1      0.492    8.6%
  M5    VSS  vertical       42 0.120            5.400     4637.1      0.300    8.6%
  M6    VDD  horizontal     21 0.288            5.400     4600.7      0.897   16.0%
  M6    VSS  horizontal     21 0.288            5.400     4651.9      0.513   16.0%
  M7    VDD  vertical       21 0.544           10.800     2325.1      2.640   12.9%
  M7    VSS  vertical       21 0.544           10.800     2325.1      2.000   12.9%

Not run in W8: the Liberty views against sign-off's extraction
(``make views-compare``, run on W7's layout, whose arcs differ by at most
8.0 ps), the path classes (``make path-classes``, run on W7), and any
reading of the views into a top.
