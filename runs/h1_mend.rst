H0 to H4: every level with the mended crossing and bias rule
============================================================

Release 2.6 changes the RTL of every level: the APB side's bias, flush and
clear requests are levels with a four-phase handshake, a flush or clear mask
is sent only in the write's access phase, and a pending bias is applied as
a descriptor with ``first`` set completes (:doc:`../doc/specification`). All
seven layouts were made again from their RTL with the flow's stages, on 8
threads a stage and three levels side by side. Releases 1.1 and 2.4, which
had been ECOs on the routed layouts of 1.0 and 2.3, are laid out on those
releases' settings, since their base layers changed: ECO 1's cone
extraction found no register of the new release on the clock of the clear
mask's new clock gate, and ECO 2's patch generator no longer found
``inflight[5]`` at the request enable of the new netlist.

H0: first layouts
-----------------

Commit e930723. Sign-off's slack check (``--only slack,electrical,clocks``)
passed four levels and failed three, all in the scan shift mode:

.. csv-table::
   :header: level, worst miss, where, cause

   ``dms``, "-4.7 ps hold (TT), 17 to 19 ends", "``scan_en`` to ``u_tile_loader`` SE pins", "the closing ECO of releases 1.0 and 1.1 did not see the shift paths"
   ``dms-eco1``, "-6.3 ps hold (TT), 5 to 27 ends", "``scan_en`` to SE pins", "as above"
   ``dms-g12``, "-34.4 ps removal (SS)", "``rst_n`` to ``u_core_reset`` clear pins", "the routed tree reached the synchronizer about 35 ps later than the placement's estimate that set the release lead of 110 ps"

H1: closing settings
--------------------

Commit d72a11b. The closing ECO of every level repairs the shift paths too
(``ECO_SHIFT_HOLD`` moved from the grade's settings to ``flow/config.mk``),
and the grade holds the core reset's release 160 ps behind its clock. With
the low-power grade's levels pinned to the lead of 110 ps, their four DEFs
came out byte-equal to H0's. Sign-off's slack, electrical and clocks checks
passed on all seven layouts. A review of the change then found the send of a
mask outside the write's access phase (:doc:`../doc/design_review`, RH-3).

H2: the access-phase send, recorded
-----------------------------------

Commit f0eae6a, views dac2c84. The slack check passed on all seven layouts,
and ``make record`` ran every level whole: 

.. csv-table:: H2, ``make record`` (setup at SS, hold at FF, both modes)
   :header: level, verdict, setup (ps), hold func / shift (ps), power (mW), cells, wire (mm), own checks

   ``dms``, PASS (29), +36.2, +11.1 / +11.1, 79.88, "47,732", 329.0, 172 of 172
   ``dms-eco1``, PASS (30), +65.3, +10.7 / +6.2, 79.75, "47,792", 329.5, 171 of 172
   ``dms-g12``, PASS (30), +37.5, +12.1 / +12.1, 90.93, "47,905", 333.6, 172 of 172
   ``dms-g12-lp``, PASS (30), +0.8, +12.4 / +6.6, 74.01, "49,321", 338.7, 172 of 172
   ``dms-g12-cr``, PASS (31), +29.3, +12.3 / +12.3, 74.10, "50,507", 357.4, 181 of 181
   ``dms-eco2``, PASS (31), +39.4, +12.6 / +12.6, 72.92, "49,113", 340.1, 173 of 173
   ``dms-lite``, PASS (31), +22.0, +12.9 / +11.8, 71.90, "45,852", 309.3, 172 of 172

The landing checks of every level and those on the released RTL passed, and
the random starts passed 600 of 600 for each of the six levels with RTL of
their own. Two levels still missed:

* ``dms-eco1``: the own floorplan check failed ``scan_synchronizers``, since
  release 1.0's settings kept only release 1.0's synchronizers out of the
  chains and the two flops of ECO 1's clear synchronizer were scanned.
  ``eco/eco1/config.mk`` now names them, as the grade's settings do.
* ``dms-g12-lp``: against the grade's bars of +15 ps setup and +10 ps hold,
  setup was +0.8 ps on ``scan_in[15]`` to the SI pin of
  ``u_apb_regs.ready`` under the crossing's maximum delay, where the closing
  ECO's hold repair had added four buffers for the shift mode (42.4 ps of
  setup before the ECO), and removal was +6.6 ps at FF in the shift mode at
  the core reset synchronizer. The level now takes the grade's release lead
  of 160 ps, and its hold repair keeps 25 ps of setup on the paths it pads
  (``ECO_HOLD_SETUP_MARGIN``); the cost-reduced outline's levels keep the
  old settings, and their DEFs are unchanged.

H3: release 1.1's scan settings and the low-power grade's closing
-----------------------------------------------------------------

Commit f399f96. ``make -j 2 signoff-level-eco1 signoff-level-g12lp`` with
``--record``, seven threads each. The other five DEFs were rebuilt byte
equal to H2's.

.. csv-table:: H3 against H2 (setup at SS, hold at FF)
   :header: level, run, setup (ps), hold func / shift (ps), power (mW), cells, own checks

   ``dms-eco1``, H2, +65.3, +10.7 / +6.2, 79.75, "47,792", 171 of 172
   ``dms-eco1``, H3, +49.5, +11.1 / +9.8, 79.89, "47,871", 172 of 172
   ``dms-g12-lp``, H2, +0.8, +12.4 / +6.6, 74.01, "49,321", 172 of 172
   ``dms-g12-lp``, H3, +25.4, +12.1 / +11.2, 74.12, "49,452", 172 of 172

The low-power grade's ``scan_in[15]`` path kept 27.0 ps of setup through the
closing ECO on the flow's timer, against 1.6 ps in H2, and its final netlist
was proved equal to its RTL. Both gave ``SIGNOFF PASS`` (30 checks each),
and the low-power grade's landing checks passed.

Lines of the sign-off reports (H3, ``dms-g12-lp``)::

    PASS  slack        45 of 45 items passed
    SIGNOFF PASS dms-g12-lp: 30 passed; not applicable: antenna, levels, faults, record

H4: release run
---------------

A clean clone of commit fec997b with an empty ``build/`` ran ``make signoff
SIGNOFF_RECORD=--release`` as one command on 15 cores, 112 minutes in all,
with CI of the same commit beside it for its first 21 minutes.

.. csv-table:: H4 (``--release``)
   :header: level, verdict, own checks, landing checks, random starts

   ``dms``, PASS (30), 172 of 172, passed, 600 of 600
   ``dms-eco1``, PASS (31), 172 of 172, none of its own, 600 of 600
   ``dms-g12``, PASS (31), "172 of 172, final netlist proved", passed, 600 of 600
   ``dms-g12-lp``, PASS (31), "172 of 172, final netlist proved", passed, 600 of 600
   ``dms-g12-cr``, PASS (32), "181 of 181, final netlist proved", passed, the low-power grade's
   ``dms-eco2``, PASS (32), 173 of 173, passed, 600 of 600
   ``dms-lite``, PASS (32), "172 of 172, final netlist proved", passed, 600 of 600

The landing checks on released RTL passed. The seven final DEFs equal
those of H2 (``dms``, ``dms-g12``, ``dms-g12-cr``, ``dms-eco2``,
``dms-lite``) and H3 (``dms-eco1``, ``dms-g12-lp``) byte for byte: sha256
1bfc295a, 4d31b0a8, 4669ad7d, 115479b3, 7f1a7edd, 4289505f and b7242f30.
The bundles built after it on the same clone gave the verdict PASS with 59,
59, 59, 59, 60, 60 and 60 files for releases 1.0, 1.1 and 2.1 to 2.5.
CI of the same commit passed 20 of 20 steps in 21.2 minutes.

