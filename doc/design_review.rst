Design review
=============

The plan of the crosstalk canceller was reviewed before design work started.
The review worked concrete cases through the plan step by step and held them
against the requirements: area and pin counts against the floorplan, timing
budgets across the partition boundary and the corners, the clock and power
plans, and the design's own hazards. A finding was kept only when a failing
case could be shown for it.

Findings R1 to R12 came from the review of the plan and are fixed in the
specification. Findings C1 to C4 were found afterwards by reading the
specification against the same requirements. All sixteen are fixed in the
specification and in the RTL. Findings L1 to L4 came from the review of the
first whole sign-off of the frozen RTL, and concern the layout, the views and
the tests rather than the function. The fix of C4 changed the lanes, whose context
memory pins are now driven from flops without reset. For release 1.1, L5 came
from measuring the hand-off budgets on the layout, and C5 from the run that
keeps the hazard of C4. C5 was not fixed in release 1.1, since the RTL stays
frozen. ECO 1 at the top fixes it for release 1.2, with C6, which the patched
bench found on the way, and L6 stays open from the review of release 1.1.
From release 1.3 the fixes of C5 and C6 are in the RTL. Findings X1 to X3
came from the review of release 1.2, and P1 to P4 from the review of the
plan's power recovery for release 1.3. P5 to P8 came from reading the
canceller's new pipeline against the specification alone, and P9 and P10
from the sign-off of release 1.3. Findings Y1 to Y3 came from the review of
release 1.3. G1 to G7 came from the review of the plan's 170 MHz grade for
release 1.4, and G8 to G12 from reading release 1.4's pipeline and schedule
changes with only the specification and the changes in hand. Z1 to Z5 came
from the review of release 1.4, and S1 to S6 from the review of the plan's
spare cells for release 1.5 (numbered R1 to R6 in that review). V1 to V5 came
from the review of release 1.5. K1 to K3 came from reading release 1.5's RTL
against the interface, and concern the register port under its own reset.
M1 to M4 came from the review of the plan's ECO 2, which fixes K2 and K3 on
release 1.5's routed top with its spare cells for release 1.6. Q1 and Q2
came from reading release 1.6's core reset against the macros' rule and the
interface, and are fixed in the RTL, with K2 and K3, for release 1.7.

Each finding has a cover, a testbench run (named by its plusarg, for example
``+test=resets``) or a flow run. A cover stays *planned* until it has run, and
then becomes *passing* or *failing*. The statuses below are those of the RTL
at ``TAPS`` 4, with every testbench run in the simulator that sign-off uses.

The testbench checks the block against the model. To show that it can fail, six faults were planted in
copies of the model, and each was caught: no skip after a reload, the swap at
symbol 3,073, a window filled one symbol early, contexts cleared by a core
reset, a bank not cleared on its first visit, and the boundary half of word
(7, ``j``) lost. A group-level bench (seeds 1 and 2) checks the group's
outputs in every cycle, also those that the top reads only in some cycles.
Sign-off's coverage check passes with 99.3% of lines and 98.4% of branches.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 20 6

   * - id
     - failing case
     - severity
     - fix
     - cover
     - status
   * - R1
     - A history window of 32 + ``TAPS`` + 6 bits could take its next word in
       exactly one cycle. With skew +16 on pairs (2, 3) and (3, 4), the right
       window of track 2 and the left window of track 4 need different words
       of track 3 in the same cycle, and port B serves only one.
     - high
     - Each window has a 32-bit staging register, loaded at any time between
       the word's write and its use. One port B read fills every window that
       wants the word, and reads go earliest deadline first, never in the
       cycle of the word's write.
     - Read-schedule cycle model at 14 taps: skews -80, 0, +16 and +80 on
       neighboring pairs in four rotations, all 0, +16 on pairs (2, 3) and
       (3, 4), patterns changing every block, at continuous and 50% random
       valid. Tightest case 4 cycles of slack. It reports 383 misses with
       4 cycles more read latency and 258 at half the read rate.
       ``skew_change`` and ``windows`` check the cleaned samples against the
       model with ``WINDOW_MISS`` clear.
     - passing
   * - R2
     - Decisions return a fixed number of cycles after launch, but the
       windows shift on valid symbols. At continuous valid the correlator
       read the window one position short, so lag ``j`` collected lag
       ``j+1``. With ``eq_valid`` alternating 1 and 0 the slip changed from
       symbol to symbol.
     - high
     - Every symbol in flight carries the number of window shifts (0 to 5)
       since the canceller used its bits. The correlator reads lag ``j`` at
       window position ``j`` plus that count.
     - ``crosstalk``: a single lag converges on that tap at continuous
       valid. ``gaps``: the same at 50% random valid and with single-cycle
       gaps. Both bit-exact against the model.
     - passing
   * - R3
     - ``sym_valid`` reaches the group one cycle after its data. With symbols
       0 to 4 valid, 5 invalid and 6 and 7 valid, symbol 7 overwrote symbol 6,
       and the invalid symbol 5 left the delay 128 symbols later marked
       valid.
     - high
     - The sample delay's write address is the pointer plus the registered
       valid of the previous symbol, so an invalid symbol is overwritten by
       the next one.
     - ``gaps``: single-cycle and random gaps, with the delay of exactly 128
       symbols. ``workload``: latency 134 cycles against 136.
     - passing
   * - R4
     - The rotation read, added and wrote back, and nothing cleared a closed
       bank. Block ``b+2`` was added on top of block ``b``, and the first
       update after power-up stepped with the macro's random contents.
     - high
     - The first visit of each word in a block stores the held partial sums
       on a base of zero.
     - ``resets``: a core reset in mid-block, with the first update after it
       checked against the model
     - passing
   * - R5
     - Port A of the two-port macros only writes, so a March read through it
       was never captured. The macros forbid an access in the cycle before
       and after a change of ``BIST_EN``, while the sample delay writes every
       cycle. After the test the lanes would step March data into the groups.
     - high
     - March C- writes through port A and reads through port B. The start
       and exit sequences hold the valids and every functional ``MEN`` low
       and wait two cycles around ``BIST_EN``. A core reset and a rewrite of
       the context store are required after the test.
     - ``mbist``: all 24 macros pass in 2,570 cycles against 8,000.
       ``mbist_fault``: a fault in the accumulators of ``u_group2`` sets bit
       14 alone. ``mbist_faults``: faults in several macros of several groups
       and in two lanes set exactly their bits.
     - passing
   * - R6
     - A ``reg_rst_n`` pulse while the core waited for a context-store slot
       cleared the address and data that the core read directly from the
       ``reg_clk`` side, so a torn access was performed. A read in the first
       cycle after the reset was acknowledged with the old access's data.
     - high
     - The core captures address, data and direction when the synchronized
       request rises. The synchronized ``reg_rst_n`` abandons an access not
       yet performed and clears done, and a new request waits until done has
       been seen low.
     - ``resets``: ``reg_rst_n`` alone in mid-access, then an access in the
       first cycle after its release
     - passing
   * - R7
     - Every flop is a scan flop, the reset synchronizers included. A 0
       shifted into a synchronizer's second flop reset the core and all four
       groups during shift.
     - high
     - With ``test_mode`` at 1, reset-mux wrappers let ``rst_n`` and
       ``reg_rst_n`` drive the domain resets directly. The shift mode holds
       this by case analysis.
     - Scan shift simulation (``make scan-shift``) of the finished netlists:
       all 32 chains pass with a random pattern and both reset pins held
       high. ``test_mode``: ``scan_clk`` drives both clock roots and the reset
       pins drive the domain resets.
     - passing
   * - R8
     - Word (7, ``j``) of a group takes one half from its own lane and the
       other from the lane to the west, in the same lockstep cycle, through
       one ``upd_coef`` port. One half was lost, and the pairs of tracks 7/8,
       15/16 and 23/24 stopped adapting. Direction reloads lost the same
       halves.
     - medium
     - The top merges lane ``g``'s ``lo`` half and lane ``g-1``'s ``hi``
       half into one write of word (7, ``j``) with both half enables, for
       steps and reloads alike.
     - ``crosstalk``: convergence across tracks 7/8 and 15/16, then a
       direction change with its reload
     - passing
   * - R9
     - Each readout word costs its lane a read and a write of the single-port
       context memory. At 12 taps the free slots delivered 64 words on
       consecutive cycles, which need 128 memory cycles, and the readout had
       no back-pressure.
     - medium
     - Periodic free slots every ``P`` slots, and the readout takes at most
       one free slot in two. At 12 and 14 taps the words then reach a lane 8
       and 16 symbols apart, and the readout ends in frame 2 and frame 6 of
       the block.
     - ``workload``: update latency of 3,073 symbols against 4,095.
       ``context_access``: register accesses to the context store during an
       update.
     - passing
   * - R10
     - Every skew may change at a block boundary, and the windows need about
       32 reads to refill. For about 32 symbols per track the canceller used
       decisions up to 160 symbols off.
     - medium
     - A window restarts when its pair's skew changes, and contributes
       nothing to the canceller or the correlator until 128 canceller symbols
       have passed.
     - ``skew_change``: every skew changed from -80 to +80 in mid-traffic.
       ``windows``: skew changes in every block at half-rate valid. Both
       checked against the model.
     - passing
   * - R11
     - The first group outline (1,125 x 1,810 um, 2.04 mm2) held 1.32 mm2 of
       cells and macros, 65%. The 62% target was met only because the top
       band was sparse.
     - medium
     - The 62% target is the flat utilization over the die's core. The
       groups run at about 64% and the band near 60%, and all three figures
       are reported.
     - Floorplan check (``scripts/check_floorplan.tcl``) in CI, passing on
       the placed group. The group is at 58.3% after placement and 60.1%
       after finish, and the die's core at about 55.7%.
     - passing
   * - R12
     - With 5.5 ns of logic per canceller stage, the scan flop's 0.43 ns
       clock to output and 0.30 ns setup, 5% OCV and 0.2 ns uncertainty came
       to 6.71 ns against the 6.45 ns period.
     - medium
     - At most 5.0 ns of logic per stage (6.18 ns in all). The carry-save
       tree takes two stages, and the carry-propagate add, rounding,
       subtraction and saturation take a third, into the south output flop.
     - Placed group +0.210 ns at the slow corner. Group sign-off slack
       +0.028 ns, whose worst path is the history macro's write enable, not
       the canceller. Top sign-off slack +0.065 ns.
     - passing
   * - C1
     - After a direction change the reloaded set was stepped with errors
       accumulated with the old set. The loaded set becomes active at symbol
       3,072, so three quarters of the next block's accumulation belonged to
       the old set. A coefficient correct at 100, with the old value -100
       and a loop gain of 0.5, was stepped to 175.
     - medium
     - The block after a reload is skipped, and its readout is discarded.
       Stepping resumes with the first bank accumulated entirely with the
       loaded set.
     - ``crosstalk``: reload, skip and step after a direction change, with
       the coefficients of the first step against the model
     - passing
   * - C2
     - A register write to a context word between a lane's read and its
       write-back of that word was lost, because the register port used any
       cycle that the lanes left free.
     - high
     - A lane's read and write-back of a context word are atomic against the
       register port. A ``CTX_DATA`` access waits for a cycle in which the
       addressed lane has no word in flight.
     - ``context_access``: register writes raced against the lanes, at
       every offset from the lane's read, none lost
     - passing
   * - C3
     - A core reset during the acknowledge phase withdrew ``reg_ack`` while
       ``reg_req`` was still high, and the access was performed again after
       the reset. A single write of ``MBIST_CTRL.START`` started MBIST twice.
     - high
     - The acknowledged state is kept in the ``reg_clk`` domain. ``reg_ack``
       holds until ``reg_req`` falls, the request to the core is withdrawn
       when ``reg_ack`` rises, and a core reset only keeps ``reg_ack`` from
       rising.
     - ``resets``: a core reset in the acknowledge phase keeps ``reg_ack``
       and performs the access once, and an access waits out a core reset
     - passing
   * - C4
     - A core reset during a lane's context write clears the address and
       enable flops of the context macro asynchronously part-way through the
       cycle, which can corrupt a context word. The context sets are expected
       to survive a plain core reset.
     - high
     - The flops that drive the context memories' enable, write, address
       and data pins have no reset and load the next state of the lane's
       access logic, and the core reset asserts just after a clock edge
       (Q2). A core reset can no longer move these pins part way through a
       write, and a write caught by it is complete, with no other write
       after it.
     - ``resets``: core resets in ``CTX_DATA`` writes, mid-cycle at each
       cycle after the request until the word is found written, then 0.1 ns
       after and 0.1 ns before the edges around that cycle, and after the
       acknowledge; and core resets at four successive edges of a step
       block's readout. A register write is made before the reset, or after
       it into word 0 of lane 0, where ``CTX_ADDR`` resets, or both, and its
       neighbors, the same word of the next lane and word 0 of its lane keep
       their values. After a write-back caught by the reset each word holds
       its old or exactly its stepped value, the stepped words are the first
       in readout order, as many in every lane, and the other direction's
       words that are read keep theirs; the reloaded sets are then checked
       on ``det_sample``. The context memory model leaves unknown data where
       a pin moves away from a clock edge, within 0.2 ns before or 0.4 ns
       after it. With the pin flops given their reset again, and with the
       lane as it stood before the fix, the run fails: two register writes
       and one write-back leave unknown words. With the original model the
       old pin flops pass, so the run rests on this window, which is
       narrower than the kit's setup and hold times and is modelled for the
       context memory alone.
     - passing
   * - L1
     - Each level gave itself the whole port budget of the specification at
       its own pins, and the top timed the groups through views written on
       the router's extraction. Both levels passed sign-off while flat timing
       missed by 0.488 ns from a group's ``det_sample`` flop to its port.
     - high
     - The budgets are split between the levels by port group (plan,
       section on the port budgets between the levels; integration notes,
       hand-off budgets), the group's views are written on sign-off's
       extraction, and the top balances each group's clock pin against the
       group's own insertion delay, again in the ECO round on sign-off's
       extraction.
     - ``make flat-timing`` on sign-off's parasitics of both levels in
       ``func``, ``mbist`` and ``shift`` at both corners; view accuracy runs
       (run record of the fixed outline)
     - passing
   * - L2
     - The band is set by the nets that cross the middle of the die, and the
       group's global route was started with 28 edges over capacity at the
       mouths of its pin channels and in its north port strip.
     - medium
     - The group's north pins lie east of its macro stack, the strip above
       the stack and the gaps between macros take no cells, the pin channels
       take only their read-data flops, and the group's TopMetal1 straps
       stand at a 120 um pitch. The band keeps 283.5 um.
     - group global route after repair: 7 edges one track over the reduced
       capacity, each with free tracks (runs 21 to 29, and 44 for release
       1.1); detailed routing
       with 0 violations
     - failing, listed in ``signoff/pending``
   * - L3
     - The top's route stage read setup 0.3 to 0.6 ns away from sign-off's
       slack on the same layout, so a stage's slack could not guide a
       decision.
     - medium
     - The platform's wire values gave the top's long band nets 0.73 times
       sign-off's wire capacitance at the slow corner. The top scales its
       signal layers' capacitance by the ratio measured at each corner.
     - route stage against sign-off on the finished layout: +0.001 against
       -0.016 ns (run 38)
     - passing
   * - L4
     - The group reached its mutant bar only with its own extra bench, which a
       release does not count, and survivors in the history read scheduler,
       the clock-gate enables and an unreset hold register had no test.
     - medium
     - The two-port macro model flags a read and a write of one word at one
       edge, and a history read repeated within five edges, which the
       in-flight mask rules out. Survivors with no effect at any output are
       listed with their reason: the partial-sum clock-gate enable (power
       only), ``A_REN`` with ``A_WEN`` on the accumulator macro (write-through
       data never stored), ``offer_valid`` and ``hold_write`` without reset
       (cleared or overwritten before use), an in-flight term stuck at 1 (a
       fetch delayed by a cycle, with 9 to 11 cycles of margin measured), and
       ``edge_west_out`` of ``u_group0`` and the held ``upd_acc_*`` words,
       which the top never reads.
     - ``mutants`` at both levels on the top bench alone: group 26 of 30 and
       15 of 20, top 29 of 30 and 18 of 20
     - passing
   * - L5
     - The hand-off budgets gave the top 10% of the cycle between each north
       and south port and the group pin behind it, and 25% on the scan ports
       at the core clock. On the layout of release 1.0 the top took 0.87 ns
       (``eq_*``), 0.73 ns (``det_decision``) and 1.05 ns (``det_sample``)
       against 0.645 ns, mostly in hold delay cells, and 1.64 and 1.76 ns on
       the scan ports against 1.61 ns.
     - high
     - The group pins are balanced at the fast corner, the port paths' hold
       is repaired only on sign-off's extraction and only where it misses,
       each port path is held to its share in the flow, and the scan shares
       are restated from the measured wire delay (28% in, 30% out), with 5%
       for the top's wires in shift. The budgets are one table that both
       levels' constraints read.
     - ``make port-delays`` on sign-off's extraction of the final top (its
       own failing case in ``make port-delays-test``), and flat timing (run
       record *Runs 43 to 50: hand-off budgets that the top meets*)
     - passing
   * - C5
     - A ``CTX_DATA`` write that a core reset catches before its acknowledge
       is performed after the reset, as the interface notes say of every
       access, but ``CTX_ADDR`` has reset to zero by then, so the data goes
       to word 0 of lane 0. In the ``resets`` run this happened in 13 of 15
       such trials, 5 times as well as the write to the intended word. A
       core reset can so change a context word, although the context sets
       are meant to survive it. Release 1.1 ships with it, and its bench
       accepted that outcome.
     - medium
     - Fixed by ECO 1 at the top: ``CTX_ADDR`` has no reset, so the access
       that is performed again after the reset finds the word that it was
       issued for. The interface notes give the one outcome. Release 1.1
       keeps the fault, and its integration notes keep the workaround. The
       fix is in the RTL from release 1.3 on.
     - ``resets`` of the patched bench: core resets at three phases in every
       cycle of ``CTX_DATA`` writes, ``CTX_DATA`` reads and ``CTX_ADDR``
       reads, one acknowledge, the whole context store against the model,
       and each access raised as a core reset ends. It fails on the frozen
       RTL (``make eco1-bench-frozen``, 32 of 51 writes into word 0 of lane
       0) and passes on the patched RTL and in sign-off's gate simulation of
       the ECO'd netlist (run record *ECO 1: the context address across a
       core reset*)
     - passing
   * - C6
     - A register read that a core reset catches after the core has
       performed it and before the register port has taken its data returns
       zero, because the reset clears the core's read data while the done
       flag is still crossing. Found by the patched ``resets`` run with only
       ``CTX_ADDR`` changed: 20 of 54 ``CTX_DATA`` reads and 19 of 42
       ``CTX_ADDR`` reads came back as zero. Release 1.1 has it for every
       register.
     - medium
     - Fixed by ECO 1: the read data flops have no reset, so a reset in that
       window leaves the data that the port takes. The fix is in the RTL
       from release 1.3 on.
     - ``resets`` of the patched bench, as for C5, which is the bench of
       release 1.3
     - passing
   * - L6
     - The group clock pins are balanced at the fast corner, so at the slow
       corner the groups' registers run 0.08 to 0.21 ns ahead of the top's,
       which costs setup on every path from the top into a group.
     - low
     - Not fixed. The port delay check counts the residual against each
       input's share, and the integration notes state it. A derivative or a
       faster grade must measure it again. At the 170 MHz grade it is
       budgeted on the top's band outputs (G4).
     - ``make port-delays`` and flat timing on the released and the ECO'd
       top
     - open
   * - X1
     - The README's open list named the team's simulator by its product
       name, the ECO 1 run record named the simulator, the equivalence
       checker and the router's shell, and release 1.2's commit message named
       the simulator, where the requirements keep those names in ``tools/``.
     - low
     - The README and the run records speak of the simulator, the
       equivalence checker and the router; tool-specific notes stay in
       ``tools/README.rst``. Commit messages of release 1.3 name none of
       them. Release 1.2's commit message stays as it was written.
     - read at each review, by a search for the four names outside
       ``tools/``
     - passing
   * - X2
     - The README opened with two pictures and carried three releases' run
       tables, where the requirements ask for a short README with one small
       layout picture.
     - low
     - One picture, one row per release, and each release run's detail in
       ``runs/``.
     - read at each release
     - passing
   * - X3
     - The ``windows`` run drives more symbols than ``drive_cycle`` holds
       (32,768), so its output check reads past the array's end from symbol
       32,640 on. The open simulator that sign-off uses wraps the index and
       passes, the team's simulator returns an unknown and reports 1,200
       errors.
     - low
     - Fixed in release 1.5: ``drive_cycle`` and the stimulus base are
       indexed modulo their length, and our activity checks run
       ``windows`` too.
     - the ``windows`` run in both simulators
     - passing
   * - P1
     - A clock gate on a macro's read-data flops that opens only for the
       function leaves stale data for the register port's context reads and
       for the BIST compare, so a ``CTX_DATA`` read after the readout
       returns the lane's last pair and every March compare of the gated
       macros fails.
     - high
     - The only read-data flops gated in release 1.3 are the accumulator's,
       whose gate opens in the cycle after every read of its macro, by the
       rotation, the readout or the BIST compare. The sample delay's and the
       history's read-data flops load in every cycle as before. The context
       macros' read-data flops keep the gate that they have had since release
       1.0, which opens after every read by the lane, the register port or
       the BIST compare. Every new gate opens on exactly the load condition
       that its register had.
     - the ``mbist``, ``mbist_fault`` and ``mbist_faults`` runs on every
       macro, and the ``context_access`` and ``resets`` runs, which read the
       whole store through the register port; ``make release-compare``, which
       runs an MBIST pass and compares the group with release 1.2's in every
       cycle
     - passing
   * - P2
     - The top's figure is its own logic plus four times the group's own
       run, so a group goal of 90 mW would pass at the group and leave the
       top at 368.4 mW.
     - high
     - The group's goal is 88.4 mW, (362 - 8.4) / 4, and the top's 362 mW,
       each in its own sign-off configuration with its derivation.
     - sign-off ``goals`` at both levels
     - passing (group 87.1 mW, top 356.7 mW)
   * - P3
     - A power-saving enable stuck at 1 changes no output, so its mutant
       survives every functional run and the locked bench cannot gain a test.
     - medium
     - Each new enable is the register's own load condition, formed from a
       few registered signals beside its gate, so that the mutant check's
       proof can finish. The plan's activity figures are checked by
       ``tb/itc_activity_checks.sv``, bound into the group's units. The
       sign-off bench does not reach inside the design by its rules, and its
       design check rejects a bind in a bench file as documented. The
       activity checks therefore stand outside sign-off, do not count in its
       mutants, and our own check (``make activity``) stands in (Y1).
       They fail on the two enables that sign-off's functional runs left
       alive in release 1.3 (the accumulator macro's read enable and a
       correlator partial-sum gate) and on a held read-data gate
       (``make activity-test``).
     - sign-off ``mutants`` at both levels with ``--release``; ``make
       activity`` and ``make activity-test``
     - passing; the activity checks stand outside sign-off by its bench
       rules (``tb/pending``)
   * - P4
     - Any resized cell or new gate changes the netlist, the parasitics, the
       GDS and the Liberty values, so views that change only in their
       figures cannot be promised.
     - low
     - The outline, macro placement, pins, pin order, SDC, port budgets and
       the group's abstract stay as in release 1.2; the other views are
       issued again, and the integration notes ask for LVS and flat timing
       again.
     - ``make lef-compare`` against a table of release 1.2's abstract, with
       a pin moved by 0.48 um as its failing case; the floorplan check's pin
       order tables; the port delay check and flat timing
     - passing
   * - P5
     - The plan described the canceller's stages and the swap with the
       registers of release 1.2 (selection and half the tree, then the rest,
       then the add), after the pipeline had changed.
     - medium
     - The pipeline table, the swap paragraph, the correlator alignment and
       the scan and clock gating section describe release 1.3.
     - read against the RTL
     - passing
   * - P6
     - Stage 2 of the canceller now holds the coefficient terms, the whole
       carry-save tree, the 18-bit add and the saturation in one cycle. At
       ``TAPS`` 4 this is ten terms in five levels; a larger ``TAPS`` adds
       levels.
     - medium
     - Timed at every corner by sign-off. A release at a larger ``TAPS``
       must time this stage again and may need a register inside the tree.
       From release 1.4 the saturation follows stage 2's register (G2).
     - sign-off ``slack`` at both levels
     - passing at ``TAPS`` 4
   * - P7
     - The canceller's and the coefficients' flops changed, so the scan
       chains are stitched anew and their patterns must be generated again.
     - low
     - The chains are stitched by placement as before: seven a group within
       2% and identical in every instance, the top's no longer than a
       group's. The integration notes say the scan views are issued again.
     - ``make check-floorplan`` and ``make scan-shift``
     - passing
   * - P8
     - The claim that the group's outputs are unchanged in every cycle rests
       on an argument (no enable in the canceller's stage registers, writes
       and swap both one cycle later, gates on the old load conditions), not
       on a proof of sequential equivalence with release 1.2.
     - medium
     - A comparison bench runs release 1.2's group, taken from git, beside
       release 1.3's on the same inputs and compares every output but
       ``scan_out`` in every cycle, with coefficient writes around the swap,
       core resets in mid-block and an MBIST pass. It fails on the active
       sets swapped one cycle early.
     - ``make release-compare`` (seeds 1 to 3) and ``make
       release-compare-test``
     - passing
   * - P9
     - The top's flow timed ``func`` and ``shift`` only. With the MBIST
       controller active, the register port reads its status through
       another select, and on release 1.3's first top that path missed setup
       by 1.01 ns, found only by sign-off. Release 1.2's top met it by
       chance.
     - high
     - The top's flow also repairs in ``mbist``, with scan held off and
       sign-off's extraction read for its scenes in the repair round.
     - sign-off ``slack`` of the top in ``mbist``
     - passing
   * - P10
     - Sign-off's mutants leave three enables of release 1.3 alive on the top
       bench: the accumulator macro's read enable held at 1, a correlator
       left partial-sum gate held open, and the coefficient write gate's
       clock inverted. The first two change only power. The third moves the
       delayed update fields' load by half a cycle, which a simulation
       without delays does not show.
     - low
     - The first two are caught by our activity checks (``make
       activity-test``), which do not count in sign-off's mutants (P3). The
       third is left to the equivalence and timing checks of the netlist.
     - ``make activity-test``; sign-off ``equiv`` and ``slack``
     - open for sign-off's mutants; the bars are met (26 of 30, 14 of 20)
   * - Y1
     - The activity checks' row of ``tb/pending`` was marked as a tool
       matter, but the sign-off bench does not reach inside the design by its
       rules, and its design check rejects a bind in a bench file as
       documented. The fault lay in P3's fix, which asked for assertions
       bound into the design from a bench file.
     - low
     - The row is no tool row. It says that the activity checks stand
       outside sign-off by its bench rules, with our own check
       (``make activity``) in their place, and P3's row says the same.
     - read at the release of 1.4
     - passing
   * - Y2
     - Release 1.3 closed with thin margins: flat setup +0.007 ns in
       ``func``, the group's setup +0.044 ns and its timing view's period
       6.443 ns against 6.45 ns (runs 66 and 68). The route stages' own
       estimates read negative (two rows in ``tb/pending``), and the run
       record does not name the flat worst path. Any change to either
       layout must close them again.
     - medium
     - The 170 MHz grade of release 1.4 is signed off from the same
       layouts, which gives the 155 MHz sign-off about 0.5 ns (plan, section
       *Timing at the 170 MHz grade*).
     - sign-off at both grades and ``make flat-timing-155`` and
       ``make flat-timing-170``, with the flat worst path named, on the
       layouts of release 1.4 (run 73)
     - passing: sign-off setup at 155 MHz +0.237 ns (group) and +0.447 ns
       (top); flat setup +0.483 ns at 6.45 ns, worst on ``det_decision[26]``
       into group 3's ``decision_port_q[2]``, and +0.048 ns at 5.88 ns, worst
       on group 3's ``acc_read_data[25]`` to ``sum_q[0][1][16]``; the route
       stages' checks pass at both levels, and their rows left ``tb/pending``
       (run 73)
   * - Y3
     - The README's release table gives release 1.3's saving as 10% under
       release 1.2, its status as 11%, and the run as 11.4%.
     - low
     - One figure, 11.4% (356.7 against 402.4 mW, run 68), in every place.
     - read at the release of 1.4
     - passing: the README gives 11.4% (356.73 against 402.44 mW, run 68)
       in its release table, and no other figure
   * - G1
     - At 155 MHz with a 0.4 ns lead, the history's write enable missed by
       0.072 ns while its read data had +0.46 ns, so the two slacks sum to
       0.388 ns at any lead. At 5.88 ns each loses 0.57 ns, and the best
       lead leaves both at about -0.38 ns. The accumulator's write word (a
       24-bit add and saturation) held its lead back in the same way, while
       its read data need at least 0.14 ns of lead with no wire.
     - high
     - The history's write enable, address and word are registered beside
       the macro, and every history word is written one edge later. The
       accumulator's write word is registered beside the macro a cycle ahead
       of its write, with its add split around a sum register. Both macros
       then lead their read-data flops by 0.6 ns, and the sample delay
       macros by 1.1 ns (plan, sections *Decision history*, *Accumulator
       schedule* and *Timing at the 170 MHz grade*).
     - sign-off of ``itc_group_170`` at 5.88 ns on the layouts of release
       1.4 (run 73), with the macro paths named in the plan's path report of
       release 1.3 at 5.88 ns; the locked bench at both grades
     - passing at sign-off (``itc_group_170`` setup +0.094 ns, hold
       +0.074 ns, run 73); the path report (run 70) gives the history's
       write enable at +0.19 ns and the accumulator's write word at
       -0.234 ns before the change
   * - G2
     - The power left under the 155 MHz goals pays for few flops: 1.26 mW a
       group (about 114 flops at 11 uW each) and about 0.22 mW in the top's
       own cells (about 20 flops). A cut inside the canceller's carry-save
       tree holds a sum and a carry (288 flops, 3.2 mW).
     - high
     - New flops are budgeted by count. The canceller's saturation is
       retimed in front of the south output flop (16 flops, no added cycle),
       and release 1.4 adds 116 flops a group and none in the top. To pay for
       them, 126 port flops a group that loaded static data in every cycle
       are gated on a change of their port, and the new write registers are
       clocked only ahead of a write. More flops need a measured saving first
       (plan, section *Power at the workload*).
     - sign-off ``goals`` of ``itc_group`` and ``itc_top`` at 155 MHz
       (88.4 and 362 mW), and the grade's power reported, on the layouts of
       release 1.4 (run 73)
     - passing in run 73: the group draws 86.90 mW and the top 355.95 mW at
       155 MHz; at 170 MHz 95.16 and 389.78 mW. The 388.98 mW of run 72 was
       sign-off's choice of the 170 MHz group run for the 155 MHz top, which
       each top configuration now names (run record, run 72)
   * - G3
     - The plan scaled the scan shares with the period. They are wire
       delays across the band, and 28% and 30% of 5.88 ns give 1.646 and
       1.764 ns against release 1.3's measured 1.741 and 1.765 ns (run 68),
       so the port delay check would fail before any change.
     - high
     - The scan shares stay 1.806 ns in and 1.935 ns out at both grades, in
       ``constraints/itc_port_budgets.tcl``, and the group's scan pins take
       70.7% and 72.9% of 5.88 ns.
     - ``make port-delays-155`` and ``make port-delays-170`` on the layouts
       of release 1.4 (run 73); ``make port-delays-test`` at either period
     - passing at both grades: at 5.88 ns ``scan_in`` 1.663 of 1.806 ns and
       ``scan_out`` 1.777 of 1.935 ns (run 73)
   * - G4
     - A feed chain that meets both corners must scale by 2.65 between them,
       while the kit's cells scale by 2.0 to 2.4. Balancing at the slow
       corner instead makes the groups 0.03 to 0.10 ns late at the fast
       corner, where flat hold is +0.038 ns, and hold repair on the
       ``eq_*`` paths broke their shares in run 65.
     - high
     - The group clock pins stay balanced at the fast corner, and the
       residual is budgeted: the top's paths from its core registers into
       the groups' band pins are held to 50% of 5.88 ns less 0.21 ns
       (2.73 ns) in the clock, route and ECO stages.
     - ``make flat-timing-170`` in ``func`` and ``mbist`` on sign-off's
       parasitics of the layouts of release 1.4 (run 73)
     - passing: flat setup +0.048 ns at 5.88 ns and +0.483 ns at 6.45 ns,
       hold +0.032 ns; the group clock pins run 0.117 to 0.190 ns ahead of
       their target at the slow corner (run 73)
   * - G5
     - The windows keep five positions, because the shift count between
       E+3 and E+8 runs from 1 to 5. A stage in the canceller's second stage
       or in the correlator makes it 6, and lag 3 is then read at head - 9
       where the window ends at head - 8.
     - medium
     - Release 1.4 adds no stage between the window read and the decision's
       use. The saturation moves into the step before the south output flop,
       so the counts stay 1 to 5. A stage there would add a window position
       and a sixth count, and the plan's cycle table would be redrawn.
     - the locked bench's ``windows`` and ``skew_change`` runs at both
       grades, in sign-off of the layouts of release 1.4 (run 73)
     - passing in the sign-off of ``itc_group``, ``itc_group_170`` and
       ``itc_top_170``, with a latency of 134 cycles
   * - G6
     - ``make release-compare`` compares ``det_sample`` with release 1.2's in
       every cycle, so one more stage on the sample path would mismatch in
       every cycle.
     - low
     - ``+sample_offset=N`` compares ``det_sample`` with release 1.2's of
       ``N`` cycles before and leaves out the ``N`` cycles after a low reset.
       ``make release-compare`` passes ``COMPARE_OFFSET``, 0 for release 1.4,
       which adds no output cycle. The other outputs are compared in every
       cycle as before, ``bist_fail`` included.
     - ``make release-compare`` and ``make release-compare-test``, whose
       cases add the design taken one cycle late, which must fail, and a
       copy with one more register on ``det_sample``, which must pass at
       offset 1 and fail at 0
     - passing since the comparison takes ``bist_fail`` one cycle later
       (``+fail_offset``, ``COMPARE_FAIL_OFFSET`` 1): the bench's MBIST pass,
       whose random operations fail every macro, sets release 1.2's fail bits
       one cycle before release 1.4's, as the registered compare does (plan,
       section *MBIST*, step 4). The early swap still fails, and the fail
       bits compared without their offset fail as a new case (run 73)
   * - G7
     - The context macro's read into ``u_lane1.context_data`` needs
       5.13 x 1.05 + 0.3 + 0.2 = 5.89 ns with no wire, and the top's clock
       tree had no macro branch.
     - medium
     - The context macros are in the path report, and hang on branches of
       the top's core tree 0.8 ns ahead of the core registers.
     - sign-off of ``itc_top_170`` at 5.88 ns on the layouts of release 1.4
       (run 73)
     - passing (setup +0.247 ns, hold +0.041 ns)
   * - G8
     - The history's write address and word are clocked through a gate
       whose enable is the complete flag, about a dozen gates behind
       ``valid_q``. That is the path that release 1.4 took off the macro's
       write enable, and it now ends at the gate's enable pin, whose clock
       arrives ahead of the flops that it feeds.
     - medium
     - Kept as it is. The gate's enable pin has a setup check against its
       clock, so sign-off times the flag into it like every other path. If
       it misses, the flag can lose ``valid_q``, or the two registers can
       load in every cycle again.
     - sign-off slack of ``itc_group`` and ``itc_group_170`` on the layouts
       of release 1.4 (run 73), with the enable path of
       ``u_history.u_write_word_gate`` named
     - passing: the enable pin of ``u_history.u_write_word_gate`` has
       +0.985 ns at 5.88 ns, from ``u_input.valid_q`` (run 73)
   * - G9
     - The five ``expected_q`` copies of the BIST collar load the same bit,
       so synthesis could merge them into one flop and bring back the long
       compare wires that missed by 0.78 ns.
     - low
     - None needed. The group's synthesized netlist of release 1.4 holds all
       five flops, as does its ECO netlist.
     - a search of the group's synthesized netlist for
       ``u_bist_collar.expected_q``
     - passing
   * - G10
     - The accumulator now elaborates only at 4 to 8 taps and stops with
       ``$error`` otherwise, while the plan still gave 4 to 14. Verilator
       only warns on that ``$error``.
     - low
     - The plan's sections *Sizing parameter*, *Sizing* and *Accumulator
       schedule* give 4 to 8 taps and the reason, and note the warning.
     - read against the RTL
     - passing; the comment on ``TAPS`` in ``itc_pkg`` gives 4 to 8 since
       commit ``11b027f``
   * - G11
     - The plan's two registered rounds ahead of the address flop put the
       earliest history read at ``w + 4``, while the change and the RTL read
       at ``w + 3`` (``w`` the edge at which a word's counter advances). The
       plan still gave the writes at E+2 and E+3, the saturation in stage
       2, the fail bit two cycles after a read, and release 1.3's gates and
       activity.
     - low
     - The plan's decision history gives the writes at E+3 (own tracks)
       and E+4 (edge tracks), the read at ``w + 3`` and the staging register
       at ``w + 5``. The pipeline table, MBIST step 4, the clock gating
       section with the comparator gates and the new write-register enables,
       and the activity table describe release 1.4. A word that completes in
       the cycle before the group's ``bist_mode`` rises is now dropped, which
       does no harm, because MBIST overwrites the macro and a core reset
       follows it.
     - read against the RTL
     - passing
   * - G12
     - The new clock gates on the skew, target and coefficient update word
       port flops take their enables from comparators on band ports, and
       those paths must be timed in the flow and in the port checks.
     - low
     - They are timed by sign-off's port budgets. The group's constraints
       give every band input 50% of the cycle, which covers the path to a
       gate's enable pin as to a flop, and at the grade the top holds its
       paths into the band pins to 2.73 ns (G4). The port delay check covers
       only the north, south and scan ports, which these gates do not use.
     - sign-off slack of both levels at both grades, and flat timing in
       ``func`` and ``mbist`` at both grades, on the layouts of release 1.4
       (run 73)
     - passing: sign-off at both grades and flat timing in ``func`` and
       ``mbist`` at both grades (run 73)
   * - Z1
     - ``signoff run --release`` on ``itc_group`` catches 25 of 30 mutants
       with the design's own bench, against 26, where release 1.3 passed.
       Survivor 3 (the history write enable's MBIST gate) is caught at
       5.88 ns and not at 6.45 ns, and was not traced.
     - medium
     - The bench is opened in release 1.5. Survivor 3 is traced and
       covered by a directed case at both grades, and X3 is fixed.
     - ``signoff run --release`` on all four configurations
     - passing: the ``mbist`` run's directed case (``+stop_on_word=1``)
       catches survivor 3 at both grades, and the top bench alone catches 26
       of 30 in ``itc_group`` and ``itc_group_170`` (run 79)
   * - Z2
     - The group's ECO round moved two clock pins that hung 330 um from their
       leaf with 314 ps of slew at the typical corner. The cause lies in the
       clock stage, and the round hid it in every later layout.
     - medium
     - The clock stage moves every register or clock gate more than 150 um
       from its leaf buffer to a leaf of the same root whose clock arrives
       within 50 ps of its own, or to a copy of its leaf buffer placed at the
       sink. The ECO round repairs timing only, and stops if a clock net's
       pins change.
     - the clock stage's report of the largest sink-to-leaf distance
       (``reports/clock.sinks.rpt``) and the ECO round's check
     - passing: 48 sinks moved and 26 new leaves, largest distance
       149.8 um (402 um before the fix), and the ECO round moved no clock
       pin (run 78)
   * - Z3
     - Before the ECO round the router's timing gave -0.103 ns where
       sign-off gave +0.094 ns on the same layout, up to 0.23 ns on some
       paths, so repair spends area and power on paths that sign-off passes.
     - low
     - None required now. Each new layout's run record gives both figures
       for each level.
     - the run record of release 1.5
     - passing: both figures are in the run record of release 1.5
       (run 78)
   * - Z4
     - The five clock gates added in release 1.4 (the port flops of the
       skews, the target and the update word, and the history's and
       accumulator's write registers) had no activity check, so an enable
       held at 1 survived every run.
     - low
     - An activity check for each, seen to fail with its enable held at 1.
     - ``make activity`` and ``make activity-test``
     - passing: ``make activity-test`` fails each of the five checks with
       its enable held at 1
   * - Z5
     - Flat setup at 5.88 ns was +0.048 ns and flat hold in ``shift``
       +0.005 ns, so any change to either layout can break them.
     - low
     - None now. Every new layout records both figures beside release 1.4's.
     - flat timing at both grades
     - passing: flat setup +0.058 ns at 5.88 ns (release 1.4: +0.048 ns)
       and ``shift`` hold +0.006 ns (+0.005 ns) (run 78)
   * - S1
     - The scan stitch step took every cell of the scan flop's master, so 40
       modules of two flops would give group chains of 955 to 956 flops, and
       each spare flop, with its clock and scan enable tied, breaks its chain.
       In the top, the clock root search followed a spare flop's clock to a
       tie cell and stopped the place stage.
     - high
     - The scan swap and stitch steps and every query that collects
       registers by cell or clock skip ``spare_*``.
     - the scan shift simulation and the floorplan check's spare flop rule
     - passing: chains of 944 to 945 and 821 to 822 flops, all 32 shift,
       and no spare flop on a chain (run 78)
   * - S2
     - The read-data flop of sample delay 0's first bit sits near x = 6 um,
       y = 1,563 um, 705 um from the column east of the stack, the nearest
       area that the first plan allowed. These are the paths that an ECO is
       most likely to touch.
     - high
     - The pin channels take modules in their middle rows, which add no wire
       through the channels' mouths, and the distance is measured along x
       plus y with a target of 180 um.
     - the floorplan check's distance rule
     - passing: four modules in each pin channel; the farthest cell of
       the group is 146.5 um from a module (run 78)
   * - S3
     - The top's south strip, with its 354 port buffers and two valid flops,
       lay about 1,735 um from the band where the first plan put every
       module.
     - high
     - Modules along the strip, found by the same distance rule.
     - the floorplan check's distance rule
     - passing: 18 modules along the strip; the farthest cell of the
       top is 177.0 um from a module (run 78)
   * - S4
     - A module with one low tie and one high tie drives 31 pins from the low
       tie, against the fanout limit of 8. The top's tie fanout repair would
       add about 790 unnamed, unfixed tie cells, and the group's repair would
       buffer the tie nets.
     - high
     - Four low ties and one high tie a module, and every spare cell and tie
       net dont_touch.
     - the floorplan check's tie fanout rule and sign-off's ``electrical``
     - passing: no tie drives more than 8 pins at either level, and
       ``electrical`` passes in all four configurations (run 78)
   * - S5
     - Each configuration's bench already has the twelve runs that sign-off
       allows, so a thirteenth run fails ``design`` in all four
       configurations; and the group bench, an extra bench, does not count
       at a release, so survivor 11 stays alive there.
     - high
     - New cases go into existing runs' plusargs. The group's release bar
       rests on survivor 3, or the miss stays listed with each survivor's
       reason.
     - ``signoff run --only design,bench`` and ``--release`` on all four
       configurations
     - passing: twelve runs in each configuration, new cases in the
       plusargs of the ``mbist`` and ``test_mode`` runs (run 79)
   * - S6
     - The module's area was given as about 250 um2, where the kit's cells
       give 298 um2 with five ties, and the distance target did not say how
       it is measured.
     - low
     - 298 um2 (19 cells, 78.72 um), and the distance is measured along x
       plus y from a cell's centre to a module's outline.
     - read against the kit's LEF and the floorplan check
     - passing
   * - V1
     - The top's route stage ends at -0.472 ns of setup at 5.88 ns (46
       endpoints, worst on the share path into ``u_group2/scan_in[2]``),
       where release 1.4's ended at +0.096 ns, and only the ECO round on
       sign-off's extraction closes it.
     - medium
     - Traced on release 1.5's routed database: the global router puts long
       runs on Metal1, whose wire values are almost zero and not scaled, so
       repair at global route read the path at +0.331 ns and kept its weak
       chain, and detailed routing moved the 850 um run to Metal3. The next
       base-layer layout gives Metal1 Metal3's values. The port net is not at
       fault.
     - the route stage's slack in our routing check; the trace and a trial
       route stage in the run record of release 1.6
     - open: the fix waits for the next base-layer layout (the trial route
       stage ended at +0.098 ns); listed in ``tb/pending``
   * - V2
     - The group's global route leaves 16 edges over capacity against 6, one
       hot spot at the accumulator's south-east corner, where a grid module
       takes 79 um of the row below the corner's keep-out.
     - low
     - At the next base-layer layout, rows next to a macro corner in the
       channel mouths take no module, or it moves one pitch inward.
     - the global-route overflow figure beside release 1.4's 6
     - open: waits for the next base-layer layout; listed in ``tb/pending``
   * - V3
     - The top's 51 spare sites were seen only as figures.
     - low
     - The top's placement picture with its modules outlined, from the
       released layout (``make images``).
     - the run record of release 1.5
     - passing: ``doc/images/itc_top_spares.png``
   * - V4
     - The run record of release 1.4 named the router by its product name.
     - low
     - It speaks of the router.
     - read at each review
     - passing
   * - V5
     - The bench's runs take 56 s in sign-off's group run, over the 40 s that
       sign-off advises.
     - low
     - None required; the time is recorded, and the longest runs are
       shortened when the bench is next opened.
     - the run record
     - recorded: the ECO'd top's bench takes 49 s at 155 MHz and 50 s at
       170 MHz with the new cases, which add about 0.2 s
   * - K1
     - A write of 0x8000_0000 to ``STATUS`` is acknowledged with ``reg_req``
       kept high, and ``reg_rst_n`` is held low for three ``reg_clk``
       cycles. The port leaves reset, sees the request and performs the write
       again, where the interface said it is not performed again.
     - medium
     - The interface is corrected to the level behaviour: a request that is
       high when the port leaves reset is performed, so the master drops
       ``reg_req`` while ``reg_rst_n`` is low. The RTL does not change.
     - ``+reset_held_request`` in the ``test_mode`` run
     - passing (the case passed on release 1.5 too, by design, M2)
   * - K2
     - At 4 taps with adaptation on, a ``CTX_DATA`` write of 0xABCDEF is
       raised while lane 0 reads out, and ``reg_rst_n`` falls four
       ``reg_clk`` cycles later. The lane keeps the write pending and
       performs it about 600 ns after the reset, without an acknowledge.
     - medium
     - The register file raises an abort while it waits in its context state
       with the synchronized port reset asserted, and a lane drops an access
       that it holds pending and has not issued. An issued write completes
       unacknowledged, and the interface gives both outcomes.
     - ``+reset_pending_write=150`` in the ``target_change`` run, with the
       context word and the next two coefficient updates checked
     - passing, also in sign-off's gate simulation; failed on release 1.5's
       RTL
   * - K3
     - A write of 0x1 to ``SKEW[5]`` with ``reg_rst_n`` falling in the core
       cycle before the core's copy: the reset clears the holding flops while
       the crossing is still settling, and the core performs
       ``MBIST_CTRL.START``.
     - high
     - The 42 holding flops keep no reset.
     - the unit testbench of the register port and register file with
       per-bit crossing delays (``make register-port-reset``)
     - passing (no torn access in 387 resets); release 1.5's RTL tore 55
       of them
   * - M1
     - The cheapest mapping ORs the abort into the lane's ``mbist_active``,
       which also masks a readout write-back and loses a readout word.
     - high
     - The abort enters only the lane's pending, issue and issued terms.
     - the K2 case checks the coefficients of the next two updates
     - passing; the case fails on a copy with the abort in ``mbist_active``
   * - M2
     - K1 changes only the interface, so no case can fail on release 1.5.
     - medium
     - K1's case is a regression that passes on both releases.
     - the K1 case on both RTL versions
     - passing on both
   * - M3
     - The top's final netlist is flat, so the K3 unit bench has no modules
       to join on the netlist.
     - medium
     - The unit bench runs on the RTL, and the ECO'd netlist is proved equal
       to the patched RTL register by register with the resets.
     - the unit bench on both RTL versions and sign-off's ``equiv``
     - passing
   * - M4
     - Synthesis removed ``hold_write_data[30]``, whose input nothing reads,
       so a table of 43 reset pins names one that does not exist.
     - low
     - 42 pins on seven spare tie-highs, six each.
     - the ECO's connection table and sign-off's ``electrical``
     - passing: seven tie-highs at 8 pins each
   * - Q1
     - MBIST runs, and ``rst_n`` falls between two core edges at a random
       moment from 19 to 2,555 cycles after ``START``'s acknowledge, for 1
       to 8 cycles. The reset clears the controller's, the collars' and the
       lanes' ``BIST_EN`` and mode flops with the command flops, so every
       macro sees ``BIST_EN`` fall in the cycle after a March access, and the
       sample delays' functional enables return at once.
     - high
     - The core reset is taken through the clock and asserts at the eighth
       core edge after ``rst_n`` falls. In the lead the controller halts:
       operations stop, ``BIST_EN`` falls two cycles later, and the core
       reset, which returns the functional enables, asserts two cycles after
       that.
     - ``mbist_reset``: six such resets, each followed by a whole MBIST with
       no fail bit in 2,570 cycles, with the macro models' checks on
       (``make reset-case-mbist``)
     - passing; release 1.6 stops with "port A access next to a change of
       A_BIST_EN" at every trial
   * - Q2
     - ``ADAPT`` 1, a step block, and ``rst_n`` falling less than the
       settling time of the lane's next-state terms before the edge that
       takes a write-back into the context memory's pin flops. The reset
       clears the stage flops asynchronously, the terms settle on paths of
       different delay, and the pin flops take the write with the address
       or data part cleared.
     - high
     - Every flop that the core reset clears changes just after a clock
       edge, since the reset asserts from a flop. A flop beside it holds the
       lanes' context memory enables low at the next edge. The groups have
       no flops without reset and keep no state across a core reset, since
       their sample delays, history and accumulators are refilled.
       ``CTX_ADDR`` and the register file's read data, the top's other
       flops without reset, take their inputs from flops that now change
       just after an edge.
     - the lane's context unit testbench (``make reset-case-lane``): one
       lane and its memory behind the core reset path, per-bit delays from
       0.2 ns to 0.8 of the period into the pin flops, and ``rst_n`` swept
       in 0.05 ns steps over two periods around a write-back
     - passing (258 trials, none torn); release 1.6 tears 47, writing word
       0x51 in place of 0xd1 with part-cleared data. The bench passes with
       the hold flop tied off, so it does not show that flop's part
