Runs 75 to 79: release 1.5, spare cells and the bench
======================================================

Release 1.4 is signed off at 155 and 170 MHz but has no spare cell, so any
change after the base layers are fixed needs a new layout. Release 1.5 adds
spare modules to both levels as a drop-in for release 1.4 at both grades,
mends the clock-tree defect that release 1.4's group ECO round hid (Z2), and
brings the bench up to release 1.4's RTL (Z1, Z4, X3). The frame is the
plan's section *Spare cells*, and the failing cases are S1 to S6 and Z1 to
Z5 of the design review.

Slacks are sign-off's in ns, setup at the slow corner and hold at the fast
corner, unless a row names the router. Power is sign-off's, at the typical
corner on the bench's workload run.

The modules
-----------

Each level places its modules in the place stage, after the power grid and
before global placement (``flow/lib/spare.tcl``), as fixed, dont_touch cells.
The sites come from a query of the rows, the hard blockages and the SRAMs'
placement: a 180 um grid first, then one module for each cluster of row
points still farther than 180 um from every module. The group needed no
module beyond the grid. The top's grid gives one row of 25 through the band,
and 26 more follow for the band's upper and lower rows and the south strip.

.. image:: ../doc/images/itc_group_spares.png
   :width: 420
   :alt: group placement with the 48 spare modules outlined in red

The group's placement of run 77, with the modules outlined (``make images``).
Four modules stand in the middle rows of each pin channel, and the rest on
the grid through the column east of the stack and the track slices.

.. image:: ../doc/images/itc_top_spares.png
   :width: 700
   :alt: top placement with the 51 spare modules outlined in red

The top's placement of release 1.5 with the modules outlined, drawn after
the release (``make images``). The band holds its row of 25 and eight more
in its upper and lower rows, and 18 modules line the south strip below the
groups.

Run 75: first layouts with spares
---------------------------------

The group was laid out with the modules and with a first clock stage fix,
which moved a sink more than 150 um from its leaf to the nearest leaf of the
same root with room. ``signoff run --only logic,timing,layout,gatesim`` on
its ECO round failed two checks::

    FAIL  electrical   27 of 28 items passed
            fail port_buffers: 2 ports meet logic with no buffer or pad between: cfg_target[19], cfg_target[8]
    FAIL  clocks       13 of 15 items passed
            fail port_skew/func/slow_1p08V_125C/clk: 0.57205 ns (at most 0.5), u_correlator.source_port_q$_DFF_PN0_/CLK at 1.167, mean 1.739

* Repair in the place stage had turned the buffers of two ``cfg_target``
  inputs into inverter pairs, and repair in the route stage removed the
  pairs. The nets between the group's ports and their buffers are now
  dont_touch from the place stage on, as the top's are, and are released
  only for antenna repair.
* The clock stage had moved ``source_port_q`` to a leaf that drives clock
  gates. The tree balances the registers behind a gate, so such leaves
  arrive up to 0.6 ns before those that drive registers. A sink now moves
  only to a leaf that arrives within 50 ps of its own, and where no such
  leaf lies within 150 um a copy of a leaf buffer is placed at the sink.

The spare flops' clock pins are tied low, and sign-off took them: in the same
run ``constrained`` passed 26 of 26 items, ``clocks`` counted 6,611 port
registers (the spare flops are not among them), and ``structure``, ``equiv``,
``rtl`` and ``gatesim`` passed with the spares in the netlist, so no module
needs a clock gate of its own, and no spare is listed against any of those
checks. Power was 86.58 mW and setup +0.222 ns at 6.45 ns.

Run 76: the second layouts
--------------------------

With both fixes the group's ``--only logic,timing,layout,decks`` run failed
only ``electrical``, on fanout::

    FAIL  electrical   19 of 28 items passed
            fail fanout/func/slow_1p08V_125C: 3 pins over; worst clkbuf_6_18__f_clk/X 10 (at most 8), clkbuf_3_0__f_clk/X 9 (at most 8)

Each new leaf had hung on the input net of the sink's own leaf buffer, which
already had eight loads. A new leaf now takes the input net of any leaf
buffer that arrives within 50 ps and still has room, the nearest such. DRC
and LVS passed with the modules. The top's run passed every check it could
judge (setup +0.410 ns, hold +0.042 ns at 6.45 ns); ``power`` and ``ir``
could not run without the group's own sign-off report.

Run 77: the third layouts
-------------------------

With the new leaves placed under the fanout limit, the group's run passed
every check it judged (``--only logic,timing,layout``): setup +0.241 ns,
hold +0.076 ns, 86.91 mW. The clock stage moved 48 sinks and placed 26 new
leaves, and its largest sink-to-leaf distance came to 149.8 um (402 um
before the fix). The ECO round moved no clock pin.

The top's first run on it failed ``antenna``::

    FAIL  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: reg_wdata[22] on Metal5 at input413/A (ratio 797.15, at most 200.00)

The route stage freed the port nets for antenna repair after global routing
and made them untouchable again before detailed routing, whose own antenna
repair then could not mend ``reg_wdata[22]``. The port nets now stay free
through detailed routing. The top's next run passed every check it judged:
setup +0.411 ns, hold +0.051 ns, its own 8.80 mW, which with four groups
at 86.91 mW comes to 356.45 mW.

Our own checks on these layouts, with sign-off's extraction from those
runs: the floorplan checks of both levels, spare rules included, scan shift
through all 32 chains, four-state, the abstract comparison against release
1.4, flat timing at both grades (setup +0.461 ns at 6.45 ns and +0.058 ns
at 5.88 ns, hold +0.040 ns, ``shift`` hold +0.006 ns) and the port delay
check at both grades all passed.

The bench
---------

The bench is no longer held by the lock, and each configuration keeps its
twelve runs; the new cases are plusargs of existing runs.

* X3: ``drive_cycle`` is indexed modulo its length, and so is the stimulus
  base, which the ``resets`` run read up to index 219,792 of 98,816. The
  ``windows`` run passes in both simulators, and ``make activity`` now
  includes it.
* Survivor 3 (Z1), the history macro's write enable without its MBIST gate.
  When MBIST starts, the last symbol that the core takes reaches the
  history's packer one cycle after ``bist_mode_q`` rises. If that symbol
  completes a word (symbol number ``m`` with ``(m + 3r) mod 32 = 31``), the
  ungated write lands on the macro in the cycle beside the rise of
  ``BIST_EN``, which the macro model reports. Which symbol is the last one
  depends on the phase of the register clock against the core clock: at
  5.88 ns it was symbol 202, which completes track 7's word, and at 6.45 ns
  symbol 198, which completes none. The ``mbist`` run now starts MBIST twice
  more (``+stop_on_word=1``): a first MBIST measures how many core edges after
  the request the last symbol is taken, and the next two hold back up to 28
  symbols so that the last one completes an own track's word, then an edge
  track's. The run fails itself if either aim misses. It catches survivor 3
  at both periods in both simulators.
* The ``test_mode`` run repeats its register-port reset read six times, each
  a port edge later (``+port_reset_trials=6``), which catches the top's
  survivor 16 at 5.88 ns as well.
* Z4: the activity checks cover the five clock gates of release 1.4, and
  ``make activity-test`` holds each of their enables at 1 and sees its check
  fail, eight cases in all.
* The group bench (an extra bench, which does not count at a release) writes
  two shadow coefficients on consecutive cycles and checks ``det_sample``
  track by track, which catches survivor 12.

.. list-table::
   :header-rows: 1

   * - configuration
     - mutants, release 1.4
     - release 1.5, all benches
     - release 1.5, the top bench alone
     - control
   * - ``itc_group``
     - 26 of 30 (25 at a release)
     - 28 of 30
     - 26 of 30
     - 15 of 20
   * - ``itc_group_170``
     - 26 of 30
     - 28 of 30
     - 26 of 30
     - 15 of 20
   * - ``itc_top``
     - 29 of 30
     - 29 of 30
     - 29 of 30
     - 18 of 20
   * - ``itc_top_170``
     - 28 of 30
     - 29 of 30
     - 29 of 30
     - 18 of 20

Coverage is as in release 1.4: 99.2% of lines and 98.0% of branches in the
group's run, 99.6% and 98.7% in the top's. The bench's runs take 56 s in all
in sign-off's group run, over the 40 s that sign-off advises.

Survivors that stay, with the reason no run can show them, are in the
``mutant_survivors`` row of ``tb/pending``: group survivors 13 and 21 change only power, and the activity
checks catch them; group survivors 11 and 12 change no output of the top
(the edge exchange and the packer ignore the edge input after a core reset
until the first valid symbol, and the lanes never write coefficients on
consecutive cycles), and the group bench catches both; the top's survivor
13 (``hold_write`` never reset) is loaded with every request before the core
reads it. The control survivors (group 94, 95, 99, 108 and 110, top 96 and
108) were not worked on, since the control bars pass; 95 and 110 look
unobservable, and for the history window survivors no proof was made either
way.

Run 78: sign-off of release 1.5
--------------------------------

``make signoff RECORD=1`` at commit ``873c984``, in a clean worktree with an
empty build folder, took 70 minutes after the layouts and gave SIGNOFF PASS
for ``itc_group`` (29 checks), ``itc_top`` (30), ``itc_group_170`` (28) and
``itc_top_170`` (30), recorded in ``runs/signoff.csv``. The routed DEFs of
both levels are identical to those of run 77. A first attempt gave
``--record`` and ``--release`` together, which sign-off refuses ("CI and
releases compare figures with the record"), so the release bars run in
run 79. Our own checks all passed in the same run: scan shift through the 32
chains, four-state at both levels, flat timing at both grades, the floorplan
checks of both levels with each bad case failing, the port delay check at
both grades, the abstract comparison against release 1.4, the activity
checks on all twelve runs, and the release comparison with release 1.2's
group (three seeds).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (run 73)
     - release 1.5 (run 78)
   * - group setup at 6.45 / 5.88 ns
     - +0.237 / +0.094
     - +0.241 / +0.071
   * - top setup at 6.45 / 5.88 ns
     - +0.447 / +0.247
     - +0.411 / +0.212
   * - hold, group / top
     - +0.074 / +0.041
     - +0.076 / +0.051
   * - flat setup at 6.45 / 5.88 ns (Z5)
     - +0.483 / +0.048
     - +0.461 / +0.058
   * - flat hold, ``func`` / ``shift`` (Z5)
     - +0.032 / +0.005
     - +0.040 / +0.006
   * - group view's minimum period
     - 5.832 ns
     - 5.822 ns
   * - power at 155 MHz, top / group
     - 355.95 / 86.90 mW
     - 356.45 / 86.91 mW
   * - power at 170 MHz, top / group
     - 389.78 / 95.16 mW
     - 390.32 / 95.17 mW
   * - IR drop, group / top (155 MHz)
     - 0.19% / 0.06%
     - 0.24% / 0.06%
   * - group global route, edges over capacity
     - 6
     - 16
   * - largest sink-to-leaf distance (group)
     - 402 um (run 75's first tree; 330 um moved by the ECO round in 1.4)
     - 149.8 um
   * - spare modules, group / top
     - none
     - 48 / 51
   * - farthest cell from a module, group / top
     - none
     - 146.5 / 177.0 um

Z3, the router's and sign-off's worst setup slack on the same layout at
5.88 ns: the group's ECO round ends at +0.047 ns by the router's
extraction, where sign-off reads +0.071 ns (release 1.4: +0.046 and
+0.094 ns); before the round the router read -0.017 ns on the finish
layout. The top's ECO round ends at +0.060 ns by the router, and sign-off
reads +0.212 ns on the same layout. The router stays the slower of the two,
by 0.024 ns in the group and 0.152 ns in the top.

Power rose by 0.5 mW at the top, nearly all of it in the top's own logic
(8.33 to 8.80 mW), whose layout the modules changed; each group's rose by
0.01 mW. The breakdown of the top's rise was not analysed. Both stay under
the goals of 88.4 mW a group and 362 mW in all.

Run 79: the release bars, views and CI
--------------------------------------

``signoff run --release`` on the layouts and records of run 78, in the same
worktree and each into its own out folder (``build/signoff_release``), gave
SIGNOFF PASS for ``itc_group`` (30 checks), ``itc_group_170`` (29),
``itc_top`` (31) and ``itc_top_170`` (31), the record check among
them. At a release only the design's own bench counts for mutants: the
group's top bench alone caught 26 of 30 at both grades (sign-off: "86.7% by
the design's own bench alone, which is what binds at a release"), where
release 1.4 caught 25 at 6.45 ns. ``make views`` built every view of both
levels with the spare tables in 7 min 47 s, beside the sign-off runs; every timing
view agrees with its netlist on sign-off's extraction within 0.013 ns on
every arc compared (``build/views/accuracy``), the worst being the top's
register-port and input setup arcs. CI (``make ci`` through ``.ci/run``, empty HOME) passed in a clean
clone of commit ``e5cd836`` in 25 min 32 s, beside the release runs. A first
clean clone, of commit ``011801a``, failed CI's routing check on the top's
route-stage slack (below).

What failed or went unchecked
-----------------------------

* The three trial layouts above, each with the check lines that stopped it.
* The group's global-route overflow went from 6 edges to 16. The hot spots
  are the known one beside the history's north-east corner and a second at
  the accumulator's south-east corner, where a grid module takes 79 um of
  the row below the corner's keep-out. No attempt was made to move it,
  since detailed routing is clean; it stays in ``tb/pending``.
* The top's route stage now ends at -0.472 ns of setup at 5.88 ns (46
  endpoints, worst the share path into ``u_group2/scan_in[2]``), where
  release 1.4's ended at +0.096 ns. It came with the port nets left free
  through detailed routing for the antenna fix, and was not traced further.
  The ECO round closes it (+0.060 ns by the router, +0.212 ns at sign-off).
  CI's routing check failed on it in a first clean clone, and the row
  ``itc_top_flow_slack`` in ``tb/pending`` now lists it.
* The spare count rule holds each level to the count that this flow places
  (48 and 51), so a change of the rows or macros needs the rule's count
  changed with it.
* The plan's module was counted as 20 cells; its own list, the kit's LEF and
  its 298 um2 give 19, which is what each level places.
* The top's spare picture was not made in these runs. It was drawn after
  the release, and is above.
