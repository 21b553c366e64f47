Procyon-DMS specification
=========================

Procyon-DMS is the displacement-map sampler of one graphics cluster, placed
beside the tessellator. It takes patch descriptors and tessellated vertices,
loads each patch's texel windows over the fill channel, and returns one
bicubic-filtered 16-bit height for every vertex. Patches that share an edge
return bit-identical heights along it, and this is the main functional
requirement.

This note is the plan of the design. The fields, the exact arithmetic and the
behaviour at the ports are in :doc:`interface`, which we do not repeat here.
Figures marked planned come from the plan, figures marked derived are
computed from it, and every measured figure is recorded in ``runs/`` with the
run that made it.

Design and data flow
--------------------

A patch descriptor enters the input stage, which holds one descriptor. At
acceptance the LOD unit computes the patch's eight levels with the bias, takes
the finest as the slot level L, and checks the descriptor. A culled
descriptor is dropped. Any other takes the next free slot of six, including a
malformed one, which is marked in error.

The tile loader turns each new slot into 80 fill requests, one for each 4x4
block of its two windows. It writes the responses into the texel store, eight
SRAM banks shared by all slots.

Vertices wait in a 128-entry queue. The head vertex is paired with a slot by
its tag, and it issues once its slot is resident and a result-buffer credit is
free. After issue the vertex flows through a fixed pipeline that never stalls.

* The edge canonicalizer computes the vertex position from the slot's corners.
* Address generation selects the level, computes the footprint and drives the
  bank pin registers, while the weight generator computes the B-spline weights.
* Four row lanes each read one bank pair and filter one footprint row
  horizontally.
* The vertical filter combines the four row sums and rounds the height.
* The result buffer holds 24 results and drives the result port.

The APB registers run on their own clock. The LOD bias and the flush mask
cross to the core, and a status snapshot crosses back.

.. list-table:: Units
   :header-rows: 1

   * - module
     - role
   * - ``dms``
     - top level
   * - ``dms_desc_in``
     - descriptor input stage, holds one descriptor
   * - ``dms_lod``
     - descriptor levels, slot level L and the malformed and culled checks
   * - ``dms_slot_table``
     - six slots, their fields and states
   * - ``dms_tile_loader``
     - fill requests, outstanding-request tracker and fill FIFO
   * - ``dms_vertex_queue``
     - vertex port register and the 128-entry queue
   * - ``dms_queue_ram``
     - one ``fakeregfile_128x64`` (two in the queue)
   * - ``dms_issue``
     - head register, tag compare, credits and the issue decision
   * - ``dms_edge_canon``
     - vertex position, three register stages
   * - ``dms_addr_gen``
     - level select, footprint, bank addresses and texel selects
   * - ``dms_weight_gen``
     - B-spline weights, recoded into radix-4 signed digits
   * - ``dms_texel_store``
     - eight banks, no registers of its own
   * - ``dms_bank_ram``
     - one ``fakeram_256x64``
   * - ``dms_row_lane``
     - one footprint row, four multiplies and a row sum (four lanes)
   * - ``dms_vert_filter``
     - four multiplies, sum and round
   * - ``dms_result_buf``
     - 24-entry result buffer and result port register
   * - ``dms_apb_regs``
     - APB registers on ``pclk``
   * - ``dms_cdc_core``
     - the crossings between ``pclk`` and ``clk``
   * - ``dms_cdc_sync``
     - two-flop synchronizer
   * - ``dms_reset_sync``
     - reset synchronizer, one for each clock
   * - ``dms_clock_gate``
     - one ICG cell

Texel store and bank mapping
----------------------------

Texels are 16-bit heights, four to a 64-bit word. Each slot holds a 32x32
window at L and a 16x16 window at L+1.

* The window at L is 1,024 texels, or 256 words.
* The window at L+1 is 256 texels, or 64 words.
* A slot is therefore 320 words, and six slots are 1,920 words.
* Eight banks of 256 words give 2,048 words, and 1,920 = 8 x 240, so each
  bank holds 240 words, 40 of each slot (32 from the window at L and 8 from
  the window at L+1). Sixteen words of each bank are unused.

Word w of window row y lies in bank 2*(y mod 4) + (w mod 2). Four adjacent
texels of a row span at most two adjacent words, one even and one odd, and
four adjacent rows have four different values of y mod 4. Any 4x4 footprint,
aligned or not, therefore reads each bank at most once, and a vertex reads
its whole footprint in one cycle. Bank pair r (banks 2r and 2r+1) holds the
rows of phase r, and row lane r reads it. Which lane holds footprint row k
therefore depends on the footprint's first row, and the vertical filter takes
the row sums in footprint order.

.. list-table:: Word address in a bank (derived)
   :header-rows: 1

   * - window
     - address
     - range
   * - 32x32 at L
     - slot*40 + (y>>2)*4 + (w>>1)
     - slot*40 + 0 to 31
   * - 16x16 at L+1
     - slot*40 + 32 + (y>>2)*2 + (w>>1)
     - slot*40 + 32 to 39

A fill response is one block of four rows, each one word. Row k goes to bank
2k + (bc mod 2), where bc is the block column, and all four rows share one
address. A fill therefore writes four banks, one in each pair, in one cycle.

.. list-table:: Macros (sizes from the kit's LEF views, power as planned)
   :header-rows: 1

   * - macro
     - count
     - size (um)
     - area (um2)
     - power
   * - ``fakeram_256x64`` (banks)
     - 8
     - 16.72 x 42.0
     - 8 x 702.24 = 5,617.92
     - 8 x 3.5 mW = 28 mW
   * - ``fakeregfile_128x64`` (queue)
     - 2
     - 8.36 x 33.6
     - 2 x 280.90 = 561.79
     - 2 x 2.0 mW = 4 mW
   * - total
     - 10
     -
     - 6,179.71, taken as 6,180
     - 32 mW

The queue needs both register files, since a vertex keeps 68 bits (bits 67:0
of the record) and one file is 64 bits wide.

The kit's behavioural model of the bank ORs a write into the old word, where
the macro overwrites it. We simulate with our own model, which overwrites.
The kit's register-file model has the wrong ports, so we use our own there as
well. Both stand in ``tb/models/``.

Slots and ordering
------------------

Six slots are allocated round robin in descriptor order. The states and the
exact rules are in :doc:`interface` (Slots and pairing, Flush). The
transitions are these.

.. list-table:: Slot states
   :header-rows: 1

   * - from
     - to
     - when
   * - FREE
     - FILLING
     - a complete descriptor that is not culled takes the slot
   * - FILLING
     - RESIDENT
     - the 80th fill has been written to the banks
   * - FILLING, RESIDENT, REFILL
     - REFILL
     - a ``FLUSH`` write names the slot
   * - REFILL
     - RESIDENT
     - the old outstanding fills and then all 80 new ones have been written
   * - FILLING, RESIDENT, REFILL
     - DRAINING
     - the patch's last vertex issues, or the slot is retired
   * - DRAINING
     - FREE
     - every request of the slot has been answered and written, and its last
       issued vertex has left address generation

The head vertex compares its tag with every live slot, oldest first, and with
a descriptor held in the input stage. The first match pairs it, and every
older slot is retired. A vertex that matches nothing issues at once with
``no_slot``. These rules are meant to let the block recover from lost
vertices, lost patches and a core reset in mid-stream, and
:doc:`design_review` lists the cases that led to them.

The tile loader serves slots in allocation order, with at most 32 requests
outstanding. A response is written in the first cycle in which the fill FIFO
is not empty. A fill write and a vertex read go through the same stages, and
issue sends at most one of them a cycle, so a bank never sees two operations
in one cycle. Fills win over vertices.

A slot fills in no fewer than 80 cycles, since each response writes one block
(derived). The 128-entry queue takes the next patch's vertices at one a cycle
for that time and more.

Sampling and the shared edge
----------------------------

The positions, levels and the filter are fixed integer arithmetic, given in
:doc:`interface` (Levels and windows, Vertex position and level, Footprint,
Filter). Each unit is planned so that a shared edge cannot come out
different.

* The edge canonicalizer computes an edge vertex from the edge's two
  endpoints in the order that the endpoint order bit names, never from the
  patch's interior.
* The LOD unit gives an edge its level from the edge factor and the bias
  alone, and a corner its level from the corner level and the bias alone.
* The bias is applied only between streams, as a descriptor with ``first``
  set completes and before its levels are computed, so every patch of a
  stream sees one bias. Slots already allocated keep their levels, and the
  descriptor does not wait for them: an older slot whose last vertex was lost
  is retired only by a head vertex of a later patch, which could never come
  if the descriptor waited for it with a culled or lost patch.
* A descriptor whose levels reach beyond L+1, or whose corners lie outside the
  window's inner area, is malformed and its results are flagged.

Take two well-formed patches of one stream that share an edge. The upstream
gives them the same two corner coordinates, the same factor, endpoint order
bits that name the same first endpoint, and the same corner levels.

* Both patches compute the same endpoints P and Q and the same index i', so
  every edge vertex has the same position bit for bit.
* Both give it the same level. A well-formed patch has no level beyond L+1,
  so both windows hold that level and neither limits it.
* The footprint's texels in map coordinates depend only on the position and
  the level, since the window origin cancels. The responder clamps at the
  map's edge in map coordinates, so both patches read the same texels.
* The weights depend only on the fraction, so the heights are equal.

The window rule keeps every footprint inside both windows, so the limit on the
footprint never changes a texel. A corner lies at d = 192 to 1855 in Q.6 terms
from the origin at L, that is 3 to 29 texels. Edge and interior vertices lie
between the corners in each coordinate. The edge step w = i' * ceil(65536 / f)
stays below 65536 for 0 < i' < f <= 64, and the interior interpolation stays
between its ends.

At L a vertex's coordinate p lies from 64*O_L + 192 to 64*O_L + 1855, so the
footprint starts at window texel 1 to 27. At L+1 it lies from 64*O_L1 + 96 to
64*O_L1 + 927, and the footprint starts at texel 0 to 12 (derived).

.. list-table:: Footprint texels within the windows (derived)
   :header-rows: 1

   * - window
     - texels used
     - window texels
   * - 32x32 at L
     - 1 to 30
     - 0 to 31
   * - 16x16 at L+1
     - 0 to 15
     - 0 to 15

The window at L+1 has no spare texel on either side, which is why the corner
rule is set by that window.

Pipeline and latency
--------------------

Cycle N is the clock period after edge N, and edge 0 accepts the vertex.

.. list-table:: Pipeline (planned)
   :header-rows: 1

   * - cycle
     - stage
     - module
   * - 0
     - vertex port register
     - ``dms_vertex_queue``
   * - 1
     - queue write
     - ``dms_vertex_queue``
   * - 2
     - queue read data
     - ``dms_vertex_queue``
   * - 3
     - head register, tag compare, credit check, issue
     - ``dms_issue``
   * - 4
     - op register, a vertex with its slot's fields or a fill
     - ``dms_issue``, ``dms``
   * - 4 to 6
     - canonicalizer, three register stages
     - ``dms_edge_canon``
   * - 7
     - level select, level coordinate, fraction
     - ``dms_addr_gen``
   * - 8
     - bank addresses and selects
     - ``dms_addr_gen``
   * - 9
     - bank pin registers in flight to the banks
     - ``dms_addr_gen``, fill write registers
   * - 10
     - SRAM read data, texel select
     - ``dms_texel_store``, ``dms_row_lane``
   * - 11, 12
     - horizontal multiply and row sum
     - ``dms_row_lane``
   * - 13
     - row sum flight register
     - ``dms_row_lane``
   * - 14, 15
     - vertical multiply and sum
     - ``dms_vert_filter``
   * - 16
     - round
     - ``dms_vert_filter``
   * - 17
     - result buffer
     - ``dms_result_buf``
   * - 18
     - result port register
     - ``dms_result_buf``

Weights are generated in cycles 8 to 10 beside the address path. A vertex
passes through the queue RAM even when the queue is empty.

The result port register is loaded at edge 18, so ``res_valid`` rises 18
cycles after the edge that accepted the vertex, against the limit of 20
(derived). Two cycles are left in hand.

Throughput and lanes
--------------------

Issue sends one vertex a cycle while its slot is resident and no fill is
written. Four row lanes each filter one footprint row, with four horizontal
multiplies a lane, and the vertical filter has four multiplies, so the planned
array is 16 horizontal and 4 vertical multiplies.

``LANES`` in ``rtl/dms_pkg.sv`` may be 2 to 4, and 4 is planned. With fewer
lanes a vertex takes ``ROW_PASSES`` = ceil(4 / ``LANES``) cycles, so two or
three lanes halve the throughput and miss the one-vertex-a-cycle requirement.
Three lanes gain nothing over two. The floorplan below assumes four lanes, one
in each bank pair's channel.

Issue takes one of 24 result-buffer credits, so ``res_ready`` reaches only the
buffer and never the pipeline. A credit taken at issue in cycle 3 returns when
its result leaves the buffer at edge 18 or later, a loop of about 16 cycles
(derived). The 24 credits cover that loop at full rate and leave room for
short stalls of ``res_ready``.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period
     - drives
   * - ``clk``
     - 0.952 ns (1.05 GHz)
     - the datapath and every core register, and the banks' and queue's clock
       pins
   * - ``pclk``
     - 5.0 ns (200 MHz), asynchronous to ``clk``
     - the APB registers only

Three values cross between the clocks in release 1.0, and four in release
1.1, each as a held bus qualified by a request through two-flop
synchronizers. The bias, flush and clear requests go from ``pclk`` to
``clk`` as levels with a four-phase handshake. The APB side raises a request
with its bus loaded and lowers it once the acknowledge has come back, and
sends the next only when request and acknowledge are both low. The core
takes a request only as it rises. The APB reset lowers the requests and
leaves the buses as they are, so it makes no request of its own. The core's
acknowledges are not reset and follow the requests through a core reset.
The bias and flush requests have acknowledges of their own. The clear mask
of release 1.1 is acknowledged by the status snapshot, which carries the
clear request as the core applied it. The status snapshot goes the other way
with a request toggle and its acknowledge toggle. A further synchronizer
carries the core's reset state to ``pclk``.

.. list-table:: Crossings
   :header-rows: 1

   * - value
     - direction
     - bits
   * - LOD bias
     - ``pclk`` to ``clk``
     - 4
   * - flush mask
     - ``pclk`` to ``clk``
     - 6
   * - clear mask (1.1)
     - ``pclk`` to ``clk``
     - 4
   * - status snapshot
     - ``clk`` to ``pclk``
     - 16 (17 in 1.1, with the applied clear request)
   * - core reset state
     - ``clk`` to ``pclk``
     - 1

Sign-off's crossings check takes each scheme from the ``[[crossing]]``
entries of ``signoff/dms.toml`` (``signoff/dms_eco1.toml`` for release 1.1),
which list the requests, acknowledges and the core reset
state as synchronizers, the held buses as qualified, and each reset at its
own synchronizer.

The held buses do not change while their request is in flight. Their paths
between the clocks are bounded by a maximum delay of one ``clk`` period,
0.952 ns, so that the bus settles before the synchronized request can reach
the far side.

Each clock has a reset synchronizer with asynchronous assertion and
synchronous release. Registers use a synchronous reset from their domain's
synchronizer, because ASAP7 has no scan flop with an asynchronous reset. Only
control state is reset. Wide data registers load under their valid and have
no reset, so that synthesis can gate their clocks. In ``test_mode`` each
synchronizer passes its reset pin straight through.

Clock gates are ICG cells, instantiated only through ``dms_clock_gate``, with
their test enable on ``scan_en``.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``clk``
     - ``pclk``
     - port budgets
   * - functional
     - 0.952 ns
     - 5.0 ns
     - see Timing budgets at the ports
   * - scan shift
     - 10 ns
     - 10 ns
     - 4.0 ns at every port

We use full scan. After the floorplan every flop except the reset and crossing
synchronizers is swapped for its SDFH scan twin. After global placement the
flops are stitched into sixteen chains by location. Chains never mix clocks.
The ``pclk`` flops form chain 15, and the ``clk`` flops chains 0 to 14.

Floorplan
---------

The outline is a rectangle of about 2:1, sized at 52% starting utilization and
fixed at RTL freeze. We size it from the synthesized cell area after the scan
swap, A_cells, plus the 6,180 um2 of macros. Sized from the larger area after
placement, the outline would start near 42%.

* core area = (A_cells + 6,180) / 0.52
* height H = sqrt(core area / 2), width = 2H

.. list-table:: Outline for assumed cell areas (derived)
   :header-rows: 1

   * - A_cells (um2)
     - core area (um2)
     - width x height (um)
   * - 5,000
     - 21,500
     - 207.4 x 103.7
   * - 5,500
     - 22,462
     - 212.0 x 106.0
   * - 6,000
     - 23,423
     - 216.4 x 108.2

The RTL is frozen at commit b3ccbe4, and the outline with it. The netlist of
that commit (36,899 cells, 6,594 um2 after the scan swap) gave the outline
below at 52%, and ``CORE_SIZE`` in ``flow/config.mk`` now holds it. The
figures are from the flow's outline report and sign-off's record of run W4.
From the freeze on, an RTL change needs a reason from a report, a review or
a failing test, and the floorplan check reports its starting utilization
against this outline.

.. list-table:: Outline at RTL freeze (run W4)
   :header-rows: 1

   * - item
     - value
   * - die
     - 226.206 x 115.020 um, 26,018 um2
   * - core
     - 221.886 x 110.700 um (410 rows), 24,563 um2
   * - core margin
     - 2.16 um
   * - width over height
     - 2.004
   * - starting utilization
     - 52.00% (flow), 52.05% (floorplan check, with the placed scan flops)
   * - utilization of the routed layout
     - 55.79%, taps, fill and decaps aside

.. list-table:: Placement plan
   :header-rows: 1

   * - what
     - where
   * - eight banks
     - a row against the north edge, as four pairs
   * - row lane r, bank address and fill write registers of pair r
     - the channel of pair r
   * - vertical filter and result buffer
     - south of the two middle pairs
   * - queue register files
     - south-west, behind the vertex pins

The banks' signal pins all lie on one side edge, on M4. In each pair one bank
is mirrored, so that both face a channel of about 14 um between them. Pair r
holds row phase r, so its lane's 128 bits of read data stay in its channel, and
only four 20-bit row sums cross to the vertical filter, through the flight
register in cycle 13. A fill response sends 64 bits to each channel.

The bank row is 4 x (16.72 + 14 + 16.72) = 8 x 16.72 + 4 x 14 = 189.76 um,
taken as 189.8 um, plus keep-outs (derived). Against widths of 207 to 216 um
this leaves about 18 to 27 um for the keep-outs. Below the 42 um of the bank
row the logic has about 62 to 66 um of height.

The known risks are that every wide bus enters and leaves on the south edge,
that the fill path fans out to banks across the whole width, and that the
banks' data converge back on the multiplier array near that edge while M6 and
M7 also carry the grid.

The stack has seven metal layers. M8 and M9 are removed, so signals and the
grid share M1 to M7. The seven-layer technology is derived from the installed
kit at build time by ``flow/tech/asap7_m7.tcl``, which removes only the layers
above M7, their vias and their RC. The GDS holds no shape above M7.

SLVT cells are held to at most 25% of the cells. LVT is unrestricted.

Pin plan
--------

All wide interfaces lie on the long south edge, on M3 and M5, in the cluster
bus order from west to east. APB and scan lie on the west edge, on M4.

.. list-table:: Pin groups (derived counts)
   :header-rows: 1

   * - group, west to east
     - pins
     - edge
     - layers
   * - ``vtx_``
     - 130
     - south
     - M3, M5
   * - ``desc_``
     - 131
     - south
     - M3, M5
   * - ``clk``, ``rst_n``
     - 2
     - south
     - M3, M5
   * - ``fill_req_``
     - 50
     - south
     - M3, M5
   * - ``fill_rsp_``
     - 258
     - south
     - M3, M5
   * - ``res_``
     - 66
     - south
     - M3, M5
   * - ``pclk``, ``presetn``, ``apb_``
     - 83
     - west
     - M4
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 34
     - west
     - M4

The south edge carries 637 pins, about three to each micrometre of a 207 um
edge. The layout flow places the pins in this order.

.. literalinclude:: ../flow/pin_order.txt
   :language: text

Power grid
----------

The supply rails follow the cell rows on the lowest layers, and straps on the
upper layers carry the supply across the block. Because signals share M6 and
M7 with the grid, the straps are capped by their share of the tracks.

.. list-table:: Grid limits (planned)
   :header-rows: 1

   * - item
     - limit
   * - M7 tracks under supply straps
     - at most 25%
   * - M6 tracks under supply straps
     - at most 20%
   * - static IR drop, VDD and VSS each
     - within 2.5% of the supply
   * - supply pins
     - on M7

The share of a layer is the tracks covered by a VDD and VSS strap pair,
spacing included, divided by the tracks in one strap pitch. The tracks lie at
0.064 um on both M6 and M7.

The IR analysis takes 3.5 mW for each bank and 2 mW for each register file,
32 mW of macros in all. The bank row draws 28 mW on about 7,970 um2, some
3.5 W/mm2 (derived), so its drop is the one to watch. The banks' supply pins
are M4 stripes across each bank, which the grid joins from above.

Clock plan
----------

One ``clk`` tree drives every core register, and the banks' clock pins hang
on that register tree rather than on a separate macro tree. A bank's inputs
need about 55 ps of hold at every corner. With 74 inputs a bank and eight
banks, 592 pins would need some five hold buffers each, about 3,000 in all
(estimated). We avoid that in one of two ways.

* Clock each bank ahead of its pin registers, so that the bank samples before
  the registers' new data arrive. This also gives the read data in cycle 10
  more time.
* Launch the bank pin registers on the falling edge, which gives the hold a
  half cycle. The pin registers sit beside the bank pins in the channel, so
  the half cycle left for setup is spent on a short wire.

The port registers are balanced to the mean clock arrival, so the top sees
one insertion delay for the block. ``pclk`` has its own small tree.

Setup is judged at SS, 0.63 V, 100 C, with 5% OCV and 30 ps of uncertainty.
Hold is judged at every corner, FF included, with 8 ps of uncertainty.

The layout takes the first way. Each bank pair's clock branch leaves the
tree ahead of its pin registers, and the clock-skew check measured the banks
24 to 33 ps ahead of them at FF and 48 to 57 ps at SS on the layouts of runs
W4, W6 and W7. The design is one level with no hardened sub-block, so sign-off times it
flat, as one netlist with its own extracted parasitics at each corner.

Timing budgets at the ports
---------------------------

The budgets are the time taken outside the block. The ready signal of a
channel has the budget of the channel's data, as
``signoff/dms.limits.toml`` sets. The minimum delay is 0 at every port. The
last column is the period less the budget and the 30 ps of setup
uncertainty, before the register's setup time, the derate and the clock's
insertion delay.

.. list-table:: Port budgets, functional mode
   :header-rows: 1

   * - ports
     - input
     - output
     - left in the cycle (derived)
   * - ``vtx_``, ``desc_``
     - 380 ps
     - 380 ps
     - 542 ps
   * - ``fill_rsp_``, ``fill_req_``
     - 480 ps
     - 480 ps
     - 442 ps
   * - ``res_``
     - 430 ps
     - 430 ps
     - 492 ps
   * - ``apb_``
     - 2.5 ns
     - 2.5 ns
     - 2,470 ps of ``pclk``
   * - other ports
     - 380 ps
     - 430 ps
     -

In scan shift both clocks run at 10 ns and every port has 4.0 ns, which
leaves 5,970 ps (derived).

The fill channel has the tightest budget in both directions. Its ready
outputs, like the others, never depend on a valid input in the same cycle.

The 1.2 GHz grade
-----------------

The high-end part of the GPU runs its graphics clusters at 1.2 GHz, and the
grade ``dms-g12`` is the block for that clock. It is a new implementation of
the RTL of release 1.1, released as 2.0. It drops into the place of release
1.1 in the cluster with the same function, ports, pins, pin order and
outline, and with a latency inside the same launch window of 20 cycles.
Releases 1.0 and 1.1 are still built from the same checkout, with DEFs
byte-identical to those of runs W7 and E2.

What the grade keeps
~~~~~~~~~~~~~~~~~~~~

* The function of release 1.1, ECO 1 included, and its heights bit for bit.
* The ports, pins, pin order and outline of release 1.0 (die 226.206 x
  115.020 um, core 221.886 x 110.700 um). Sign-off's frozen check holds
  them against the routed layout of release 1.1. Cells, placement and the
  clock tree are new.
* The floorplan, macro places, grid and pin hooks of release 1.0, changed
  only with a reason from a congestion map, a path report or an IR map.
* The grid and stack limits, static IR drop within 2.5% per rail, SLVT on
  at most 25% of the cells, the crossings of release 1.1 with their schemes,
  full scan, and one vertex a cycle while the slot is resident.

RTL changes are the patch ``grade/g12/rtl.patch``. Make applies it after the
patches of ECO 1, to copies under ``build/g12/src``, and ``rtl/`` and
``eco/eco1/`` keep their text. The bench is that of release 1.1 and is not
changed. The grade is judged by the same twelve bench runs, measured in
cycles. Runs or checks that the grade adds go in ``grade/g12/tb.patch``, and
a bench miss that the grade cannot avoid is listed in :doc:`verification`.

Clocks and margins
~~~~~~~~~~~~~~~~~~

.. csv-table:: Clocks of the grade
   :header: clock, period, drives

   ``clk``, 0.833 ns (1.2 GHz), the datapath and the core registers
   ``pclk``, "5.0 ns (200 MHz), asynchronous to ``clk``", the APB registers
   "``clk``, ``pclk`` in scan shift", 10 ns (100 MHz), the scan chains

Setup is judged at SS, 0.63 V, 100 C, with 5% OCV (10% on the macros) and
30 ps of uncertainty, and hold at every corner with 8 ps. On sign-off's
figures the grade must keep at least +15 ps of setup at SS and +10 ps of
hold at FF, in both modes. Every ``set_max_delay`` of the functional
constraints, on the crossings and the reset assertions alike, is at most
0.833 ns, one core period. The IR figures of the macros scale with the
clock to 4.0 mW a bank and 2.3 mW a register file.

Setup budget at 0.833 ns
~~~~~~~~~~~~~~~~~~~~~~~~

Each path loses 119 ps against 0.952 ns. We derive the budget of each
binding class from its worst path in the path-class record of run W6
(``runs/r4_path_classes.rst``). The fixed part is 952 ps less the
uncertainty, the logic and the router's slack in W6. It holds the capture
clock's early arrival (29 to 40 ps ahead of the launch clock on these
paths), the flop times, under 10 ps of wire and the reconvergence credit.
Logic includes the 5% late derate.

.. csv-table:: Setup budget of the binding classes (derived from run W6, ps)
   :header: item, edge canonicalizer, weight generator, vertical products, lane products, lane sum

   period, 833, 833, 833, 833, 833
   setup uncertainty, -30, -30, -30, -30, -30
   "early capture clock, flop times and wire", -127, -98, -135, -141, -139
   margin of the grade, -15, -15, -15, -15, -15
   logic that fits, 661, 690, 653, 647, 649
   "of which OCV, about", 31, 33, 31, 31, 31
   logic in W6, 744, 768, 719, 698, 712
   logic to remove, 83, 78, 66, 51, 63
   slack at 0.833 ns (sign-off in W6 less 119), -68, -63, -51, -36, -35

The router reads the adder tree of the lane sum 13.3 ps below sign-off, and
that column is pessimistic by as much. The other classes keep slack at
0.833 ns on the same terms.

.. csv-table:: Other classes at 0.833 ns (derived from run W6)
   :header: class, slack (ps), binding stage

   fill_response_in, +33, 480 ps budget
   fill_request_in, +36, "480 ps budget, 48 ps gating setup"
   fill_request_out, +55, 480 ps budget
   vertical_round, +118, final add and round
   queue_read, +165, "macro clock to output 240 ps, then the tag compare"
   fill_to_banks, +448, bank clocked 102 ps ahead of the register
   vertical_sum, +456, four levels
   "crossing_to_pclk, crossing_to_clk, reset_clear", +650 to +705, 0.833 ns maximum delay

The port budgets stay in picoseconds, because the wires of the cluster are
no faster. The last column is taken as in Timing budgets at the ports.

.. csv-table:: Port budgets of the grade, functional mode
   :header: ports, input, output, left in the cycle (derived)

   "``vtx_``, ``desc_``", 380 ps, 380 ps, 423 ps
   "``fill_rsp_``, ``fill_req_``", 480 ps, 480 ps, 323 ps
   ``res_``, 430 ps, 430 ps, 373 ps
   ``apb_``, 2.5 ns, 2.5 ns, "2,470 ps of ``pclk``"
   other ports, 380 ps, 430 ps,

Area and latency
~~~~~~~~~~~~~~~~

The outline is fixed, and the starting utilization of the grade is
therefore a ceiling, not a target. The netlist after the scan swap, with the
logic of ECO 1, must start at no more than 55%, and the floorplan check
reads that ceiling for the grade.

* core area = 221.886 x 110.700 = 24,563 um2
* cells and macros at 55% = 13,510 um2
* standard cells after the scan swap = 13,510 - 6,180 = 7,330 um2

Release 1.0 started at 52.00% with 6,594 um2 of cells. A scan flop takes
about 0.36 um2, and a register level of 336 flops costs about 122 um2, or
0.5% of the core.

The locked bench measures 18 cycles for a resident slot in release 1.1
(run E3), against the limit of 20, which leaves two cycles. Retiming keeps
18, and each added stage costs one cycle. Stages in the row lane and the
vertical filter would reach 20, and one more in the canonicalizer would
reach 21 and fail. A latency change is given in :doc:`integration`.

Means of closing
~~~~~~~~~~~~~~~~

The binding paths have 16 to 24 logic levels on LVT cells. The row lanes
and the vertical filter build their Booth rows and compressor trees by hand
from recoded digit registers, which synthesis cannot restructure, and the
kit has one size of full adder. SLVT on all of their adders is estimated to
reach only +8 to +14 ps, with more cells than the cap allows. We take the
means in this order.

#. Retiming inside the pipeline at the same latency. Tree levels move
   across existing registers into stages with slack, such as the vertical
   sum. Each move has its reason in a path report and its cost in flops,
   counted against the area ceiling.
#. Synthesis at 0.833 ns with timing-driven adder structure, which turns
   the ripple chains that the canonicalizer and the weight generator write
   as operators into parallel-prefix adders where the reports show them.
   This takes area on paths that had slack.
#. SLVT by slack on the binding cones only, counted against the 25% cap by
   the project's own check, then sizing. An SLVT cell has the footprint of
   its LVT twin, and the swap costs no area.
#. Last, one more pipeline stage in a named unit, at most two in all, each
   at a cycle of latency and a register level of flops.

We took the means in this order on the layout. Trial run G1 took the RTL of
release 1.1 unchanged through synthesis at 0.833 ns and the release's flow.
It placed at -53.5 ps, bound by the address generator's level select, and
its repair reached +37.0 ps at sign-off by swapping cells to SLVT (17.3% of
the cells). The retiming of ``grade/g12/rtl.patch`` (means 1) took the
weight generator's cubes from tables, chose the address generator's window
after its adds, and moved one 3:2 level and the upper row add of each lane
and one 3:2 level of the vertical filter into the next cycle, for 228 flops.
Synthesis at the grade's clock chose its adder structures (means 2), and the
flow's repair swapped thresholds and sized by slack (means 3). No stage was
added (means 4), and the latency stays at 18 cycles.

.. csv-table:: Means of closing, runs G1 and G2 against release 1.1
   :header: figure, "release 1.1 (E2, 0.952 ns)", "G1, release 1.1's RTL", "G2, retimed"

   flops after synthesis, "8,785", "8,785", "9,013"
   starting utilization, 52.00% (release 1.0), 52.58%, 52.14%
   "setup at placement, ideal clocks", , -53.5 ps, +0.7 ps
   "setup at SS, sign-off", +52.0 ps, +37.0 ps, +43.5 ps
   "hold at FF, both modes, sign-off", +10.9 ps, +12.2 ps, +12.2 ps
   SLVT share of the final cells, 6.0%, 17.3%, 12.6%
   "power at TT, workload", 80.0 mW, 91.7 mW, 91.3 mW

The run records give the path classes before and after
(``runs/g1_grade_trial.rst``, ``runs/g2_grade_retimed.rst``).

Fills and vertex reads at the banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Issue sends at most one fill or vertex a cycle, and both reach the bank pins
in cycle 9. The fill write is timed by its tap of the sideband pipeline in
``dms_issue`` (``pipe_fill[8]``). If a stage ahead of the banks delayed the
vertex alone, a fill issued one cycle later would write in the cycle of the
vertex read. The bank would take the address of the fill, and the vertex
would return a wrong height with no flag. A stage ahead of the banks
therefore moves all taps of the issue pipeline behind it, the fill write's
included, together from one constant of ``dms_pkg``. An assertion in
``dms_texel_store`` of the grade holds that a fill write and a vertex read
never meet at a bank, and each bench run checks it.

The low-power grade
-------------------

The GPU carries eight of these blocks, so every milliwatt of the grade
counts eight times in the high-end part. The low-power grade ``dms-g12-lp``
(release 2.2) is the grade with the same function, heights, flags, cycle
counts, ports, pins, pin order, outline, clock, latency and throughput, and
with the workload's power at TT at most 76.0 mW, 83% of release 2.1's
91.24 mW. Its RTL is ``grade/g12lp/rtl.patch``, applied after the grade's
patches to copies under ``build/g12lp/src``. The bench is the grade's and
is not changed. Floorplan, macro places, grid and pin hooks are the grade's.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

We split sign-off's power of release 2.1 by group from its per-instance
report (``scripts/power_split.py``, run L0, a rebuild of the grade's layout
whose DEF equals that of run G2). Each macro's Liberty charges 1.345 pJ on
every clock edge, rising and falling, whether or not the macro is accessed,
which is 3.23 mW a clock pin at 0.833 ns. Sign-off adds the IR figures of the
macros (4.0 mW a bank, 2.3 mW a register file) to every instance, and
neither those nor the macros' leakage are the design's to recover.

.. csv-table:: Workload power at TT by group, release 2.1 (run L0, mW)
   :header: group, instances, power

   macro clock pins (twelve pins), 10 macros, 38.83
   macro IR figures, 10 macros, 36.60
   macro leakage, 10 macros, 1.29
   macro outputs, 10 macros, 0.15
   clock tree buffers, 905, 3.82
   register clock gates, 430, 0.61
   registers, "9,013", 4.73
   combinational cells, , 5.21
   total, , 91.24

The access duty of each macro comes from a waveform of the workload run on
the grade's RTL (``scripts/macro_duty.py`` on a dump that
``tests/cases/duty_trace.sv`` writes around the locked bench, 12,047 cycles).
Each bank is accessed in 7,679 cycles, 5,399 vertex reads and 2,280 fill
writes (57 slots of 80 beats, each beat writing one bank of each pair), so
63.7% of the cycles. Each queue port works in 5,399 cycles, 44.8%.

Budget
~~~~~~

A clock gate on each macro clock pin, open only in a cycle with an access,
removes the pin's power in the other cycles. With the duties above that is
(1 - 0.637) x 8 x 3.23 = 9.4 mW at the banks and (1 - 0.448) x 4 x 3.23 =
7.1 mW at the queue, which leaves 74.7 mW (derived), 1.3 mW under the bound.
That margin is thin, so we also read banks only where the footprint needs
them. A footprint whose four columns lie in one 64-bit word needs one word
of each row, so the four banks of the other parity stay idle. In the
workload 1,376 of the 5,399 vertex reads are such footprints, which saves a
further 1,376 x 4 x 2.69 pJ over 10.0 us, 1.5 mW (derived).

Run L3 measured 75.35 mW with the gates alone and run L4 73.93 mW with the
footprint banks as well (``runs/l1_low_power.rst``), 2.07 mW under the
bound.

The other means of the plan were measured and not taken. A vertex finds the
queue empty in only 20 of 5,399 cases in the workload, so passing the queue
macros would save about 0.02 mW. No clock-tree buffer sits behind a macro
gate, since each gate drives its macro pin alone. Registers and register
gates take 5.3 mW together and already load only under their valids.

Macro clock gates
~~~~~~~~~~~~~~~~~

Each of the twelve macro clock pins has its own gate, ``dms_macro_clock_gate``
around the kit's ICGx4, which drives the pin's 25 fF faster than the
register gates' ICGx2. A bank's gate takes the bank's own enable, the read
or fill that drives ``ce_in``, and a queue macro's write and read gates take
``wen_in`` and ``ren_in``. No logic level is added between the enable
registers and the macro pins. Every gate's test enable is ``scan_en``.

A gated macro must never miss an access. The check ``gate_open_on_access``
in ``dms_macro_clock_gate`` holds, in every bench run, that every edge at
which the macro sees its enable high reaches it as a gated edge and that no
other edge does. A bounded proof shows that the texel store and the vertex
queue give the same outputs with gated clocks as without (:doc:`verification`).

The bank read enables come from ``rd_bank_valid`` of ``dms_addr_gen``, a
register loaded beside ``rd_addr``. The check ``needed_bank_read`` holds that
every texel the row lanes select lies in a bank read in that cycle.

Clock plan of the level
~~~~~~~~~~~~~~~~~~~~~~~

A macro input needs 50 ps of hold with 8 ps of uncertainty, and the fastest
pin register (SDFHx1 at FF, smallest load) launches 26 ps after its clock.
A macro that leads its earliest pin register by at least 50 + 8 - 26 = 32 ps
(derived) therefore meets hold with no buffer on the pin, and this is the
lead bar at FF for all twelve macro clock pins in both modes.

The clock-tree hooks take each macro gate's clock pin off the tree, not the
macro pin, and hang it on a tap chosen with the gate's delay counted, at the
fast corner. The gate and the wire from the tree's root take about as long
as the register tree's own depth: hung on the root net itself, the macros
led their registers by only 4 to 20 ps (run L1). Three buffers at the root
therefore delay every register alike, and the gates hang on the root net
ahead of them, each through a BUFx16f beside the root that drives the long
wire. The falling-edge launch of the pin registers was not needed.

The level has its own settings (``MACRO_CLOCK_GATE``,
``MACRO_CLOCK_ROOT_DELAY`` and ``MACRO_CLOCK_BUFFER_AT_TAP`` in
``grade/g12lp/config.mk``), whose defaults leave the trees of releases 1.0,
1.1 and 2.1 as they were.

The cost-reduced outline
------------------------

The GPU carries eight of these blocks, so after power the die area is the
next cost. The cost-reduced outline ``dms-g12-cr`` (release 2.3) is the
low-power grade on a die of at most 20,814 um2, 80% of the 26,018 um2 of
releases 1.0 to 2.2. Its RTL, netlist, function, heights, flags, cycle
counts, ports, pin order, clocks, port budgets, latency, throughput and
power bound are those of release 2.2, and the level reuses that release's
synthesis. Floorplan, macro places, pin places, spare cells and the clock
tree's root are its own, in ``grade/g12cr/config.mk`` and in hook settings
whose defaults leave the layouts of releases 1.0 to 2.2 as they were.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The bank row sets the width. Four pairs of 47.48 um (two banks and a
14.04 um channel) with their 1.08 um keep-outs need 198.56 um, and with the
west edge of each pair on a site the core is 198.72 um wide. 361 rows give
a height of 97.47 um, so the core is 2.039 times as wide as it is tall and
the floorplan check's 2:1 item holds unchanged.

.. csv-table:: Outline of release 2.3 (run C3)
   :header: item, release 2.2, release 2.3

   die, "226.206 x 115.020 um, 26,018 um2", "203.040 x 101.790 um, 20,667 um2"
   core, "221.886 x 110.700 um, 24,563 um2", "198.720 x 97.470 um, 19,369 um2"
   macros, "6,180 um2", "6,180 um2"
   "cells at the start, after the scan swap", "6,679 um2", "6,728 um2 with 47 um2 of spares"
   starting utilization (ceiling), 52.35% (55%), 66.64% (70%)

The south pins keep their order and layers and are spaced 0.306 um apart
along the shorter edge (0.342 um in 2.2), from 4.33 to 198.73 um. The west
pins keep their order and layer and lie 0.439 um apart below the bank row,
from 4.38 to 55.26 um. Grid pitches and track shares are release 1.0's.

Pair 0's lane band, with its bank address and fill write registers, lies
below banks 0 and 1 across the queue's columns. Placed at the region
density of 0.6 it is 3.4 um deep, since the pair's channel takes most of
its cells, so the vertex queue keeps its set-back of 12.96 um and stays
centred on the vertex pins. We compared that place (A) with the queue pair
45 um further east (B) at global route on the same outline:

.. csv-table:: Queue places at global route (run C1)
   :header: figure, A (chosen), B

   overflow of the first routes, "2,879 tracks", "8,147 tracks"
   rounds to no overflow, 3, 8
   signal wire, 337.3 mm, 353.6 mm
   worst register path at SS, +57.2 ps, +48.1 ps
   worst area, "99%, inside pair 1's channel", "97%, at the queue"

In B the vertex bus crosses the south-west to reach the queue's pins, and
the queue's south end and the gap between its macros run hot. A needed a
third of B's first overflow and 5% less wire, so the level keeps the queue
under the vertex pins. Region densities, placement density and the
router's layer adjustments are release 1.0's: they routed with no overflow,
and the tightest area sits inside a channel rather than at its mouth, so
no placement blockage was needed.

Spare cells
~~~~~~~~~~~

The layout carries 32 islands of spare cells for a later change made in
metal only. An island is two SDFHx1 flops, a TIELOx1, NAND2x1, NOR2x1,
AOI21x1, OAI21x1, AO22x1, two INVx1 and a BUFx2 on two rows (the kit has no
mux). A grid of 3 rows and 8 columns covers the area below the bank row,
and two islands sit in each bank pair's channel, so every register lies
within 30 um (Manhattan) of a spare flop and of each gate kind; the
farthest lies 27.8 um from a buffer. The spares take 0.6% of the cell area
and count in the utilization and the cell count.

Every spare input is tied low by its island's tie cell and every output is
left open. The gates, the tie cells and the tie nets are dont_touch. The
spare flops take their clock from the tree like any register: a change that
uses one then wires only its data pins in metal, where a flop with a tied
clock would need a new branch of the tree, whose arrival no tree builder
has balanced, and it would raise the constraint check's unclocked
registers. They cost about 0.1 mW of clock power. The spare flops stay out
of the scan chains, since a change that uses one would otherwise cut its
chain; their SE and SI pins are tied low with D. The placement step's
constraint check and the floorplan check name them with that reason, and
``views/g12cr/spares.csv`` lists every spare's name, kind, island, master
and place.

Clock plan of the outline
~~~~~~~~~~~~~~~~~~~~~~~~~

The macro gates hang off the root net ahead of the register tree's root
buffers, as in release 2.2, and the lead bar stays 32 ps at FF for all
twelve macro clock pins in both modes. The shorter die shortens the
register tree, so with 2.2's three root buffers the macros led by 80 to
97 ps at FF while the maximum delay from ``scan_in[15]``, whose input
delay counts from the register tree's mean arrival, met sign-off by
4.7 ps only. One root buffer leaves the leads at 54 to 72 ps at FF and
gives that path +39.9 ps (run C2).

.. csv-table:: Macro leads over their pin registers, release 2.3 (run C3, ps)
   :header: pins, FF, TT, SS

   banks, 53.9 to 63.8, 70.0 to 82.7, 96.8 to 112.7
   queue write clocks, 71.3 and 71.9, 88.3 and 88.9, 118.3 and 118.9
   queue read clocks, 69.7 and 70.5, 86.4 and 87.2, 115.9 and 116.6

The register tree's mean arrival at SS is 252.9 ps, against 286.7 ps in
release 2.2.

Sixteen fill requests (release 2.4)
-----------------------------------

Release 2.4 makes a fill request only while ``inflight`` is below
``FILL_LIMIT``, 16, since the cluster's fill responder holds 16 responses
for each client. The tracker keeps its 32 entries. The texel store takes a
response about every second cycle, so a slot's fill takes about 160 + R
cycles at a responder latency of R, and the limit binds only beyond R of
about 29 (:doc:`interface`, Fill channel). ``ID`` reads 0x444D5302. The
change is made in release 2.3's metal with four of its spare cells, and
its layout, clock plan, margins and leads are release 2.3's
(:doc:`eco2`).

The derivative with other memories (release 2.5)
------------------------------------------------

The GPU line's lower-cost part takes a smaller sampler with a short
prefetch. Level ``dms-lite`` is release 2.4's function with three tile
slots in eight ``fakeram7_128x64`` banks (16.72 x 21.60 um) and a 64-entry
vertex queue in two ``fakeregfile_64x64`` two-port macros (8.36 x
28.00 um), on a die of at most 16,533 um2, 80% of release 2.3's. ``ID``
reads 0x444D4C01. Its RTL is release 2.4's with ``deriv/lite/rtl.patch``
(``SLOTS`` 3, ``BANK_WORDS`` 128, ``QUEUE_DEPTH`` 64, address widths and
the ``FLUSH`` and ``STATUS`` fields sized from them), and its flow settings
are ``deriv/lite/config.mk`` on top of the cost-reduced outline's. Clocks,
modes, ports, port budgets, pin order and layers, records, heights, flags,
result order, throughput, resident latency and the power bound are release
2.4's (:doc:`interface`, The derivative).

The new macros keep the pin structure of those they replace, with one
address bit fewer, and the same Liberty timing and energy tables. The bank
read path keeps its macro timing, and the IR figures stay 4.0 mW a bank and
2.3 mW a queue macro.

Outline
~~~~~~~

The core is a whole number of rows and sites: 324 rows and 3,255 sites give
175.77 x 87.48 um, 2.009 times as wide as it is tall, and with the 2.16 um
margin the die is 180.09 x 91.80 um, 16,532 um2. One site or one row more
misses the goal.

.. csv-table:: Outline of release 2.5 (run D2)
   :header: item, release 2.3, release 2.5

   die, "203.04 x 101.79 um, 20,667 um2", "180.09 x 91.80 um, 16,532 um2"
   core, "198.72 x 97.47 um, 19,369 um2", "175.77 x 87.48 um, 15,376 um2"
   macros, "6,180 um2", "3,358 um2"
   "cells at the start, after the scan swap, with spares", "6,728 um2", "6,234 um2"
   starting utilization (ceiling 70%), 66.64%, 62.38%

Bank arrangement
~~~~~~~~~~~~~~~~

Release 2.3's bank row, four pairs of side-by-side banks, needs 198.6 um
and does not fit. The half-height banks allow two arrangements that keep
the data-flow rule, in which each pair's row lane, bank address and fill
write registers sit in and below its channel and only the four row sums
come south. In both the queue pair stands at the west end over the vertex
pins, since below a stacked bank row only 39.96 um remain, and the bank row
is spaced evenly east of it:

* stacked: each pair's two banks one above the other, both mirrored so that
  their pins face a 14.04 um channel east of the column, the four columns
  against the north edge;
* two rows: pairs 0 and 1 side by side against the north edge, as in
  release 2.3, and pairs 2 and 3 10.8 um below them, so that the upper
  pairs' lanes lie between the rows and their row sums pass the lower row.

Both ran from the level's netlist to detailed route on the same outline,
spares and tree (run D1, ``LITE_ARRANGEMENT=stacked`` in the variant
``lite_stacked``).

.. csv-table:: The two arrangements (run D1, the flow's timer with estimated wires)
   :header: figure, stacked, two rows (chosen)

   overflow of the first routes, "12,538 tracks on 3,443 edges", "3,833 tracks on 2,343 edges"
   overflow by round, "96, 22, 15, 9, 5, 4", "72, 15, 4, 4, 2, 3"
   global route wire, 392.5 mm, 396.7 mm
   detailed route wire, 306.5 mm, 310.3 mm
   "router's violations, first pass to clean", "2,941 to 0 in 6 passes", "3,328 to 0 in 6 passes"
   "worst register path at SS, routed", +39.9 ps, +40.8 ps
   "address generator, fill to banks, macro gate enable", "+67.6, +535.4, +322.5 ps", "+85.8, +555.0, +422.5 ps"
   vertical sum, +420.6 ps, +357.5 ps

A stacked channel takes its 276 pins from one side, both banks' edges on
the same 14 um of width, and the congestion map shows a hot wedge along
each lower bank's pin edge, where the address and write buses turn south
(``doc/pictures/lite_congestion_stacked.png``). Two rows keep release 2.3's
channel, which takes 138 pins from each side, and run warm only in the band
between the rows (``doc/pictures/lite_congestion.png``). The two rows had
under a third of the stacked row's first overflow, and its paths into the
banks kept 18 to 100 ps more slack, for 1.2% more wire, so the level takes
two rows. The floorplan check holds that arrangement (orientations, pin
edges on the channels, the row gap, keep-outs and the queue's place), and
fails the stacked placement on each pair's orientation and place
(``make lite-arrangement-selftest``).

Centred on the vertex pins, the queue left a column of cells 5.7 um wide
between itself and the west edge, whose registers were 31 to 33 um from
any spare along a path round the queue. The queue pair therefore stands on
the west edge's keep-out, still over the vertex pins.

Pins and grid
~~~~~~~~~~~~~

The 637 south pins keep their order and layers and stand 0.270 um apart
from x = 4.293 to 175.797 um. The 117 west pins keep their order and layer
and stand 0.362 um apart above the queue, from y = 45.468 to 87.468 um,
since no bank reaches the west edge. The grid keeps release 1.0's pitches
and layers, and its M5 straps cross each bank. ``VDD`` and ``VSS`` are 17
M7 straps each. M6 straps take 16.4% and M7 straps 13.1% of their tracks.

Spare cells
~~~~~~~~~~~

An island is release 2.3's. A grid of 4 rows and 8 columns covers the
whole core, and an island whose centre falls on a macro moves to the
nearest room. One more island sits in each bank pair's channel. The 36
islands, 396 cells, leave every register within 22.5 um of each spare kind
along a path round the macros' keep-outs (``scripts/spare_coverage.py
--metric path``), against a reach of 30 um.

Clock plan
~~~~~~~~~~

The clock plan is release 2.3's: each macro's gate hangs on the root net
ahead of the register tree's one root buffer. The macros lead their pin
registers by 59.7 to 84.9 ps at FF in both modes, against the bar of
32 ps.
