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
   * - 06
     - group
     - placement, early sign-off
     - +0.210 (ideal clocks)
     - 0
     - not repaired
     -
     -
     -
     - `04_group_closure.rst`
   * - 07
     - group
     - clock tree
     - +0.255
     - 0
     - +0.100
     -
     -
     -
     - `04_group_closure.rst`
   * - 08
     - group
     - finish
     - +0.189
     - 0
     - +0.034
     - 32 edges
     - 0
     -
     - `04_group_closure.rst`
   * - 09
     - group
     - finish, sign-off
     - +0.387 (sign-off +0.192)
     - 0
     - +0.038 (sign-off +0.006)
     -
     - 0
     -
     - `04_group_closure.rst`
   * - 10
     - group
     - finish, sign-off
     - +0.207
     - 0
     - +0.046
     -
     - 6 (M1.e)
     -
     - `04_group_closure.rst`
   * - 11
     - group
     - finish, sign-off
     - +0.187 (sign-off -0.072)
     -
     - +0.034
     -
     - 0
     -
     - `04_group_closure.rst`
   * - 12
     - group
     - finish, sign-off slack
     - +0.256 (sign-off +0.028)
     - 0
     - +0.069 (sign-off +0.052)
     - 28 edges, cleared in routing
     - 0
     - 1,239,421 um2 with macros, 60.1% flat
     - `04_group_closure.rst`
   * - 13
     - top
     - placement
     - +0.069
     - 0
     -
     -
     -
     -
     - `05_top_closure.rst`
   * - 14
     - top
     - clock tree
     - -0.280
     - -1.471
     - +0.050 (shift -0.074)
     -
     -
     -
     - `05_top_closure.rst`
   * - 15
     - top
     - finish, sign-off slack
     - +0.007 (sign-off -0.078)
     -
     - +0.053
     -
     - 0
     -
     - `05_top_closure.rst`
   * - 16
     - top
     - ECO, sign-off slack
     - sign-off +0.065
     - 0
     - sign-off +0.066
     -
     - 0
     - 383,040 um2, die about 55.7% flat
     - `05_top_closure.rst`
   * - 17
     - group
     - whole sign-off, all modes
     - sign-off +0.028
     - 0
     - sign-off +0.052
     - 28 edges, cleared in routing
     - 0 (KLayout DRC and LVS clean)
     - 783,505 um2 of cells, 60.1%
     - `06_first_signoff.rst`
   * - 18
     - top
     - whole sign-off, all modes
     - sign-off +0.036
     - 0
     - sign-off +0.060
     -
     - 0 (KLayout DRC and LVS clean)
     - 389,298 um2 of cells; IR 1.91%, shift port skew 2.41 ns
     - `06_first_signoff.rst`
   * - 19
     - top
     - ECO after clock and grid fixes, sign-off slack, clocks and ir
     - sign-off +0.037
     - 0
     - sign-off +0.068
     -
     - 0
     - IR 0.044%, shift port skew 0.66 ns
     - `06_first_signoff.rst`
   * - 20
     - both
     - whole sign-off of both levels, all modes
     - sign-off +0.028 (group), +0.037 (top)
     - 0
     - sign-off +0.052 (group), +0.068 (top)
     - 28 edges in the group, cleared in routing
     - 0 (KLayout DRC and LVS clean)
     - SIGNOFF PASS at both levels; flat timing -0.488 ns
     - `06_first_signoff.rst`
