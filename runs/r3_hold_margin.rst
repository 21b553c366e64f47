R3: hold margin on the fill inputs
==================================

Run W6 is ``make record`` on commit f361963: synthesis to GDS with
``make final``, the whole sign-off run with ``--record`` (12 minutes on 8
cores), then every own check on the routed DEF. Only the ECO stage and the
final report changed from W5 (:doc:`r2_signoff_pass`); RTL, constraints,
floorplan, placement, clock tree and routing up to the ECO are W5's.

Cause
-----

W5 met hold at FF by 1.0 ps, on ``fill_rsp_data[9]`` to
``u_tile_loader.port_data[9]``, while the flow's ECO stage read 7.6 ps on
the same path and so repaired nothing. The input budgets are set from the
clock's mean register arrival (``at_mean_arrival`` in the SDC). The SDC
that the flow writes holds them as numbers from the tree's estimate after
CTS, and at the fast corner the routed tree's mean arrival is about 5.5 ps
earlier than that estimate, so the written minimum input delays gave hold
slack that the routed layout does not have. Timed again in one
session with the flow's fast libraries and the routed layout, with the SDC
sourced again after the parasitics, the path read 1.8 ps on the flow's
extraction and 0.97 ps on sign-off's FF extraction: the gap was the stale
budgets, not the extraction.

Change
------

- ``flow/eco.tcl`` and ``flow/final_report.tcl`` source the SDC again with
  the routed tree's arrivals before they time the design (2.1 ps on the
  path at the ECO's start).
- The ECO repairs hold wherever it is under ``ECO_HOLD_MARGIN``, now 8 ps,
  not only where it misses, and only at those ends, with no standing cell
  moved; the router's options for that stand in ``tools/pnr_settings.tcl``.
  A first try without them padded every end that met hold narrowly: 1,345
  buffers and 2,297 resized cells for 15 ends, with 3,877 nets routed
  again. It was not kept.

The ECO then found 15 ends under 8 ps, resized 14 cells and added one
buffer; 27 nets were routed again with 0 violations, and its worst hold at
the fast corner was 8.4 ps.

Result
------

``SIGNOFF PASS dms: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record`` (record is not compared in a run that writes it),
and the own checks gave 134 items passed and 0 failed. On the W6 layout
with the record committed, ``make signoff`` compares with it.

.. list-table::
   :header-rows: 1

   * - figure
     - W5
     - W6
   * - hold slack, worst over modes, FF
     - +1.0 ps (``fill_rsp_data[9]``)
     - +8.0 ps (a scan path, QN to SI, in ``u_tile_loader``)
   * - hold slack on the fill inputs, SS / TT
     - +5.1 / +1.8 ps
     - +16.2 / +10.9 ps (``fill_rsp_data[19]``)
   * - removal, shift, FF
     - not recorded
     - +21.5 ps
   * - setup slack, worst over modes and corners
     - +51.3 ps
     - +51.3 ps (func, SS)
   * - placed cells, cell area
     - 47,285, 7,522.6 um2
     - 47,286, 7,522.5 um2
   * - signal wire
     - 326,714 um
     - 326,717 um
   * - power on the workload, TT
     - 80.0 mW
     - 80.0 mW
   * - static IR drop, VDD / VSS
     - 1.44% / 1.40%
     - 1.44% / 1.40%
   * - port register skew, clk at SS
     - 20.7 ps
     - 20.7 ps

Sign-off's summary lines (excerpt of build/signoff/dms.log)::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 22 s
  PASS  size         2 of 2 items passed, 27 s
  PASS  structure    7 of 7 items passed, 29 s
  PASS  grid         7 of 7 items passed, 31 s
  PASS  design       14 of 14 items passed, 68 s
  PASS  crossings    10 of 10 items passed, 91 s
  PASS  equiv        6 of 6 items passed, 143 s
  PASS  macros       11 of 11 items passed, 152 s
  PASS  electrical   13 of 13 items passed, 155 s
  PASS  parasitics   3 of 3 items passed, 155 s
  PASS  slack        45 of 45 items passed, 157 s
  PASS  lvs          7 of 7 items passed, 158 s
  PASS  corners      11 of 11 items passed, 158 s
  PASS  routing      6 of 6 items passed, 298 s
  PASS  coverage     3 of 3 items passed, 312 s
  PASS  bench        16 of 16 items passed, 348 s
  PASS  power        4 of 4 items passed, 409 s
  PASS  rtl          7 of 7 items passed, 504 s
  PASS  gatesim      24 of 24 items passed, 546 s
  PASS  ir           2 of 2 items passed, 564 s
  PASS  drc          3 of 3 items passed, 586 s
  PASS  mutants      2 of 2 items passed, 647 s
  PASS  clocks       16 of 16 items passed, 673 s
  PASS  exceptions   3 of 3 items passed, 673 s
  PASS  constrained  19 of 19 items passed, 673 s
  PASS  sdc          23 of 23 items passed, 674 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dms: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Left open: as in :doc:`r2_signoff_pass`, less the hold margin. The
worst hold end is now a scan path (QN to SI) that the flow repaired to its own
10 ps margin before routing.
