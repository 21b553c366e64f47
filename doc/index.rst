Procyon-DMS
===========

Procyon-DMS is the displacement-map sampler on the tessellation path of each
graphics cluster. It returns one filtered height for every tessellated vertex,
bit-identical along edges that patches share.

.. toctree::
   :maxdepth: 1

   interface
   specification
   integration
   pin_order
   pin_order_2_3
   pin_order_2_5
   verification
   checks
   design_review
   eco1
   eco2

.. list-table::
   :header-rows: 1

   * - document
     - contents
   * - :doc:`interface`
     - ports, fields, registers and the exact arithmetic
   * - :doc:`specification`
     - the design, its pipeline, clocks, floorplan, grid and budgets
   * - :doc:`integration`
     - what the chip top, the tessellator and the fill responder provide
   * - :doc:`pin_order`
     - every signal pin's edge, layer and position in the routed layout of
       releases 1.0 to 2.2
   * - :doc:`pin_order_2_3`
     - the same for the cost-reduced outline of releases 2.3 and 2.4
   * - :doc:`pin_order_2_5`
     - the same for the derivative of release 2.5
   * - :doc:`verification`
     - the testbench, its runs and what they cover
   * - :doc:`checks`
     - the project's own checks beside sign-off
   * - :doc:`design_review`
     - the failing cases found in the plan and their fixes
   * - :doc:`eco1`
     - ECO 1 of release 1.1, the status flags cleared by a write, on the
       routed database of release 1.0
   * - :doc:`eco2`
     - ECO 2 of release 2.4, sixteen fill requests outstanding, in metal
       only on the layout of release 2.3
