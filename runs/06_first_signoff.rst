Run 17 and 18: first whole sign-off of both levels
==================================================

Both levels were run through the sign-off command whole, in all three modes,
on the group's final layout (run 12) and a top rebuilt on that group's views.

Group
-----

The group gave SIGNOFF PASS with 28 checks passed, and its figures were
written to ``runs/signoff.csv`` with ``--record``. Two checks had failed on
the run before and were mended in the testbench, not in the design:

- ``gatesim`` failed from every start state. A gate-level netlist that starts
  from random or all-ones state sees no reset edge and clears only at a clock
  edge, so the bench judged outputs one edge too early. The fault runs also
  found no macro, because the flattened netlist names the group's units with
  a prefix (``u_u_accumulator``). Outputs are now judged from the second edge
  of the first reset, and fault names are matched part by part.
- ``mutants`` caught 24 of 30. New runs (``mbist_faults``, ``target_change``,
  ``windows``, ``test_mode``), the macro models' check of the datasheet's rule
  around a change of ``BIST_EN``, and a group-level bench raised it to 26 of 30
  and 16 of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - figure
     - group
   * - setup slack, slow corner
     - +0.028 ns
   * - hold slack, fast corner
     - +0.052 ns
   * - power at the workload
     - 100.7 mW
   * - static IR drop
     - 0.08% (limit 1.5%)
   * - placed cells, utilization
     - 36,416, 60.1%
   * - coverage, lines and branches
     - 99.1%, 97.8%

Top
---

The first whole run of the top passed 25 checks, among them slack (setup
+0.036 ns, hold +0.060 ns), drc, lvs, levels, equiv, rtl, mutants (28 of 30)
and goals, and failed six:

.. list-table::
   :header-rows: 1

   * - check
     - finding
     - cause and fix
   * - gatesim
     - final netlist from one random start: track 0 wrong from symbol 128
     - the bench lowered the resets at time 0, and a reset synchronizer that
       started low never fell, so flops behind a closed clock gate never saw a
       reset edge; the power-up now runs the clocks with the resets high for
       three edges before it asserts them, and the macro models judge a change
       of ``BIST_EN`` only after 16 quiet edges (gatesim 24 of 24 afterwards)
   * - structure
     - a lockup latch and ``reg_wdata[30]`` unread
     - listed with their reasons: the latch joins two clock trees in chain 28,
       and bit 30 is reserved in every writable register
   * - crossings
     - the end of scan chain 28 moved to ``u_register_port.reg_ack``
     - the entry now names the register port's flops by prefix (11 of 11)
   * - clocks
     - port skew in shift 2.41 ns against 1.2 ns
     - in shift the register-port tree on ``scan_clk`` arrives 2.4 ns before
       the core tree; five delay cells on the scan input of the register clock
       mux bring it to the core tree's mean (0.66 ns afterwards), and the core
       reset synchronizer's last stage takes an earlier clock net, since its
       path into the groups' resets then missed by 0.30 ns
   * - ir
     - 1.91% against the top's 1.0%
     - the south strip had no TopMetal2 strap and drew its supply along the
       rails; a strap pair over the strip brings it to 0.044%
   * - record
     - no row for the top yet
     - written with ``--record`` on the next whole run

Flat timing
-----------

Our flat timing check read the final netlists and sign-off's parasitics of
both levels (each group's by path). Functional setup missed by 0.318 ns from a
group's ``det_sample`` flop to its port, and shift hold by 0.031 ns from
``det_decision[25]`` into group 3. Each level's own sign-off passes these
paths, so the difference lies in how the boundary is modelled, which is not
yet understood. It stays listed in ``signoff/pending``.

Run 20: both levels again
-------------------------

With the bench's power-up and the top's clock and grid fixes, the group gave
SIGNOFF PASS again (28 checks) and the top gave SIGNOFF PASS with 30 checks:
setup +0.037 ns, hold +0.068 ns, IR drop 0.044%, port skew 0.66 ns in shift,
411.7 mW at the workload (each group counting 100.7 mW), and levels passed on
the group's run. Both runs were recorded in ``runs/signoff.csv``.

Our flat timing check on these runs' parasitics then read -0.488 ns of setup
in ``func`` and ``mbist`` from a group's ``det_sample`` flop to its port,
and met hold in ``shift`` (+0.007 ns). The south output budget counts from
the mean clock arrival at the port registers; seen flat, the groups' output
flops sit behind the top's tree and their own, later than that mean. The
split of that budget between the levels is the next work.
