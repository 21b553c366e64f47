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

Since release 2.6 the level is no longer built this way. The mended APB
crossing changed release 1.0's RTL and layout, so release 1.1's RTL (release
1.0's with ``eco/eco1/rtl.patch``) is laid out on release 1.0's settings,
outline and pins by the levels' flow stages (``make eco1-final``). The ECO's
script, cone extraction and change list stay in ``eco/eco1/`` and run at
commit 3f626ac. The design change and its checks below still hold; the
layout figures are those of the ECO.

Design change
-------------

* The APB side holds a ``STATUS`` write in its access phase, sends bits 5:2
  with a request of their own, and completes the write on the first status
  snapshot that carries that request. A snapshot taken before the clear
  does not carry it, so it can never complete the write, in whichever order
  the synchronizers deliver it (review case EC-1). The request was a toggle
  up to release 2.5 and is a level from release 2.6, lowered once the
  snapshot carries it (:doc:`specification`, Clocks, resets and modes).
* The core synchronizes the request, loads a one-cycle clear mask, and
  clears the flags on the next edge, the clear edge. The applied copy of the
  request changes on the clear edge and enters the snapshot one edge later,
  beside the cleared flags. Its seen and applied registers are not reset, so a write survives a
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
No flop of the release left its chain or changed its neighbours other than
by these insertions. In run E2:

.. list-table:: Scan insertions of run E2
   :header-rows: 1

   * - chain
     - flops inserted
     - each just ahead of
   * - 4 (``clk``)
     - ``u_cdc_core.clear[2]``, ``u_cdc_core.clear_reported``
     - ``u_desc_in.bias_pending``, ``u_cdc_core.bias_valid``
   * - 5 (``clk``)
     - ``u_cdc_core.status_value[16]``
     - ``u_cdc_core.flush_valid``
   * - 6 (``clk``)
     - ``u_cdc_core.clear[0]``, ``clear[1]``, ``clear[3]``, ``clear_applied``,
       ``clear_seen``, ``u_desc_in.held_cleared``
     - ``u_issue.lost_seen``, ``u_issue.no_slot_seen``, ``u_issue.head_lost``
   * - 15 (``pclk``)
     - ``u_apb_regs.clear_mask[3:0]``, ``clear_sent``, ``clear_toggle``,
       ``clear_wait``, ``snapshot[16]``
     - ``u_apb_regs.status_seen``, ``u_apb_regs.status_arrived``

The chains now hold 581, 580, 585 and 82 flops (4, 5, 6 and 15), and 8,765
in all.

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

Goals: no start cell moves, and at most 300 cells are added and 45 removed.
The first run (E1) added 252 and removed 37, and the bounds leave about a
fifth more. Run E2 added 219 cells (123 of the cones, 19 flops, and the
repair's buffers and hold cells), removed 34 and resized 15
(``runs/r8_eco1.rst``).

The margins of release 1.0 hold. Sign-off of E2 gave setup +52.0 ps at SS
and hold +10.9 ps at FF in both modes, against +51.5 and +10.8 ps for
release 1.0. The release run E3 on a clean clone rebuilt E2's layout byte for
byte and gave ``SIGNOFF PASS dms-eco1: 30 passed`` (``runs/r9_release_1_1.rst``).

In CI, the whole sign-off of ``dms-eco1`` does not fit beside release 1.0's,
so CI runs the patched bench from random starts, the patched synthesis, the
ECO itself, its equivalence proof with the self-test, and sign-off's lock,
design and bench checks of ``dms-eco1``. The rest runs in ``make signoff``.

Cones and taps
--------------

Two steps keep the ECO from loading the release's logic with long wires.
``cones.py`` compares the function of each net in the new cones, gate by gate
up to named registers and ports, with the nets of the release's routed
netlist, and takes a net from the layout wherever they match, so the core
reset and 35 other nets are not copied. After placement, each new input on a
net that the release's repair split into a buffer tree moves to the net of
that tree whose driver lies nearest. Without them (run E1) a copy of the
core reset logic hung on the weak reset synchronizer flop, and the
clock-to-output of ``vtx_ready`` rose by 78 ps at SS. With them (run E2) no
output arc of the views moved by more than 5.5 ps.

