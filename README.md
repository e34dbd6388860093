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

Release 1.7 takes the core reset through the clock (design review, Q1 and
Q2). Only the first flop of the core reset's synchronizer sees `rst_n`, so
the core reset asserts at the eighth core edge after `rst_n` falls and is
released at the ninth after it rises, and every flop that it clears changes
just after a clock edge. In that lead the MBIST controller leaves MBIST as
its end does, so no macro sees an access next to a change of `BIST_EN`, and a
flop beside the synchronizer holds the context memories' enables low at the
edge after the assertion, so a core reset can no longer write a wrong context
word. ECO 2's fixes of the register port (K2, K3) are now in the RTL. The top
is laid out anew, with a resize stage on sign-off's extraction of its ECO
round; the group's RTL and flow are release 1.5's. The resize stage also
gives every buffer and inverter of the scan wires the strongest drive of its
kind, which brought the `scan_in` paths within their hand-off share. The
figures below come from run 91 (`make signoff RECORD=1` at commit `3d4785d`,
in a clean worktree with an empty build folder), recorded in
`runs/signoff.csv`, and from our own checks in the same run. All four
configurations gave SIGNOFF PASS and every check of ours passed at both
grades. `signoff run --release` gave SIGNOFF PASS for all four on the same
layouts (run 92), `make views` built the views of both levels, and CI passed
in a clean clone of `e215c8d` in 15 min 39 s (run 93); release 1.7 is
tagged `v1.7`
([runs/14_core_reset.rst](runs/14_core_reset.rst); excerpts of the sign-off
reports in [runs/excerpts](runs/excerpts)). A design is signed off only where
every level gives SIGNOFF PASS and our own checks pass.

| target | limit | measured | source | run |
|---|---|---|---|---|
| clock, slow corner 1.08 V 125 C, with OCV | 155 MHz (6.45 ns) | setup slack +0.241 ns (group), +0.474 ns (top; +0.388 in release 1.6) | sign-off slack, `itc_group`, `itc_top` | 91 |
| 170 MHz grade, slow corner, with OCV | 170 MHz (5.88 ns), the grade's limits | setup slack +0.071 ns (group), +0.132 ns (top; +0.185 in release 1.6) | sign-off slack, `itc_group_170`, `itc_top_170` | 91 |
| hold, fast corner | >= 0 with 50 ps uncertainty | +0.076 ns (group), +0.040 ns (top), both grades | sign-off slack | 91 |
| power at the workload, typical corner | at most 362 mW (group 88.4 mW) at 155 MHz | 355.97 mW (group 86.90 mW); 356.48 mW in release 1.6 | sign-off power and goals | 91 |
| power at the workload at 170 MHz | no goal | 389.80 mW (group 95.15 mW) | sign-off power, `itc_top_170` | 91 |
| flat timing across both levels, 155 MHz | no negative slack | setup +0.427 ns (`func`, `mbist`); hold +0.031 ns in every mode (-0.007 ns in `shift` in release 1.6) | our flat timing check, on sign-off's parasitics | 91 |
| flat timing across both levels, 170 MHz | no negative slack | setup +0.058 ns (`func`, `mbist`); hold +0.031 ns in every mode | our flat timing check, on sign-off's parasitics | 91 |
| hand-off budgets, both grades | the top within its share between each port and its group pin | at 5.88 ns: `eq_*` 0.495 of 0.588 ns, `det_decision` 0.445 of 0.588, `det_sample` 0.328 of 0.588, `scan_in` 1.560 of 1.806 (1.838 in run 87), `scan_out` 1.206 of 1.935 | our port delay check | 91 |
| drop-in | release 1.5's outline, pins and pin order; group abstract as release 1.4's | pin order as tabled (855 pins); group abstract as release 1.4's (428 pins); the new top's abstract was not compared | our abstract and floorplan checks | 91 |
| core reset cases | fail on release 1.6's RTL, pass now | MBIST: release 1.6 stops in the macro models ("port A access next to a change of A_BIST_EN") in all six trials, the present RTL passes them, each followed by a whole MBIST; lane context: release 1.6 tears 47 of 258 sweeps (word 0x51 written in place of 0xd1), none now; register port (K3): no torn access in 387 resets | `make reset-cases`, sign-off bench | 91 |
| spare modules | a module within about 180 um of every cell, along x plus y | group 48 (912 cells), farthest cell 146.5 um; top 51 (969 cells), 176.6 um; none in a forbidden area | floorplan check | 91 |
| spare ties and flops | every spare input on a spare tie, at most 8 pins a tie, no spare flop on a chain | all 1,584 and 1,683 inputs tied, no tie over 8, no spare flop chained | floorplan check, sign-off electrical | 91 |
| clock sinks (group) | every sink near its leaf | largest sink-to-leaf distance 149.8 um (402 um before the fix); the ECO round moves no clock pin | clock stage report | 78 |
| throughput | 32 symbols per cycle | 32 | workload run | 91 |
| sample to cleaned-sample latency | at most 136 cycles | 134 | workload run | 91 |
| block end to first use of its coefficients | at most 4,095 symbols | 3,073 | workload run | 91 |
| MBIST, all 24 macros, pass/fail per macro | at most 8,000 cycles | 2,570, each macro's bit seen to fail alone, also after a core reset in mid-test | mbist runs | 91 |
| static IR drop, per rail | 1.5% group, 1.0% top | 0.24% (group), 0.06% (top) at 155 MHz; 0.27%, 0.06% at 170 MHz | sign-off ir | 91 |
| outline | about 2.2:1, 62% utilization, at most 9,070,000 um2 | 4,450.56 x 2,033.64 um, 9,050,837 um2, 2.19:1, as in release 1.0 | sign-off goals | 91 |
| channels between groups | at most 30 um | 29.76 um | floorplan check | 91 |
| group cells | about 28,000 | 27,502 synthesized at TAPS 4, spares not counted | sign-off size | 91 |
| top cells | about 18,000 | 11,130 synthesized | sign-off size | 91 |
| routing layers | Metal1 to Metal5; grids on Metal5/TopMetal1 (group), TopMetal1/TopMetal2 (top) | as specified, 0 router violations, DRC and LVS clean | sign-off routing, drc, lvs | 91 |
| scan chains | group chains within 2% and identical; top chains no longer | 944 to 945 flops (0.11%); top 823 to 824; all 32 shift | floorplan check, scan shift simulation | 91 |
| coverage | 90% lines and branches | 99.6% lines, 98.8% branches (top bench) | sign-off coverage | 91 |
| mutants | 26 of 30, 14 of 20 in control | top 30 of 30, 18 of 20 (29 of 30 in run 87); group 28 of 30 with the group bench, 15 of 20 | sign-off mutants | 91 |
| equivalence | routed netlist equal to the RTL; outputs as release 1.2's | proved at both levels, spares included; the group's outputs equal release 1.2's in every cycle of three seeded runs, `bist_fail` one cycle later | sign-off equiv and rtl; our release comparison | 91 |

### Open

- The hold term of the core reset to the lanes has no test that fails
  without it: the lane's context unit testbench keeps its delays within the
  period, behind that term (`tb/pending`, design review Q2). Run 87's
  surviving top mutant 16, which lets the hold act in test mode, is caught
  by the `test_mode` run from run 91 on.
- The top's regions hold only the clock muxes and, from release 1.7, the
  timebase's flops: the scan swap takes every other flop out of its region.
  Holding the register port's flops in the west broke the configuration
  paths to the east groups by 2.3 ns (run 84).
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
- The top's route stage ends at -1.166 ns of setup at 5.88 ns on the
  register file's `cfg_target` into `u_group3`; the ECO round and the resize
  stage close it (+0.132 ns at sign-off in run 91), and the routing check lists it
  (`tb/pending`).
- Surviving mutants that no output can show, with the reasons, are in
  `tb/pending`.
- The new top's abstract was not compared with release 1.6's; its outline,
  pins and pin order are checked against the pin order table.
- The 116 new flops a group of release 1.4 are six over the budget of about
  110; the gated port flops that paid for them save 0.8 mW a group.
- Release 1.1 keeps findings C5 and C6, with the workaround in the
  integration notes.

### Releases

| release | commit | what it is | how it is rebuilt |
|---|---|---|---|
| 1.7 | tag `v1.7` (design at `3d4785d`) | the core reset taken through the clock (Q1, Q2), ECO 2's fixes in the RTL, a new top layout with a resize stage that also sizes the scan wires; all four configurations SIGNOFF PASS in run 91 and with `--release` in run 92, and every check of ours passes | `make signoff` and `make views` at the tag ([runs/14_core_reset.rst](runs/14_core_reset.rst)) |
| 1.6 (not signed off) | `be5cb65`, no tag | ECO 2 on release 1.5's top with spare cells (K2, K3) and the interface corrected (K1); all four configurations SIGNOFF PASS in run 82, our flat timing fails by 0.007 ns of hold in `shift`, `--release` not run | `make signoff` at `be5cb65`, which rebuilds release 1.5 and applies ECO 2 with `eco/`, `flow/itc_top_eco2/` and `tools/eco2*.mk`; these stay in the tree and are no longer part of the build or CI ([runs/13_eco2_register_port.rst](runs/13_eco2_register_port.rst)) |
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
of the strict antenna run, the port delay check's failing case, and the
core reset cases on release 1.6's RTL and the present one. In a clean clone
with an empty HOME it passed in 15 min 39 s at commit `e215c8d`, beside the
release sign-off runs (run 93).

| target | what it does |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on `itc_group`, `itc_top`, `itc_group_170` and `itc_top_170`, one whole run at a time, then our own checks at both grades |
| `make reset-cases` | the core reset cases on release 1.6's RTL, which must fail, and on the present RTL: core resets during MBIST on the bench, the lane's context unit testbench, and the register port's unit testbench |
| `make synth-itc_group` (and `floorplan-`, `place-`, `cts-`, `route-`, `final-`, `eco-`, `resize-` for the top, `gds-`, `views-`) | one stage of one level, redone when the content of its inputs changes |
| `make views` | the hand-off views of both levels in `build/views`, with each mode's SDC at 155 and 170 MHz, each level's spare table and the port budget table of both grades |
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
