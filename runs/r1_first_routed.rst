R1: first routed layout and whole sign-off runs
===============================================

The layout was built by ``make final`` (synthesis to GDS, 8 threads) and
judged by ``signoff run signoff/dms.toml --record`` (8 cores, about ten
minutes). Figures below are from sign-off's report, not the flow's.

Run W1: layout of commit 1a4b4f6, chains wired straight to scan_out
-------------------------------------------------------------------

The first whole run on a routed layout: ``SIGNOFF FAIL``, 20 passed, with
setup slack +0.0535 ns and hold slack +0.0064 ns. gatesim, equiv, rtl,
structure, crossings, power, ir and parasitics failed, and record had no
``runs/signoff.csv``. Its report was lost with the build machine, so only
these figures stand. The chains ended on the ``scan_out`` ports, which
therefore followed the last flop of each chain in the functional mode,
against the interface; the scan_out gates (an AND with ``test_mode`` at
each chain's end) went into the stitching script after it (commit f4bcb15).

Run W2: layout of commit f4bcb15, scan_out gates without buffers
----------------------------------------------------------------

``SIGNOFF FAIL``: 19 checks passed, 9 failed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst over modes and corners
     - +0.0496 ns
   * - hold slack, worst over modes and corners
     - +0.0084 ns
   * - timed endpoints
     - 46,344
   * - die / core area
     - 26,073 / 24,617 um2
   * - cell area (standard cells)
     - 7,582 um2
   * - signal wire length
     - 323 mm
   * - router violations, overflow
     - 0, 0 (routing 6 of 6 passed)
   * - DRC deck
     - passed on 56 of 276 windows (its own sample)
   * - throughput, latency (bench)
     - 1698 vertices in 1698 cycles (1.00), 18 cycles

Passed: lock, placement, size, grid, design, lvs, slack (45 of 45),
corners, bench, macros, routing, coverage, drc, mutants (survivors 15 and
93, see :doc:`../doc/verification`), exceptions, clocks (16 of 16),
constrained, sdc, goals.

Failed, with the cause read from the report:

- gatesim, equiv, rtl, structure, crossings, power, ir: the layout netlist
  could not be read, since a bank clock buffer and its net were both named
  ``macro_clock_0``. The buffers are now ``macro_clock_buffer_N``.
- parasitics: 17 of 53,110 loaded nets, among them the five bank clock nets,
  had no or partial parasitics at each corner, taken to follow from the same
  shared name.
- electrical, port_buffers: the 16 ``scan_out`` ports met the new gates with
  no buffer. Global placement removes buffers and port buffering skips ports
  under case analysis, so the stitching script now adds kept buffers at
  ``test_mode`` and at each ``scan_out``.

The flow's own report on the W2 layout: 56% utilization, ~119,400 instances
with fill, 8,259 repair buffers and 1,165 repair inverters, 1,036 clock
buffers; tree latency at the bank clock pins 160 to 202 ps at SS, with the
banks 8.6 to 35 ps ahead of their input registers at FF.

Run W3: layout of commit 2353baa
-------------------------------

The buffers at ``test_mode`` and ``scan_out`` in place, and every cell named
apart from its net. ``SIGNOFF FAIL``: 20 checks passed. gatesim, equiv,
power, ir, parasitics and electrical failed only because their pending rows
from W2 no longer had anything under them; those rows are removed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst over modes and corners
     - +0.0452 ns
   * - hold and removal slack
     - -0.0018 ns: removal, shift mode, FF, ``rst_n`` to
       ``u_core_reset.stage2``, 1 of 4 endpoints
   * - power on the workload (11.4 us)
     - 80.2 mW: macros 67.5, internal 41.3, switching 5.5, leakage 1.4,
       clock 3.8
   * - static IR drop
     - 1.44% (10.1 mV), limit 2.5%
   * - cell area, signal wire
     - 7,601 um2, 326 mm
   * - synthesis cells
     - 37,145

Misses left, in ``signoff/pending``:

- slack: the removal miss above. In the functional mode the reset path
  meets removal; in the shift mode the port budget of 0 ns early meets a
  clock of about 150 ps at FF at the synchronizer.
- crossings: 445 crossings in the functional mode and 35 in the shift mode
  lack a ``[[crossing]]`` entry; sign-off's drafts list resets, the bias and
  flush handshake through ``dms_cdc_core`` and the APB read data.
