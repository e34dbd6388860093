Runs 56 to 69: release 1.3, power recovery at the sustained workload
====================================================================

Release 1.2 draws 402.4 mW at the workload, each group 98.5 mW by its own run
and the top's own logic and macros 8.3 mW. Release 1.3 must come to at most
362 mW, 10% less, and drop into release 1.2's place. We first rebuilt both
levels with ECO 1 in the RTL, split their power by class and by unit, chose
the levers that the split shows, measured each alone on a routed group, and
then laid out both levels with the levers that paid. Power is sign-off's, at
the typical corner, on the bench's workload run.

Baseline
--------

Run 56 is ``make signoff`` at commit ``8e883e5``: ECO 1 applied to the RTL, the
ECO 1 stage gone, the bench of the lock. The group is release 1.2's to the
bit (the same DEF as run 48) and gave SIGNOFF PASS with 98.53 mW. The top was
laid out again on the new RTL and passed every check but ``record``, whose
wire length came out 2.2% under the figure that run 49 recorded. It draws
402.44 mW, of which 394.12 mW are the four groups.

Sign-off's own figures, in mW:

.. list-table::
   :header-rows: 1

   * - figure
     - group
     - top, own cells
   * - ``power_mw``
     - 98.53
     - 8.32 (402.44 with the groups)
   * - ``clock_power_mw``
     - 13.68
     - 3.08
   * - ``sequential_power_mw``
     - 49.43
     - 3.46
   * - ``combinational_power_mw``
     - 11.04
     - 1.77
   * - ``macro_power_mw``
     - 24.38
     - 0.01 (the context macros; 394.12 with the groups)
   * - ``leakage_power_mw``
     - 0.011
     - 0.005

The group by unit and cell class, from sign-off's ``power/instances.tsv``
and the final netlist (``scripts/power_breakdown.py``, mW). A cell that the
flow named goes to the unit of the flops it drives, and the clock tree's
upper levels, which feed several units, to *shared*. *Unassigned* holds the
port buffers and their hold cells.

.. list-table::
   :header-rows: 1

   * - unit
     - clock buffers and gates
     - flops
     - hold cells
     - logic
     - macros
     - total
   * - sample delay
     - 0.20
     - 2.30
     - 0.00
     - 0.23
     - 22.70
     - 25.43
   * - canceller
     - 1.85
     - 15.73
     - 0.00
     - 3.47
     - 0.00
     - 21.05
   * - history and windows
     - 3.44
     - 15.19
     - 0.00
     - 0.95
     - 1.14
     - 20.73
   * - correlator and partial sums
     - 2.45
     - 11.72
     - 0.01
     - 3.72
     - 0.00
     - 17.91
   * - shared
     - 4.89
     - 0.00
     - 0.00
     - 0.95
     - 0.00
     - 5.84
   * - accumulators
     - 0.45
     - 1.99
     - 0.00
     - 0.13
     - 0.54
     - 3.11
   * - north port flops
     - 0.05
     - 1.93
     - 0.23
     - 0.05
     - 0.00
     - 2.26
   * - unassigned
     - 0.00
     - 0.00
     - 0.13
     - 0.94
     - 0.00
     - 1.07
   * - coefficients
     - 0.33
     - 0.41
     - 0.00
     - 0.01
     - 0.00
     - 0.75
   * - BIST collar
     - 0.00
     - 0.17
     - 0.00
     - 0.21
     - 0.00
     - 0.38
   * - all
     - 13.68
     - 49.43
     - 0.37
     - 10.67
     - 24.38
     - 98.53

Half the group's power is in its 7,244 flops. A scan flop with reset takes
4.4 uW at 155 MHz with its data still (OpenSTA on the typical Liberty), and
the leaf of the free-running tree that clocks eight of them 13.4 uW more.
Flops that the clock reaches in every cycle therefore cost about 6 uW each
whether their data move or not. The sample delay's three macros (22.7 mW)
are read and written in every cycle of the workload by their function, and
the accumulator and history macros draw 1.7 mW in all. The top's own logic
is 2% of its figure: its flops are mostly in the lanes (2.6 mW), and its
upper clock tree takes 1.5 mW.

The levers
----------

We ranked the flops by register from the per-instance power and the
workload's activity (each flop's clock and data toggle rates in sign-off's
``activity/activity.tcl``):

* The canceller's stage 1 held the middle of each track's carry-save tree,
  five 18-bit vectors and two correction bits, and stage 2 its 18-bit sum
  and carry: 1,024 flops at 11 uW, 11.2 mW. The tree's inputs are 20 bits a
  track (sample, window bits, fill flags) and its saturated output 10. Moving
  stage 1 to the inputs and finishing the tree, the add and the saturation in
  stage 2 leaves 240 flops, with the coefficient sets one cycle later to keep
  each symbol on its set. Expected: 11.2 mW less 2.5 mW for the new flops,
  and about 1.3 mW of leaf clock for the 784 flops gone, so 10.0 mW.
* 379 flops load rarely but are clocked in every cycle through a hold mux:
  the accumulator's read-data, base, held and readout registers, the
  correlator's taps in use and the history's skews in use. Their table
  power is 2.1 mW, and about 47 leaf clusters move behind gates. Expected:
  2.6 mW.
* The free-running tree's leaves are ``buf_4`` cells, 351 of them at
  4.7 mW. An inverter drives the same load with one stage instead of two.
  Expected: about 1 mW of the leaves' internal power.
* Cells sized for slack that they do not need: the flow's power recovery
  after its setup repair. Expected: a few tenths of a mW of the logic's
  10.7 mW.

The workload keeps ``eq_valid`` high, so gating on the valid saves nothing,
and the sample delay's accesses are its function. The accumulator macro's
enable already covers only its rotation and readout cycles (1,024 of every
4,096), and its Liberty gives an enabled cycle without a read or write no
energy, so the macro enables offered nothing more.

Each lever alone
----------------

Each lever was laid out alone on the baseline and measured on the routed
group with sign-off's power, ir and slack checks.

.. list-table::
   :header-rows: 1

   * - run
     - lever
     - power
     - saving, expected
     - clock
     - flops
     - logic
     - setup
     - hold
   * - 56
     - none (baseline)
     - 98.53
     -
     - 13.68
     - 49.43
     - 11.04
     - +0.104
     - +0.059
   * - 57
     - canceller pipeline (RTL)
     - 89.22
     - 9.31, 10.0
     - 12.12
     - 41.26
     - 11.46
     - -0.063
     - +0.063
   * - 58
     - clock gates on rarely loaded registers (RTL)
     - 96.74
     - 1.79, 2.6
     - 13.20
     - 47.81
     - 11.34
     - +0.105
     - +0.064
   * - 59
     - inverters at the tree's leaves (flow)
     - 98.62
     - -0.09, 1.0
     - 13.36
     - 49.66
     - 11.23
     - +0.085
     - +0.040
   * - 60
     - power recovery after setup repair (flow)
     - 98.56
     - -0.04, 0.3
     - 13.68
     - 49.50
     - 11.01
     - +0.078
     - +0.035

The two RTL levers paid about as expected; both fell short by the leaf
clock, since the tree builder kept more leaves than a count of eight sinks
each gives. Run 57's one miss is a read-data path of a sample delay macro
(0.063 ns), whose flop the new placement put four inverters away; the
combined layout met it. The two flow levers saved nothing: the inverter
leaves took 0.32 mW off the tree and gave 0.23 mW to the flops, whose clock
edges came slower, and the power recovery resized almost nothing once the
setup repair had aimed 0.12 ns beyond the cycle. Neither is in release 1.3.

Release 1.3
-----------

Both RTL levers went into one layout (run 61: 87.05 mW, every check but
``record`` passing). The top on it (run 62) missed twice, and the group's
flow changed to close the timing view's minimum period (runs 63 and 64).
Run 64 is the group of release 1.3, signed off again with ``--record`` as
run 66, which fills ``runs/signoff.csv``. The top needed three more rounds
of its flow (runs 65, 67 and 68, below); run 68 is the top of release 1.3,
signed off with ``--record``, and our own checks pass on it.

.. list-table::
   :header-rows: 1

   * - figure
     - group, release 1.2 (run 56)
     - group, release 1.3 (run 64)
     - top, release 1.2 (run 56)
     - top, release 1.3 (run 68)
   * - ``power_mw``
     - 98.53
     - 87.14
     - 402.44
     - 356.73
   * - clock
     - 13.68
     - 11.47
     - 3.08
     - 2.98
   * - sequential
     - 49.43
     - 39.67
     - 3.46
     - 3.45
   * - combinational
     - 11.04
     - 11.62
     - 1.77
     - 1.74
   * - macros (the top: with the groups)
     - 24.38
     - 24.37
     - 394.12
     - 348.56
   * - leakage
     - 0.011
     - 0.010
     - 0.005
     - 0.005
   * - setup slack, slow corner
     - +0.104
     - +0.044
     - +0.149
     - +0.135
   * - hold slack, fast corner
     - +0.059
     - +0.063
     - +0.046
     - +0.043
   * - cells (final netlist, without fill), flops
     - 38,684, 7,244
     - 36,067, 6,495
     - 17,820, 3,285
     - 18,030, 3,285
   * - clock buffers and gates, hold cells
     - 1,586, 296
     - 1,512, 279
     - 716, 1,022
     - 727, 1,058
   * - cell area (um2)
     - 808,332
     - 734,890
     - 377,934
     - 380,888
   * - wire length (mm)
     - 2.403
     - 2.504
     - 2.227
     - 2.183
   * - static IR drop
     - 0.14%
     - 0.21%
     - 0.064%
     - 0.056%

The group saves 11.39 mW (11.6%): 9.76 mW of flops, 2.21 mW of clock tree,
less 0.58 mW of logic, which now does the canceller's whole tree in one
stage and drives longer wires. By unit, the canceller fell from 21.05 to
12.22 mW and the accumulators from 3.11 to 1.66 mW, and the shared upper
clock tree from 5.84 to 4.63 mW. The sample delay lost 0.33 mW, since its
read-data flops now drive only the canceller's input registers. The other
units moved by less than 0.2 mW, except the BIST collar's logic
(+0.48 mW), to which the attribution now sends some of the macros' data
buffers. The top comes to 356.73 mW,
11.4% under release 1.2, with the goal of 362 mW met by 5.3 mW, and its own
cells draw 8.17 mW against 8.32. The setup slack of the group is thinner
(+0.044 ns), since its sample delay macros are clocked earlier to close the
view's period.

Our own checks on runs 66 and 68:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - all 32 chains pass; group chains 927 and 928 flops (0.11%), the top's
       821 and 822
   * - four-state
     - pass at both levels
   * - flat timing
     - setup +0.007 ns (``func``, ``mbist``), hold +0.038 ns (``func``),
       +0.018 ns (``shift``)
   * - port delays, worst with the clock against the share
     - ``eq_*`` 0.535 of 0.645 ns, ``det_decision`` 0.466 of 0.645,
       ``det_sample`` 0.418 of 0.645, ``scan_in`` 1.741 of 1.806,
       ``scan_out`` 1.765 of 1.935
   * - floorplan, pin order
     - pass at both levels
   * - abstract against release 1.2
     - 428 pins, 480 shapes, 6 obstructions as in release 1.2
   * - activity checks
     - every run but ``windows`` passes; the three enables held at 1 fail
   * - comparison with release 1.2's group
     - seeds 1 to 3 equal in every cycle; the early swap fails


The release run
~~~~~~~~~~~~~~~

Run 69 is the release, at commit ``c02243f`` (tag ``v1.3``). From a clean
checkout with an empty build folder, ``make signoff`` took 33 minutes and
gave SIGNOFF PASS for ``itc_group`` (30 checks) and ``itc_top`` (31), the
lock, the record against runs 66 and 68 and the power goals among them. The
routed DEFs came out identical to those of runs 66 and 68. Our own checks
passed in the same run, with the figures of runs 66 and 68. ``signoff run
--release`` then gave SIGNOFF PASS at both levels (group 30 checks, top 31;
on the top bench alone the group's mutants came to 26 of 30 and 14 of 20,
the top's to 29 of 30 and 18 of 20). ``make views`` built every hand-off
view of both levels in 3 min 35 s; each timing view agrees with its netlist
on sign-off's extraction within 0.002 ns (group) and 0.005 ns (top), apart
from the top's register-port setup arcs (up to 0.013 ns tight) and two arcs
that neither has. CI (``make ci`` through ``.ci/run``, empty HOME) passed in
a clean clone of the tag in 14 min 51 s.

What failed on the way
----------------------

* Sign-off's design check takes a ``bind`` in a bench file for reaching
  inside the design (``bench/inside``), so the activity checks of
  ``tb/itc_activity_checks.sv`` cannot stand in ``designs/itc_top.json``.
  They run as our own check (``make activity``, in the simulator, on every
  run of the bench but ``windows``, X3), fail on three enables held at 1
  (``make activity-test``), and do not count in sign-off's mutants. The row
  ``activity_checks`` of ``tb/pending`` says so.
* The first top on the new group (run 62) missed twice. Its register port's
  status read in ``mbist`` missed setup by 1.01 ns: the flow timed only
  ``func`` and ``shift``, and release 1.2's top had met this path by
  chance. And the group's view gave a minimum period of 6.525 ns, since
  the router reads the accumulator's write data 0.19 ns slower on
  sign-off's extraction than sign-off does. The flow now also repairs in
  ``mbist`` at the top, with ``scan_en`` held at 0 there.
* The group's view period took four layouts (run 63). A setup margin of
  0.22 ns in the route stage alone made the repair stop on ``scan_en``'s
  setup, which sign-off never times at the functional clock (view period
  6.623 ns). The accumulator macro's smaller clock lead on its own moved the
  worst path to a correlator partial sum (6.576 ns). With ``scan_en``'s
  setup left out of the repair as well, the sample delay's read data became
  the worst (6.472 ns), and a clock lead of 0.5 ns for those macros closed
  it at 6.443 ns.
* The top of run 65 passed sign-off but not our port delay check: ``eq_*``,
  ``det_decision`` and ``scan_in`` came 0.06 to 0.19 ns over their shares,
  with delay cells on 293 of the 352 ``eq_*`` paths (87.8 ns in all, 2.7 ns
  in run 56). The repair round had read sign-off's extraction for the
  ``func`` and ``shift`` scenes but not for the new ``mbist`` ones, which it
  timed without wires, and it padded 444 paths for hold that was met. With
  the extraction read for every scene, the round added 29 hold cells
  (run 67).
* The top of run 67 passed sign-off and missed two of our checks: flat
  timing in ``shift`` (hold -0.043 ns from ``reg_wdata`` into the register
  port, which flat timing counts from a register among all, reached earlier
  by the scan clock than the top's own), and the port delay check on
  ``scan_in`` (1.857 ns with the clock against 1.806). The scan input's port
  buffer stood 2.16 mm from its pin, and the wire ahead of it, which no
  repair may touch, took 1.2 ns. The repair round now pads the register
  port's inputs for 0.08 ns more hold in ``shift``, and the scan inputs aim
  0.15 ns under their share, which fixed flat timing but not ``scan_in``.
  Moving the scan port buffers to their pins after global placement fixed
  ``scan_in`` but moved the whole top, and the repair round then padded 179
  ``eq_*`` inputs for hold in ``shift`` (0.07 ns over their share); leaving
  the MBIST mode out of hold repair did not help, and both changes were
  taken back. The route stage now gives each scan input whose buffer lies
  more than 300 um from its pin a new buffer beside the pin (31 of 32),
  which leaves placement and the clock tree as they were (run 68).
* Our routing check of the group (``make check-route-itc_group``, in CI)
  reads the route stage's own slack, which is -0.068 ns on the sample
  delay's read-data paths, on global-route estimates. Sign-off's extraction
  gives +0.044 ns. The row ``itc_group_flow_slack`` of ``tb/pending`` lists
  it, and the first CI run of release 1.3 stopped on it. The top's routing
  check reads two scan outputs 0.77 ns over their port-share limits on the
  route stage's estimates, which the repair round meets on sign-off's
  extraction (``itc_top_flow_slack``).
* The top's margins are thin: flat setup in ``func`` is +0.007 ns, and the
  group's view period is 6.443 ns against 6.45. Both hold, but a change of
  either layout must close them again.
