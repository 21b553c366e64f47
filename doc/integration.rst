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

Resets and their ordering
-------------------------

Each reset is asserted asynchronously and released through the block's own
synchronizer, so the top needs no synchronizer of its own. The registers reset
on clock edges, so each clock must run for some cycles while its reset is low.

* ``rst_n`` and ``presetn`` may be asserted and released in either order.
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
  software is applied at the next such patch, once the block is empty.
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
* The block keeps at most 32 requests outstanding, so the responder needs
  room for no more. A slot needs 80 responses. A responder that returns one a
  cycle, with a round trip of at most 32 cycles, fills a slot in about 80
  cycles (derived).
* It resets its side with ``rst_n``, as above.

A response with none outstanding is dropped and sets ``STATUS.orphan_fill``.

Results and software
--------------------

Results leave in vertex acceptance order, one for each accepted vertex.
``res_ready`` may be held low for any time. Issue then stops once the 24
result credits are in use, and the vertex queue fills behind it. The limit of
20 cycles from acceptance to ``res_valid`` holds for a resident slot with
``res_ready`` high.

APB reads and writes complete without wait states, except a write to
``FLUSH``, which completes once the core has taken the mask. ``STATUS`` is a
snapshot a few ``pclk`` cycles old.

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
supply pins are the block's M7 straps, and the top joins them on M7. The
block's static IR budget is 2.5% of the supply on each rail for its own drop,
and the drop in the top's grid comes on top of it.

The block holds eight ``fakeram_256x64`` and two ``fakeregfile_128x64``
macros.

Hand-off views
--------------

.. list-table:: Views (planned)
   :header-rows: 1

   * - view
     - contents
   * - abstract
     - LEF with the outline, the pins, the M7 supply pins and obstructions on
       M1 to M7
   * - timing
     - Liberty view at each corner, slow (SS, 0.63 V, 100 C), typical and
       fast (FF), each written alone and from constraints without driving
       cells, with the clock's insertion delay
   * - layout
     - GDS with the macros merged, no shape above M7
   * - netlist
     - final gate-level Verilog with the scan chains stitched
   * - parasitics
     - extracted parasitics at each corner, for flat timing at the top
   * - constraints
     - the block's SDC for the functional and scan-shift modes
   * - scan
     - the sixteen chains with their flop order and clock
   * - technology
     - the seven-layer technology, derived at build time from the installed
       kit by ``flow/tech/asap7_m7.tcl``, which the top uses as well
   * - simulation
     - the RTL in ``rtl/`` and our macro models in ``tb/models/``
