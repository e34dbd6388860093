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

Release 1.4 adds a 170 MHz speed grade (5.88 ns at the slow corner) to the
155 MHz sign-off, from one layout per level: each layout gives SIGNOFF PASS
in the specification's configurations (`itc_group`, `itc_top`) and in the
grade's (`itc_group_170`, `itc_top_170`), and keeps release 1.3's power goals
at 155 MHz. The group's history and accumulator macros take their write
inputs from flops beside them, the canceller saturates after stage 2's
register, the BIST compare is registered beside each macro, the sample delay
macros are clocked 1.1 ns ahead of their read-data flops and the top's
context macros 0.8 ns, and the group ends on a repair round on sign-off's
extraction. The outline, pins, pin order and group abstract are release
1.3's. The figures below are those of the whole sign-off runs of run 73
(`make signoff` with `--record`, commit `608d7c7`, whose layouts are
identical to those of the released commit), recorded in `runs/signoff.csv`,
and of our own checks on the same build. In run 74 `signoff run --release`
gave SIGNOFF PASS for `itc_top`, `itc_group_170` and `itc_top_170`, and
failed `itc_group` on the mutant bar alone, a release miss listed under
Open; `make views` built the views of both levels at both grades, and CI
passed in a clean clone ([runs/11_speed_grade.rst](runs/11_speed_grade.rst);
excerpts of the sign-off reports in [runs/excerpts](runs/excerpts)). A design is signed
off only where every level gives SIGNOFF PASS and our own checks pass.

| target | limit | measured | source | run |
|---|---|---|---|---|
| clock, slow corner 1.08 V 125 C, with OCV | 155 MHz (6.45 ns) | setup slack +0.237 ns (group), +0.447 ns (top) | sign-off slack, `itc_group`, `itc_top` | 73 |
| 170 MHz grade, slow corner, with OCV | 170 MHz (5.88 ns), the grade's limits | setup slack +0.094 ns (group), +0.247 ns (top); group view's minimum period 5.832 ns | sign-off slack, `itc_group_170`, `itc_top_170` | 73 |
| hold, fast corner | >= 0 with 50 ps uncertainty | +0.074 ns (group), +0.041 ns (top), both grades | sign-off slack | 73 |
| power at the workload, typical corner | at most 362 mW (group 88.4 mW) at 155 MHz | 355.95 mW (group 86.90 mW); 356.73 mW in release 1.3, 402.44 mW in release 1.2 | sign-off power and goals | 73 |
| power at the workload at 170 MHz | no goal | 389.78 mW (group 95.16 mW) | sign-off power, `itc_top_170` | 73 |
| flat timing across both levels, 155 MHz | no negative slack | setup +0.483 ns (`func`), +0.486 ns (`mbist`); hold +0.032 ns (`func`, `mbist`), +0.005 ns (`shift`) | our flat timing check, on sign-off's parasitics | 73 |
| flat timing across both levels, 170 MHz | no negative slack | setup +0.048 ns (`func`, `mbist`); hold +0.032 ns, +0.005 ns (`shift`) | our flat timing check, on sign-off's parasitics | 73 |
| hand-off budgets, both grades | the top within its share between each port and its group pin | at 5.88 ns: `eq_*` 0.477 of 0.588 ns, `det_decision` 0.314 of 0.588, `det_sample` 0.419 of 0.588, `scan_in` 1.663 of 1.806, `scan_out` 1.777 of 1.935, clock residual included | our port delay check, `port-delays-155` and `-170` | 73 |
| drop-in | release 1.3's outline, pins, pin order and group abstract | abstract: 428 pins, 480 shapes, 6 obstructions, 5 macros as in release 1.3, no move listed; pin order as tabled | our abstract and floorplan checks | 73 |
| throughput | 32 symbols per cycle | 32 | workload run | 73 |
| sample to cleaned-sample latency | at most 136 cycles | 134 | workload run | 73 |
| block end to first use of its coefficients | at most 4,095 symbols | 3,073 | workload run | 73 |
| MBIST, all 24 macros, pass/fail per macro | at most 8,000 cycles | 2,570, each macro's bit seen to fail alone; the groups' fail bits one cycle later than in release 1.3 | mbist runs | 73 |
| static IR drop, per rail | 1.5% group, 1.0% top | 0.19% (group), 0.06% (top) at 155 MHz; 0.21%, 0.06% at 170 MHz | sign-off ir | 73 |
| outline | about 2.2:1, 62% utilization, at most 9,070,000 um2 | 4,450.56 x 2,033.64 um, 9,050,837 um2, 2.19:1, as in release 1.0 | sign-off goals | 73 |
| channels between groups | at most 30 um | 29.76 um | floorplan check | 73 |
| group cells | about 28,000 | 27,502 synthesized at TAPS 4 (26,416 in release 1.3) | sign-off size | 73 |
| top cells | about 18,000 | 11,056 synthesized | sign-off size | 73 |
| flops | about 110 more a group, 20 in the top's own logic | 6,611 a group (+116), 3,286 in the top (+0) | sign-off timing facts, scan check | 73 |
| routing layers | Metal1 to Metal5; grids on Metal5/TopMetal1 (group), TopMetal1/TopMetal2 (top) | as specified, 0 router violations, DRC and LVS clean | sign-off routing, drc, lvs | 73 |
| scan chains | group chains within 2% and identical; top chains no longer | 944 to 945 flops (0.11%); top 821 to 822; all 32 shift | floorplan check, scan shift simulation | 73 |
| coverage | 90% lines and branches | 99.6% lines, 98.7% branches (top bench); 99.2% and 98.0% in the group's own run | sign-off coverage | 74 |
| mutants | 26 of 30, 14 of 20 in control | top 29 of 30, 18 of 20; group 25 of 30 by the top bench alone at 6.45 ns, one short (release miss), and 14 of 20; 26 of 30 and 15 of 20 at 5.88 ns | sign-off mutants, `--release` | 74 |
| equivalence | routed netlist equal to the RTL; outputs as release 1.2's | proved at both levels; the group's outputs equal release 1.2's in every cycle of three seeded runs, `bist_fail` one cycle later | sign-off equiv and rtl; our release comparison | 73 |

### Open

- The group's global route leaves 6 gcell edges over the reduced capacity
  beside its macro stack (13 in release 1.3), each with free tracks;
  detailed routing ends with no violation (`tb/pending`).
- The group clock pins are balanced at the fast corner, so at the slow corner
  the groups' registers run up to 0.21 ns ahead of the top's (0.117 to
  0.190 ns in run 73). The top's band outputs into the groups are held to
  2.73 ns at the grade for it, and the port delay check counts the residual
  against the shares (design review, G4 and L6).
- The activity checks of the power-saving enables are bound into the
  design. The sign-off bench does not reach inside the design by its rules,
  and its design check rejects a bind in a bench file, so the activity
  checks stand outside sign-off and do not count in its mutants; our own
  check (`make activity`) stands in (`tb/pending`, design review P3 and
  Y1). The gates added in release 1.4 are not counted by them yet.
- The bench's `windows` run reads its `drive_cycle` array past its end from
  symbol 32,640 on. The open simulator that sign-off uses passes it, and the
  team's simulator fails it. The bench is held by the lock, so it is not
  fixed (design review, X3).
- The 116 new flops a group are six over the budget of about 110; the gated
  port flops that paid for them save 0.8 mW a group.
- `signoff run --release` fails `itc_group` on mutants: 25 of 30 caught
  by the design's own bench (the top bench alone) at 6.45 ns, one short of
  26. At 5.88 ns the same runs catch one more, and `itc_group_170` passes.
  Two survivors are power-saving enables that the activity checks catch,
  one (`edge_west_out` not reset) is caught by the group bench, which counts
  only outside a release, one (a clock gate's clock inverted in the
  coefficients' set stage) changes no output in a simulation without
  delays, and one (the history write enable's MBIST gate) is caught only at
  5.88 ns. The bench is held as in release 1.3 and the
  design is not changed to remove a mutant (`tb/pending`).
- The logs of the runs that measured each change (run 71) were lost with an
  earlier machine; the run record gives the figures noted from them.
- Release 1.1 keeps findings C5 and C6, with the workaround in the
  integration notes.

### Releases

| release | commit | what it is | how it is rebuilt |
|---|---|---|---|
| 1.4 | tag `v1.4` | the 170 MHz speed grade from the same layouts, with the 155 MHz sign-off and power goals kept; a drop-in with release 1.3's outline, pins and abstract | `make signoff` and `make views` at the tag ([runs/11_speed_grade.rst](runs/11_speed_grade.rst)) |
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
of the group's abstract with release 1.3's and its failing cases, the test
of the strict antenna run, and the port delay check's failing case. In a
clean clone with an empty HOME it passed in 25 min 36 s, beside a sign-off
run (run 74).

| target | what it does |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on `itc_group`, `itc_top`, `itc_group_170` and `itc_top_170`, one whole run at a time, then our own checks at both grades |
| `make synth-itc_group` (and `floorplan-`, `place-`, `cts-`, `route-`, `final-`, `eco-`, `gds-`, `views-`) | one stage of one level, redone when the content of its inputs changes |
| `make views` | the hand-off views of both levels in `build/views`, with each mode's SDC at 155 and 170 MHz and the port budget table of both grades |
| `make scan-shift`, `make four-state`, `make flat-timing-155`, `make flat-timing-170` | scan shift through all 32 chains, the four-state run after reset, flat timing across both levels at each grade |
| `make check-floorplan`, `make port-delays-155`, `make port-delays-170`, `make lef-compare` | floorplan, scan and pin order targets; the top's port delays against the hand-off budgets at each grade; the group's abstract against release 1.3's, with its list of moves |
| `make activity`, `make release-compare` | the activity checks of the power-saving enables; the group against release 1.2's RTL, output by output in every cycle, the MBIST fail bits one cycle later |
| `make antenna-strict` | the kit's antenna rules on the top's GDS with only diodes counted as protection |

Builds go to `build/`, which may be a link to a cache folder.

## Tools

The project needs, on the path: the sign-off command `signoff`, and the
team's synthesis, place-and-route, simulation and equivalence tools, which
[tools/](tools/README.rst) names with their versions and the step each runs.
It also uses Verilator, OpenROAD and KLayout, and the IHP SG13G2 PDK under
`$PDK_ROOT`. Only SIGNOFF PASS from the sign-off command counts as signed off.
