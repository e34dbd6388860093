Runs 43 to 50: hand-off budgets that the top meets
=================================================

Release 1.0 handed the group a budget table in which the top takes 10% of the
cycle (0.645 ns) between each north and south port and the group pin behind
it, and 25% (1.613 ns) on the scan ports at the core clock. On the layout of
run 39 the top took more than that on every one of these port groups. These
runs measured why, moved the cause out of the clocks and the hold repair,
restated the scan shares and gave the top's wires a share in shift, and
added a check that holds the layout to the table. The RTL is that of the
freeze. Slacks and delays are in ns, at the slow corner for delays and setup
and at the fast corner for hold, on sign-off's extraction unless a line says
otherwise.

Measurement on run 39
---------------------

``make port-delays`` and ``make port-hold`` (``scripts/port_delays.tcl``)
read sign-off's routed netlist and extraction of the top with the group's
views. The first gives the delay from the input delay at each port to the
group pin, or from the group pin to the output port, with the board's
driving cell and load and the OCV derates. The second gives each port path's
hold slack under a mode's own constraints, with its delay cells and with
their delay subtracted.

The group clock pins against the top registers' mean arrival less the
group's own mean latency (1.331 ns slow, 0.603 ns fast):

.. list-table::
   :header-rows: 1

   * - group pin
     - slow
     - fast
   * - ``u_group0/clk``
     - +0.054
     - +0.053
   * - ``u_group1/clk``
     - +0.062
     - +0.048
   * - ``u_group2/clk``
     - -0.015
     - +0.025
   * - ``u_group3/clk``
     - +0.014
     - +0.059

So the groups were not early at the fast corner on this layout, as the
flow's comments had it for an older one, but up to 0.06 ns late at both.
The hold needed on each port path, in ``func`` at the fast corner:

.. list-table::
   :header-rows: 1

   * - port group
     - ports
     - with delay cells
     - their delay, fast
     - worst hold slack with them
     - without them
     - ports that would miss
   * - ``eq_*``
     - 352
     - 183
     - 20.96
     - +0.131
     - -0.048
     - 30
   * - ``det_decision``
     - 32
     - 31
     - 3.26
     - +0.133
     - -0.041
     - 3
   * - ``det_sample``
     - 320
     - 320
     - 88.42
     - +0.321
     - +0.019
     - 0
   * - ``scan_in``
     - 28
     - 1
     - 0.06
     - +0.137
     - +0.090
     - 0
   * - ``scan_out``
     - 28
     - 8
     - 1.21
     - +0.431
     - +0.295
     - 0

In ``shift`` the inputs were 0.03 ns tighter (43 ``eq_*`` and 10
``det_decision`` ports would miss without their cells). Every
``det_sample`` output carried delay cells, 1.04 ns at the slow corner on the
worst, although none needed them on sign-off's extraction. Three things put
them there. The clock and route stages repaired hold on placement and router
estimates. The ECO round kept 0.1 ns more hold on these outputs. And hold
repair pads ends that meet the margin narrowly unless told not to: a
``det_sample`` output at +0.077 ns against a margin of 0.03 ns came out of
the ECO round with three cells (0.23 ns fast). The input paths' real misses
came from the groups being late at the fast corner.

Fix
---

* The group pins are balanced at the fast corner, where hold is timed. The
  feed chains are strong buffers and the padding plain buffers, as before.
  Both corners cannot be met at once: from the mux, a group pin would need
  a chain 2.65 times slower at the slow corner than at the fast one, while
  the kit's buffers and delay cells give 2.0 to 2.4 (their Liberty tables)
  and the feed chains measured 2.36 to 2.45 at the pins, because the top's tree
  (2.43 from its root) scales more than the group's own (2.23). We keep the
  residual at the slow corner, where the groups' registers then run ahead
  of the top's. It costs setup only on paths from the top into a group, and
  the top keeps +0.100 ns of setup with it.
* Hold repair at the clock and route stages leaves the paths between the
  north, south and scan ports and their group pins alone (dont_touch). Only
  the ECO round, on sign-off's extraction, repairs their hold, and it pads
  only the ends that miss its margin (``-hold_missed_only``).
* The nets between the ports and their buffers are never touched. A repair
  had taken out the buffer behind ``eq_valid`` (run 44), and the top's own
  chains got a buffer behind their scan inputs, which they had only by a
  repair's chance before (run 45).
* Each port path is limited to its share less 0.1 ns by a maximum delay in
  the flow's constraints, so that repair buffers the long scan wires and hold
  repair stops short of the share. The limit counts from the port's arrival,
  which carries the reference register's clock latency, so it is set again
  whenever the parasitics change.
* The ECO round keeps 0.1 ns more hold on the outputs that the top's
  registers launch (``det_sample_valid``, ``scan_out[31:28]``) and 0.03 ns on
  the groups' outputs, for flat timing (below).
* The scan wires from the west edge to the far groups take 1.6 to 1.8 ns on
  any of these layouts, so their share is restated from the measured delays
  of run 39 with a margin: 28% in (1.806 ns, against 1.644 ns measured) and
  30% out (1.935 ns, against 1.759 ns). They are static in ``func`` and
  ``mbist``. In ``shift`` the group's pins behind the top's ports take 45% of
  the 40 ns cycle, so the top's wires have 5% (2.0 ns).
* The budgets are one table (``constraints/itc_port_budgets.tcl``) that the
  constraints of both levels, the flow's limits and the check read. The
  group's sign-off configuration gives the same figures.

The group was laid out again with the new scan and shift budgets. Its view
then gave a minimum period of 6.45124 ns (run 43), which fails the top's
sign-off at the group's clock pins. The view writer times the group on
sign-off's extraction, where a correlator path read 0.08 ns slower than on
the router's, while sign-off's own timing of the group passed with
+0.122 ns. The group's setup repair at global route now aims 0.12 ns beyond
the constraint (it aimed 0.03), and the view's minimum period came to
6.386 ns.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - 43
     - scan and shift shares restated, group pins balanced at the fast
       corner, port paths out of hold repair before the ECO round, which pads
       only misses
     - top: ``eq_*`` 0.433, ``det_decision`` 0.136, ``det_sample`` 0.736
       (delay cells 0.735), ``scan_out`` 2.119 over its 1.935; the group's
       view minimum period 0.001 ns over the cycle, and ``eq_valid`` without
       a port buffer
   * - 44
     - group repair aims 0.12 ns beyond; port paths limited to their shares
     - group view 6.386 ns; top within every share (``det_sample`` 0.419,
       ``scan_out`` 1.767), sign-off timing passed, but ``eq_valid`` still
       without its buffer, and the route stage read port limits set before
       the parasitics (-0.82 ns, not real)
   * - 45
     - port nets never touched, limits set again after each extraction
     - the top chains' scan inputs had no buffer (their port nets were now
       untouchable), hold -0.112 ns at ``scan_in[30]``
   * - 46
     - buffer behind each top chain's scan input
     - sign-off timing and electrical passed, every share met, flat hold
       -0.019 ns at ``det_sample_valid``
   * - 47
     - more hold on the outputs of the top's registers in the ECO round
     - flat timing passed in every mode
   * - 48
     - whole sign-off of both levels with ``--record``
     - group SIGNOFF PASS; top failed antenna (13 port nets from the west
       pins, such as ``reg_addr[1]`` at a ratio of 855 against 200, which no
       repair could touch) and mutants (sign-off's stub of the context
       memory model could not read its new time literals)
   * - 49
     - port nets open to antenna repair, the model's windows as plain
       numbers; whole sign-off of the top with ``--record``
     - SIGNOFF PASS at both levels (group from run 48); our own checks pass
   * - 50
     - release 1.1 from a clean checkout: ``make signoff``, then
       ``signoff run --release``
     - see the README

Flat timing read ``det_sample_valid`` 0.09 ns tighter than the top's own
sign-off, because the top's reference register shares most of that
output's clock path and gives 0.125 ns of reconvergence credit, while the
flat reference, among all registers, gives almost none. The groups' outputs
read within 0.012 ns of each other at both levels (run 43).

Result
------

Run 49 on sign-off's extraction, against run 39. The delay is the worst
port's, and with the clock residual a group pin that is clocked early adds
its residual to its inputs, one clocked late to its outputs.

.. list-table::
   :header-rows: 1

   * - port group
     - share before
     - run 39 delay (delay cells)
     - share now
     - run 49 delay (delay cells)
     - run 49 with the clock residual
   * - ``eq_*``
     - 0.645
     - 0.866 (0.821)
     - 0.645
     - 0.311 (none)
     - 0.517
   * - ``det_decision``
     - 0.645
     - 0.731 (0.628)
     - 0.645
     - 0.220 (0.111)
     - 0.331
   * - ``det_sample``
     - 0.645
     - 1.046 (1.044)
     - 0.645
     - 0.523 (0.354)
     - 0.523
   * - ``scan_in``
     - 1.613
     - 1.644 (none)
     - 1.806
     - 1.572 (none)
     - 1.650
   * - ``scan_out``
     - 1.613
     - 1.759 (none)
     - 1.935
     - 1.778 (none)
     - 1.778

The group pins on run 49 stood -0.207, -0.078, -0.111 and -0.203 ns against
their target at the slow corner, and -0.038, +0.005, +0.002 and -0.019 ns at
the fast corner. The delay cells on the port paths fell from 114 ns to 22 ns
in all at the fast corner: none on ``eq_*``, 4 ports of ``det_decision``
(0.15 ns) and 190 of ``det_sample`` (21.5 ns). Without them every port path
but one would still meet sign-off's hold, and the cells keep the ECO
round's 0.03 ns margin and the 0.03 ns kept for flat timing on
``det_sample``. The one is ``det_sample[52]`` in ``shift`` (-0.002 ns
without its 0.088 ns cell). The inputs' hold at the fast corner is now
+0.065 ns on ``eq_*`` and +0.068 ns on ``det_decision`` in ``func``
(+0.025 and +0.029 ns in ``shift``), with no cell on ``eq_*``.

::

    PORTS eq_*         func/mbist share  0.645 ns  worst  0.517 ns with the clock,  0.311 ns delay (eq_sample[54] to u_group0/eq_sample[54], delay cells 0.000 ns)  within
    PORTS det_decision func/mbist share  0.645 ns  worst  0.331 ns with the clock,  0.220 ns delay (det_decision[21] to u_group2/det_decision[5], delay cells 0.111 ns)  within
    PORTS det_sample   func/mbist share  0.645 ns  worst  0.523 ns with the clock,  0.523 ns delay (det_sample[308] to u_group3/det_sample[68], delay cells 0.354 ns)  within
    PORTS scan_in      func/mbist share  1.806 ns  worst  1.650 ns with the clock,  1.572 ns delay (scan_in[12] to u_group1/scan_in[5], delay cells 0.000 ns)  within
    PORTS scan_out     func/mbist share  1.935 ns  worst  1.778 ns with the clock,  1.778 ns delay (scan_out[10] to u_group1/scan_out[3], delay cells 0.000 ns)  within
    PORTS PASS every port group within its share at the slow corner

In ``shift`` every port group stays within its 2.0 ns. ``make
port-delays-test`` gives the check a table with 1% of the cycle for the top
on ``det_sample`` (0.065 ns), and the check fails it on that port group.

Sign-off on runs 48 (group) and 49 (top), recorded with ``--record``:

.. list-table::
   :header-rows: 1

   * - figure
     - group, run 39
     - group, run 48
     - top, run 39
     - top, run 49
   * - setup slack
     - +0.152
     - +0.104
     - +0.197
     - +0.085
   * - hold slack
     - +0.055
     - +0.059
     - +0.062
     - +0.037
   * - power, mW
     - 99.0
     - 98.5
     - 405.0
     - 402.4
   * - cell area, um2
     - 805,191
     - 808,332
     - 386,576
     - 381,010

Our own checks on the same outputs passed: scan shift through all 32 chains,
the four-state run at both levels, the floorplan checks with their bad
cases, and flat timing:

::

    FLAT func   slow setup worst    0.060 ns
    FLAT func   fast hold  worst    0.031 ns
    FLAT mbist  slow setup worst    0.060 ns
    FLAT shift  fast hold  worst    0.014 ns

The group's global route after repair now leaves 7 gcell edges over the
reduced capacity (6 before), each with free tracks, and detailed routing
ends with no violation. It stays in ``signoff/pending``.

Not done here: the top's residual at the slow corner stays (see Fix), and
finding C5 of the design review, which the new cover of C4 brought up, is
not fixed.
