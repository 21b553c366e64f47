G4: release 2.1
===============

Run G4 is the release run of 2.1: a clean clone of commit c28a9db with an
empty ``build/`` and the locked limits beside it. There ``make signoff``
built releases 1.0, 1.1 and the 1.2 GHz grade from their RTL to GDS, ran
each whole sign-off with its own checks, and ran the random starts of all
three. ``make handoff-1.0``, ``make handoff`` and ``make handoff-2.1`` built
the three bundles, ``signoff run --release`` judged each level with the
release bars, and ``bash .ci/run`` ran CI on the same clone. Commit c28a9db
is tagged ``v2.1``.

Release 2.1 changes no RTL, flow setting or layout of release 2.0. It
changes the bench (the clear bound in ``eco/eco1/tb.patch`` and the
power-up hold in ``tb/dms_tb.sv``), removes the grade's pending rows, its
bench-period variable and its 0.952 ns design description, and adds the
clear-bound and power-up proofs and the random-start target
(``doc/verification.rst``, Release 2.1).

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``bash .ci/run``
     - ``ci: 31 passed, 0 failed`` in 17.3 minutes
   * - ``make signoff``, release 1.0
     - ``SIGNOFF PASS dms: 30 passed``, own checks 134 of 134
   * - ``make signoff``, release 1.1
     - ``SIGNOFF PASS dms-eco1: 31 passed``, own checks 134 of 134
   * - ``make signoff``, the grade
     - ``SIGNOFF PASS dms-g12: 31 passed``, own checks 134 of 134, final
       netlist equal to the grade's RTL (``EQUIVALENT``, exit 0)
   * - ``make signoff``, random starts
     - 600 of 600 runs for each of ``dms``, ``dms-eco1`` and ``dms-g12``
   * - ``make signoff``, all of it
     - 51.2 minutes, the lock check passing in each run
   * - ``make handoff-1.0``, ``make handoff``, ``make handoff-2.1``
     - 59 files each, each ``MANIFEST`` with ``SIGNOFF PASS`` and commit
       c28a9db, 37 to 42 s each
   * - ``--release``, ``dms``
     - ``SIGNOFF PASS dms: 30 passed``
   * - ``--release``, ``dms-eco1``
     - ``SIGNOFF PASS dms-eco1: 31 passed``
   * - ``--release``, ``dms-g12``
     - ``SIGNOFF PASS dms-g12: 31 passed``, 16.8 minutes

The layouts of releases 1.0 and 1.1 were byte-identical in the DEF to those
of runs W7 and E2, and the grade's to run G2's (``e7504f1c`` at the head of
its checksum). Each record check compared 21 main figures with
``runs/signoff.csv`` and passed.

Bench period
------------

Sign-off's own command lines of ``dms-g12`` ran the bench at the grade's
clock, counted over the ``.cmd`` files of each step in
``build/signoff/dms-g12``:

.. list-table::
   :header-rows: 1

   * - step
     - command lines
   * - bench
     - 12 with ``+period_ns=0.833``
   * - gatesim, synthesized netlist
     - 48 with ``+period_ns=0.833``
   * - gatesim, final netlist
     - 48 with ``+period_ns=0.833``
   * - coverage
     - 12 with ``+period_ns=0.833``
   * - mutants
     - 77 with ``+period_ns=0.833``

No other period appears there. Those of ``dms`` and ``dms-eco1`` ran at
``+period_ns=0.952``. The grade's ``malformed,status_race`` run counted::

  status_race: lost cleared before C 3, raced 41 (35 kept, 6 cleared), kept after C 5
  status_race: orphan_fill cleared before C 4, raced 82 (70 kept, 12 cleared), kept after C 9
  status_race: malformed cleared before C 0, raced 86 (68 kept, 18 cleared), kept after C 9
  status_race: no_slot cleared before C 3, raced 39 (33 kept, 6 cleared), kept after C 4

Coverage read 100% of lines and 99.8% of branches, and the mutants check
caught 29 of 30 mutants over all modules and 20 of 20 in control logic, the
survivor being mutant 15 of release 1.0.

Figures
-------

The grade's layout figures equal G2's: setup +43.5 ps at SS, hold
+12.2 ps at FF in both modes, 334 mm of signal wire, 18 cycles of latency
and one vertex a cycle. The bench's longer power-up hold shifts its
stimulus, so the figures taken from the bench moved within the record
check's bounds:

.. list-table::
   :header-rows: 1

   * - figure
     - ``dms`` W7
     - ``dms`` G4
     - ``dms-eco1`` E2
     - ``dms-eco1`` G4
     - ``dms-g12`` G2
     - ``dms-g12`` G4
   * - ``bench_cycles``
     - 11,948
     - 12,021
     - 11,948
     - 12,021
     - 11,973
     - 11,991
   * - ``bench_resident_cycles``
     - 1,698
     - 1,717
     - 1,698
     - 1,717
     - 1,697
     - 1,697
   * - ``power_mw`` at TT
     - 80.01
     - 79.78
     - 80.04
     - 79.80
     - 91.26
     - 91.24

``runs/signoff.csv`` held W7's, E2's and G2's figures during this run.
``make record`` on the same clone afterwards (55.6 minutes) gave the same
verdicts with the record check left out (29, 30 and 30 checks passed), the
own checks 134 of 134 on each layout, and the random starts 600 of 600 for
each level, and wrote the G4 figures of the table above into
``runs/signoff.csv``. Only the bench's cycles, resident vertices and cycles,
and power changed there.

Not checked
-----------

* CI's time was measured alone on the machine, before ``make signoff``.
* The DRC deck ran on its sample of 56 of 276 windows, as in every run.
