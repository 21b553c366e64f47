P1: trial netlist through detailed placement
============================================

The first full-size run, made with ``make place check-floorplan`` on a clean
clone of commit c965455 (74 s at 8 threads). It decided the lane count and
checked the floorplan and the timing at placement.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells (synthesis report)
     - 37,192
   * - flip-flops
     - 8,765
   * - clock gates (inferred, ICGx2)
     - 624
   * - SLVT share of cells
     - 8.7%
   * - cell area after the scan swap (LEF sizes)
     - 6,667 um2

With ``LANES`` = 4 the design places at 40,409 cells and 4,874 taps before the
clock tree, and the tree, hold and repair buffers still to come bring it
towards 50,000. Two lanes would remove about 4,800 cells (two lanes of about
2,400, as synthesized alone) and halve the throughput, so we keep four.

Floorplan
---------

The outline follows from the synthesized area after the scan swap and the
6,180 um2 of macros at 52%.

.. code-block:: text

   cell area after scan swap (um2)    6666.85
   macro area (um2)                   6179.71
   core (um)                          222.102 x 111.240
   die (um)                           226.422 x 115.560
   aspect (width / height)            1.997
   starting utilization (%)           52.00

The floorplan check passed 51 items on the global-placement DEF, including
pin sides, layers and order, bank orientation and scan chains (15 chains of
568 to 579 ``clk`` flops and chain 15 of 73 ``pclk`` flops).

Placement timing
----------------

.. code-block:: text

   worst slack max 14.09
   tns max 0.00
   u_vert_filter.partial[11]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  884.44  870.35   14.09 (MET)
   g_lane[2].u_row_lane.partial[16]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  885.01  869.79   15.22 (MET)

The worst paths run from the lane selects of the address generator through
the vertical filter's first carry-save stage, and from the shared weight
registers to the row lanes. An earlier netlist missed by
16 ps on the weight path to lane 0 at the far west. If it returns, a copy of
the weight register for each lane is the fix.

Guiding each pair's lane and bank registers into its channel cost about 25%
more wire and 60 to 90 ps of slack against an unguided placement, which left
the channels nearly empty. We keep the guide, because the channel placement
is what keeps the 512-bit bank output off the long routes, and remove it after
global placement so that repair can use the channels.

Not checked in this run: hold (no clock tree yet), routing and DRC. A trial
global route outside the flow showed no overflow at 17.7% total usage.
