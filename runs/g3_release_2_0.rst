G3: release 2.0
===============

Run G3 is the release run of 2.0: a clean clone of commit 14a2775 with an
empty ``build/`` and the locked limits beside it, where ``make signoff``
built releases 1.0, 1.1 and the 1.2 GHz grade from their RTL to GDS and ran
each whole sign-off with its own checks, ``make handoff-1.0``,
``make handoff`` and ``make handoff-2.0`` built the three bundles, and
``signoff run signoff/dms_g12.toml --release`` judged the grade with the
release bars. Commit 14a2775 is tagged ``v2.0``.

A first pass on a clean clone of commit 87e0d80, before the grade's bench
patch took ``status_hold``, gave the same verdicts and figures for all three
layouts, and there ``signoff run --release`` judged releases 1.0 and 1.1.
Their inputs are the same at 14a2775, and their DEFs were byte-identical in
both clones.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``make signoff``, release 1.0
     - ``SIGNOFF PASS dms: 30 passed``, own checks 134 of 134
   * - ``make signoff``, release 1.1
     - ``SIGNOFF PASS dms-eco1: 31 passed``, own checks 134 of 134
   * - ``make signoff``, 2.0
     - ``SIGNOFF OPEN dms-g12: 27 passed; open: bench, coverage, mutants,
       gatesim``, own checks 134 of 134, final netlist equal to the grade's
       RTL (exit 0)
   * - ``make signoff``, all three
     - 39.2 minutes, lock check passing in each
   * - ``make handoff-1.0``, ``make handoff``, ``make handoff-2.0``
     - 59 files each, verdicts PASS, PASS and OPEN, about 30 s each
   * - ``--release``, ``dms`` and ``dms-eco1`` (clone of 87e0d80)
     - ``SIGNOFF PASS dms: 30 passed``, ``SIGNOFF PASS dms-eco1: 31 passed``
   * - ``--release``, ``dms-g12``
     - ``SIGNOFF FAIL dms-g12: 27 passed; failed: bench, coverage,
       mutants, gatesim``
   * - ``bash .ci/run`` on a clean clone of 14a2775
     - 25 of 25 steps passed in 15.4 minutes

The grade's figures equal G2's: setup +43.5 ps at SS, hold +12.2 ps at FF in
both modes, 91.3 mW at TT, IR drop 1.64% and 1.60%, 18 cycles of latency
and one vertex a cycle.

The layouts of releases 1.0 and 1.1 were byte-identical in the DEF to those
of runs W7 and E2, and the grade's to run G2's. Each record check compared
21 main figures with ``runs/signoff.csv`` and passed.

Not signed off
--------------

``dms-g12`` ends in ``SIGNOFF OPEN``, and with the release bars in
``SIGNOFF FAIL``, since nothing may be open at a release. Every open item is
the locked bench's ``malformed,status_race`` run, which fails on its own
stimulus check at 0.833 ns on the grade's RTL and on release 1.1's alike
(:doc:`g2_grade_retimed`), with the coverage and mutants checks, which cannot
run while a run fails, and the gate-level runs that repeat it. Release 2.0
is therefore handed off as not signed off, and its ``MANIFEST`` names the
verdict and the open checks. Coverage and mutants of the grade's RTL,
measured with the bench at 0.952 ns, are in CI.

Correction
----------

The cause of the ``status_race`` miss was found in release 2.1
(:doc:`g4_release_2_1`). It is not the trials' placement of events but the
bench's clear bound: ECO 1's bench patch applied the interface's four
``clk`` edges only for periods near 0.952 ns and one edge at any other, so
no window event could count as cleared before C, and the stimulus check
failed at any other period on any RTL. The bench patch now applies the
bound at 0.833 ns as well.
