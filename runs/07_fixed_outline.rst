Runs 21 to 42: the fixed outline and release 1.0
================================================

These runs laid out both levels on the outline fixed at RTL freeze and closed
timing across the group boundary. The die is 4,450.56 x 2,033.64 um (2.19:1,
9,050,837 um2, against the specification's 9,070,000 um2 and 2.1 to 2.3),
each group 1,085.28 x 1,731.24 um with 29.76 um channels, and the band keeps
its 283.50 um. The RTL is that of the freeze. Slacks are in ns.

Group global routing
--------------------

The group shrank from 1,125.12 x 1,852.20 um to 1,085.28 x 1,731.24 um, and
its cells and macros now cover 65.9% of its core. Run 21 kept the old
floorplan rules with a deeper port strip (79.38 um) and pin channels
(90.72 um). Its first global route put 1,972 gcell edges over the reduced
capacity, 16 of them over the free tracks, all around the north-east corner
of the macro stack and along the die edge west of it:

::

    [WARNING GRT-9016] 1972 gcell edges exceed the adjusted capacity by 5366 tracks,
    and 16 have more wires than free tracks; the tightest area is near (0.0, 1512.0) um.

The congestion report showed why. The 336 north pins over the stack turned
east in the topmost gcell row above it, and the placer had filled the pin
channels, the strip above the stack and the gaps between back-to-back macros
with logic, whose wires all left through the channels' east mouths. Run 22
moved every north pin but the two west edge pins east of the stack, blocked
the strip and the back gaps, and put soft blockages over the pin channels.
The first route then had 18 edges one or two tracks over, and 20 after
repair, all with free tracks.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - edges over the reduced capacity after repair
     - route setup
     - kept
   * - 21
     - deeper strip and channels, pins over the whole edge
     - 19 over the free tracks
     - (stopped in detailed routing)
     - no
   * - 22
     - pins east of the stack, gaps blocked, channels soft-blocked
     - 20, all with free tracks
     - +0.148
     - yes
   * - 23
     - pin window 24 um further east
     - 25
     - +0.029
     - yes
   * - 24
     - more tracks for a column beside the stack by region adjustment
     - 204 (a region adjustment only takes capacity away)
     - -0.001
     - no
   * - 25
     - Metal2 keeps half its tracks (a third before)
     - 4
     - +0.010
     - yes
   * - 26
     - read-data flops kept in the channels (see below)
     - 12
     - +0.137
     - yes
   * - 27
     - 30 um corridor west of the stack
     - 15
     - +0.114
     - no
   * - 28
     - TopMetal1 straps at a 120 um pitch (60 um before)
     - 6
     - +0.072
     - yes
   * - 29
     - a whole global route after repair
     - 0, but the history write path at -0.618
     - -0.618
     - no

Run 25 passed sign-off's slack at only +0.006 ns, on a read-data path of a
sample-delay macro. Of the 128 read-data flops, 41 stood east of the stack:
the soft blockages also kept legalization out of the channels, and
timing-driven placement had put inverter pairs between some data outputs and
their flops, which the move to the pins did not follow. Run 26 removes the
soft blockages once global placement is done and follows buffers and
inverters up to the flop, and all 128 flops stand in the channels.

The six edges that remain lie beside the history macro's north-east corner,
below the mouth of the lower pin channel, each one track over. Detailed
routing ends with no violation. The item stays in ``signoff/pending`` with
the attempts above.

Nets across the middle of the die
---------------------------------

Run 05 counted 1,091 nets across the middle of the die against 678 tracks
in a band of 170 um, which set the band at 283.5 um. On the routed top of
run 39, 483 signal nets cross the die's centre line. Traced back through
buffers and unnamed gates to the register, port or group pin that drives
them, they fall into these buses:

.. list-table::
   :header-rows: 1

   * - bus
     - nets
   * - register file configuration (``staged_skew``, ``cfg_target``,
       ``cfg_step``, ``cfg_couple``, ``cfg_skew``, ``cfg_direction``,
       ``cfg_error_source``, ``staged_couple``)
     - 129
   * - register file access (``access_data``, ``access_address``,
       ``context_select``, ``access_write``, ``state``, ``status_clear``)
     - 75
   * - lanes: neighbour coefficients (``coupled_left``, ``coupled_right``,
       ``low_toward_left``)
     - 60
   * - lanes: stages, results and context data
     - 65
   * - group readout to the lanes (``upd_acc_*``, ``upd_status``)
     - 49
   * - scan chains (``scan_in``, group ``scan_out``)
     - 24
   * - timebase (``sym_index``, ``sym_valid``)
     - 17
   * - MBIST (``bist_*``, ``mbist_active``) and ``bist_fail`` of groups and lanes
     - 25
   * - core reset, edge exchange
     - 9
   * - single nets (``cfg_adapt``, ``eq_valid``, the two valids, lane
       ``context_done`` and ``compare_read``)
     - 6
   * - unnamed logic
     - 24

The register file's configuration is the largest bus, broadcast from the
centre to all four groups and lanes. A copy of the staged configuration per
group, or a serial load of it, would take most of its 129 nets out of the
middle. The fixed outline met the specification's area and aspect with the
band at 283.5 um, so the band kept its height, the groups took the rest,
and no change of the architecture or the RTL was made.

Boundary timing
---------------
Boundary timing
---------------

Run 30 was the first top on the fixed outline. Its sign-off failed slack on
the group's minimum period (-0.021 ns, from the group's own worst path in its
view) and the clock slew at the core reset synchronizer (280 ps against 150).
Our flat timing failed by -0.454 ns from a chain end in ``u_group3`` to
``scan_out[24]``:

::

    u_group3 clock pin      1.59    (u_group0 at 0.94)
    carry_q[5] clock to Q   3.23
    group scan_out pin      4.99    (weak buffers inside the group)
    top port scan_out[24]   6.36    (14 inverters across the band)
    required                5.91

Four causes were found and each was fixed where it arises.

* The group's views were written on the router's extraction. Against
  sign-off's, their clock-to-output arcs were 0.15 to 0.29 ns fast at the slow
  corner and their setup arcs 0.09 to 0.11 ns slow (view accuracy runs, below).
  Sign-off extracts with 1.12 times the capacitance at the slow corner and
  with its own via resistances. The views are now written on sign-off's
  extraction of the finished group, and so is the top's own view.
* Each level took the whole port budget at its own pins. The group's
  ``det_sample``, ``det_decision`` and ``eq_*`` budgets now leave 10% of the
  cycle to the top, and the scan ports in ``func`` and ``mbist`` leave it the
  wires to the west edge. The hand-off budgets are tabled in the integration
  notes and derived in the plan.
* The clock tree builder balanced the four group clock pins coarsely, with
  0.65 ns between the nearest and the farthest. The group pins now come off
  the core clock net before the tree is built and get their own chains of
  buf_16 from the core clock mux, at most 400 um apart. Each pin is padded to
  the top registers' mean arrival less the group's own mean insertion delay,
  which the group's view run measures and writes beside the view
  (1.331 ns slow, 0.603 ns fast).
* The group's minimum period came from its reset recovery and read-data
  paths, which the changes above and the read-data flop fix in run 26
  brought to +0.129 ns by the router's extraction (sign-off +0.152 ns).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - top sign-off setup / hold
     - flat setup, func
     - flat hold, fast
   * - 30
     - first top on the fixed outline
     - fail (group minimum period, reset clock slew)
     - -0.454 (``scan_out[24]``)
     - +0.053
   * - 31
     - group clock feeds, delay cells padded at the group pins
     - (clock stage -3.92: a delay cell drove the 0.4 pF group pin)
     -
     -
   * - 32
     - padding ahead of the last feed buffer, views on sign-off's
       extraction, scan budgets split
     - +0.117 / +0.069
     - -0.060 (``det_sample[316]``)
     - +0.044
   * - 33
     - buffers instead of delay cells for the padding
     - +0.252 / +0.068
     - -0.039 (``det_sample[254]``)
     - +0.044
   * - 34
     - ``det_sample`` nets kept out of the route stage's hold repair
     - +0.301 / +0.071
     - -0.029
     - +0.044
   * - 35
     - and their port buffers
     - +0.100 / +0.068
     - -0.010
     - +0.044
   * - 36
     - group pins balanced again on sign-off's extraction in the ECO round
     - +0.202 / +0.065
     - +0.041
     - -0.019 (``det_sample_valid``)
   * - 37
     - 0.1 ns more hold on the top's own clocked outputs in the ECO round
     - +0.202 / +0.065
     - +0.032
     - +0.044

In runs 32 to 35 the ``det_sample`` ports picked up delay cells in the top's
hold repair: a ``dlygate4sd3_1`` of 0.27 ns at the fast corner costs 0.70 ns
at the slow corner. With the padding in delay cells the groups were balanced
at the slow corner and 0.23 ns early at the fast one (run 32); with buffers
they were balanced at both on placement estimates (run 33). On global-route
estimates the top's tree still read 0.25 ns later at the fast corner than on
extraction, and on sign-off's extraction 0.19 ns later at the slow corner
than on placement estimates, so the ECO round now measures the group pins on
sign-off's extraction and pads any early one with buf_16 at the pin.

Run 37 then met flat timing in every mode:

::

    FLAT func   slow setup worst    0.032 ns
    FLAT func   fast hold  worst    0.044 ns
    FLAT mbist  slow setup worst    0.022 ns
    FLAT shift  fast hold  worst    0.044 ns

Flow and sign-off correlation
-----------------------------

In run 37 the top's route stage read +0.054 ns, while sign-off on the same
finished layout (before the ECO round) read -0.263 ns, from
``u_register_file.context_select[6]`` to ``read_data[6]``. That path crosses
the band through weak cells with 180 to 300 fF of wire each. The route stage
times on global-route estimates with the platform's wire values, which are
fitted to small blocks. Over the 2,000 largest nets of the routed top,
sign-off's extraction read 1.37 times their wire capacitance at the slow
corner (median 1.33) and 1.07 times at the fast corner; the router's own
extraction read the worst net at 0.23 pF against sign-off's 0.26 pF, the
corner factor of 1.12. The shift mode loaded beside ``func`` was not the
cause. The top now scales the signal layers' capacitance by the measured
ratio at each corner.

.. list-table::
   :header-rows: 1

   * - run
     - route stage, slow setup
     - sign-off on the finished layout
     - difference
   * - 37
     - +0.054
     - -0.263
     - 0.317
   * - 38
     - +0.001
     - -0.016 (``func``), -0.018 (``mbist``)
     - 0.019

In run 38 the ECO round found the group pins within 0.06 ns of their target
and added no buffer. Sign-off's slack after it was +0.197 ns setup and
+0.062 ns hold, and flat timing passed with +0.054 ns (``func``), +0.051 ns
(``mbist``) and +0.044 ns of hold.

View accuracy
-------------

The views were compared with their netlists at 0.1 ns slew and 0.02 pF load
(view minus netlist, worst arc and mean, in ns), on the layouts of run 30. On
the router's extraction, from which they were then written, they agreed
within 0.004 ns. Against sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - level, corner
     - clock to ``det_sample``
     - band outputs
     - ``scan_out``
     - setup of ``eq_*``
     - setup of ``det_decision``
   * - group, slow
     - -0.170 / -0.147
     - -0.257 / -0.186
     - -0.288 / -0.234
     - +0.108 / +0.088
     - +0.113 / +0.096
   * - group, typical
     - -0.091 / -0.082
     - -0.104 / -0.088
     - -0.112 / -0.094
     - +0.080 / +0.068
     - +0.079 / +0.072
   * - group, fast
     - -0.063 / -0.051
     - -0.057 / -0.041
     - -0.039 / -0.030
     - +0.062 / +0.052
     - +0.066 / +0.056
   * - top, slow
     - -0.221 / -0.084
     - -0.262 / -0.173
     - -0.544 / -0.264
     - +0.131 / +0.045
     - +0.161 / +0.077

Not checked: ``scan_out[28]`` has no clock arc in the top's view, and
``reg_wdata[30]`` is unread by design.

``make views`` on the layouts of run 39 wrote both levels' views on
sign-off's extraction and compared them again. Against sign-off's
extraction every arc of the group's views now agrees within 0.002 ns at
every corner, and every arc of the top's within 0.004 ns, but the top's
register-port inputs, whose setup arcs are up to 0.013 ns tight (the view
leaves out the crossing exceptions between ``clk`` and ``reg_clk``).

Mutants
-------

The macro models now flag a read and a write of the same word of a two-port
macro at one edge, and a second read of the same history word within five
edges, which the history scheduler's in-flight mask rules out. The top bench
alone then catches 26 of 30 of the group's mutants (15 of 20 in control) and
29 of 30 of the top's (18 of 20). The group bench adds two kills (27 of 30,
16 of 20) and stays as an extra bench. The survivors and the reason for each
are in the review table (L4).

Whole sign-off
--------------

Run 39 rebuilt both levels from the files of commit ``f74359f`` and ran the
sign-off command whole at both levels, in all three modes, with ``--record``.
The top's GDS came out bit for bit as in run 38. Both levels gave SIGNOFF
PASS, the group with 28 checks passed and the top with 30, the two outline
goals among them:

::

    SIGNOFF PASS itc_group: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS itc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    itc_top goals: die_area_um2=9.0508e+06 die_aspect=2.1885

.. list-table::
   :header-rows: 1

   * - figure
     - group
     - top
   * - setup slack, slow corner
     - +0.152 ns
     - +0.197 ns
   * - hold slack, fast corner
     - +0.055 ns
     - +0.062 ns
   * - static IR drop, VDD and VSS
     - 0.169%, 0.144% (limit 1.5%)
     - 0.064%, 0.047% (limit 1.0%)
   * - power at the workload
     - 99.0 mW
     - 405.0 mW, each group counting 99.0 mW
   * - port skew, shift
     - 0.092 ns
     - 0.558 ns (limit 1.2 ns)
   * - cells, synthesized
     - 27,759
     - 10,987
   * - cell area
     - 805,191 um2
     - 386,576 um2
   * - coverage, lines and branches
     - 99.1%, 97.8%
     - 99.5%, 98.7%
   * - mutants, all and control
     - 27 of 30, 16 of 20 (26 of 30 on the top bench alone)
     - 29 of 30, 18 of 20

Our own checks on the same runs' outputs passed: the scan shift through all
32 chains (1,034 to 1,035 flops in the groups, 821 to 822 in the top), the
four-state run at both levels, the floorplan checks with the pin order
tables and their bad cases, and flat timing in every mode:

::

    FLAT func   slow setup worst    0.054 ns   (scan_in[24] into u_group3)
    FLAT func   fast hold  worst    0.044 ns
    FLAT mbist  slow setup worst    0.051 ns
    FLAT shift  fast hold  worst    0.044 ns

Delays between the top's ports and the group pins
-------------------------------------------------

On run 39 at the slow corner, on sign-off's extraction, the worst delay
between a top port and the group pin behind it was:

.. list-table::
   :header-rows: 1

   * - port group
     - top's share
     - measured
     - of which hold delay cells
     - group's slack at its pin
   * - ``eq_*``
     - 0.645
     - 0.854
     - about 0.7
     - +1.233
   * - ``det_decision``
     - 0.645
     - 0.731
     - 0.63
     - +0.092
   * - ``det_sample``
     - 0.645
     - 1.046
     - 1.04
     - +0.183
   * - ``scan_in``, core clock
     - 1.613
     - 1.644
     - none
     - +0.330
   * - ``scan_out``, core clock
     - 1.613
     - 1.759
     - none
     - +0.594

The wire and buffer part stays within the share on the north and south
ports. The top's hold repair put delay cells of 0.24 to 0.33 ns at the fast
corner on those paths, which cost 0.6 to 0.8 ns each at the slow corner, and
the scan wires to the west edge take more than their share. The group's slack
at its pins covers both, so flat timing passes, but the split is not yet
consistent with the measurement.

Two attempts to close it did not land. Run 40 gave the scan ports 28% in and
30% out and kept the top's hold repair to small cells: the top's reset tree
then missed by 0.278 ns at the route stage. Run 41 kept only the scan split:
the group's view then gave a minimum period 0.001 ns over the cycle at the
top, and the top's port delays were 0.672 (``eq_*``), 0.451
(``det_decision``), 1.137 (``det_sample``), 1.726 and 1.872 ns (scan). Both
were set aside, and the release stands on the files of run 39.

Antennas across the group boundary
----------------------------------

The groups' abstract carries no antenna figures, so the top's own antenna
check cannot see a top-level net that ends on gate area inside a group. The
top places a diode at each group input pin and at each gate that a group
output drives. ``make antenna-strict`` ran the kit's antenna deck, in a copy
that counts only diodes as protection, on the merged top GDS of run 39, with
four threads for 28 minutes:

::

    rule          limit  gates  may stand   over    worst
    Ant.b metal     200      0          0      0        -
    Ant.d via        20      0          0      0        -
    ANTENNA PASS: no gate more than 10% over a ratio limit, no marker of another rule

No gate came over its limit, so the diodes at the group pins are enough on
this layout and nothing was changed. The target's own test, on three
inverters with long input wires, lets a ratio of 210 stand and fails one of
305 (``make antenna-strict-test``, part of CI).

Release 1.0
-----------

Run 42 cloned commit ``af342d7`` into an empty folder, ran ``make signoff``
there with an empty build folder, and then ``signoff run --release`` at both
levels. The first attempt, on commit ``e86d6ba``, stopped in the flow: the
top's sign-off extraction needs the group's typical view, which only a build
that had run ``make views`` had made. Commit ``af342d7`` makes the extraction
wait for all three group views.

::

    SIGNOFF PASS itc_group: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS itc_top: 31 passed; not applicable: frozen, rebuilt, faults
    SCAN PASS
    FOUR_STATE PASS            (top and group)
    FLAT PASS func, FLAT PASS mbist, FLAT PASS shift
    check_floorplan: all targets met on build/itc_group/place.def and build/itc_top/place.def

    --release
    SIGNOFF PASS itc_group: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS itc_top: 31 passed; not applicable: frozen, rebuilt, faults

The routed DEFs of both levels were identical to those of run 39, and the
record check found every main figure of both levels within 2% of
``runs/signoff.csv``. At the release the group's mutants, on the top bench
alone, came to 26 of 30 (86.7%) and 15 of 20 (75%), and the top's to 29 of 30
and 18 of 20. The kit's extra DRC rules were left out, as in every release of
over 10,000 cells.

In the same checkout ``make views`` then built every hand-off view of both
levels in 7 minutes 45 seconds, and its comparison of each timing view with
its netlist gave the figures of run 39. ``make ci`` in another clean clone,
of commit ``656840a`` (documents only beyond the release), passed with an
empty ``HOME`` in 10 minutes 52 seconds.

Left open at the release, none of which fails a check:

* the group's global route, 6 edges one track over the reduced capacity
  (``signoff/pending``);
* the hand-off budgets, which the top's measured delays exceed on some ports
  while the group's slack covers them;
* the group's mutant count on the top bench alone, at the bar.
