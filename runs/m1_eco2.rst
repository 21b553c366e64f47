M1: ECO 2 in metal on release 2.3
=================================

Run M1 made ECO 2 (:doc:`../doc/eco2`) on release 2.3's final layout with
``make eco2-final`` and signed it off with ``make signoff-eco2`` and
``--record`` (commit b2018d3 for the layout, 11b98d0 for the record). The
start is ``build/flow/final_g12cr/dms.def`` as make rebuilds it, byte-equal
to run C3's (sha256 ``739fc349``). The ECO's final DEF has sha256
``c6e56260``.

The patch
---------

``eco/eco2/patch.txt``, from ``eco/eco2/derive_patch.py`` in 4 s:

.. csv-table::
   :header: point, spare cells, connections made, connections cut

   fill limit, "``spare_1_ao`` (AO22x1, island 1, 15.8 um from the flops)", "A1 to QN of ``inflight[5]`` (``_04319_``), A2 to QN of ``inflight[4]`` (``_04318_``), Y to pin C of ``_42874_`` (AND4x2)", "A1 and A2 from ``spare_1_tie_low``, pin C of ``_42874_`` from ``_04319_``"
   ID revision, "``spare_8_ao`` (AO22x1), ``spare_8_inverter_0`` (INVx1), ``spare_8_nand`` (NAND2x1), island 8, 18.0 um from the flops", "AO22 of ``_15494_`` and ``_15490_`` (NOT ``select_id``) to D of ``apb_prdata[0]``; NOT ``_15497_`` and NAND with ``_15490_`` to D of ``apb_prdata[1]``", "five inputs from ``spare_8_tie_low``, the two D pins from ``_15494_`` and ``_15497_``"

Four nets are new and seven existing nets change, eleven in all. The trim
removed 9 elements of ``_04319_`` towards pin C of ``_42874_``, 3 of each
read data net towards its D pin, and 2 and 5 elements of the two tie nets.
``_15494_`` and ``_15497_`` reach their flops on M5, so each keeps an M4
stub below its via to M5 and is routed on from there.

The scratch session held 54,489 nets as special wiring (933,634 shapes) and
routed in 7 s. Its router reported 22 violations, all where a held wire of a
patched net meets that net's pins that were left out for the session. The
router's check of the spliced layout, with every net's real pins, found
none, and sign-off's routing check passed.

.. csv-table:: Wire of the patch's nets against release 2.3 (um)
   :header: layer, added, removed, block total after

   M2, 0.6, 0.4, "42,370"
   M3, 171.6, 4.5, "81,883"
   M4, 111.6, 0.0, "73,235"
   "M5, M6, M7", 0, 0, "57,181, 61,285, 23,766 (as 2.3)"
   "vias V1, V2, V3", "14, 21, 64", "8, 6, 1", "468,117 in all"

Island 8 sits east of the register-file macro and the read data flops west
of it, so the branches run under the macro and about 200 um of the wire is
detour. The islands were chosen by the Manhattan distance between centres,
which does not see the macro (``doc/pictures/eco2_cells.png``).

Masks
-----

``make masks-compare`` (19 s) found the same library cells in the same
places and changed shapes on M1, V1, M2, V2, M3, V3 and M4 alone. M1 and V1
change where vias to the cells' pins were removed and added. Its self-test
failed each of its five bad cases on its own item.

Sign-off
--------

``signoff run signoff/dms_eco2.toml --record`` took 22 minutes::

    SIGNOFF PASS dms-eco2: 31 passed; not applicable: antenna, levels, record

.. csv-table:: Frozen figures (goal)
   :header: figure, M1, goal

   ``cells_added``, 0, 0
   ``cells_removed``, 0, 0
   ``cells_moved``, 0, 0
   ``cells_resized``, 0, 0
   ``nets_rerouted``, 11, at most 11

.. csv-table:: M1 against release 2.3 (C3), sign-off figures
   :header: figure, C3, M1

   "setup, SS, func (ps)", +41.3, +40.3
   "hold, FF, func (ps)", +12.7, +12.7
   "hold, FF, shift (ps)", +11.6, +12.1
   "hold, TT and SS (ps)", "+17.8, +28.7", "+17.8, +28.7"
   "``clk`` arrival, SS / TT / FF (ps)", "252.9 / 187.6 / 151.2", "252.9 / 187.6 / 151.2"
   "``pclk`` arrival, FF (ps)", 155.4, 155.5
   "clock skew, port skew (ps)", "20.3, 10.6", "20.3, 10.6"
   "macro leads, FF / SS, both modes (ps)", "53.9 to 71.9 / 96.8 to 118.9", "53.9 to 71.9 / 96.8 to 118.9"
   "power at TT (mW)", 74.21, 73.04
   "workload (ns), energy (nJ)", "10,001, 742.2", "10,261, 749.5"
   "IR drop, VDD (%)", 1.01, 0.99
   "signal wire (um)", "339,441", "339,720"
   bench workload cycles, "11,991", "12,303"

Power falls because the workload runs 2.6% longer at 1.2% more energy, the
block waiting on fills with 16 outstanding. The hold of scan shift rose by
0.5 ps, since the QN net of ``inflight[5]``, which feeds the next flop's
scan input, now carries the AO22's input as well.

Touched paths
-------------

``make eco2-path-classes-before`` and ``make eco2-path-classes`` add two
classes to release 2.3's: ``fill_limit``, from the ``inflight`` flops to
the tile loader's registers through the request enable, and ``id_read``,
from ``apb_paddr`` to the read data registers, each with sign-off's
parasitics.

.. csv-table:: Worst path of each touched class (ps)
   :header: class, check, C3, M1, M1's path

   ``fill_limit``, "setup, SS, func", 288.9, 231.1, "``inflight[4]`` QN to ``outstanding[5]``"
   ``fill_limit``, "hold, FF, both modes", 41.3, 42.0, "``inflight[2]`` to itself"
   ``id_read``, "setup, SS, func", "2,084.9", "1,900.1", "``apb_paddr[11]`` to ``apb_prdata[0]``"
   ``id_read``, "hold, FF, both modes", 14.3, 14.2, "``apb_paddr[2]`` to ``apb_prdata[3]``"
   block, "setup, SS, func", 39.9, 39.6, "the block's worst, on the router's timer with sign-off's parasitics"

The fill limit's 58 ps and the read data's 185 ps of added delay fall on
paths with ample slack, and the block's worst paths are release 2.3's.

Own checks and landing checks
-----------------------------

``make eco2-own-checks`` ran release 2.3's own checks on the ECO's layout
with its settings and lead bar. The x-after-reset bench compared ``ID`` with
release 2.3's value and failed on the first run. The bench now takes the ID
from the level's file list (``XRESET_ID``), and the own checks passed 173
items with none failed, the macro leads of every pin at their C3 values.
``make eco2-landing-checks`` passed all nine steps: synthesis, the patch
against its generator, the bench's self-test on release 2.3's RTL, the fill
times, the masks and their self-test, and the path classes before and after.

The spare list after the ECO (``make eco2-spares``) leaves 348 spares. AO22
is out of reach of 18 registers and NAND2 of 8, all in the APB corner; the
other kinds reach every register within 30 um.

Release run R24
---------------

A clean clone with an empty ``build/``, of commits 467373b to 1c7ac94, which
differ only in make prerequisites, ran each level's sign-off target with
``SIGNOFF_RECORD=--release``:

.. csv-table::
   :header: level, verdict, own checks, minutes

   ``dms``, "``SIGNOFF PASS``, 30 passed", 172, 20
   ``dms-eco1``, "``SIGNOFF PASS``, 31 passed", 172, 19
   ``dms-g12``, "``SIGNOFF PASS``, 31 passed", 172, 26
   ``dms-g12-lp``, "``SIGNOFF PASS``, 31 passed, final netlist proved", 172, 28
   ``dms-g12-cr``, "``SIGNOFF PASS``, 32 passed, final netlist proved", 181, 22
   ``dms-eco2``, "``SIGNOFF PASS``, 32 passed, record 23 of 23", 173, 25

The first try of ``signoff-g12cr`` ran before the low-power grade's layout
and ECO 1's sources existed and failed ``frozen`` and ``design``; 1c7ac94
names both as prerequisites, and the second try passed. The final DEFs are
W7's (``13204d74``), E2's (``71a6f0e6``), G2's (``e7504f1c``), L4's
(``e19d1158``), C3's (``739fc349``) and M1's (``c6e56260``). ``make
random-starts`` passed 600 of 600 runs for each of the five levels with RTL
of their own, and the landing checks of release 1.0, the grade and the
low-power grade all passed. The cost-reduced outline's failed on the
path-class self-test alone, which ran its two bad classes without the
level's own and so failed the built-in ``lane_sum`` as well; the next
commit passes the level's classes beside the bad ones, and the target then
passed in the working tree. ECO 2's landing checks passed all nine. The bundles of 1.0, 1.1, 2.1, 2.2, 2.3 and 2.4
were built with the verdict PASS (59, 59, 59, 59, 60 and 62 files). CI of a clean clone of 1c7ac94 passed 26 of 26 steps in 22.3
minutes alongside the run.
