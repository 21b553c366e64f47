ECO 2: sixteen fill requests outstanding
========================================

The cluster's fill responder holds at most 16 responses in flight for each
client, and releases 1.0 to 2.3 make up to 32 fill requests ahead of the
first response. Release 2.4 keeps the block to 16 outstanding fill requests
and reads ``ID`` as 0x444D5302, so that software can tell a part that keeps
to 16. Release 2.3's base layers are built, so we made the change in its
metal alone, with its spare cells, as level ``dms-eco2``. Ports, pins,
clocks, modes and port budgets are those of release 2.3.

Since release 2.6 the level is no longer built this way. The mended APB
crossing changed release 2.3's RTL and base layers, so release 2.4's RTL is
laid out on release 2.3's settings, outline, pins and spare islands by the
levels' flow stages (``make eco2-final``). The patch generator, the
generated patch, the trim and splice script, the scratch routing session and
the mask comparison stay in ``eco/eco2/`` and run at commit 3f626ac. The
design change below still holds; the layout figures are those of the ECO.

Design change
-------------

* The tile loader makes a fill request only while ``inflight``, the count of
  requests made and not yet answered, is below ``FILL_LIMIT`` (16), a new
  constant of ``dms_pkg`` beside ``TRACKER_DEPTH``. The tracker keeps its 32
  entries and its pointers, which still wrap at 32. Requests, their order and
  contents, responses, slots, heights, flags and result order are those of
  release 2.3.
* ``ID_VALUE`` is 0x444D5302. Only bits 1:0 of the ``ID`` read data change.

``inflight`` counts from the request enable, a cycle ahead of the output
register, to the tracker's pop, a cycle after the response transfers, so
its loop is about R + 3 cycles for a responder latency of R cycles. The
limit binds once R exceeds about 13, and a slot's 80 requests then take
about 5 * (R + 3) cycles. :doc:`interface` gives the limit and the fill time
measured on the bench.

The patches are ``eco/eco2/rtl.patch`` and ``eco/eco2/tb.patch``. make
applies them after the low-power grade's patches to copies of ``rtl/`` and
``tb/`` under ``build/eco2/src`` (``make eco2-sources``), and
``eco/eco2/design.json`` names the copies. The patched RTL's synthesis
(``make eco2-synth``) is the reference of sign-off's ``equiv`` check. It is
not the source of the patch, since gate and net names differ between
syntheses and its cones would need cells that no island holds.

The patch
---------

``eco/eco2/derive_patch.py`` derives the patch by function at two points of
release 2.3's own netlist, read from its final DEF with the cells' Liberty
functions, and writes ``eco/eco2/patch.txt`` (``make eco2-patch``; sign-off's
``rebuilt`` check holds the committed copy to it).

* At the request enable, ``inflight < 16`` is ``inflight[5]`` NOR
  ``inflight[4]``. The flops give QN, so it is the AND of their QN nets. The
  generator finds the one gate where the QN of ``inflight[5]`` enters the
  enable, as the load whose cone reaches ``fill_req_valid``, and feeds it
  from an AO22 of the island nearest the two flops, with the AO22's B pair
  left tied low. The added delay falls on a register's output.
* At the ``ID`` read data, the generator evaluates every net of the read
  data's cone on all 4096 values of ``apb_paddr`` and finds ``_15490_``,
  which is NOT ``select_id``. The D input of ``apb_prdata[0]`` becomes D AND
  NOT ``select_id`` (an AO22), and that of ``apb_prdata[1]`` becomes D OR
  ``select_id`` (an inverter and a NAND2). Both flops sit behind a clock
  gate, so their D pins carry the read data alone.

.. list-table:: Spare cells of the patch
   :header-rows: 1

   * - spare
     - island, place (um)
     - function
   * - ``spare_1_ao`` (AO22x1)
     - 1, (39.744, 11.340), 15.8 um from the ``inflight`` flops
     - ``eco2_fill_below_limit`` = QN(``inflight[5]``) AND QN(``inflight[4]``),
       into pin C of ``_42874_`` in place of QN(``inflight[5]``)
   * - ``spare_8_ao`` (AO22x1)
     - 8, (21.492, 29.430), 18.0 um from the read data flops
     - ``eco2_id_bit0`` = ``_15494_`` AND ``_15490_``, into D of
       ``apb_prdata[0]``
   * - ``spare_8_inverter_0`` (INVx1)
     - 8, (21.978, 29.430)
     - ``eco2_id_bit1_n`` = NOT ``_15497_``
   * - ``spare_8_nand`` (NAND2x1)
     - 8, (19.980, 29.430)
     - ``eco2_id_bit1`` = NOT (``eco2_id_bit1_n`` AND ``_15490_``), into D of
       ``apb_prdata[1]``

Seven spare inputs are cut from their island's tie-low net, and the unused
inputs of the cells used (the AO22s' B pairs) stay tied low. No spare flop is
needed. The patch makes 4 new nets and touches 11 nets in all.

The ECO stage
-------------

``make eco2-final`` starts from release 2.3's final DEF,
``build/flow/final_g12cr/dms.def``, as make rebuilds it (byte-equal to run
C3's, ``739fc349``). None of the closing ECO script's repair, placement or
filler steps runs.

#. ``eco/eco2/splice.py trim`` removes from each cut net the wiring that led
   to the cut pin, element by element outwards from the pin, while the
   element lies on M1 to M4 and the net's kept pins stay joined without it.
   Wiring on M5 and above with its vias stays as built, and so does the M4
   wire that meets a via to M5, for its area.
#. ``eco/eco2/route.tcl`` reads the trimmed DEF in a scratch session of the
   router, makes the patch's cuts and connections, and turns the wiring of
   every other net, the clock nets included, into special wiring on all
   layers, so that the router moves none of it. A patched net that existed
   keeps its own wiring the same way and is routed only from its new pins
   to one kept pin, or to the stub on M4 that the trim left below a via to
   M5, so that the wire above stays in use. The branches and the new nets
   are routed on M2 to M4, reaching the cells' M1 pins through V1.
#. ``splice.py splice`` puts the patch's wiring and connections into release
   2.3's DEF and leaves every other net's text as it was.
#. The router's own rule check runs on the whole spliced layout, routing
   nothing, and must find no violation. The release's final stages then write
   the reports, the DEF and the GDS in the flow variant ``g12cr_eco2``.

In the scratch session the router reports shorts and areas where a held
wire of a patched net meets that net's pins that are left out for the
session. They are not in the spliced layout, whose check is the one that
counts.

Results
-------

Figures of run M1 (``runs/m1_eco2.rst``).

.. csv-table:: Wire of the patch (um, vias)
   :header: layer, added, removed

   M2, 0.6, 0.4
   M3, 171.6, 4.5
   M4, 111.6, 0.0
   "V1, V2, V3", "14, 21, 64", "8, 6, 1"

The layer comparison of the ECO's GDS with release 2.3's
(``scripts/compare_masks.py``, ``make masks-compare``) finds the same
library cells in the same places and lists the changed masks as M1, V1, M2,
V2, M3, V3 and M4. M1 and V1 change where vias to the cells' pins were
removed and added.

The spare list after the ECO, ``views/eco2/spares.csv`` (``make
eco2-spares``), marks the four spares used. With them gone, AO22 spares are
out of reach (30 um) of 18 registers and NAND2 spares of 8, all in the APB
corner, and every other kind still reaches every register.
