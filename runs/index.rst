Runs
====

Every run that decided something has a row here and a short record beside
this file. Slacks are at the slow corner for setup and at the fast corner for
hold, in ns, from the stage's own timing unless the row says sign-off. Area
is standard-cell area without fill. Runs of one day are numbered in order.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area / utilization
     - record
   * - 01
     - group
     - synthesis, TAPS 4 to 12
     - see record
     -
     -
     -
     -
     - 27,918 cells at 4 taps, 62,439 at 12
     - `01_taps_sizing.rst`
   * - 02
     - group
     - placement, TAPS 12
     - -0.898
     - -48.5
     -
     -
     -
     - 93.4% flat
     - `01_taps_sizing.rst`
   * - 03
     - group
     - placement, TAPS 4
     - -0.774
     - -57.4
     -
     -
     -
     - 58.3% flat
     - `02_group_first_placement.rst`
   * - 04
     - group
     - clock tree, TAPS 4
     - -0.887
     - -77.3
     - +0.050
     -
     -
     - 58.3% flat
     - `02_group_first_placement.rst`
   * - 05
     - top
     - finish, stand-in group abstract
     - +0.141
     - 0
     - +0.046
     - 0
     - 0
     - band 36.9%
     - `03_top_trials.rst`
