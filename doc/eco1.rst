ECO 1: status flags cleared by a write
======================================

Release 1.1 lets software clear the four sticky ``STATUS`` flags (``lost``,
``orphan_fill``, ``malformed``, ``no_slot``) while traffic runs, by writing
ones to bits 5:2 of ``STATUS``. Release 1.0 cleared them only with a core
reset. The behaviour is given in :doc:`interface` (Clearing the status flags).
No port, pin, clock or macro changes.

We made the change as a functional ECO on release 1.0's routed database. The
release's RTL, bench and scripts stay as they are, so that make rebuilds its
database unchanged, and the ECO works on that database.

Design change
-------------

* The APB side holds a ``STATUS`` write in its access phase, sends bits 5:2
  with a request toggle of their own, and completes the write on the first
  status snapshot that carries that toggle. A snapshot taken before the
  clear carries the old toggle, so it can never complete the write, in
  whichever order the synchronizers deliver it (review case EC-1).
* The core synchronizes the toggle, loads a one-cycle clear mask, and clears
  the flags on the next edge, the clear edge. The applied toggle changes on
  the clear edge and enters the snapshot one edge later, beside the cleared
  flags. Its seen and applied registers are not reset, so a write survives a
  core reset of any length.
* ``lost`` and ``no_slot`` are set by the result transfer that carries them,
  and ``orphan_fill`` by the orphan response's transfer. ``malformed`` is set
  when the descriptor takes its slot, but a clear that finds the descriptor
  accepted and still waiting marks it, and it then sets nothing. Each flag's
  set wins over its clear in one cycle.

The patches are ``eco/eco1/rtl.patch`` and ``eco/eco1/tb.patch``. make
applies them to copies of ``rtl/`` and ``tb/`` under ``build/eco1/src``
(``make eco1-sources``), and ``eco/eco1/design.json`` names the copies.

.. list-table:: Registers of the change, as synthesis names them
   :header-rows: 1

   * - registers
     - change
   * - ``u_apb_regs.ready``, ``apb_pslverr``, ``flush_wait``, ``flush_sent``,
       ``bias_pending``, ``bias_stored[3:0]``, and the clock gates of
       ``apb_prdata``
     - next state changed: a transfer does not start while a ``STATUS`` write
       waits
   * - ``u_issue.lost_seen``, ``u_issue.no_slot_seen``,
       ``u_tile_loader.orphan_seen``, ``u_desc_in.malformed_seen``
     - next state changed: set by the port event, cleared by the mask
   * - ``u_apb_regs.clear_wait``, ``clear_sent``, ``clear_toggle``,
       ``clear_mask[3:0]``, ``snapshot[16]``
     - added, ``pclk``, scan
   * - ``u_cdc_core.clear[3:0]``, ``clear_seen``, ``clear_applied``,
       ``clear_reported``, ``status_value[16]``, ``u_desc_in.held_cleared``
     - added, ``clk``, scan
   * - ``u_cdc_core.u_clear_sync.stage1``, ``u_cdc_core.u_clear_sync.q``
     - added, ``clk``, synchronizer, out of scan

``eco/eco1/changed.txt`` lists the changed registers. It was written from
the RTL change, and the equivalence proof below fails if an entry is
missing. The added registers are found by comparing the two syntheses.

The ECO on the database
-----------------------

Synthesis of the patched RTL restructures logic far from the change, so the
ECO does not take the new netlist whole. ``eco/eco1/cones.py`` takes only the
cones behind the changed pins and the added registers' inputs from it, up to
registers, ports and clock gates, and names each leaf as the release's
synthesis names it. ``eco/eco1/eco.tcl`` then edits the database in one
session of the router, saving it after each step:

#. Start from release 1.0's final database (``build/flow/final/dms.odb``, as
   make rebuilds it), remove the fill and open an incremental global route.
#. Add the cone cells and the new flops, move each changed pin to its new
   cone, and remove the old cone cells that drive nothing afterwards.
#. Place each new cell at the mean place of the pins it connects to, then
   legalize with every start cell locked.
#. Connect each new flop to the leaf clock net of the nearest register of
   its clock, or of a register on the same clock gate.
#. Put each new scan flop into a chain of its own clock, just ahead of the
   nearest scan flop there, with that flop's scan enable. The synchronizer
   stages stay out of scan. Write ``5_4_eco1_import.odb``.
#. Repair with the functional constraints, the scan paths and the hold
   between ``clk`` and ``pclk`` added, as the release's tree stage does, so
   that the new paths between the domains get hold repair for scan shift
   (review case EC-5). Legalize with the start cells locked. Write
   ``5_5_eco1_repair.odb``.
#. Destroy the wires of every net with a new or moved pin, finish the
   incremental global route, and route in detail. Write
   ``5_6_eco1_route.odb``.
#. Extract, and where setup or hold is under the ECO margins of
   ``flow/config.mk``, repair and route once more (``5_7_eco1_route.odb``).
#. Trace the scan chains, fill, and write ``5_route.odb`` of the flow
   variant ``eco1``. The release's own final stages then write the reports,
   the DEF and the GDS (``make eco1-final``).

The new cells are drawn in ``doc/pictures/eco1_cells.png``
(``eco/eco1/picture.tcl``, ``make eco1-picture``).

Scan chains
-----------

Every added flop outside the synchronizer became a scan flop. The ECO writes
each insertion to ``5_4_eco1_scan.txt`` and the traced chains to
``build/flow/final_eco1/scan_chains.txt``, which the scan shift check reads.

Equivalence
-----------

``make eco1-equivalence`` proves the ECO's routed netlist equal to the
synthesis of the patched RTL, with ``scan_en`` held at 0, and its self-test
must find one inverted gate. sign-off's ``equiv`` and ``rtl`` checks of
``dms-eco1`` compare the same netlist with that synthesis and with the
patched RTL.

Sign-off
--------

``signoff/dms_eco1.toml`` (run name ``dms-eco1``) includes the release's
limits, the outline among them, and adds the clear toggle and mask to the
crossings. Its ``[frozen]`` table holds the ECO's layout to release 1.0's
routed DEF: ports, pins, pin order, outline, placement and clock tree. The
removed cells and the added flops are listed under ``except``.
