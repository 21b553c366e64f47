Procyon-DMS design review
=========================

The plan of Procyon-DMS was reviewed once before design work, which found
seven failing cases (DR-1 to DR-7). A second review of the plan found six more
(SR-1 to SR-6). Each fix is now part of :doc:`interface` or
:doc:`specification`. Every case names the bench run (``dms_tb`` with the
given ``+test=``) or the check that covers it. Every bench run named here
passed in ``signoff run signoff/dms.toml --only lock,design,bench`` at commit
78c553f, and the floorplan check passed in run P1 (``runs/``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A slot clamped each edge level to its own L or L+1. Patch A (L = 0,
       edge factors 64, 64, 64 and 8) clamped its factor-8 edge from level 3
       to 1, while its neighbour B (L = 2, all factors 8) sampled that edge at
       level 3. A bias written between A's and B's descriptors split an edge
       in the same way.
     - high
     - L is the finest edge or corner level with the bias, computed at
       acceptance. A descriptor whose levels reach beyond L+1 is malformed.
       The bias reaches the core only while it is idle.
     - ``shared_edge``, ``bias_stream``
   * - DR-2
     - A slot was freed when its last vertex issued and taken by the next
       descriptor a cycle later, while that vertex still read the slot's
       fields in cycles 4 to 8.
     - high
     - The slot stays DRAINING until that vertex has left address
       generation.
     - ``slot_churn``, ``workload``
   * - DR-3
     - The 16x16 window at L+1 has half the margin of the window at L. A
       footprint at L+1 near the window's side was limited in one patch and
       not in its neighbour.
     - medium
     - Corners must lie 3 to 29 texels from the window origin at L, that is
       [192, 1856) in Q.6 terms, and the origin must be aligned. Otherwise the
       descriptor is malformed.
     - ``shared_edge``, ``malformed``
   * - DR-4
     - After a reset of the core alone in the middle of a fill, the responder
       still returned the old responses, and the tracker stayed shifted from
       then on.
     - high
     - ``rst_n`` also resets the responder's side of the channel. A response
       that arrives with the tracker empty is dropped and flagged
       (``orphan_fill``).
     - ``core_reset``, ``malformed`` (orphan response)
   * - DR-5
     - Pairing each vertex with the oldest slot never recovered after a
       malformed descriptor was dropped, or after a core reset in mid-patch.
     - high
     - A malformed descriptor still takes a slot, marked in error. A tag
       mismatch tries the younger slots and retires the older ones.
     - ``malformed``, ``core_reset``
   * - DR-6
     - The APB side could not see a core reset, and a flush of a FREE slot
       made it REFILL, from which it never became free.
     - high
     - A fourth synchronizer carries the core's reset state to ``pclk``. A
       flush of a FREE or DRAINING slot is ignored, and a flush while the core
       is in reset ends with ``apb_pslverr``.
     - ``flush``, ``core_reset``
   * - DR-7
     - An outline sized from the area after placement starts near 42%
       utilization rather than 52%.
     - medium
     - The outline is sized from the synthesized netlist after the scan swap.
     - floorplan check in CI, ``scripts/check_floorplan.tcl``, which reports
       the starting utilization and the aspect ratio

Second review
-------------

The interface now settles all six cases, and each failed the plan as it
stood. The status gives the run that covers each; all of them passed in the
bench run named above.

.. list-table::
   :header-rows: 1
   :widths: 6 34 34 26

   * - case
     - failing case
     - fix
     - status
   * - SR-1
     - Two consecutive patches without vertices, such as patches culled with a
       factor of 0 or patches whose vertices were lost, made every later
       vertex fail, and the block hung.
     - A culled descriptor takes no slot. The head vertex compares its tag
       with every live slot, oldest first, and with the held descriptor, and
       on a match retires every older slot.
     - fixed in the interface (Patch descriptor, Slots and pairing), covered by ``lost_patches``
   * - SR-2
     - A core reset in the middle of a large patch blocked the vertex port for
       good. The head vertex waited for a descriptor that the upstream sends
       only after the patch's last vertex.
     - Every descriptor is accepted before its patch's first vertex, as an
       interface rule. A head vertex that matches nothing returns at once with
       ``no_slot``.
     - fixed in the interface (Vertex record, Slots and pairing), covered by ``reset_stream``
   * - SR-3
     - A slot retired while it was filling was reused, and its old fills were
       counted towards the new patch.
     - A DRAINING slot becomes free only once every request it made has been
       answered and written. Its requests stop when it is retired.
     - fixed in the interface (Slots and pairing), covered by
       ``lost_patches``
   * - SR-4
     - A patch on the map's border had no defined window, and its fill blocks
       could be unaligned.
     - Origins are signed and a multiple of 8 at L, so blocks align at L and
       L+1. The responder clamps texel coordinates to the map's edge at the
       block's level.
     - fixed in the interface (Patch descriptor, Fill channel, Levels and
       windows), covered by ``shared_edge`` (border patch)
   * - SR-5
     - A reset of the core alone lost the LOD bias, so shared edges differed
       between clusters.
     - After a core reset the APB side sends its stored bias again, and
       ``desc_ready`` stays low until the core has it.
     - fixed in the interface (LOD bias, Resets), covered by
       ``core_reset``
   * - SR-6
     - A pending bias was applied in any idle gap within a stream.
     - The descriptor has a first-of-stream bit, ``first``. A pending bias is
       applied only when such a descriptor is waiting and no slot is live or
       draining.
     - fixed in the interface (LOD bias), covered by ``bias_stream``
