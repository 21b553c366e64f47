Procyon-DMS interface
=====================

Procyon-DMS takes patch descriptors and tessellated vertices, loads each patch's
texel windows over the fill channel, and returns one filtered height for every
vertex. This note gives what is seen at the ports and registers, with every rule
that a testbench needs to predict each output bit. Field positions are also in
``rtl/dms_pkg.sv``.

Ports
-----

Every stream port is a valid/ready channel. A transfer happens on a rising edge
of ``clk`` where both valid and ready are high. Valid never waits for ready, and
once raised it is held with stable data until the transfer. The block's ready
outputs never depend on its valid inputs in the same cycle.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 0.952 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``vtx_valid``, ``vtx_ready``, ``vtx_data``
     - in, out, in
     - 1, 1, 128
     - ``clk``
     - vertex records
   * - ``desc_valid``, ``desc_ready``, ``desc_last``, ``desc_data``
     - in, out, in, in
     - 1, 1, 1, 128
     - ``clk``
     - patch descriptor beats
   * - ``fill_req_valid``, ``fill_req_ready``, ``fill_req_data``
     - out, in, out
     - 1, 1, 48
     - ``clk``
     - fill requests
   * - ``fill_rsp_valid``, ``fill_rsp_ready``, ``fill_rsp_data``
     - in, out, in
     - 1, 1, 256
     - ``clk``
     - fill responses
   * - ``res_valid``, ``res_ready``, ``res_data``
     - out, in, out
     - 1, 1, 64
     - ``clk``
     - result records
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 5.0 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - in
     - 1, 1, 1, 12, 32
     - ``pclk``
     - APB requester
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - ``pclk``
     - APB completer
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - ``clk``
     - test controls, low in functional mode; ``scan_en`` toggles in test
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - both
     - scan chains; ``scan_out`` is low in functional mode

Patch descriptor
----------------

A descriptor is two beats, with ``desc_last`` high on the second. Signed
fields are two's complement. Texture coordinates are unsigned Q10.6 in
level-0 texels, so maps of up to 1024 x 1024 texels are addressed.

.. list-table:: Beat 0
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - ``tag``
     - patch tag, echoed by the patch's vertices
   * - 23:8
     - ``origin_x``
     - signed window origin, level-0 texels
   * - 39:24
     - ``origin_y``
     - signed window origin, level-0 texels
   * - 51:40
     - ``map_base``
     - map base, passed to fill requests
   * - 55:52
     - ``map_size``
     - log2 of the map side at level 0, passed to fill requests
   * - 62:56, 69:63, 76:70, 83:77
     - ``factor[0..3]``
     - edge tessellation factors, 1 to 64
   * - 87:84
     - ``order[3:0]``
     - endpoint order bit of each edge
   * - 91:88, 95:92, 99:96, 103:100
     - ``corner_level[0..3]``
     - level of each corner before the bias
   * - 104
     - ``first``
     - first patch of a stream
   * - 127:105
     - reserved
     - ignored

.. list-table:: Beat 1
   :header-rows: 1

   * - bits
     - field
   * - 32c+15 : 32c
     - ``u`` of corner c (c = 0 to 3), Q10.6
   * - 32c+31 : 32c+16
     - ``v`` of corner c, Q10.6

Edge e runs from corner e to corner (e+1) mod 4.

A descriptor with any edge factor equal to 0 is a culled patch. It is accepted
and then dropped. It takes no slot, requests no fills and sets no flag, and
the upstream sends no vertices for it.

A descriptor that is not culled is malformed when any of these holds. It still
takes a slot, and every vertex of its patch returns with ``malformed`` set.

* it has other than two beats (a missing beat 1 reads as zero, and beats after
  the second are ignored);
* an edge factor is above 64;
* an edge or corner level is above L+1, where L is the finest level (below);
* ``origin_x`` or ``origin_y`` is not a multiple of 8 * 2^L;
* a corner coordinate at L lies outside the window's inner area, that is
  d = (c >> L) - 64 * O_L is below 192 or at least 1856, for either
  coordinate, with O_L the window origin at L (below).

Vertex record
-------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - ``tag``
     - tag of the vertex's patch
   * - 23:8
     - ``id``
     - vertex id, returned in the result
   * - 39:24
     - ``s``
     - domain coordinate, Q1.15, 0 to 0x8000; larger values are taken as 0x8000
   * - 55:40
     - ``t``
     - domain coordinate, Q1.15, as ``s``
   * - 57:56
     - ``kind``
     - 0 interior, 1 edge, 2 corner; 3 is taken as interior
   * - 59:58
     - ``which``
     - the edge or corner number
   * - 66:60
     - ``index``
     - index along edge ``which``, counted from its corner ``which``;
       values above the factor are taken as the factor
   * - 67
     - ``last``
     - last vertex of the patch
   * - 127:68
     - reserved
     - ignored

The upstream sends a patch's vertices only after both beats of its descriptor
have been accepted, and in patch order. Tags of patches whose vertices can be
in the block together must differ; eight consecutive patches have distinct
tags.

Result record
-------------

Results leave in vertex acceptance order, one for every accepted vertex.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:0
     - ``id``
     - vertex id
   * - 31:16
     - ``height``
     - filtered height
   * - 35:32
     - ``level``
     - level sampled
   * - 36
     - ``malformed``
     - the patch's descriptor is malformed
   * - 37
     - ``no_slot``
     - the tag matched no live slot; height and level are 0
   * - 38
     - ``lost``
     - older slots were retired at this vertex
   * - 63:39
     - zero
     -

Fill channel
------------

A fill request names one 4x4-texel block of one level of the map. The
responder returns one response per request, in request order. Texels outside
the map are read with their coordinates clamped to the map's edge at that
level, so a block across or beyond the edge is still one response.

.. list-table:: Fill request
   :header-rows: 1

   * - bits
     - field
   * - 13:0
     - ``block_x``, signed, in 4-texel blocks at the level
   * - 27:14
     - ``block_y``, signed
   * - 31:28
     - ``level``
   * - 35:32
     - ``map_size``, from the descriptor
   * - 47:36
     - ``map_base``, from the descriptor

A response holds the block's four rows, row k at bits 64k+63:64k, and texel j
of a row at bits 16j+15:16j of it, with x rising with j.

A slot's 80 blocks are requested in this order: the 64 blocks of the 32x32
window at L, by block row and then by column, then the 16 blocks of the 16x16
window at L+1 in the same order. Block (column bc, row br) of the window at
level V has ``block_x`` = O_V/4 + bc and ``block_y`` = O_V/4 + br, kept to
14 bits (only a malformed origin can wrap). The loader takes the oldest slot
that waits for fills and makes its requests to the end, unless a retire or
flush stops them. At most 32 requests are outstanding, or 16 from release 2.4
on (below). A response that transfers when every request that has transferred
has had its response is dropped and sets the sticky status flag
``orphan_fill``.

Release 2.4 makes a request only while fewer than 16 are outstanding, since
the cluster's fill responder holds at most 16 responses in flight for each
client. The block counts a request from the cycle before it reaches
``fill_req_valid`` to the cycle after its response transfers, so at a
responder latency of R cycles from request transfer to response transfer the
count turns over in about R + 3 cycles. The block takes a fill response about
every second cycle, four in eight, as the texel store writes each block's
rows, so a slot's 80 fills take about 160 + R cycles on releases 1.0 to 2.3.
With 16 outstanding that rate lasts up to R of about 29, so the limit costs a
few cycles at the bench's longest latency. Measured on the bench (test
``fill_limit``, the responder always ready), from a slot's first request
transfer to its last response transfer:

.. csv-table:: Fill time of one slot (cycles)
   :header: responder latency R, release 2.3, release 2.4

   10, 165, 165
   30, 185, 189

The bench's workload, at latencies drawn from 4 to 30 cycles, took 12,219
cycles on release 2.4 against 11,968 on release 2.3 (seed 1). Resident
throughput, the resident latency of 18 cycles and all ports are unchanged.

The derivative of release 2.5 has the same limit and the same fill time
(test ``fill_limit``, 165 cycles at R=10 and 189 at R=30). Its workload holds
one round of three resident patches, and took 10,892 cycles against 10,883
on release 2.4 with the same stimulus (seed 1).

``rst_n`` also resets the responder's side of the channel, which then owes
nothing.

Levels and windows
------------------

The LOD bias B is a signed 4-bit value from the ``LOD_BIAS`` register. At
acceptance each descriptor gets eight levels, each clamped to 0 to 14:

* edge e: 6 - ceil(log2(factor[e])) + B;
* corner c: ``corner_level[c]`` + B.

L is the smallest of the eight. The window origin at L is
O_L = (origin >>> L) with its low three bits cleared, for x and y alike, and
the window origin at L+1 is O_L1 = O_L >>> 1. L+1 can be 15. The window at L is 32 x 32
texels from O_L, and the window at L+1 is 16 x 16 texels from O_L1.

Vertex position and level
-------------------------

All arithmetic is on integers. ``>>>`` is an arithmetic shift (a floor),
applied to each coordinate alone.

*Corner vertex* (kind 2, corner c): the position is corner c and the level is
that corner's.

*Edge vertex* (kind 1, edge e, index i, after i is limited to f = factor[e]):
if ``order[e]`` is 0 the first endpoint P is corner e, the second Q is corner
(e+1) mod 4 and i' = i; otherwise P is corner (e+1) mod 4, Q is corner e and
i' = f - i. If i' = 0 the vertex is corner P (position and level); if i' = f
it is corner Q. Otherwise, with r = ceil(65536 / f) and w = i' * r,
the position is P + ((w * (Q - P)) >>> 16) and the level is edge e's.

*Interior vertex* (kind 0 or 3): with lerp(a, b, k) = a + ((k * (b - a)) >>> 15),
the position is lerp(lerp(c0, c1, s), lerp(c3, c2, s), t) and the level is L.

The level sampled V is the vertex's level limited to L+1 (only a malformed
descriptor has larger ones).

Footprint
---------

At level V the coordinate is p = c >> V (still Q.6), and the sampling point is
q = p - 32, half a texel before it. With qi = q >>> 6 and F = q & 63, the
footprint's first texel relative to the window is x0 = qi - 1 - O_V, and its
texels are x0 to x0+3, each limited to 0 to W-1 (W = 32 at L, 16 at L+1). The
same holds for y. A well-formed patch never reaches the limits.

Filter
------

For a fraction F (0 to 63), with G = 64 - F:

* a0 = (G^3 * 683) >> 18
* a2 = ((-3F^3 + 192F^2 + 12288F + 262144) * 683) >> 18
* a3 = (F^3 * 683) >> 18
* a1 = 4096 - a0 - a2 - a3

These are the cubic B-spline weights in units of 1/4096. Texels and heights
are unsigned. Texel (x_j, y_k) of the footprint is T[j][k]. Row k's sum is
R_k = (sum over j of ax_j * T[j][k]) >> 8, and the height is
(sum over k of ay_k * R_k + 32768) >> 16.

Timing at the ports
-------------------

A vertex to a resident slot, with no fill issued and ``res_ready`` high,
raises ``res_valid`` at most 20 cycles after the edge that accepted it, as the
domain shader's launch window requires. While its slot is resident and
no fill is issued, the block accepts and returns one vertex per cycle.

Slots and pairing
-----------------

Six slots are allocated round robin in descriptor order. A slot is FREE,
FILLING, RESIDENT, REFILL or DRAINING. FILLING, RESIDENT and REFILL slots are
live.

* The input stage holds one descriptor. Once complete, it takes the next free
  slot, which becomes FILLING. ``desc_ready`` is low while the stage holds a
  complete descriptor, and after a core reset until the bias has arrived.
  It does not wait for the block to empty, so a culled or lost patch after a
  lost last vertex cannot stop it. With every slot live it waits for a slot to
  drain or be retired, so if the patches of every live slot and of the held
  descriptor send no more vertices, only ``rst_n`` frees the block.
* A slot becomes RESIDENT when its 80th fill has been written to the banks.
  A malformed slot is filled in the same way.
* The head vertex compares its tag with every live slot, oldest first, and with
  a descriptor that is held in the input stage. The first match pairs it.
* Slots older than the matched one are retired, and the vertex's result has
  ``lost`` set. Retiring sets the sticky flag ``lost``.
* A vertex paired with a RESIDENT slot issues. One paired with a FILLING or
  REFILL slot, or with the held descriptor, waits.
* A vertex that matches nothing issues at once with ``no_slot`` set, and
  retires nothing.
* A slot becomes DRAINING when the last vertex of its patch issues, or when it
  is retired. It stops requesting fills, and becomes FREE once every request
  it made has been answered and written, and its last issued vertex has left
  address generation, five cycles after issue.

A fill response is written to its slot's banks in the first cycle in which the
fill FIFO is not empty. Fills win over vertices, so throughput is stated for
cycles without fill writes.

The derivative (release 2.5)
----------------------------

The three-slot derivative, level ``dms-lite``, has the ports, timing and
records of release 2.4, with three slots and a 64-entry vertex queue. Its
slots are allocated round robin over three, and with three live the next
descriptor waits in the input stage. Each bank holds 40 words of each slot,
120 of its 128.

The queue, its two-entry prefetch and the issue head hold 67 vertices, 131
on releases 1.0 to 2.4. With no slot resident, ``vtx_ready`` falls once the
block has accepted that many vertices and rises again when the head vertex
issues.

``FLUSH`` and ``STATUS`` keep their offsets and layout. The fields of slots 3
to 5 are reserved: ``FLUSH`` ignores bits 5:3, and ``STATUS`` bits 11:9 read
0.

Flush
-----

A write to ``FLUSH`` marks each named FILLING, RESIDENT or REFILL slot REFILL.
A REFILL slot flushed again starts its refill over. A FREE or DRAINING slot in
the mask is left alone. A REFILL slot requests no more of its
old fills, and once all its outstanding ones have been written it requests all
80 blocks again. It becomes RESIDENT when the 80th of these has been written.
Vertices issued before the flush finish with the old data. Vertices that wait
for the slot read the new data.

Stopping a fill sequence
------------------------

A retire or a flush ends the slot's sequence in progress. The slot makes no
request of the old sequence after a stop edge S, defined below, but up to two
requests made before S can still wait behind ``fill_req_valid``, because the
request port has an output register and a one-entry skid.

* Retire. A retire takes effect when the retiring vertex reaches the head of
  the queue. Let E be the edge that accepted it. If the result of every vertex
  accepted before it had been presented on the result port by edge E, the
  vertex reaches the head at edge E+3 and S is edge E+4. Otherwise it reaches
  the head later, at an edge that the ports do not show.
* Flush. The core takes the mask several ``clk`` cycles before the ``FLUSH``
  write completes, with the clocks at their stated frequencies. S is the last
  ``clk`` edge before the ``pclk`` edge that completes the write.

After edge S, at most one request of the old sequence transfers if
``fill_req_ready`` was high at edge S, and at most two if it was low. These
requests leave ahead of any other, so once an edge after S has
``fill_req_ready`` high and transfers no request of the old sequence, no
further one follows. While ``fill_req_ready`` stays high from edge S on, the
last request of a retired slot's sequence transfers at edge E+5 at the
latest.

LOD bias
--------

A write to ``LOD_BIAS`` is sent to the core, where it waits as pending. It is
applied when a descriptor with ``first`` set has completed, before that
descriptor's levels are computed, and the descriptor is then allocated (or
dropped, if culled). That descriptor and every later one see the new bias,
while slots already allocated keep their levels. Every patch of a stream
therefore sees one bias. A descriptor with ``first`` set is held only while a
bias is pending, which takes one cycle, or two when another bias reaches the
core in that cycle, and the later one is then applied. A bias that reaches
the core after such a descriptor has completed waits for the next one.

After a reset of the core alone, the APB side sends its stored bias again.
``desc_ready`` stays low until the core has received it, so the first patch
after the reset is sampled with the bias that software wrote.

APB registers
-------------

Reads and writes complete with no wait state, except a write to ``FLUSH``,
which completes once the core has taken the mask, and in release 1.1 a write to
``STATUS``, which completes once the core has cleared the flags that it names.
An access whose setup phase ends on the first or second ``pclk`` edge after
``presetn`` is released takes up to two wait states. An unmapped address
returns 0 with ``apb_pslverr``. Bits that the table does not name read 0 and
are ignored on a write. A write to ``ID`` completes without ``apb_pslverr``
and changes nothing.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x000
     - ``ID``
     - read
     - 0x444D5301; 0x444D5302 from release 2.4, which keeps to 16 fill
       requests outstanding; 0x444D4C01 on the three-slot derivative of
       release 2.5
   * - 0x004
     - ``LOD_BIAS``
     - read, write
     - 3:0 signed bias, reset 0
   * - 0x008
     - ``FLUSH``
     - write (reads 0)
     - 5:0 slot mask (2:0 on the derivative, 5:3 ignored)
   * - 0x00C
     - ``STATUS``
     - read (1.0), read and write-one-to-clear (1.1)
     - see below

.. list-table:: STATUS
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - ``core_reset``
     - the core is in reset
   * - 1
     - ``bias_pending``
     - a bias write, or the resend after a core reset, has not yet been
       applied in the core
   * - 2
     - ``lost``
     - sticky: a slot was retired by a tag match on a younger slot
   * - 3
     - ``orphan_fill``
     - sticky: a fill response arrived with none outstanding
   * - 4
     - ``malformed``
     - sticky: a malformed descriptor was accepted
   * - 5
     - ``no_slot``
     - sticky: a vertex matched no slot
   * - 11:6
     - ``live``
     - live slots (8:6 on the derivative, 11:9 read 0)
   * - 15:12
     - ``bias``
     - the bias applied in the core

In release 1.0 the sticky flags clear only with a core reset, and a write to
``STATUS`` completes at once and changes nothing. ``STATUS`` is a snapshot that
crosses from the core and can be a few ``pclk`` cycles old. A read returns a
snapshot taken after the eighth ``pclk`` edge before its setup phase ends,
except while ``STATUS`` lags after a core reset.

Clearing the status flags (release 1.1)
---------------------------------------

In release 1.1 a write to ``STATUS`` clears each flag of bits 5:2 whose write
bit is 1. The other bits of the write are ignored. A core reset still clears
all four flags.

Each flag is set by an event at a port, on one ``clk`` edge:

.. list-table::
   :header-rows: 1

   * - flag
     - event edge
     - flag set
   * - ``lost``
     - a result with ``lost`` set transfers on the result port
     - on the event edge
   * - ``orphan_fill``
     - a fill response transfers while no request is outstanding
     - one edge after the event edge
   * - ``malformed``
     - the last beat of a malformed descriptor is accepted
     - when the descriptor takes its slot, which can be any number of cycles
       later
   * - ``no_slot``
     - a result with ``no_slot`` set transfers on the result port
     - on the event edge

In release 1.0, ``lost`` and ``no_slot`` are set as the vertex issues, which
can be any number of cycles ahead of its result's transfer.

Let A be the ``pclk`` edge that ends the write's setup phase (the first edge
with ``apb_psel`` high), and W the ``pclk`` edge that completes the write
(``apb_pready`` high). The core clears the named flags on one ``clk`` edge C,
the clear edge, with A < C < W. At both stated ``clk`` periods, 0.952 ns and
the 1.2 GHz grade's 0.833 ns, C is at least four ``clk`` edges after A and W
at least two ``pclk`` edges after C. The bound holds wherever a ``pclk``
period holds at least five ``clk`` edges.

* A flag whose event edge is no later than A reads 0 in every ``STATUS`` read
  that starts after W, until a later event of that flag.
* A flag whose event edge is later than W is set after the write. It reads 1
  once a snapshot taken after the flag was set has arrived, as any change of
  ``STATUS`` does.
* For an event edge after A and no later than W, either outcome is allowed.
* A flag that is set on the clear edge itself stays set, so no event is lost.
* A ``malformed`` descriptor accepted no later than A and still waiting for
  its slot at C sets nothing when it takes the slot. One accepted after C sets
  the flag.

The first read that starts after W returns the snapshot that completed the
write or a newer one, so it already shows the cleared flags.

The core takes each snapshot as it sends it and holds it while it crosses.
A flag set on a ``clk`` edge therefore shows in ``STATUS`` only in a read
that starts at least two ``pclk`` periods after that edge, and a read that
starts earlier returns its old value.

While the core is in reset a ``STATUS`` write completes with ``apb_pslverr``
and no wait state (apart from those after an APB reset, under APB
registers), and clears nothing, as a ``FLUSH`` write does. The APB side
sees a core reset within three ``pclk`` edges of ``rst_n`` asserting, and
``STATUS.core_reset`` then reads 1.

A core reset that begins during the write ends it, and the core reset clears
every flag. The write ends in one of two ways:

* with ``apb_pslverr``, once the APB side has seen the reset;
* normally, when the reset was too short to be seen there, on the first
  snapshot that carries the write's request. That snapshot can have been taken
  before the reset. The named flags then read 0, and the others can read their
  values from before the reset until a snapshot taken after it arrives, as
  ``STATUS`` lags after any core reset.

Either way the write never hangs.

``presetn`` cuts off a write in progress. A write cut off in its setup phase
clears nothing. A write cut off after its setup phase may or may not clear the
flags that it names, and never clears another. The APB reset itself issues no
clear. The APB side sees the core's reset state again at most four ``pclk``
edges after ``presetn`` is released. An access whose setup phase ends on one
of the first four ``pclk`` edges after ``presetn`` is released reads
``STATUS.core_reset`` as 1, and a ``FLUSH`` or ``STATUS`` write among them
completes with ``apb_pslverr`` and clears nothing. A ``STATUS`` write that
follows an APB reset waits until the first snapshot after the reset has
arrived before it sends its mask.

A write to ``STATUS`` and a following ``FLUSH`` write, or the reverse, are
handled one after the other, each with its own wait.

Resets
------

Each reset is asserted asynchronously and released through its own
synchronizer. ``rst_n`` resets the core: slots, queue, result buffer, fill
state and the core's copy of the bias. While the core is in reset
``vtx_ready``, ``desc_ready`` and ``fill_rsp_ready`` are low, ``res_valid`` and
``fill_req_valid`` are low, a ``FLUSH`` write completes with ``apb_pslverr``,
and ``STATUS.core_reset`` reads 1.

``presetn`` resets the APB side. From the first ``pclk`` edge after it asserts
until it is released, ``apb_pready`` is low,
and the core keeps running with its last bias. When it ends, the APB side sends
its reset value of ``LOD_BIAS`` (0) to the core, where it waits as pending like
any bias write, so software writes the bias again after an APB reset. The APB
reset itself makes no bias, flush or clear request. A ``LOD_BIAS``, ``FLUSH``
or ``STATUS`` write whose request is in flight when ``presetn`` asserts may or
may not reach the core.

``pclk`` may stop between APB transfers. If it is stopped when ``rst_n`` is
released, it must not start again within 40 ``clk`` edges of the release.

The first transfer offered after either reset ends is accepted by the normal
rules: vertices at once, descriptors once the bias has been received.

At power-up both resets must be asserted together and held, with both
clocks running, for at least four ``pclk`` edges and at least 20 ``clk``
edges during which both are asserted. After that either reset can be
released first, at any time.

Vertices left over from before a core reset find no slot and return with
``no_slot`` set.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - fill write and vertex read for the same cycle
     - the fill is issued, the vertex issues in the next free cycle
   * - fill for a slot whose vertices are waiting
     - the vertices issue once the slot is RESIDENT, after the 80th write
   * - flush of a slot with fills outstanding
     - the old fills are written, then the slot is filled again
   * - flush and the slot's last vertex in one cycle
     - the vertex issues and the slot drains; the flush is ignored
   * - flush while the core is in reset
     - ``apb_pslverr``, nothing flushed
   * - core reset during a ``FLUSH`` write
     - the write ends, with or without ``apb_pslverr``
   * - ``presetn`` during a ``FLUSH`` write
     - the named slots may or may not be flushed, no other
   * - ``presetn`` during a ``LOD_BIAS`` write
     - the written value may or may not reach the core as pending, and the
       reset value 0 follows it
   * - bias write during a stream
     - pending until the next descriptor with ``first`` set
   * - two bias writes before one is applied
     - the later value is applied
   * - response with none outstanding
     - dropped, ``orphan_fill`` set
   * - head tag matches a younger slot
     - older slots retired, result has ``lost``
   * - head tag matches nothing
     - result with ``no_slot`` at once
   * - (1.1) flag event and the ``STATUS`` write that clears it
     - event edge no later than A: cleared; later than W: set; between: either
   * - (1.1) flag event on the clear edge
     - the flag stays set
   * - (1.1) ``STATUS`` write while the core is in reset
     - ``apb_pslverr``, nothing cleared
   * - (1.1) core reset during a ``STATUS`` write
     - the write ends, with or without ``apb_pslverr``, and every flag is 0
   * - (1.1) ``presetn`` during a ``STATUS`` write
     - the named flags may or may not clear, the others stay
   * - (1.1) ``STATUS`` write with bits 5:2 all 0
     - completes after the handshake and clears nothing
