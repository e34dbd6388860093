Run 03 and 04: first placement and clock tree of the group at 4 taps
====================================================================

The group was placed on the planned outline (1,125 x 1,852 um) with scan flops
swapped in and stitched into seven chains of 1,032 and 1,033 flops, at the
slow corner with 5% derates and 0.2 ns of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold, fast (ns)
   * - placement
     - -0.774
     - -57.4
     -
   * - clock tree
     - -0.887
     - -77.3
     - +0.050

The worst paths, read from the placement report:

- ``cfg_target[21]`` to ``u_correlator.history_q[1][10]``, -0.77 ns. The band
  input arrives at its budget and then passes 18 cells, through the target
  negations and an adder, in the same cycle.
- ``u_sample_delay`` macro ``B_DOUT`` to ``read_data[16]``, -0.45 ns placed and
  -0.57 ns after the tree. There is no logic on the path: 5.58 ns of macro
  clock-to-output, 0.76 ns of wire and repair inverters and a 0.36 ns scan flop
  setup, with the macro clock 0.1 ns after the flop's.
- ``rst_n`` recovery missed by 0.30 ns at half the cycle, because its buffer
  tree takes about 3 ns.

Fixes that followed:

- The correlator registers ``cfg_target`` and ``cfg_error_source`` on entry.
  The configuration changes only at block boundaries, so the cycle of delay
  changes nothing.
- The macros' clock pins hang on an earlier point of the tree, about 0.4 ns
  ahead of the registers' mean arrival, as the plan's budget asks, and the
  read-data flops are placed at the macros' data outputs.
- The group's reset budget leaves three quarters of the cycle to its tree.

After these, the clock-tree stage reached +0.255 ns of setup slack, and the
routed and extracted group +0.387 ns with +0.038 ns of hold at the fast corner
and no router violations.
