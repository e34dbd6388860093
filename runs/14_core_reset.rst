Runs 83 to 93: release 1.7, the core reset taken through the clock
====================================================================

Release 1.6's core reset was asserted asynchronously at every flop that it
clears. Read against the macros' rule and the interface, that gave two faults
(design review, Q1 and Q2). A core reset during MBIST cleared the ``BIST_EN``
and mode flops with the command flops, so every macro saw ``BIST_EN`` change
in the cycle after a March access. A core reset close to a clock edge could
tear the context memories' pin flops, which have no reset, because their
sources were cleared on paths of different delay. Both are mended in the RTL:
the core reset is now taken through the clock, and the MBIST controller
leaves MBIST in the lead before it asserts. ECO 2's changes (K2, K3) are in
the RTL as well. The top is laid out anew; the group's RTL and layout are
release 1.5's.

Slacks are sign-off's in ns, setup at the slow corner and hold at the fast
corner, unless a row names the router.

The faults on release 1.6
-------------------------

Both cases were written from the rule and run on release 1.6's RTL first,
which ``tests/cases/release16_core_reset.patch`` rebuilds from the present
RTL (``make reset-cases`` runs them on both).

* Q1, ``+mbist_reset_seed=11`` in the ``mbist`` run: after the run's own
  test, six trials each write ``MBIST_CTRL.START`` and drop ``rst_n`` between
  two core edges at a random moment 19 to 2,555 cycles after the
  acknowledge, for 1 to 8 cycles, then run a whole MBIST. On release 1.6
  every trial stops in the macro models (36 errors a trial)::

      ERROR: tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.v:213: SRAM itc_tb.dut.u_lane0.u_context.u_macro: port A access next to a change of A_BIST_EN

* Q2, ``tests/lane_context_reset_tb.sv``: one lane and its context memory
  behind the core reset path of either release. Each of the 42 next-state
  bits into the memory pin flops gets its own delay, from 0.2 ns to 0.8 of the
  period, and a model of the macro takes the writes that such pin flops
  would capture. ``rst_n`` is swept in 0.05 ns steps over two periods around
  a step block's write-back (258 trials). Release 1.6 tears 47::

      LANE_RESET torn write at rst_n -2.325 ns from the write-back edge: word 0x51 (direction 0 pair 5 lag 1) written 0x00490242, before 0x003eadef, complete write-back 0x00e94f43 to word 0xd1

The mend
--------

``itc_core_reset_sync`` replaces the core's reset synchronizer. Only its
first flop sees ``rst_n``; two flops without reset synchronize it, and five
more lead the request to the flop that drives the core reset. The core
reset therefore asserts at the eighth core edge after ``rst_n`` falls and is
released at the ninth after it rises, and every flop that it clears changes
just after a clock edge. In the lead the MBIST controller halts: operations
stop at the first edge, ``BIST_EN`` falls two cycles later, and the core
reset, which returns the functional enables, asserts two cycles after that,
as the plan's MBIST entry keeps two cycles around ``BIST_EN``. A flop beside
the core reset flop holds the lanes' context memory enables low at the edge
after the assertion. In test mode both outputs are held off. The groups have
no flops without reset and keep no state across a core reset, so their RTL
is unchanged. ``CTX_ADDR`` and the register file's read data take their
inputs from flops that now change just after an edge.

The bench no longer judges outputs in the nine edges after ``rst_n`` falls,
and counts nine edges of release; every run passed on the present RTL in the
simulator and, through sign-off's bench check, in the one sign-off uses.

Trials of the new top (runs 83 to 86)
-------------------------------------

The top's first layout from the new RTL missed at 5.88 ns on one path.
Its cause was read from the path, and each further run took the fixes that
the previous one justified.

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - router after the ECO round, 5.88 ns
     - sign-off slack, 5.88 / 6.45 ns
     - reading
   * - 83
     - as release 1.5's flow
     - +0.038
     - -0.128 (1 endpoint) / passes
     - ``eq_valid`` into the active registers' gate: the timebase drawn to
       x = 830 um, the gate at 2,389 um, the pin at 2,229 um. The crossing
       entry of the core reset named flops that the raw reset no longer
       reaches, and now names the first stage alone
   * - 83
     - the ECO round with 0.2 ns more uncertainty on the clock gates
     - unchanged
     - not run
     - the repair cannot shorten the detour; taken back
   * - 83
     - the ECO round with ``-area_per_period 20``, from the repair's own note
     - +0.038
     - -0.216 / passes
     - more cells sized, the same path; taken back
   * - 84
     - the regions' members added after the scan swap
     - -2.289
     - not run
     - the regions had held only the cells that are not flops, since the
       scan swap replaces every flop. Held in the west, the register port's
       flops drew the register file after them, and ``cfg_target`` missed
       ``u_group3`` by 2.3 ns
   * - 84
     - the same without the register port's flops
     - -0.775
     - not run
     - hold buffers on ``eq_sample`` into the groups; taken back
   * - 85
     - the timebase's flops alone added to the root region after the swap
     - -0.159
     - -0.235 (6 endpoints) / passes
     - the gate path met; ``scan_in[30]`` into lane 2's chain head and the
       register file's read data short, where the router had them met
   * - 85
     - the ECO round with a 0.25 ns margin and ``-area_per_period 20``
     - -0.144
     - -0.235 / not run
     - the same endpoints; taken back
   * - 86
     - run 85 with a resize stage on sign-off's extraction of the ECO round
     - +0.230
     - passes / passes
     - 16 cells sized up, 7 nets rerouted

On the finish layout of run 85, the router with sign-off's extraction read
the two worst paths at -0.33 ns, as sign-off does; the ECO round's own
report read them met, because its new cells and wires are timed on the
router's estimate. A repair on sign-off's extraction of the ECO round sized
16 cells and met every path (+0.066 ns in that run's own view), so the
resize stage makes that round part of the flow.

Run 87: sign-off of release 1.7
-------------------------------

``make signoff RECORD=1`` at commit ``f381e88``, in a clean worktree with an
empty build folder, gave SIGNOFF PASS for ``itc_group`` (29 checks),
``itc_top`` (30), ``itc_group_170`` (28) and ``itc_top_170`` (30), recorded
in ``runs/signoff.csv``; the layout stages had been made in the same
worktree at ``a278fb0``, whose layout inputs are the same. The top's resize
DEF is identical to the one of the working build. The group's RTL and flow
are release 1.5's; its DEF was not compared with release 1.5's, whose build
is not kept.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6 (run 82)
     - release 1.7 (run 87)
   * - top setup at 6.45 / 5.88 ns
     - +0.388 / +0.185 (ECO'd top)
     - +0.478 / +0.136
   * - top hold
     - +0.051
     - +0.040
   * - group setup at 6.45 / 5.88 ns, hold
     - +0.241 / +0.071, +0.076
     - +0.241 / +0.071, +0.076
   * - power at 155 / 170 MHz, top
     - 356.48 / 390.35 mW
     - 355.97 / 389.80 mW
   * - flat setup at 6.45 / 5.88 ns
     - +0.455 / +0.058
     - +0.423 / +0.058
   * - flat hold, worst mode
     - -0.007 (``shift``)
     - +0.031 (every mode)
   * - top cells synthesized
     - 11,055
     - 11,130
   * - top scan chains
     - 821 to 822
     - 823 to 824
   * - top mutants, all / control
     - 30 of 30 / 18 of 20
     - 29 of 30 / 18 of 20

Our own checks in the same run: scan shift through the 32 chains, four-state
at both levels, flat timing at both grades, the floorplan checks of both
levels with each bad case failing, the group's abstract against release
1.4's, the activity checks on every run, the release comparison with release
1.2's group (three seeds) and the core reset cases all passed. The port
delay check failed at both grades::

    PORTS scan_in      func/mbist share  1.806 ns  worst  1.838 ns with the clock,  1.753 ns delay (scan_in[20] to u_group2/scan_in[6], delay cells 0.000 ns)  OVER
    PORTS FAIL a port group is over its share of the hand-off table at the slow corner

A trial resize round that also held the port shares, on sign-off's
extraction, left that path at 1.842 ns and lost 0.075 ns of sign-off setup on
``scan_in[30]`` into lane 2; it was taken back. The port nets are fixed after
routing, so the share must be won in the route stage. A second trial sized
the 22 weak buffers that the scan_in port buffers drive to ``sg13g2_buf_8``:
scan_in[20] met its share, but scan_in[25] into ``u_group3/scan_in[4]`` then
read 1.852 ns, 1.695 ns of delay and 0.157 ns of the group clock pin's
residual, and it was taken back too. The residual of the east group's clock
pin at the slow corner is the larger part there (design review, G4 and L6).

Runs 88 and 89: the release bars and CI
---------------------------------------

``signoff run --release`` of the four configurations on run 87's layouts and
record, one whole run at a time, each into ``build/signoff_release``, gave
SIGNOFF PASS for ``itc_group`` (30 checks), ``itc_group_170`` (29),
``itc_top`` (31) and ``itc_top_170`` (31), the record check among them. The
group's top bench alone caught 26 of 30 mutants at both grades, and the top's
29 of 30. ``make views`` built every view of both levels in the working build
(whose layouts are run 87's, by the same DEF) in 3 min 44 s, beside the
release runs; every timing view agrees with its netlist on sign-off's
extraction within 0.013 ns on every arc compared (``build/views/accuracy``). CI (``make ci`` through
``.ci/run``, empty HOME) passed in a clean clone of ``f381e88`` in 18 min
17 s. A first clone, of ``a278fb0``, failed: the bench used a process's
``srandom``, which the simulator that sign-off uses does not build, and a
thirteenth bench run, where sign-off allows twelve.

Run 90: the scan wires
----------------------

The port delay check's miss of run 87 was read path by path on sign-off's
extraction. The scan ports stand on the west edge, and their group pins
1.07 to 4.41 mm east of them. The paths differed far more by their cells
than by their length: ``scan_in[26]`` crossed 4.41 mm to
``u_group3/scan_in[5]`` through a ``buf_8`` port buffer and 16x inverters in
1.239 ns, where ``scan_in[9]`` crossed 2.18 mm to ``u_group1/scan_in[2]``
in 1.728 ns through a port buffer sized down to ``buf_2``, driving 0.262 pF,
and two more ``buf_2`` cells, and ``scan_in[20]`` took 1.753 ns behind a
``buf_2``. The router's extraction in the route stage read ``scan_in[20]``
at 1.623 ns, and sign-off's extraction of the finish stage at 1.864 ns, so
the route stage's repair, which holds the share less 0.25 ns, left these
cells weak, and the ECO round on sign-off's extraction sized 62 cells on
other paths (its worst end, ``cfg_target`` into ``u_group3`` at -1.6 ns on
the flow's band constraint, held it) and none of the scan wires.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - port delay check, ``scan_in`` (share 1.806 ns)
     - reading
   * - 90a
     - the ECO round with ``-close_reachable 1``
     - 1.838 ns, as run 87
     - the ECO round only resizes a few cells, and did the same; taken back
   * - 90b
     - the route stage's repair with ``-close_reachable 1``
     - 1.867 ns (``scan_in[16]``, 1.776 ns of delay and 0.090 ns of clock)
     - five ends still missed in the route stage, on the router's
       estimate; taken back
   * - 90c
     - a routing rule of twice the width and spacing on the 267 scan nets
       in the route stage
     - 3.633 ns (``scan_in[15]``)
     - the route stage read the ruled nets slower, and left ``buf_1`` and
       ``inv_1`` cells on them; taken back
   * - 90d
     - the resize stage sizes every buffer and inverter between a scan port
       and its group pin to ``buf_16`` or ``inv_16``, on sign-off's
       extraction of the ECO round, before its repair, and routes their
       wires anew
     - 1.560 ns (``scan_in[24]`` into ``u_group3/scan_in[3]``, 1.394 ns of
       delay and 0.166 ns of clock); ``scan_out`` 1.206 of 1.935 ns
     - kept: 228 cells sized, 217 nets routed anew; sign-off slack +0.474
       / +0.132 ns, hold +0.040 ns; the scan inputs' hold in ``shift`` at
       the fast corner +0.154 ns, without delay cells

The route stage's own repair and the ECO round are unchanged. The resize
stage now sizes the scan wires' cells first (``SCAN WIRES`` in
``flow/itc_top/resize.tcl``), keeps them out of its repair, and then repairs
as before. The group's layout is unchanged.

Mutant 16 read again
--------------------

Run 87's surviving top mutant 16 takes ``test_mode`` as 0 in the gate of the
core reset's hold (``core_reset_hold = synchronized_reset_hold &
~test_mode``), so that the hold also acts in test mode; run 87's record read
it as the hold held at 0. In test mode ``rst_n`` resets the core directly,
while the synchronizer runs on, so with the mutant the lanes' context
enables stay low for about nine edges after ``rst_n`` rises. The
``test_mode`` run now writes a context word, holds a second ``CTX_DATA``
write to the same word through a core reset in test mode, releases
``rst_n`` four port edges into it, and reads the word back: the interface
(*Resets*) has the waiting access performed after the reset ends. The run
passes on the present RTL and fails on the mutant in the simulator
(``read of context 2/47 (0x009): 0x005a0f33, model 0x00a5c3e1``); sign-off's
mutant check of run 91 catches it with that run.

Run 91: sign-off of release 1.7 with the scan wires sized
---------------------------------------------------------

``make signoff RECORD=1`` at commit ``3d4785d`` (the resize stage's scan
wires and the bench's new case), in a clean worktree with an empty build
folder, gave SIGNOFF PASS for ``itc_group`` (29 checks), ``itc_top`` (30),
``itc_group_170`` (28) and ``itc_top_170`` (30), recorded in
``runs/signoff.csv``; the layout stages had been made in the same worktree
at ``9583226``, whose layout inputs are the same. The top's resize DEF is
identical to trial 90d's, and the group's ECO DEF to run 87's. It took
42 min 38 s after the layout.

.. list-table::
   :header-rows: 1

   * - figure
     - run 87
     - run 91
   * - top setup at 6.45 / 5.88 ns
     - +0.478 / +0.136
     - +0.474 / +0.132
   * - top hold
     - +0.040
     - +0.040
   * - group setup at 6.45 / 5.88 ns, hold
     - +0.241 / +0.071, +0.076
     - +0.241 / +0.071, +0.076
   * - power at 155 / 170 MHz, top
     - 355.97 / 389.80 mW
     - 355.97 / 389.80 mW
   * - top cell area
     - 394,766 um2
     - 400,424 um2
   * - flat setup at 6.45 / 5.88 ns, flat hold
     - +0.423 / +0.058, +0.031
     - +0.427 / +0.058, +0.031
   * - port delays, ``scan_in`` / ``scan_out`` (shares 1.806 / 1.935)
     - 1.838 (over) / 1.838
     - 1.560 / 1.206
   * - top mutants, all / control
     - 29 of 30 / 18 of 20
     - 30 of 30 / 18 of 20

Every check of our own passed at both grades in the same run: scan shift
through the 32 chains, four-state at both levels, flat timing, the
floorplan checks of both levels, the port delay check, the group's abstract
against release 1.4's, the activity checks on every run, the release
comparison with release 1.2's group (three seeds) and the core reset cases.
The port delay check gave::

    PORTS scan_in      func/mbist share  1.806 ns  worst  1.560 ns with the clock,  1.394 ns delay (scan_in[24] to u_group3/scan_in[3], delay cells 0.000 ns)  within
    PORTS scan_out     func/mbist share  1.935 ns  worst  1.206 ns with the clock,  1.206 ns delay (scan_out[27] to u_group3/scan_out[6], delay cells 0.000 ns)  within
    PORTS PASS every port group within its share at the slow corner

The bench's twelve runs, built in Verilator by ``make bench`` at
``3d4785d`` and run beside the sign-off, took 33.3 s in all, the ``resets``
run 15.2 s of it.

The strict antenna run (``make antenna-strict`` on run 91's top GDS, 18 min
43 s at four threads) found no gate over a ratio limit::

    rule          limit  gates  may stand   over    worst
    Ant.b metal     200      0          0      0        -
    Ant.d via        20      0          0      0        -
    ANTENNA PASS: no gate more than 10% over a ratio limit, no marker of another rule

Runs 92 and 93: the release bars and CI of release 1.7
------------------------------------------------------

``signoff run --release`` of the four configurations on run 91's layouts and
record, one whole run at a time, each into ``build/signoff_release``, gave
SIGNOFF PASS for ``itc_group`` (30 checks), ``itc_group_170`` (29),
``itc_top`` (31) and ``itc_top_170`` (31), the record check among them. The
group's top bench alone caught 26 of 30 mutants at both grades, and the top's
30 of 30. ``make views`` built every view of both levels in the same build in
5 min 28 s, beside the release runs; every timing view agrees with its
netlist on sign-off's extraction within 0.013 ns on every arc compared
(``build/views/accuracy``). ``make images`` redrew the pictures in
``doc/images`` from run 91's layouts. CI (``make ci`` through ``.ci/run``,
empty HOME) passed in a clean clone of ``e215c8d``, the records of run 91,
in 15 min 39 s, beside the last release run. Release 1.7 is tagged
``v1.7`` on the commit of these records.

What failed or went unchecked
-----------------------------

* Run 87's port delay check on ``scan_in`` (1.838 ns against 1.806 ns) held
  release 1.7 back; from run 91 it passes.
* The core reset's hold term to the lanes has no failing test: the lane's
  unit testbench passes with it tied off. Run 87's mutant 16 is not that
  term held at 0, as its record read it, but the hold acting in test mode,
  and the ``test_mode`` run catches it from run 91 on.
* The lane's unit testbench models the reset's spread as delays on the
  lane's next-state terms within one period, with the memory's pin flops
  and macro modelled in the testbench; it does not take delays from a
  layout.
* The new top's abstract was not compared with release 1.6's.
* The route stage's own repair still leaves the scan wires' cells to the
  resize stage, which sizes them all to the strongest drive; no smaller
  sizing was tried, and the top's cell area grew by 1.4%.
