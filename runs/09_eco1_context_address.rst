Runs 51 to 55: ECO 1, the context address across a core reset
===============================================================

Release 1.1 ships with finding C5 of the design review. A ``CTX_DATA``
write that a core reset catches before its acknowledge is performed again
after the reset, because the register port still holds its request, but
``CTX_ADDR`` has reset to zero by then and the data go to word 0 of lane 0.
ECO 1 fixes this on the signed-off top, with the RTL frozen. The RTL and
bench changes are patches in ``eco/``, which make applies to a copy under
``build/itc_top_eco1``. The released top's database is rebuilt from the
frozen files, and the ECO is a stage on it. The group does not change.
Slacks are in ns, at the slow corner for setup and at the fast corner for
hold, on sign-off's extraction unless a line says otherwise.

The patch
---------

We keep the access as it is, performed again after the reset, and make its
second performance find the same word. ``CTX_ADDR`` loses its reset, so the
one outcome is that a write lands in the word that ``CTX_ADDR`` named when
it was issued. Dropping the access instead would not give one outcome,
since the lane may already have stored the write when the reset comes.

The first patch changed ``CTX_ADDR`` alone (run 51). The patched bench then
found that a read caught between the core's read and the register port
taking its data returns zero, because the reset clears the core's read data
while the done flag is still crossing (run 52, finding C6). The read data
lost their reset as well. Every line of ``eco/itc_top_eco1_rtl.patch``, all
in ``itc_register_file.sv``:

.. list-table::
   :header-rows: 1

   * - line
     - reason
   * - ``read_data <= '0`` removed from the reset branch
     - a core reset between a read and the port taking its data must leave
       them (C6)
   * - the two loads of ``read_data`` removed from the access sequence
     - a flop without reset cannot stay in a block with an asynchronous
       reset
   * - new block *READ DATA*: the same two loads on the same conditions,
       without reset
     - keeps the function; only the reset goes
   * - ``context_select <= '0`` removed from the staging registers' reset
     - ``CTX_ADDR`` must survive the core reset that catches an access (C5)
   * - the load of ``context_select`` removed from the staging block
     - as for the read data
   * - new block *CONTEXT ADDRESS*: the same load on the staging clock,
       without reset
     - keeps the function; only the reset goes

In the netlist this is 42 flops (10 of ``CTX_ADDR``, 32 of the read data)
whose reset pin leaves the core reset tree for a tie. Their data cones keep
their function. The interface notes state the outcome, ``CTX_ADDR`` across
both resets (kept, unknown after power-up until written) and an access in
the first cycle after a core reset. The integration notes give how the two
releases differ.

The bench
---------

``eco/itc_top_eco1_tb.patch`` changes the model and the ``resets`` run.
The model keeps ``CTX_ADDR`` across resets and has no value for it before
its first write, since gate simulation starts every flop at a random value.
The run drops release 1.1's three allowed outcomes. It lets ``rst_n`` fall
at every core cycle from the request to two cycles past the acknowledge, at
0.1 ns after an edge, mid-cycle and 0.1 ns before the next edge, in
``CTX_DATA`` writes (51 trials), ``CTX_DATA`` reads (54) and ``CTX_ADDR``
reads (42). Each trial checks the written word or the read value, word 0 of
lane 0, the neighbours and a single rise of ``reg_ack``. The whole context
store (1,024 words) is read through the register port and compared with the
model twice. Each of the three accesses is also raised in the first core
cycle after a core reset ends. The run takes 11 s in Verilator, against
4.8 s before.

.. list-table::
   :header-rows: 1

   * - ``resets`` of the patched bench
     - frozen RTL
     - only ``CTX_ADDR`` patched
     - ECO 1 RTL
   * - ``CTX_DATA`` writes wrong
     - 32 of 51, each into word 0 of lane 0
     - 0
     - 0
   * - ``CTX_DATA`` reads wrong
     - 45 of 54
     - 20 (zero)
     - 0
   * - ``CTX_ADDR`` reads wrong
     - 36 of 42
     - 19 (zero)
     - 0
   * - accesses raised as a core reset ends, wrong
     - 12 of 12
     - 0
     - 0
   * - result
     - BENCH FAIL, 142 errors
     - BENCH FAIL, 39 errors
     - PASS

``make eco1-bench-frozen`` repeats the first column in the team's simulator
on every build and passes only when the run fails there on a write that
changed word 0 of lane 0::

    eco1-bench-frozen: the resets run on release 1.1: BENCH FAIL 142 errors
    ERROR at 189515000: core reset 0 cycles and 0.10 ns into a CTX_DATA write of context 0/a2: context 0/00 changed to 0x00c7c03f from 0x00085f24

In 22 trials ``reg_ack`` rose while ``rst_n`` was still low, for accesses
that the core had finished before the reset. The interface notes now say
so. The bench cannot tell from the ports whether the lane stored a write
before or after the reset, so the sweep must have resets on both sides of
the acknowledge, which it checks.

The ECO stage
-------------

``make eco1`` rebuilds release 1.1's top from the frozen files (its DEF
came out identical to run 49's), synthesizes the patched copy, and runs
``flow/itc_top_eco1/eco1.tcl`` on the released routed database:

#. Synthesis restructures every cone when a little RTL changes (10,991
   cells against 11,010, few gates in common by name), so the changed
   registers are found by function. ``scripts/eco_cones.py`` simulates each
   input of every register, block and output port in both syntheses on 256
   random patterns back to registers, blocks and ports, with registers
   paired by name, and copies the new synthesis's cone wherever the two
   differ. It also holds the released netlist to the old synthesis on every
   input but scan (12,003 inputs, none differ), and fails when it does not,
   which ``make eco1-edits-test`` shows. Result: 42 inputs changed, all
   reset pins that became ties; no gate cone to copy.
#. Each changed pin leaves its net and gets a tie cell of its own, as the
   flow's tie repair leaves them. A net with no load left is swept with its
   driver; the reset nets all kept other loads, so nothing was swept.
#. Each new cell takes the nearest run of filler beside the flop that it
   serves (1.9 to 13.8 um away), with every start cell locked through
   legalization. The 84 fill cells under the ties are gone.
#. The 24 reset nets that lost a pin lose their wires, and with the 42 tie
   nets they are routed incrementally, global and detailed: 0 violations,
   0 antenna violations, so no repair round. Fill and supplies are
   connected again.
#. No timing round: sign-off's slack is that of release 1.1 (below), so
   none is needed.

The stage takes about a minute at four threads. The scan chains are
unchanged: the 42 flops were scan flops in the top's chains and stay there
(821 and 822 flops a chain, against the group's 1,034 and 1,035).
The picture of release 1.2 (``doc/images/itc_top_eco1_area.png`` at tag v1.2) shows the changed area of the register
file: ties in red beside the changed flops in blue, and the rerouted nets by
layer. The worst setup path is the one of release 1.1, which the ECO does
not touch.

The targets
-----------

``signoff/itc_top_eco1.toml`` includes the top's locked limits and adds the
``[frozen]`` table on release 1.1's routed top and the ECO's own goals,
derived from the patch before the stage ran:

* ``cells_added`` at most 42: one tie cell for each of the 42 reset pins.
* ``cells_removed``, ``cells_moved`` and ``cells_resized`` 0: no gate changes
  function, and every start cell is locked.
* ``nets_rerouted`` at most 168: each of the 42 pins leaves its reset net
  and each tie net is new, at most 84 nets that must be routed, and the
  router may move one neighbour of each aside.

The ``[frozen]`` table keeps ports, pins, pin order, outline, placement,
clock tree, logic and netlist, with the 42 flops and the tie cells under
``except``. The first try kept placement and clock tree alone and listed the
ties: sign-off counts no added cell as a change there and failed the unused
``except`` name. Logic and netlist show the changes and hold the rest of the
netlist to release 1.1.

Results
-------

Run 54 is the whole sign-off of the ECO'd top with ``--record``, after the
group's run 53 on the same group GDS. It gave SIGNOFF PASS with 31 checks,
the ``[frozen]`` check and every goal among them, and sign-off's gate
simulation ran the patched bench on the ECO'd netlist (``gatesim``, 24
items). Our own checks pass on it: scan shift through all 32 chains, the
four-state run on the patched RTL, flat timing in ``func``, ``mbist`` and
``shift``, the floorplan checks on the ECO'd DEF, and the port delays
against the hand-off budgets. The equivalence checker proves the ECO'd netlist equal to the
patched RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 49)
     - ECO 1 (run 54)
   * - cells placed, cell area
     - 19,790, 381,008 um2
     - 19,832, 381,312 um2
   * - cells added, removed, swapped, resized, moved
     - 
     - 42 ties, 0, 0 (42 flops keep their cells), 0, 0
   * - nets rerouted (sign-off), routed anew by the stage
     - 
     - 82 of at most 168, 66
   * - wire length
     - 2,276,470 um
     - 2,276,730 um
   * - setup, hold (sign-off)
     - +0.0848, +0.0371
     - +0.0847, +0.0371
   * - flat timing: setup, hold ``func``, hold ``shift``
     - +0.060, +0.031, +0.014
     - +0.060, +0.031, +0.014
   * - port delays, worst with the clock residual (``eq_*``,
       ``det_decision``, ``det_sample``, ``scan_in``, ``scan_out``)
     - 0.517, 0.331, 0.523, 1.650, 1.778
     - 0.517, 0.331, 0.523, 1.650, 1.778
   * - power at the workload, IR drop
     - 402.39 mW, 0.064%
     - 402.39 mW, 0.064%
   * - coverage (lines, branches), mutants (all, control)
     - 99.5%, 98.7%; 29 of 30, 18 of 20
     - 99.5%, 98.7%; 29 of 30, 18 of 20

The worst setup path is still the lane 1 context macro's read into
``u_lane1.context_data[1]`` and the worst hold path the lane 2 context
macro's write data, as in release 1.1. The read data flops start paths to
``reg_rdata`` across the register-port crossing, bounded by the crossing's
maximum delay as before. The 42 tie nets run on Metal1 to Metal3, the
longest 31.6 um of wire.

The strict antenna run (``make antenna-strict`` on the ECO'd top's GDS,
24 minutes at four threads) found no gate over a ratio limit::

    rule          limit  gates  may stand   over    worst
    Ant.b metal     200      0          0      0        -
    Ant.d via        20      0          0      0        -
    ANTENNA PASS: no gate more than 10% over a ratio limit, no marker of another rule

Release 1.2 (run 55)
--------------------

From a clean checkout of ``v1.2`` with an empty build folder, ``make
signoff`` rebuilt the group, release 1.1's top with its ECO round, and ECO
1, then ran the sign-off command on the three configurations and our own
checks on both tops, in 36 minutes. The DEFs of the group and of release
1.1's top came out identical to runs 48 and 49 (SHA-256 ``6ab6fbd1...`` and
``2f0bed17...``), and the ECO'd top's to run 54's. ``signoff run
--release`` followed on each configuration. CI (``make ci`` through
``.ci/run``, empty HOME) passed in a clean clone of ``v1.2`` in 14 min
7 s, the ECO stage through detailed routing included, and its ECO'd DEF
was the same again.

.. list-table::
   :header-rows: 1

   * - run
     - ``itc_group``
     - ``itc_top``
     - ``itc_top_eco1``
   * - ``make signoff``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 32 checks
   * - ``--release``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 32 checks
   * - our own checks
     - pass
     - pass
     - pass, and ``eco1-bench-frozen`` fails the frozen RTL as it must

``make views`` then built the hand-off views of the group and the ECO'd top
in the same checkout in 3 minutes, and ``make handoff-itc_top`` those of
release 1.1's top in 1.5 minutes. The ECO'd top's timing views read
against its netlist as release 1.1's did: the register-port setup arcs up
to 0.013 ns tight and the equalizer input arcs up to 0.009 ns at the slow
corner, with the same two arcs that neither view nor netlist has. The tag
``v1.2`` stands on commit 5c8145d.

What failed on the way
----------------------

* The first patch left reads caught by a core reset returning zero (C6), as
  above.
* Run 51's sign-off failed ``drc``, ``lvs`` and ``levels`` on the group: the
  new checkout's dates made make write the group's GDS again (same shapes,
  new date stamps), and the group's sign-off run in the build folder had
  judged the older file, so the top's run checked inside the group and
  flagged the kit's memory cells. The group was signed off again on the new
  file (run 53); a clean build makes both in order.
* ``make views`` on the first ``v1.2`` stopped at the ECO'd top's view
  accuracy: the script knew no port groups for ``itc_top_eco1`` and named
  the view's cell after the level, not the design. It now reads the cell's
  name from the view. The tag moved to the fixed commit, and the release
  runs were made again on it from a clean checkout.
* The floorplan check stopped on the routed DEF: the router has no
  ``odb::getWireShapes``. It now walks wires with ``odb::dbWireShapeItr``,
  and its failing case gained a wire on TopMetal1, which it rejects.
