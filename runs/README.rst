Runs
====

One line for each run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) in the functional mode, with 30 ps setup uncertainty and
5% derates. Before the clock tree, clocks are ideal.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
   * - :doc:`p1_trial_place`
     - c965455
     - detailed placement
     - +14.1
     - 0
     - not timed
     - 0 (trial global route)
     - not run
     - 40,409 and 4,874 taps
     - 6,944
