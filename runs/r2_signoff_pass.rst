R2: removal and crossings closed, first SIGNOFF PASS
====================================================

Run W4 is ``make signoff`` on commit c97dd76: synthesis to GDS with
``make final`` (about 80 s on 8 threads), the whole sign-off run with
``--record`` (14 minutes on 8 cores), then every own check on the routed
DEF. The layout's RTL and flow settings are those of commit b3ccbe4 with the
reset lead of commit 0d42de6. W3 (:doc:`r1_first_routed`) had left two
misses.

Removal in the shift mode
-------------------------

W3 missed removal by 1.8 ps at FF in the shift mode, from ``rst_n`` to
``u_core_reset.stage2``. The flow holds each synchronizer's release a lead
behind its clock at the slow corner, and at 80 ps the fast corner kept too
little of it, because the delay buffers speed up with the corner. We raised
``RESET_REMOVAL_LEAD`` to 110 ps. The flow then put 4 to 6 BUFx2 ahead of
each clear pin::

  [INFO FLW-0969] 4 buffers ahead of u_core_reset.stage1$_DFF_PN0_/RESETN: release 381.7 ps, clock 270.5 ps at the slow corner.
  [INFO FLW-0969] 5 buffers ahead of u_core_reset.stage2$_DFF_PN0_/RESETN: release 399.9 ps, clock 271.9 ps at the slow corner.

Crossings
---------

W3 listed 445 unlisted crossings in the functional mode and 35 in the shift
mode. Of the functional ones, 411 ran from ``rst_n`` and ``presetn`` into
ordinary registers, although ``test_mode`` is held at 0 there. Synthesis had
built the reset synchronizers' test bypass as an OA222 with the consensus
term ``reset_in_n | stage2``, which is glitch-free but keeps a structural
path from the raw reset past the bypass. ``dms_reset_sync`` now writes the
bypass as two kept AND terms, which gives the same function with the path
cut by ``test_mode``.

The rest are the designed crossings, now listed in ``signoff/dms.toml``:
the six handshake toggles and the core reset state as synchronizers, the
bias, flush and status buses as qualified, and both resets at their
synchronizers in the functional mode. In the shift mode ``rst_n`` reaches the
``pclk`` synchronizer of the core reset state through the bypass, which has
its own shift-mode entry. ``scan_out[15]`` and ``scan_in[15]`` belong to the
``pclk`` chain and are now budgeted on ``pclk`` in the shift constraints,
which removed the last shift-mode crossing.

Result
------

``SIGNOFF PASS dms: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record``, and the own checks gave 134 items passed and 0
failed.

Sign-off's summary lines (excerpt of build/signoff/dms.log)::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 26 s
  PASS  size         2 of 2 items passed, 36 s
  PASS  grid         7 of 7 items passed, 38 s
  PASS  structure    7 of 7 items passed, 39 s
  PASS  design       14 of 14 items passed, 72 s
  PASS  parasitics   3 of 3 items passed, 150 s
  PASS  electrical   13 of 13 items passed, 151 s
  PASS  slack        45 of 45 items passed, 159 s
  PASS  corners      11 of 11 items passed, 161 s
  PASS  crossings    10 of 10 items passed, 212 s
  PASS  lvs          7 of 7 items passed, 225 s
  PASS  macros       11 of 11 items passed, 320 s
  PASS  equiv        6 of 6 items passed, 350 s
  PASS  bench        16 of 16 items passed, 389 s
  PASS  routing      6 of 6 items passed, 458 s
  PASS  gatesim      24 of 24 items passed, 635 s
  PASS  coverage     3 of 3 items passed, 642 s
  PASS  drc          3 of 3 items passed, 672 s
  PASS  power        4 of 4 items passed, 701 s
  PASS  clocks       16 of 16 items passed, 725 s
  PASS  exceptions   3 of 3 items passed, 725 s
  PASS  constrained  19 of 19 items passed, 725 s
  PASS  sdc          23 of 23 items passed, 726 s
  PASS  rtl          7 of 7 items passed, 739 s
  PASS  ir           2 of 2 items passed, 766 s
  PASS  mutants      2 of 2 items passed, 819 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dms: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - W3
     - W4
   * - setup slack, worst over modes and corners
     - +0.0452 ns
     - +0.0513 ns (func, SS)
   * - hold and removal slack
     - -0.0018 ns (removal, shift, FF)
     - +0.0010 ns (hold, func, FF, ``fill_rsp_data[9]`` to
       ``u_tile_loader.port_data[9]``)
   * - unlisted crossings, func / shift
     - 445 / 35
     - 0 / 0
   * - synthesis cells
     - 37,145
     - 36,889
   * - die / core area
     - 26,073 / 24,617 um2
     - 26,018 / 24,563 um2
   * - cell area, signal wire
     - 7,601 um2, 326 mm
     - 7,523 um2, 327 mm
   * - power on the workload, TT
     - 80.2 mW
     - 80.0 mW
   * - static IR drop, VDD / VSS
     - 1.44%
     - 1.44% / 1.40% (10.1 mV at the upper queue macro)
   * - port register skew, clk at SS
     - not recorded
     - 20.7 ps (limit 47.6)
   * - throughput, latency (bench)
     - 1.00, 18 cycles
     - 1.00, 18 cycles

The flow's report on the W4 layout: 47,285 standard cells and 4,862 taps
without fill (8,139 repair buffers, 1,126 repair inverters, 869 clock
buffers and inverters, 416 clock gates, 8,766 flops), 56% utilization.

Left open or unchecked:

- Hold at FF has 1.0 ps of margin on the input ``fill_rsp_data[9]``. The
  flow repairs to a 10 ps margin on its own extraction, and sign-off's
  extraction gives less.
- The mutants check passed with three survivors, 15, 93 and 113 (a tile
  loader FIFO parity write held on). Run W5 below follows the test for 113.
- DRC ran on 56 of 276 windows, the deck's own sample, and LVS traced metal
  to cell pins with no device extraction, since the kit has no LVS deck.
- The rtl check proved 27,231 of 27,317 compare points. The other 86, the
  top bits of the row lanes' partial sums among them, rest on its 64 random
  runs of 20,000 cycles. equiv proved the layout netlist against synthesis
  in full.
- The SRAM macros have typical timing views only, so their paths, power and
  IR drop are estimates.

Run W5: commit 7fdc4a7, the bench's fill-burst case
---------------------------------------------------

The bench gained a case that fills the fill FIFO ahead of a block of the
other parity, at the end of the ``flush`` run (:doc:`../doc/verification`).
A first try as a thirteenth run failed sign-off's design check::

  FAIL  design       13 of 14 items passed, 56 s
          fail bench/runs: 13 runs (at most 12)

With the case inside the ``flush`` run, ``make signoff`` on commit 7fdc4a7
gave ``SIGNOFF PASS dms: 28 passed`` and 134 own-check items passed, in 12
minutes. The layout was rebuilt from the same inputs as W4's and its DEF is
identical, so every layout figure above stands for W5, and
``runs/signoff.csv`` did not change. The mutants check now catches 113 in
the ``flush`` run and leaves survivors 15 and 93, which
:doc:`../doc/verification` argues.
