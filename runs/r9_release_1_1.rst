R9: release 1.1
===============

Run E3 is the release run of 1.1. Commit da2595f was cloned into an empty
folder, so that ``build/`` started empty, and ``make signoff`` and then
``make handoff`` ran there with an empty ``HOME``, in 31 minutes on 8 cores.

``make signoff`` built release 1.0 from RTL to GDS, its views and its whole
sign-off run, then the patched sources, their synthesis, ECO 1 on release
1.0's routed database, the ECO's views and the whole sign-off run of
``dms-eco1``, each followed by the own checks on its layout.

* Release 1.0: ``SIGNOFF PASS dms: 29 passed``, with the record check
  against W7's figures, and the own checks at 134 of 134. The routed DEF is
  byte-identical to the one built before ECO 1 (sha256 13204d74b6cb01b2...),
  so the ECO left release 1.0 buildable as it was.
* Release 1.1: ``SIGNOFF PASS dms-eco1: 30 passed``, with the record check at
  21 of 21 against E2's figures, and the own checks at 134 of 134. Its DEF is
  byte-identical to E2's in the project's build folder (sha256
  71a6f0e6ae8b72b8...).
* ``make handoff`` built the 1.1 bundle of 59 files in
  ``build/handoff_1.1``, with the sign-off verdict PASS and the commit
  clean. The first bundle of the run was marked dirty, because the run's own
  log files lay untracked at the clone's root; with them moved out, the same
  target gave the clean manifest.

Judged with the release bars (``signoff run ... --release``) in a
checkout of da2595f beside the locked limits, on E3's build, the layouts
gave ``SIGNOFF PASS dms: 30 passed`` and ``SIGNOFF PASS dms-eco1: 31
passed``, the lock check passing 2 of 2 and 1 of 1. Nothing was open.

The new bench check of the snapshot's age killed mutant 103, which had
survived E2's bench: sign-off's mutants check caught 20 of 20 in the control
logic and 29 of 30 over all modules. The survivor is mutant 15, the release's
corner-level clamp bit, which ``make proof-corner-clamp`` proves equal at the
ports.

Sign-off
--------

Sign-off's summary lines of ``dms-eco1`` (excerpt of its log; ``lock`` is
not applicable in a clone without the locked copy)::

  PASS  rebuilt      4 of 4 items passed, 2 s
  PASS  frozen       7 of 7 items passed, 148 s
  PASS  slack        45 of 45 items passed, 148 s
  PASS  equiv        6 of 6 items passed, 170 s
  PASS  coverage     3 of 3 items passed, 430 s
  PASS  bench        16 of 16 items passed, 507 s
  PASS  gatesim      24 of 24 items passed, 883 s
  PASS  mutants      2 of 2 items passed, 893 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS dms-eco1: 30 passed; not applicable: lock, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (E3, as W7)
     - release 1.1 (E3)
   * - setup, SS
     - +51.5 ps
     - +52.0 ps
   * - hold, FF, both modes
     - +10.8 ps
     - +10.9 ps
   * - cells as placed
     - 47,629
     - 47,814
   * - cell area
     - 7,542.1 um2
     - 7,560.9 um2
   * - power at TT
     - 80.0 mW
     - 80.0 mW
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
