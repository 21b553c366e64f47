R6: hold margin for the cluster top
===================================

Run W7 is ``make record`` on commit 3559d79: synthesis to GDS with
``make final``, the views, the whole sign-off run with ``--record`` (14
minutes on 8 cores), then every own check on the routed DEF. Only the ECO's
hold margin changed from W6 (:doc:`r3_hold_margin`). The RTL change of
commit ceb8e71 (assertions judged only after a reset) left the synthesized
netlist the same text, so floorplan, placement, clock tree and routing up to
the ECO are W6's.

Cause
-----

W6 met hold at FF by 8.0 ps, on the specification's 8 ps hold uncertainty.
The path classes of :doc:`r4_path_classes` put the scan chain class at
+8.0 ps and the fill, control and APB inputs at +8.7 to +9.6 ps. Flat timing
at a cluster top reads hold inside a block 4 to 6 ps worse than the block
timed alone, so W6 left the top between 2 and 4 ps. The router also reads
the scan paths of ``u_tile_loader`` about 1.2 ps above sign-off, so the
ECO's 8 ps margin gave 8.0 ps at sign-off.

Trials
------

Both trials changed only ``ECO_HOLD_MARGIN`` and ran ``make final`` and
``signoff run signoff/dms.toml --only slack,electrical``.

.. list-table::
   :header-rows: 1

   * - ECO hold margin
     - ends repaired
     - cells resized, buffers added
     - sign-off hold, FF
     - sign-off setup, SS
   * - 8 ps (W6)
     - 15
     - 14, 1
     - +8.0 ps
     - +51.3 ps
   * - 10 ps (trial)
     - 45
     - 28, 25
     - +8.8 ps
     - +51.3 ps
   * - 12 ps (W7)
     - 383
     - 44, 344
     - +10.8 ps
     - +51.5 ps

At 10 ps the scan paths into ``u_tile_loader`` still bound at +8.8 ps. At
12 ps many ends lie under the margin, since the fill and scan inputs of the
loader's 256-bit entries sit in a band of a few ps, and the repair added 344
buffers. The detailed router rewired the touched nets with 0 violations
after its second pass. We kept 12 ps (``flow/config.mk``).

Result
------

``SIGNOFF PASS dms: 29 passed; not applicable: frozen, antenna, levels,
faults, record`` (record is not compared in a run that writes it). The
rebuilt check held the committed ``views/`` to those written from this
layout, and the goals check took the outline goal, die area at most
26,019 um2, with the latency and throughput bars. The own checks gave 134
items passed and 0 failed.

.. list-table::
   :header-rows: 1

   * - figure
     - W6
     - W7
   * - hold slack, FF, functional mode
     - +8.0 ps (a scan path, QN to SI, in ``u_tile_loader``)
     - +10.8 ps (``scan_in[2]`` to ``u_vertex_queue.skid[93]``)
   * - hold slack, TT / SS, functional mode
     - +10.9 / +16.2 ps
     - +15.0 / +19.0 ps (``fill_rsp_data[33]``)
   * - removal, shift mode, FF
     - +21.5 ps
     - +21.1 ps (``rst_n`` to ``u_core_reset.stage1``)
   * - setup slack, worst over modes and corners
     - +51.3 ps
     - +51.5 ps (func, SS)
   * - placed cells, cell area
     - 47,286, 7,522.5 um2
     - 47,629, 7,542.1 um2
   * - utilization, routed
     - 55.78%
     - 55.86%
   * - signal wire, vias
     - 326,717 um, 447,888
     - 326,925 um, 449,305
   * - power on the workload, TT
     - 80.0 mW
     - 80.0 mW
   * - static IR drop, VDD
     - 1.44%
     - 1.44%
   * - port register skew, clk at SS
     - 20.7 ps
     - 20.7 ps
   * - mutants caught, all / control
     - 96.7% / 95.0%
     - 96.7% / 100% (mutant 93 caught by the bench's stop-edge check)

Path classes on W7
------------------

``make path-classes`` (:doc:`r4_path_classes`) on the W7 layout and W7's
sign-off parasitics gave these functional-mode figures for the classes
nearest the hold target, in the router's timer. Setup at SS did not move:
the edge canonicalizer stays the worst class (+51.2 ps, W6 +50.9 ps), then
the weight generator (+55.7 ps).

.. list-table:: Hold at FF, functional mode (ps, router)
   :header-rows: 1

   * - class
     - W6 (R4)
     - W7
   * - ``scan_chain``
     - +8.0
     - +10.6 (``scan_in[2]`` to ``u_vertex_queue.skid[93]``)
   * - ``control_in``
     - +8.9
     - +10.6 (the same path)
   * - ``fill_response_in``
     - +8.7
     - +11.3
   * - ``apb_in``
     - +9.6
     - +11.7
   * - ``vertical_sum``
     - +11.7
     - +11.7 (sign-off reads the same path +28.1, see R4)
   * - ``descriptor_in``
     - +12.5
     - +12.0
   * - ``vertex_in``
     - +12.8
     - +12.3
   * - ``weight_generator``
     - +10.8
     - +12.5
   * - ``fill_to_banks``
     - +14.7
     - +14.7

The descriptor and vertex inputs lost 0.5 ps, since the repair took only the
ends under 12 ps, and those lay above it.

The clock trees are W6's: the ECO moves no standing cell and touches no
clock net, and sign-off's mean ``clk`` arrival moved by under 0.01 ps.

Sign-off's summary lines (excerpt of build/signoff/dms.log)::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 2 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 24 s
  PASS  size         2 of 2 items passed, 33 s
  PASS  grid         7 of 7 items passed, 35 s
  PASS  structure    7 of 7 items passed, 35 s
  PASS  design       14 of 14 items passed, 64 s
  PASS  equiv        6 of 6 items passed, 141 s
  PASS  parasitics   3 of 3 items passed, 145 s
  PASS  electrical   13 of 13 items passed, 146 s
  PASS  slack        45 of 45 items passed, 151 s
  PASS  corners      11 of 11 items passed, 154 s
  PASS  crossings    10 of 10 items passed, 175 s
  PASS  lvs          7 of 7 items passed, 196 s
  PASS  routing      6 of 6 items passed, 370 s
  PASS  bench        16 of 16 items passed, 371 s
  PASS  macros       11 of 11 items passed, 433 s
  PASS  rtl          7 of 7 items passed, 465 s
  PASS  coverage     3 of 3 items passed, 602 s
  PASS  exceptions   3 of 3 items passed, 646 s
  PASS  clocks       16 of 16 items passed, 647 s
  PASS  constrained  19 of 19 items passed, 647 s
  PASS  sdc          23 of 23 items passed, 648 s
  PASS  gatesim      24 of 24 items passed, 649 s
  PASS  power        4 of 4 items passed, 700 s
  PASS  drc          3 of 3 items passed, 726 s
  PASS  ir           2 of 2 items passed, 777 s
  PASS  mutants      2 of 2 items passed, 807 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dms: 29 passed; not applicable: frozen, antenna, levels, faults, record
