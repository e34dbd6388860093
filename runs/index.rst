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
   * - 21
     - group
     - route, fixed outline, first floorplan rules
     - (stopped)
     -
     -
     - 19 edges over the free tracks
     -
     - 65% of the core
     - `07_fixed_outline.rst`
   * - 22
     - group
     - route, pins east of the stack, gaps blocked
     - +0.148
     - 0
     - +0.100
     - 20 edges, free tracks left
     - 0
     - 66.7%
     - `07_fixed_outline.rst`
   * - 23
     - group
     - route, pin window further east
     - +0.029
     - 0
     - +0.100
     - 25 edges
     - 0
     - 66.6%
     - `07_fixed_outline.rst`
   * - 24
     - group
     - route, region adjustment beside the stack (not kept)
     - -0.001
     - -0.001
     - +0.098
     - 204 edges
     -
     -
     - `07_fixed_outline.rst`
   * - 25
     - group
     - finish, Metal2 at half its tracks
     - -0.021 (sign-off +0.006)
     - -0.021
     - +0.065
     - 4 edges
     - 0
     - 66.6%
     - `07_fixed_outline.rst`
   * - 26
     - group
     - route, read-data flops kept in the channels
     - +0.137
     - 0
     - +0.097
     - 12 edges
     - 0
     - 67.0%
     - `07_fixed_outline.rst`
   * - 27
     - group
     - route, corridor west of the stack (not kept)
     - +0.114
     - 0
     - +0.100
     - 15 edges
     -
     -
     - `07_fixed_outline.rst`
   * - 28
     - group
     - finish, TopMetal1 straps at 120 um
     - +0.129 (sign-off +0.152)
     - 0
     - +0.050 (sign-off +0.055)
     - 6 edges
     - 0
     - 67.8%
     - `07_fixed_outline.rst`
   * - 29
     - group
     - route, whole global route after repair (not kept)
     - -0.618
     - -0.618
     - +0.049
     - 0 edges
     -
     -
     - `07_fixed_outline.rst`
   * - 30
     - top
     - ECO, first top on the fixed outline
     - sign-off fail (group minimum period)
     -
     - sign-off +0.069
     -
     - 0
     - flat -0.454 ns
     - `07_fixed_outline.rst`
   * - 31
     - top
     - clock, group clock feeds, delay cells at the pins
     - -3.917
     - -1034.6
     - -2.552
     -
     -
     -
     - `07_fixed_outline.rst`
   * - 32
     - top
     - ECO, views on sign-off's extraction, scan split
     - sign-off +0.117
     - 0
     - sign-off +0.069
     -
     - 0
     - flat -0.060 ns
     - `07_fixed_outline.rst`
   * - 33
     - top
     - ECO, buffers for the clock padding
     - sign-off +0.252
     - 0
     - sign-off +0.068
     -
     - 0
     - flat -0.039 ns
     - `07_fixed_outline.rst`
   * - 34
     - top
     - ECO, det_sample nets out of the route-stage hold repair
     - sign-off +0.301
     - 0
     - sign-off +0.071
     -
     - 0
     - flat -0.029 ns
     - `07_fixed_outline.rst`
   * - 35
     - top
     - ECO, and their port buffers
     - sign-off +0.100
     - 0
     - sign-off +0.068
     -
     - 0
     - flat -0.010 ns
     - `07_fixed_outline.rst`
   * - 36
     - top
     - ECO, group pins balanced on sign-off's extraction
     - sign-off +0.202
     - 0
     - sign-off +0.065
     -
     - 0
     - flat setup +0.041, hold -0.019 ns
     - `07_fixed_outline.rst`
   * - 37
     - top
     - ECO, 0.1 ns more hold on the top's own outputs
     - sign-off +0.202
     - 0
     - sign-off +0.065
     -
     - 0
     - flat +0.032 ns, hold +0.044 ns
     - `07_fixed_outline.rst`
   * - 38
     - top
     - ECO, wire capacitance scaled to sign-off's
     - route +0.001, sign-off +0.197
     - 0
     - sign-off +0.062
     -
     - 0
     - flat +0.054 ns
     - `07_fixed_outline.rst`
   * - 39
     - both
     - whole sign-off of both levels, all modes, commit f74359f
     - sign-off +0.152 (group), +0.197 (top)
     - 0
     - sign-off +0.055 (group), +0.062 (top)
     - 6 edges in the group
     - 0 (KLayout DRC and LVS clean)
     - SIGNOFF PASS at both levels; flat timing passes; die 9,050,837 um2, 2.19:1
     - `07_fixed_outline.rst`
   * - 40
     - top
     - route, scan split and small hold cells (not kept)
     - -0.278
     - -9.223
     - +0.052
     -
     -
     -
     - `07_fixed_outline.rst`
   * - 41
     - top
     - ECO, scan split alone (not kept)
     - sign-off fail (group minimum period -0.001)
     -
     - sign-off +0.074
     -
     -
     -
     - `07_fixed_outline.rst`
   * - 42
     - both
     - release 1.0: make signoff from a clean checkout, then --release, commit af342d7
     - sign-off +0.152 (group), +0.197 (top)
     - 0
     - sign-off +0.055 (group), +0.062 (top)
     - 6 edges in the group
     - 0 (KLayout DRC and LVS clean)
     - SIGNOFF PASS at both levels, also with --release; our own checks pass
     - `07_fixed_outline.rst`
   * - 43
     - both
     - ECO; scan and shift shares, group pins balanced at the fast corner,
       port paths out of hold repair until the ECO round
     - sign-off fail (group minimum period -0.001)
     -
     - sign-off +0.047 (top)
     -
     -
     - port delays: det_sample 0.736, scan_out 2.119 over their shares
     - `08_handoff_budgets.rst`
   * - 44
     - both
     - ECO; group repair 0.12 ns beyond, port paths held to their shares
     - sign-off +0.172 (top)
     -
     - sign-off +0.056 (top)
     - 7 edges in the group
     -
     - every share met; eq_valid without a port buffer
     - `08_handoff_budgets.rst`
   * - 45
     - top
     - ECO; port nets never touched
     - sign-off +0.154
     -
     - sign-off -0.112 (scan_in[30])
     -
     -
     - top chains' scan inputs without a buffer
     - `08_handoff_budgets.rst`
   * - 46
     - top
     - ECO; buffer behind each top chain's scan input
     - sign-off +0.100
     - 0
     - sign-off +0.040
     -
     -
     - every share met; flat hold -0.019 (det_sample_valid)
     - `08_handoff_budgets.rst`
   * - 47
     - top
     - ECO; more hold on outputs of the top's registers
     - sign-off +0.100
     - 0
     - sign-off +0.040
     -
     -
     - flat timing passes in every mode
     - `08_handoff_budgets.rst`
   * - 48
     - both
     - whole sign-off with --record on the layouts of runs 44 and 47
     - sign-off +0.104 (group), +0.100 (top)
     - 0
     - sign-off +0.059 (group), +0.040 (top)
     - 7 edges in the group
     - 0 (KLayout DRC and LVS clean)
     - group SIGNOFF PASS; top failed antenna (13 port nets) and mutants (model stub)
     - `08_handoff_budgets.rst`
   * - 49
     - top
     - port nets open to antenna repair; whole sign-off with --record
     - sign-off +0.085
     - 0
     - sign-off +0.037
     -
     - 0 (KLayout DRC and LVS clean)
     - SIGNOFF PASS at both levels; our own checks and the port delay check pass
     - `08_handoff_budgets.rst`
   * - 50
     - both
     - release 1.1: make signoff from a clean checkout, then --release, commit b6fc24a
     - sign-off +0.104 (group), +0.085 (top)
     - 0
     - sign-off +0.059 (group), +0.037 (top)
     - 7 edges in the group
     - 0 (KLayout DRC and LVS clean)
     - SIGNOFF PASS at both levels, also with --release; our own checks pass; DEFs identical to runs 48 and 49
     - `08_handoff_budgets.rst`
   * - 51
     - top
     - ECO 1 with ``CTX_ADDR`` alone: stage and sign-off without the bench
     - sign-off +0.085
     - 0
     - sign-off +0.037
     -
     - failed on a stale group run (levels, DRC inside the group)
     - 10 ties added; ``frozen`` first failed an unused ``except`` name
     - `09_eco1_context_address.rst`
   * - 52
     - top
     - patched bench on the frozen RTL and on ``CTX_ADDR`` alone
     -
     -
     -
     -
     -
     - resets fails on both (142 and 39 errors): reads return zero (C6)
     - `09_eco1_context_address.rst`
   * - 53
     - group
     - whole sign-off on the group GDS that make wrote again
     - sign-off +0.104
     - 0
     - sign-off +0.059
     - 7 edges
     - 0 (KLayout DRC and LVS clean)
     - SIGNOFF PASS, 29 checks
     - `09_eco1_context_address.rst`
   * - 54
     - top
     - ECO 1 with the read data: whole sign-off of ``itc_top_eco1`` with --record
     - sign-off +0.085
     - 0
     - sign-off +0.037
     -
     - 0 (KLayout DRC and LVS clean)
     - SIGNOFF PASS, 31 checks; 42 ties, 82 nets rerouted; our own checks pass
     - `09_eco1_context_address.rst`
   * - 55
     - all
     - release 1.2: make signoff from a clean checkout of v1.2, then --release on the three configurations
     - sign-off +0.104 (group), +0.085 (top, ECO'd top)
     - 0
     - sign-off +0.059 (group), +0.037 (top, ECO'd top)
     - 7 edges in the group
     - 0 (KLayout DRC and LVS clean)
     - SIGNOFF PASS at every configuration, also with --release; our own checks pass; DEFs identical to runs 48, 49 and 54
     - `09_eco1_context_address.rst`
   * - 56
     - both
     - baseline: make signoff with ECO 1 in the RTL and the bench of the lock
     - sign-off +0.104 (group), +0.149 (top)
     - 0
     - sign-off +0.059 (group), +0.046 (top)
     - 7 edges in the group
     - 0 (KLayout DRC and LVS clean)
     - group SIGNOFF PASS, 29 checks, 98.53 mW; top passes all but record (wire length 2.2% under run 49's), 402.44 mW
     - `10_power_recovery.rst`
   * - 57
     - group
     - canceller pipeline alone, sign-off power, ir and slack
     - sign-off -0.063
     - -0.063
     - sign-off +0.063
     -
     -
     - 89.22 mW
     - `10_power_recovery.rst`
   * - 58
     - group
     - clock gates on rarely loaded registers alone, sign-off power, ir and slack
     - sign-off +0.105
     - 0
     - sign-off +0.064
     -
     -
     - 96.74 mW
     - `10_power_recovery.rst`
   * - 59
     - group
     - inverters at the clock tree's leaves alone, sign-off power, ir and slack
     - sign-off +0.085
     - 0
     - sign-off +0.040
     -
     -
     - 98.62 mW, not kept
     - `10_power_recovery.rst`
   * - 60
     - group
     - power recovery after the route stage's setup repair alone, sign-off power, ir and slack
     - sign-off +0.078
     - 0
     - sign-off +0.035
     -
     -
     - 98.56 mW, not kept
     - `10_power_recovery.rst`
   * - 61
     - group
     - both RTL levers: whole sign-off
     - sign-off +0.114
     - 0
     - sign-off +0.078
     - 13 edges
     - 0 (KLayout DRC and LVS clean)
     - all but record pass, 87.05 mW; timing view's minimum period 6.525 ns
     - `10_power_recovery.rst`
   * - 62
     - top
     - on run 61's group: sign-off, stopped after power
     - sign-off -1.012 (mbist), period -0.075
     - -1.3
     -
     -
     -
     - 356.4 mW (own cells 8.22)
     - `10_power_recovery.rst`
   * - 63
     - group
     - timing view's period: route margin 0.22, accumulator lead 0.2, scan_en out of the repair, sample delay lead 0.5
     - view 6.623, 6.576, 6.472, 6.443 ns
     -
     -
     -
     -
     - the last kept
     - `10_power_recovery.rst`
   * - 64
     - group
     - release 1.3 layout: whole sign-off
     - sign-off +0.044
     - 0
     - sign-off +0.063
     - 13 edges
     - 0 (KLayout DRC and LVS clean)
     - all but record pass, 87.14 mW
     - `10_power_recovery.rst`
   * - 65
     - top
     - on run 64's group, with the MBIST mode in the flow: whole sign-off, then again with --record
     - sign-off +0.124
     - 0
     - sign-off +0.024
     -
     - 0 (KLayout DRC and LVS clean)
     - passes all but levels and record, then SIGNOFF PASS with --record, 357.27 mW; our port delay check fails (eq_* padded in the MBIST scenes without parasitics)
     - `10_power_recovery.rst`
   * - 66
     - group
     - run 64's layout signed off with --record
     - sign-off +0.044
     - 0
     - sign-off +0.063
     - 13 edges
     - 0 (KLayout DRC and LVS clean)
     - SIGNOFF PASS, 87.14 mW
     - `10_power_recovery.rst`
   * - 67
     - top
     - repair round reads sign-off's extraction in the MBIST scenes: signed off with --record
     - sign-off +0.124
     - 0
     - sign-off +0.023
     -
     - 0 (KLayout DRC and LVS clean)
     - SIGNOFF PASS, 356.83 mW; our checks fail on scan_in (0.09 ns over its share) and flat shift hold (-0.043 ns)
     - `10_power_recovery.rst`
   * - 68
     - top
     - register port inputs padded for flat hold in shift, scan inputs buffered again beside their pins in the route stage: signed off with --record
     - sign-off +0.135
     - 0
     - sign-off +0.043
     -
     - 0 (KLayout DRC and LVS clean)
     - SIGNOFF PASS, 356.73 mW; our own checks pass (flat setup +0.007, shift hold +0.018)
     - `10_power_recovery.rst`
   * - 69
     - both
     - release 1.3: make signoff from a clean checkout, --release at both levels, make views, CI in a clean clone
     - sign-off +0.044 (group), +0.135 (top)
     - 0
     - sign-off +0.063 (group), +0.043 (top)
     - 13 edges in the group
     - 0 (KLayout DRC and LVS clean)
     - make signoff SIGNOFF PASS at both levels (33 min), our own checks pass, DEFs identical to runs 66 and 68; --release SIGNOFF PASS at both levels; make views 3 min 35 s; CI 14 min 51 s
     - `10_power_recovery.rst`
   * - 70
     - both
     - release 1.3 rebuilt from its tag and timed at 5.88 ns by the grade's configurations (--only slack) and flat: the path report
     - sign-off -0.526 (group), -0.435 (top), flat -0.563
     - 111 and 135 endpoints
     - sign-off +0.063 (group), +0.043 (top)
     -
     -
     - release 1.3's layouts
     - `11_speed_grade.rst`
   * - 71
     - group
     - changes at the grade, each laid out whole (steps a, b, c, m0, m1, F1, F2; logs lost with an earlier machine)
     - sign-off at 5.88 ns from -0.776 (m0) to +0.106 (F1)
     -
     - see record
     -
     -
     - 6,495 to 6,611 flops
     - `11_speed_grade.rst`
   * - 72
     - both
     - first layouts of release 1.4 with the group's ECO round: signed off with --record
     - sign-off +0.094 at 5.88 ns, +0.237 at 6.45 ns (group); +0.247 at 5.88 ns (top)
     - 0
     - sign-off +0.074 (group), +0.041 (top)
     - 6 edges in the group
     - 0 (KLayout DRC and LVS clean)
     - SIGNOFF PASS but itc_top, whose power counted the 170 MHz group run (388.98 mW)
     - `11_speed_grade.rst`
   * - 73
     - both
     - release 1.4: make signoff of all four configurations with --record, on an emptied build folder
     - as run 72; flat +0.483 (155 MHz), +0.048 (170 MHz)
     - 0
     - sign-off +0.074 (group), +0.041 (top); flat +0.032, +0.005 in shift
     - 6 edges in the group
     - 0 (KLayout DRC and LVS clean)
     - SIGNOFF PASS for three configurations, itc_top failing only on a stale pending row (355.95 mW); our own checks pass at both grades
     - `11_speed_grade.rst`
   * - 74
     - both
     - release 1.4: signoff run --release of the four configurations, make views, CI in a clean clone
     - as run 73
     - 0
     - as run 73
     - 6 edges in the group
     - 0 (KLayout DRC and LVS clean)
     - --release SIGNOFF PASS for itc_top, itc_group_170 and itc_top_170; itc_group fails on the mutant bar alone (25 of 30); make views 7 min 19 s; CI 25 min 36 s
     - `11_speed_grade.rst`
   * - 75
     - group
     - first layout with spare modules and the first clock-stage fix; sign-off without the bench
     - sign-off +0.222 at 6.45 ns
     - 0
     - sign-off +0.077
     - not noted
     - 0
     - clocks (port skew 0.572 ns) and electrical (two port buffers lost) fail; spares pass structure, equiv, rtl, constrained, gatesim
     - `12_spare_cells.rst`
   * - 76
     - both
     - second layouts: arrival-bounded leaf moves, port nets dont_touch
     - top +0.410 at 6.45 ns
     - 0
     - top +0.042
     - 20 edges in the group
     - 0 (KLayout DRC and LVS clean, group)
     - group electrical fails on two tree nets at 9 and 10 loads
     - `12_spare_cells.rst`
   * - 77
     - both
     - third layouts: new leaves under the fanout limit, top port nets free through detailed routing
     - sign-off +0.241 (group), +0.411 (top) at 6.45 ns; flat +0.461, +0.058 at 5.88 ns
     - 0
     - sign-off +0.076 (group), +0.051 (top); flat +0.040, +0.006 in shift
     - 16 edges in the group
     - 0
     - every check judged passes after the top's antenna fix; 356.45 mW
     - `12_spare_cells.rst`
   * - 78
     - both
     - release 1.5: make signoff of all four configurations with RECORD=1, clean worktree, empty build folder
     - sign-off +0.241 / +0.071 (group, 6.45 / 5.88 ns), +0.411 / +0.212 (top); flat +0.461, +0.058 at 5.88 ns
     - 0
     - sign-off +0.076 (group), +0.051 (top); flat +0.040, +0.006 in shift
     - 16 edges in the group
     - 0 (KLayout DRC and LVS clean)
     - SIGNOFF PASS for all four; 356.45 mW at 155 MHz; our own checks pass at both grades
     - `12_spare_cells.rst`
   * - 79
     - both
     - release 1.5: signoff run --release of the four configurations, make views, CI in a clean clone
     - as run 78
     - 0
     - as run 78
     - 16 edges in the group
     - 0 (KLayout DRC and LVS clean)
     - --release SIGNOFF PASS for all four (group mutants 26 of 30 by the top bench alone); make views 7 min 47 s; CI 25 min 32 s
     - `12_spare_cells.rst`
   * - 80
     - top
     - ECO 2 trials on release 1.5's routed top
     - sign-off +0.060 at 5.88 on the stage's layout
     -
     - sign-off +0.050
     -
     - 0
     - 22 spares used, no cell added, removed, moved or resized
     - `13_eco2_register_port.rst`
   * - 81
     - top
     - ECO 2 stage, sign-off at 5.88 ns
     - see record
     -
     -
     -
     -
     - top bench catches 30 of 30 mutants
     - `13_eco2_register_port.rst`
   * - 82
     - both
     - release 1.6: make signoff RECORD=1 of the group and the ECO'd top, clean worktree
     - sign-off +0.241 / +0.071 (group), +0.388 / +0.185 (ECO'd top)
     - 0
     - sign-off +0.076 (group), +0.051 (top); flat -0.007 in shift
     - 16 edges in the group
     - 0
     - SIGNOFF PASS for all four; our flat timing misses 0.007 ns of hold
     - `13_eco2_register_port.rst`
   * - 83
     - top
     - release 1.7's RTL, first layout and trials of the ECO round
     - sign-off -0.128 at 5.88 (1 endpoint)
     -
     - router +0.048
     -
     - 0
     - eq_valid into the active registers' gate, the timebase drawn 1.2 mm west
     - `14_core_reset.rst`
   * - 84
     - top
     - regions' members added after the scan swap
     - router -2.289 and -0.775 at 5.88
     -
     -
     -
     -
     - taken back
     - `14_core_reset.rst`
   * - 85
     - top
     - the timebase's flops held in the root region
     - sign-off -0.235 at 5.88 (6 endpoints), passes at 6.45
     -
     - router +0.034
     -
     - 0
     - long port and register-file paths short at sign-off only
     - `14_core_reset.rst`
   * - 86
     - top
     - resize stage on sign-off's extraction of the ECO round
     - sign-off slack passes at 5.88 and 6.45
     -
     - router +0.034
     -
     - 0
     - 16 cells sized, 7 nets rerouted
     - `14_core_reset.rst`
   * - 87
     - both
     - release 1.7: make signoff RECORD=1 of all four configurations, clean worktree
     - sign-off +0.241 / +0.071 (group, 6.45 / 5.88 ns), +0.478 / +0.136 (top); flat +0.423, +0.058
     - 0
     - sign-off +0.076 (group), +0.040 (top); flat +0.031
     - 15 entries in the group's congestion report
     - 0 (KLayout DRC and LVS clean)
     - SIGNOFF PASS for all four; 355.97 mW; our port delay check over by 0.032 ns on scan_in
     - `14_core_reset.rst`
   * - 88
     - both
     - release 1.7: signoff run --release of the four configurations, make views
     - as run 87
     - 0
     - as run 87
     -
     -
     - --release SIGNOFF PASS for all four; views within 0.013 ns of their netlists
     - `14_core_reset.rst`
   * - 89
     - both
     - CI in a clean clone of f381e88
     -
     -
     -
     -
     -
     - passed in 18 min 17 s
     - `14_core_reset.rst`
   * - 90
     - top
     - trials on the scan wires: the ECO round and the route stage with close_reachable, a wide routing rule, the resize stage sizing the scan wires' cells
     - sign-off +0.474 / +0.132 (kept trial)
     - 0
     - sign-off +0.040
     -
     -
     - scan_in 1.838, 1.867 and 3.633 ns in the three taken back, 1.560 ns kept (share 1.806)
     - `14_core_reset.rst`
   * - 91
     - both
     - release 1.7: make signoff RECORD=1 of all four configurations at 3d4785d, clean worktree
     - sign-off +0.241 / +0.071 (group, 6.45 / 5.88 ns), +0.474 / +0.132 (top); flat +0.427, +0.058
     - 0
     - sign-off +0.076 (group), +0.040 (top); flat +0.031
     - 15 entries in the group's congestion report
     - 0 (KLayout DRC and LVS clean)
     - SIGNOFF PASS for all four; 355.97 mW; every check of ours passes, scan_in 1.560 of 1.806 ns; top mutants 30 of 30
     - `14_core_reset.rst`
   * - 92
     - both
     - release 1.7: signoff run --release of the four configurations on run 91's layouts, make views
     - as run 91
     - 0
     - as run 91
     -
     -
     - --release SIGNOFF PASS for all four; views within 0.013 ns of their netlists
     - `14_core_reset.rst`
   * - 93
     - both
     - CI in a clean clone of e215c8d
     -
     -
     -
     -
     -
     - passed in 15 min 39 s
     - `14_core_reset.rst`
