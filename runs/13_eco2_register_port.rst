Runs 80 to 82: release 1.6, ECO 2 on the register port
========================================================

Release 1.5's RTL, read against the interface, showed three faults of the
register port under its own reset (design review, K1 to K3). K1 is a fault of
the documents, which now give the level behaviour of ``reg_req``. K2 and K3
need a small change of logic at the top, which release 1.6 makes as a
metal-only ECO on release 1.5's routed top with its spare cells. The group
and its views are release 1.5's. The frame is the plan's section *ECO 2: the
register port under its own reset*, and the failing cases are K1 to K3, M1
to M4 and V1 to V5 of the design review.

Slacks are sign-off's in ns, setup at the slow corner and hold at the fast
corner, unless a row names the router. Power is sign-off's, at the typical
corner on the bench's workload run.

The faults on release 1.5
-------------------------

The cases were written and run on release 1.5's RTL before the patch. The
bench cases go into the plusargs of two existing runs, so each configuration
keeps its twelve runs, and reach the patched copy through
``eco/itc_top_eco2_tb.patch``.

* K2, ``+reset_pending_write=150`` in the ``target_change`` run: at 4 taps
  with adaptation on, ``CTX_ADDR`` is set to 0x080 and ``CTX_DATA`` written
  0x111111; in the step block a ``CTX_DATA`` write of 0xABCDEF is raised at
  input index 150 while lane 0 reads out, and ``reg_rst_n`` falls four
  ``reg_clk`` cycles later for three cycles. A second write follows at index
  200 in the same way, so that the three abort cycles meet a write-back at
  both periods. The case checks that neither write is acknowledged, that the
  context word still holds 0x111111, and that the updates of the next two
  blocks are the model's, which a lost readout word or a masked write-back
  (M1) would change. ``make eco2-bench-frozen`` runs it on release 1.5's RTL::

      ERROR at 94915000: CTX_DATA write abandoned by the register-port reset was performed: context 0/80 0x00abcdef, model 0x00111111
      BENCH FAIL 1 errors

  At 5.88 ns the same error comes at 87,895 ns. On scratch copies of the
  patched RTL the case also failed with the abort ORed into the lanes'
  ``mbist_active`` (at block 2's update on ``det_sample``) and with only the
  write-back masked (at block 3's update).

* K3, ``tests/register_port_reset_tb.sv`` (``make eco2-k3``): the register
  port and the register file, with both reset synchronizers, are joined
  through a delay on each of the 45 crossing bits, ``hold_address[4]`` on
  0.3 ns and the rest on 3.0 ns. The master writes 0x1 to ``SKEW[5]``
  (0x015), and the fall of ``reg_rst_n`` is swept over three core periods
  after the request's first core edge in steps of 0.05 ns (387 trials at
  6.45 ns, 354 at 5.88 ns). Each trial must perform that write whole or not
  at all. Release 1.5's RTL::

      PORT_RESET torn access at reg_rst_n 1 core cycles and 3.45 ns after the first core edge past port_request: MBIST_CTRL.START, for the issued write of 0x00000001 to SKEW[5] (0x015)
      PORT_RESET 387 trials: performed whole 67, not performed 265, torn 55
      PORT_RESET FAIL 55 torn accesses

  At 5.88 ns 40 of 354 trials tear. With ``+fast_bit=13`` and ``+fast_bit=5``
  (run by hand) the tears are a write of 0x00 to ``SKEW[5]`` and a write to
  ``SKEW[1]``.

* K1, ``+reset_held_request`` in the ``test_mode`` run: a ``STATUS`` clear
  with ``reg_req`` held high across a three-cycle port reset is acknowledged
  exactly once more and clears the sticky bits again; one dropped during the
  reset is not performed. It passes on release 1.5's RTL and on the patched
  RTL, as M2 expects. On a scratch copy of the port that ignores a request
  held across its reset it fails (``not acknowledged after the reset``).

The patch
---------

``eco/itc_top_eco2_rtl.patch`` makes two changes, which ``make eco2-sources``
applies with the bench patch to a copy of ``rtl/``, ``tb/``, ``tests/`` and
``model/`` under ``build/itc_top_eco2``:

* K2: the register file drives ``context_abort``, high while it waits in its
  ``CONTEXT`` state with the synchronized port reset asserted. Each lane's
  ``access_stop`` is ``mbist_active | context_abort``, and it replaces
  ``mbist_active`` in the pending, issue and issued terms alone. The
  readout's loads and the write-back enable keep ``mbist_active`` (M1).
* K3: the holding flops of ``itc_register_port`` have no reset.

The interface and the integration notes are corrected in place for K1 and
give K2's two outcomes. The frozen RTL, scripts and constraints rebuild
release 1.5's routed top: in runs 80 and 82 its DEF came out identical to
release 1.5's (SHA-256 ``38576a09...``).

The ECO stage
-------------

``make eco2`` applies the connection table ``eco/itc_top_eco2_connections.txt``
to release 1.5's routed top in three sessions of the router and a splice:

#. ``flow/itc_top_eco2/eco2.tcl`` makes the edits. A spare row names a
   role, its cell and the pins or roles it is placed near, and the stage
   takes the nearest free spare of that cell. A pin row moves one pin from
   the net that it must be on now (the stage stops if it is on another) to a
   net or a spare's output. The tie row moves the holding flops' reset pins
   to spare tie-highs. The nets whose pins changed lose their wires, and the
   stage writes the edited DEF and ``reports/eco2_connections.txt``.
#. ``flow/itc_top_eco2/route.tcl`` reads that DEF with the constraints,
   makes the wires of the 1,681 port and clock nets special wires, which the
   router leaves alone, and routes the touched nets on Metal1 to Metal5.
#. ``scripts/splice_def.py`` takes the touched nets' routes, and those of
   any neighbour that the router moved, into the edited DEF.
#. ``flow/itc_top_eco2/finish.tcl`` reads the spliced DEF, checks antennas
   and that every net is routed, and saves the database, DEF and netlist.

The mapping, as the stage applied it:

* abort: ``abort_context``, a nand2 of ``state[1]`` and the inverted
  ``state[0]``, and ``abort_gate``, a nor2 of that and ``alive_sync``. One
  buffer at the register file drives lanes 0 to 2, and lane 3's branch has a
  buffer of its own there and one halfway, 1,700 um in all.
* each lane: ``run`` is a nor2 of the lane's own copy of ``mbist_active`` and
  abort, and ``stop`` is its inverse. ``run`` takes the pending and issue
  terms' ``mbist_active`` pins and ``stop`` the issued flop's. Synthesis
  merged each issue term into the lane's busy term and placed lane 2's
  beside lane 3, so lane 3's issue term and lane 2's each get a ``run`` of
  their own beside them.
* K3: the 42 ``RESET_B`` pins (``hold_write_data[30]`` is gone, M4) go to
  seven tie-highs, six each, so that each drives 8. The set of ties and the
  pairing are those with the least total distance, 8,468 um in all.

In all 22 spare cells are used (15 gates and buffers, 7 tie-highs), 77 pins
move and 54 nets are routed anew, with 0 router violations and 0 antenna
violations (the router added one jumper for one net). The router moved 4
neighbours aside (``_00044_``, ``net15``, ``net470`` and
``u_lane1.low_toward_left[4]``). One reset buffer, ``rebuffer1880``, keeps
no load, since all five of its pins were holding flops, and stays, as no
cell may be removed. The stage takes under a minute at four threads.

.. image:: ../doc/images/itc_top_eco2_area.png
   :width: 900
   :alt: the strip from the register port to lane 3 with the used spares and the rerouted nets

The strip along the top's north edge from the register port (left) to lane 3
(right), drawn from the ECO'd DEF (``make doc/images/itc_top_eco2_area.png``):
used spares in red, cells with a moved pin in blue, and the 54 rerouted nets
by layer (Metal1 blue, Metal2 red, Metal3 green, Metal4 yellow, Metal5
purple).

Trials (run 80)
~~~~~~~~~~~~~~~

Each trial ran the stage and ``signoff run --only
parasitics,slack,frozen,equiv,antenna`` at 5.88 ns, the harder grade.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - setup
     - rerouted
   * - 1
     - spares by the mean place of their pins; abort as nor2, nand2, then a
       nand2 and an inverter in each lane
     - -2.724
     - not kept
   * - 2
     - abort active high with ``alive_sync`` in its last gate, a nor2
       ``run`` a lane; lane 2's issue term (1,660 um from its other terms)
       on lane 3's ``run``
     - -0.142
     - 74
   * - 3
     - lane 3's issue term with a ``run`` of its own
     - +0.060
     - 70
   * - 4, 5
     - both abort buffers at the register file; three buffers on the way
     - -0.464, +0.023
     - 79, 77
   * - 6
     - as 3, every other wire held
     - -0.489
     - 51
   * - 7
     - as 6, with the lower layers' global-route capacity cut and lane 3's
       branch buffered from the register file
     - -0.583
     - 53
   * - 8
     - as 7, only port and clock nets held
     - -0.501
     - 56
   * - 9
     - as 3, only port and clock nets held
     - -0.513
     - 55
   * - 10
     - as 9, the route session reads the constraints
     - -0.033
     - 55
   * - 11
     - as 10, lane 3's branch buffered from the register file
     - -0.045
     - 57
   * - 12
     - as 11, lane 2's issue term with a ``run`` of its own
     - +0.185
     - 58

Trials 1 to 5 routed in the edit session, where the router moved neighbours
aside. In trial 3 one of them was the port net ``eq_sample[28]``, whose
antenna figures then changed in the abstract, so the ECO'd top no longer
dropped into release 1.5's place. Holding every wire (trial 6) routes the
touched nets alone but made their wires about 30% heavier, since they then
take the tracks left between standing wires. Holding only the port and clock
nets kept the abstract and the tree. Trials 7 to 9 still missed: without
constraints the global router chose Metal3 and Metal1 for the abort nets,
where it had chosen Metal5 in the edit session, which has them, and cutting
the lower layers' capacity did not move them. In trial 12, the stage as
released, the worst path is ``alive_sync`` into ``u_lane3.memory_write`` at
+0.185 ns.

The ``[frozen]`` targets
------------------------

``signoff/itc_top_eco2.toml`` and ``signoff/itc_top_eco2_170.toml`` include
the top's locked limits at each grade unchanged. Their ``[frozen]`` table
starts from release 1.5's routed top and keeps ports, pins, pin order,
outline, placement, base layers and the clock tree, and the wires of
TopMetal1, TopMetal2 and their vias. The goals are no cell added, removed,
moved or resized, and at most 108 nets rerouted: the table makes the stage
route 54 nets (the outputs of 15 spare gates, 10 nets that its pins join or
leave, 10 tie nets that the used gates leave, 12 reset nets and 7 tie-high
nets), and the router may move one neighbour of each aside, though not a
port or clock net. Nothing in the ``[frozen]`` check failed, so no
``except`` entry was needed.

Results
-------

Run 82 is ``make signoff RECORD=1`` at commit ``d820473`` in a clean
worktree with an empty build folder. It rebuilt the group and release 1.5's
top (the top's DEF again identical to release 1.5's), applied ECO 2, and
gave SIGNOFF PASS for ``itc_group``, ``itc_top_eco2``, ``itc_group_170`` and
``itc_top_eco2_170``, with the ``[frozen]`` check and every goal passing.
Sign-off's gate simulation ran the K2 case on the ECO'd netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (run 78)
     - ECO 2 (run 82)
   * - setup at 6.45 / 5.88 ns
     - +0.411 / +0.212
     - +0.388 / +0.185
   * - hold, both grades
     - +0.051
     - +0.051
   * - flat setup at 6.45 / 5.88 ns (``func``)
     - +0.461 / +0.058
     - +0.455 / +0.058
   * - flat hold in ``shift``, fast corner
     - +0.006
     - -0.007 (fails)
   * - port delays at 5.88 ns, worst with the clock residual (``eq_*``,
       ``det_decision``, ``det_sample``, ``scan_in``, ``scan_out``)
     - 0.468, 0.428, 0.459, 1.636, 1.660
     - 0.490, 0.451, 0.459, 1.658, 1.658
   * - power at 155 / 170 MHz
     - 356.45 / 390.32 mW
     - 356.48 / 390.35 mW
   * - IR drop, top
     - 0.06%
     - 0.06%
   * - cells added, removed, resized, moved; nets rerouted
     - 
     - 0, 0, 0, 0; 58 of at most 108
   * - mutants (all, control), coverage
     - 29 of 30, 18 of 20; 99.6%, 98.7%
     - 30 of 30, 18 of 20; 99.6%, 98.7%
   * - bench run time (sign-off)
     - 45 s (155 MHz)
     - 54 s (155 MHz)

Our own checks on the ECO'd top: scan shift through all 32 chains, the
four-state run on the patched RTL, the floorplan check (22 of 969 spares in
use, each listed) and the port delay check pass at both grades. The
floorplan check's used-spare rule fails its bad case. Flat timing passes in
``func`` and ``mbist`` and fails in ``shift`` at the fast corner::

    FLAT shift  fast hold  worst   -0.007 ns
    FLAT FAIL shift: 1 negative worst slacks, extracted parasitics

The path runs from ``det_decision_valid`` into ``u_timebase.det_decision_valid``.
Its data arrive as in release 1.5, and its capture clock 0.015 ns later: the
rerouted nets add 41 fF of coupling to the core tree's root net
``clknet_0__00390_``. Sign-off's hold at the top, which counts from the top's
own reference register, stays at +0.051 ns.

What failed or went unchecked
-----------------------------

* Flat timing fails by 0.007 ns of hold in ``shift`` at both grades (above).
  A fix was worked out but not run: a spare buffer on the flop's D net, 204
  um away, which the router's timing gives 0.31 ns of setup room for at
  5.88 ns. It is listed in ``tb/pending``.
* ``signoff run --release`` was not run for release 1.6, and no tag was made.
* ``make views`` built the ECO'd top's views and held its abstract to release
  1.5's in the working build, not in run 82's worktree.
* CI passed in a clean clone of ``ab8d526`` in 20 min 0 s (a first clone of
  ``72aae44`` failed: the floorplan check of the ECO'd top ran before the ECO
  stage under ``make -j 4``).
* One reset buffer (``rebuffer1880``) keeps no load after the ECO.
* The strict antenna run was not repeated on the ECO'd GDS.
