G1: release 1.1's RTL at 0.833 ns
==================================

Run G1 is the trial of the 1.2 GHz grade before any RTL change: release
1.1's RTL (``rtl/`` with ECO 1's patch, the grade's own patches empty)
synthesized against ``constraints/dms_g12_func.sdc`` and taken through
release 1.0's flow and hooks with the grade's settings
(``grade/g12/config.mk``). It was made on commit b99b1ab with
``make g12-final``, then ``signoff run signoff/dms_g12.toml --only
slack,electrical``, and once whole with ``make signoff-g12``. The placed path
classes were timed again on a checkout of the same commit with the class
``address_generator`` added to ``scripts/report_path_classes.tcl``.

Synthesis and placement
-----------------------

Synthesis at 0.833 ns gave 38,295 cells and 12,140.3 um2 with the ten
macros, against 36,948 cells and 12,014.4 um2 for the same RTL at 0.952 ns.
It spent the period on threshold voltage first: 20.3% of its cells are SLVT
(5.5% at 0.952 ns). Its own estimate missed the clock on the weight
generator's cubes (-44.0 ps), the address generator's footprint start
(-25.4 ps) and the lanes' first tree levels (-15.4 ps).

The floorplan check read 52.58% at the start (12,914.5 um2 of cells and
macros after the scan swap) against the grade's ceiling of 55%, and passed
every other item on the release's floorplan.

``make g12-path-classes-placed`` timed the detailed placement at SS with
ideal clocks and estimated wires:

.. csv-table:: Placed, SS, functional mode (ps)
   :header: class, slack, start, end

   address_generator, -53.5, ``u_edge_canon.out_level_index``, ``u_addr_gen.x_start_8``
   lane_products, -18.9, ``u_weight_gen.weight``, ``g_lane[0].u_row_lane.partial``
   edge_canonicalizer, -9.9, ``u_edge_canon.edge_step_1[1]``, ``u_edge_canon.inner_digits_2[21]``
   vertical_products, -7.8, ``u_addr_gen.row_lane[4]``, ``u_vert_filter.partial[23]``
   weight_generator, -5.3, ``u_weight_gen.frac_y_delay[16]``, ``u_weight_gen.middle[35]``
   fill_response_in, +68.2, ``fill_rsp_valid``, ``u_tile_loader.fill_rsp_ready``
   lane_sum, +65.3, ``g_lane[0].u_row_lane.partial[58]``, ``g_lane[0].u_row_lane.row[19]``
   result_in_lost, +105.8, ``res_ready``, ``u_issue.lost_seen``

The address generator's level select reaches the footprint adds through
``fine_window``, which was not a class of run R4 and binds here by 44 ps
more than any other class. The worst path of the design is -53.5 ps, outside
the 42 ps (5% of the period) at which we take a design on to routing.

Routing and sign-off
--------------------

The trial went on to routing to learn how much the repair gives. The repair
after the tree took the design from -53.5 to +26.7 ps, mostly by threshold
swaps, and global routing ended with no overflow (2 tracks on 2 gcell edges
after its first extra iteration, which this record first gave as the end).
The detailed router finished with 0 violations, and the post-route ECO found
setup at +32.0 ps and hold at +2.7 ps in its own timing.

With the release's ECO settings (12 ps hold margin, functional mode only)
sign-off read hold at +8.1 ps at FF in the shift mode, on ``scan_en`` into
``u_vert_filter.partial[50]``. The release's ECO frees neither ``scan_en``
nor the hold between the clocks, and ``scan_en`` has no input delay in the
functional SDC, so its paths were not timed at all. The grade's ECO now
frees both, gives ``scan_en`` the shift mode's least input delay
(``ECO_SHIFT_HOLD``) and repairs to 14 ps (commit 68b232a).

.. list-table::
   :header-rows: 1

   * - figure
     - ECO as the release's
     - ECO with shift hold, 14 ps
   * - setup, SS
     - +37.0 ps
     - +37.0 ps
   * - hold, FF, functional / shift
     - +9.9 / +8.1 ps
     - +12.3 / +12.2 ps
   * - hold buffers of the ECO
     - not counted
     - 674

The whole sign-off run on the second layout failed only the locked bench's
``malformed,status_race`` run, which fails on its own stimulus check at
0.833 ns (:doc:`g2_grade_retimed`), with coverage, mutants and the
gate-level runs that repeat it, and the record check, which had no row yet.
Every layout, timing, power and deck check passed, with power at 91.7 mW
at TT. The own checks after that run set the grade's flow settings on the
release's placement target, which started release 1.0's stages through
global placement with the grade's settings. We rebuilt release 1.0 and 1.1
from synthesis, found their DEFs byte-identical to W7's and E2's, and since
commit 2cf399a the own checks of another layout start no stage. Of that run
only the SLVT share counts, 17.3% of 50,768 cells.

G1 meets the grade's margins without an RTL change, but at placement it lies
outside the window for routing and the repair buys the difference with
threshold swaps. The retiming of :doc:`g2_grade_retimed` is taken instead.

Correction
----------

The cause of the ``status_race`` miss was found in release 2.1
(:doc:`g4_release_2_1`). It is not the trials' placement of events but the
bench's clear bound: ECO 1's bench patch applied the interface's four
``clk`` edges only for periods near 0.952 ns and one edge at any other, so
no window event could count as cleared before C, and the stimulus check
failed at any other period on any RTL. The bench patch now applies the
bound at 0.833 ns as well.
