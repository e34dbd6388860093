# Dunkery-ITC crosstalk canceller

A 32-track inter-track crosstalk canceller for the read channel of a tape
drive, in IHP SG13G2 at 155 MHz. Each cycle it takes 32 equalized samples and
tentative decisions, subtracts the crosstalk of each track's two neighbors
with a two-dimensional FIR, and sends 32 cleaned samples to the sequence
detectors. The detectors' decisions are correlated with the remaining error,
and the coefficients are stepped once per 4,096-symbol block. The design is
four hardened eight-track group partitions (`itc_group`) under a top level
(`itc_top`), with 24 SRAM macros, scan, clock gating and memory BIST.

<img src="doc/images/itc_top.png" width="450" alt="itc_top layout">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the integration notes in
[doc/integration.rst](doc/integration.rst). The design review is in
[doc/design_review.rst](doc/design_review.rst), and the runs that decided
something are in [runs/](runs/index.rst).

## Status

Release 1.6 fixes the register port under its own reset (design review K1
to K3). The interface now gives `reg_req`'s level behaviour after a port
reset (K1). ECO 2 makes the two logic changes as a metal-only ECO on release
1.5's routed top, with 22 of its spare cells: a context write that a lane
still holds pending when the synchronized port reset reaches the core is
dropped (K2), and the register port's holding flops keep no reset, so that
the core never copies a torn access (K3). No cell is added, removed, moved or
resized, the base layers, TopMetal1 and TopMetal2 are release 1.5's, and the
ECO'd top's abstract is release 1.5's. The group and its views are release
1.5's (plan, *ECO 2: the register port under its own reset*). The figures
below come from the whole sign-off runs of run 82 (`make signoff RECORD=1`
at commit `d820473`, in a clean worktree with an empty build folder),
recorded in `runs/signoff.csv`, and from our own checks in the same run; rows
that ECO 2 does not change keep release 1.5's figures (run 78). All four
configurations gave SIGNOFF PASS, but our flat timing check fails in `shift`
by 0.007 ns of hold at the fast corner (below), so release 1.6 is not signed
off. `signoff run --release` was not run for it, and no tag was made. `make
views` built the views of the group and the ECO'd top in the working build,
and CI passed in a clean clone of `ab8d526`
([runs/13_eco2_register_port.rst](runs/13_eco2_register_port.rst); excerpts
of the sign-off reports in [runs/excerpts](runs/excerpts)). A design is
signed off only where every level gives SIGNOFF PASS and our own checks
pass.

| target | limit | measured | source | run |
|---|---|---|---|---|
| clock, slow corner 1.08 V 125 C, with OCV | 155 MHz (6.45 ns) | setup slack +0.241 ns (group), +0.388 ns (ECO'd top; +0.411 in release 1.5) | sign-off slack, `itc_group`, `itc_top_eco2` | 82 |
| 170 MHz grade, slow corner, with OCV | 170 MHz (5.88 ns), the grade's limits | setup slack +0.071 ns (group), +0.185 ns (ECO'd top; +0.212 in release 1.5) | sign-off slack, `itc_group_170`, `itc_top_eco2_170` | 82 |
| hold, fast corner | >= 0 with 50 ps uncertainty | +0.076 ns (group), +0.051 ns (ECO'd top), both grades | sign-off slack | 82 |
| power at the workload, typical corner | at most 362 mW (group 88.4 mW) at 155 MHz | 356.48 mW (group 86.91 mW); 356.45 mW in release 1.5 | sign-off power and goals | 82 |
| power at the workload at 170 MHz | no goal | 390.35 mW (group 95.17 mW) | sign-off power, `itc_top_eco2_170` | 82 |
| flat timing across both levels, 155 MHz | no negative slack | setup +0.455 ns (`func`), +0.476 ns (`mbist`); hold in `shift` at the fast corner **-0.007 ns** (+0.006 in release 1.5), missed | our flat timing check, on sign-off's parasitics | 82 |
| flat timing across both levels, 170 MHz | no negative slack | setup +0.058 ns (`func`, `mbist`); hold in `shift` at the fast corner **-0.007 ns**, missed | our flat timing check, on sign-off's parasitics | 82 |
| hand-off budgets, both grades | the top within its share between each port and its group pin | at 5.88 ns: `eq_*` 0.490 of 0.588 ns, `det_decision` 0.451 of 0.588, `det_sample` 0.459 of 0.588, `scan_in` 1.658 of 1.806, `scan_out` 1.658 of 1.935, clock residual included | our port delay check on the ECO'd top | 82 |
| drop-in | release 1.5's outline, pins, pin order and abstracts | the ECO'd top's abstract equals release 1.5's once pins are sorted (857 pins); group abstract as release 1.4's; pin order as tabled | our abstract and floorplan checks | 82, views in the working build |
| ECO 2, metal only | no cell added, removed, moved or resized; at most 108 nets rerouted; base layers, TopMetal1, TopMetal2, clock tree, pins kept | 0, 0, 0, 0; 58 nets rerouted (54 touched, 4 neighbours); `[frozen]` passes | sign-off frozen and goals, both grades | 82 |
| ECO 2, K2 and K3 cases | fail on release 1.5's RTL, pass on the patched RTL | K2 fails on 1.5 (write found in context 0/80) and passes, also in sign-off's gate simulation; K3: 55 of 387 resets tear on 1.5, none patched; K1 passes on both | `make ci-eco2-bench`, sign-off bench and gatesim | 82 |
| spare modules | a module within about 180 um of every cell, along x plus y | group 48 (912 cells), farthest cell 146.5 um; top 51 (969 cells), 177.0 um; none in a forbidden area | floorplan check | 78 |
| spare ties and flops | every spare input on a spare tie, at most 8 pins a tie, no spare flop on a chain | all 1,584 and 1,683 inputs tied, no tie over 8, no spare flop chained | floorplan check, sign-off electrical | 78 |
| clock sinks (group) | every sink near its leaf | largest sink-to-leaf distance 149.8 um (402 um before the fix); the ECO round moves no clock pin | clock stage report | 78 |
| throughput | 32 symbols per cycle | 32 | workload run | 78 |
| sample to cleaned-sample latency | at most 136 cycles | 134 | workload run | 78 |
| block end to first use of its coefficients | at most 4,095 symbols | 3,073 | workload run | 78 |
| MBIST, all 24 macros, pass/fail per macro | at most 8,000 cycles | 2,570, each macro's bit seen to fail alone | mbist runs | 78 |
| static IR drop, per rail | 1.5% group, 1.0% top | 0.24% (group), 0.06% (top) at 155 MHz; 0.27%, 0.06% at 170 MHz | sign-off ir | 78 |
| outline | about 2.2:1, 62% utilization, at most 9,070,000 um2 | 4,450.56 x 2,033.64 um, 9,050,837 um2, 2.19:1, as in release 1.0 | sign-off goals | 78 |
| channels between groups | at most 30 um | 29.76 um | floorplan check | 78 |
| group cells | about 28,000 | 27,502 synthesized at TAPS 4, spares not counted | sign-off size | 78 |
| top cells | about 18,000 | 11,055 synthesized | sign-off size | 78 |
| routing layers | Metal1 to Metal5; grids on Metal5/TopMetal1 (group), TopMetal1/TopMetal2 (top) | as specified, 0 router violations, DRC and LVS clean | sign-off routing, drc, lvs | 78 |
| scan chains | group chains within 2% and identical; top chains no longer | 944 to 945 flops (0.11%); top 821 to 822; all 32 shift | floorplan check, scan shift simulation | 78 |
| coverage | 90% lines and branches | 99.6% lines, 98.7% branches (top bench); 99.2% and 98.0% in the group's own run | sign-off coverage | 78 |
| mutants | 26 of 30, 14 of 20 in control | top 29 of 30, 18 of 20; group 26 of 30 by the top bench alone at both grades (28 with the group bench), 15 of 20 | sign-off mutants | 78 |
| equivalence | routed netlist equal to the RTL; outputs as release 1.2's | proved at both levels, spares included; the group's outputs equal release 1.2's in every cycle of three seeded runs, `bist_fail` one cycle later | sign-off equiv and rtl; our release comparison | 78 |

### Open

- Release 1.6: our flat timing check fails in `shift` at the fast corner by
  0.007 ns of hold, from ECO 2's coupling onto the core tree's root
  (`tb/pending`); `signoff run --release` was not run and no tag was made.
- The group's global route leaves 16 gcell edges over the reduced capacity
  beside its macro stack and the accumulator's corner (6 in release 1.4),
  each with free tracks; detailed routing ends with no violation
  (`tb/pending`).
- The group clock pins are balanced at the fast corner, so at the slow corner
  the groups' registers run up to 0.21 ns ahead of the top's. The top's band
  outputs into the groups are held to 2.73 ns at the grade for it, and the
  port delay check counts the residual against the shares (design review,
  G4 and L6).
- The activity checks of the power-saving enables are bound into the
  design, which the sign-off bench's rules do not allow, so they stand
  outside sign-off and do not count in its mutants; our own check
  (`make activity`) stands in (`tb/pending`, design review P3 and Y1).
- The top's route stage ends at -0.472 ns of setup at 5.88 ns on the share
  path into `u_group2/scan_in[2]` (+0.096 ns in release 1.4), since the port
  nets stay free through detailed routing for the antenna fix; the ECO round
  closes it (+0.212 ns at sign-off), and the routing check lists it
  (`tb/pending`). Its cause was not traced.
- Surviving mutants that no output can show, with the reasons, are in
  `tb/pending`.
- The bench's runs take 56 s in all, over the 40 s that sign-off advises.
- The 116 new flops a group of release 1.4 are six over the budget of about
  110; the gated port flops that paid for them save 0.8 mW a group.
- Release 1.1 keeps findings C5 and C6, with the workaround in the
  integration notes.

### Releases

| release | commit | what it is | how it is rebuilt |
|---|---|---|---|
| 1.6 (not signed off) | `d820473` and later, no tag | ECO 2 on release 1.5's top with spare cells (K2, K3) and the interface corrected (K1); all four configurations SIGNOFF PASS in run 82, our flat timing fails by 0.007 ns of hold in `shift`, `--release` not run | `make signoff`, which rebuilds release 1.5 and applies ECO 2 ([runs/13_eco2_register_port.rst](runs/13_eco2_register_port.rst)) |
| 1.5 | tag `v1.5` | spare cells for metal-only ECOs at both levels, the clock stage's far sinks mended, and the bench brought up to release 1.4; a drop-in with release 1.4's outline, pins and abstract at both grades | `make signoff` and `make views` at the tag ([runs/12_spare_cells.rst](runs/12_spare_cells.rst)) |
| 1.4 | `0a7ddee` (tag `v1.4`) | the 170 MHz speed grade from the same layouts, with the 155 MHz sign-off and power goals kept; a drop-in with release 1.3's outline, pins and abstract | `make signoff` and `make views` at the tag ([runs/11_speed_grade.rst](runs/11_speed_grade.rst)) |
| 1.3 | `c02243f` (tag `v1.3`) | power recovery: 11.4% under release 1.2 at the workload (356.73 against 402.44 mW, run 68), a drop-in with release 1.2's outline, pins, abstract and SDC; C5 and C6 fixed in the RTL | `make signoff` and `make views` at the tag ([runs/10_power_recovery.rst](runs/10_power_recovery.rst)) |
| 1.2 | `5c8145d` (tag `v1.2`) | ECO 1 at the top, which fixes C5 and C6; the group of release 1.1 | `make signoff` and `make views` at the tag, which apply ECO 1 to release 1.1's top ([runs/09_eco1_context_address.rst](runs/09_eco1_context_address.rst)) |
| 1.1 | `b6fc24a` (tag `v1.1`) | hand-off budgets that the top's layout meets | `make signoff` at the tag ([runs/08_handoff_budgets.rst](runs/08_handoff_budgets.rst)) |
| 1.0 | `af342d7` (tag `v1.0`) | the fixed outline, flat timing closed, hand-off views | `make signoff` at the tag ([runs/07_fixed_outline.rst](runs/07_fixed_outline.rst)) |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench and coverage checks and
the mutants at both levels, the lock, design and bench checks of the 170 MHz
configurations, the activity checks and the release comparison's failing
cases, the flow at full size at both levels (the group through its repair
round on sign-off's extraction and its timing views), our routing and
floorplan checks with their bad cases, the early sign-off of each placed
level, the equivalence of each routed netlist with the RTL, the comparison
of the group's abstract with release 1.4's and its failing cases, the test
of the strict antenna run, and the port delay check's failing case. In a
clean clone with an empty HOME it passed in 25 min 32 s at commit
`e5cd836`, beside the release sign-off runs (run 79).

| target | what it does |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS as release 1.5, ECO 2 on the top, the sign-off command on `itc_group`, `itc_group_170`, `itc_top_eco2` and `itc_top_eco2_170`, one whole run at a time, then our own checks on the group and on the ECO'd top at both grades |
| `make eco2-sources`, `make eco2-synth`, `make eco2` | ECO 2: the patched copy of the RTL and bench, its synthesis, and the ECO stage on release 1.5's routed top with the connection table in `eco/` |
| `make ci-eco2-bench`, `make checks-itc_top_eco2`, `make equiv-itc_top_eco2` | ECO 2's bench cases and the register port's unit testbench on both RTL versions; scan shift, four-state run, flat timing, floorplan and port delay checks on the ECO'd top at both grades; the ECO'd netlist against the patched RTL |
| `make synth-itc_group` (and `floorplan-`, `place-`, `cts-`, `route-`, `final-`, `eco-`, `gds-`, `views-`) | one stage of one level, redone when the content of its inputs changes |
| `make views` | the hand-off views of the group and the ECO'd top in `build/views`, with each mode's SDC at 155 and 170 MHz, each level's spare table (the top's with the spares that ECO 2 uses) and the port budget table of both grades; the ECO'd top's abstract is held to release 1.5's |
| `make scan-shift`, `make four-state`, `make flat-timing-155`, `make flat-timing-170` | scan shift through all 32 chains, the four-state run after reset, flat timing across both levels at each grade |
| `make check-floorplan`, `make port-delays-155`, `make port-delays-170`, `make lef-compare` | floorplan, scan, pin order and spare targets; the top's port delays against the hand-off budgets at each grade; the group's abstract against release 1.4's, with its list of moves |
| `make activity`, `make release-compare` | the activity checks of the power-saving enables; the group against release 1.2's RTL, output by output in every cycle, the MBIST fail bits one cycle later |
| `make antenna-strict` | the kit's antenna rules on the top's GDS with only diodes counted as protection |

Builds go to `build/`, which may be a link to a cache folder.

## Tools

The project needs, on the path: the sign-off command `signoff`, and the
team's synthesis, place-and-route, simulation and equivalence tools, which
[tools/](tools/README.rst) names with their versions and the step each runs.
It also uses Verilator, OpenROAD and KLayout, and the IHP SG13G2 PDK under
`$PDK_ROOT`. Only SIGNOFF PASS from the sign-off command counts as signed off.
