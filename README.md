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

Release 1.3 lowers the power at the sustained workload by 11%, to 356.7 mW,
and drops into release 1.2's place: the same outline, macro placement, pins,
pin order, SDC and group abstract. The canceller registers its adder tree's
inputs instead of its middle, rarely loaded registers sit behind clock
gates, and the fixes of C5 and C6 are in the RTL. The figures below are
those of the whole sign-off runs 66 (group) and 68 (top), recorded in
`runs/signoff.csv`, and of our own checks on the same build. From a clean
checkout of `v1.3` with an empty build folder, `make signoff` gave SIGNOFF
PASS at both levels in `func`, `mbist` and `shift` with the same routed
DEFs, and our own checks passed; `signoff run --release` then gave SIGNOFF
PASS at both levels (group 30 checks, top 31; on the top bench alone the
group's mutants came to 26 of 30 and 14 of 20, the top's to 29 of 30 and 18
of 20), and `make views` built the hand-off views of both levels (run 69, in
[runs/10_power_recovery.rst](runs/10_power_recovery.rst)). A design is
signed off only where every level gives SIGNOFF PASS and our own checks
pass.

| target | limit | measured | source | run |
|---|---|---|---|---|
| clock, slow corner 1.08 V 125 C, with OCV | 155 MHz (6.45 ns) | setup slack +0.044 ns (group), +0.135 ns (top) | sign-off slack | 66, 68 |
| hold, fast corner | >= 0 with 50 ps uncertainty | +0.063 ns (group), +0.043 ns (top) | sign-off slack | 66, 68 |
| power at the workload, typical corner | at most 362 mW (group 88.4 mW) | 356.7 mW (group 87.1 mW); 402.4 mW in release 1.2 | sign-off power and goals | 66, 68 |
| flat timing across both levels | no negative slack | setup +0.007 ns (`func`, `mbist`), hold +0.038 ns (`func`), +0.018 ns (`shift`) | our flat timing check, on sign-off's parasitics | 68 |
| hand-off budgets | the top within its share between each port and its group pin | `eq_*` 0.535 of 0.645 ns, `det_decision` 0.466 of 0.645, `det_sample` 0.418 of 0.645, `scan_in` 1.741 of 1.806, `scan_out` 1.765 of 1.935, clock residual included | our port delay check | 68 |
| drop-in | release 1.2's outline, pins, pin order, SDC and group abstract | abstract: 428 pins, 480 shapes, 6 obstructions as in release 1.2; pin order as tabled | our abstract and floorplan checks | 66, 68 |
| throughput | 32 symbols per cycle | 32 | workload run | 68 |
| sample to cleaned-sample latency | at most 136 cycles | 134 | workload run | 68 |
| block end to first use of its coefficients | at most 4,095 symbols | 3,073 | workload run | 68 |
| MBIST, all 24 macros, pass/fail per macro | at most 8,000 cycles | 2,570, each macro's bit seen to fail alone | mbist runs | 68 |
| static IR drop, per rail | 1.5% group, 1.0% top | 0.21% (group), 0.06% (top) | sign-off ir | 66, 68 |
| outline | about 2.2:1, 62% utilization, at most 9,070,000 um2 | 4,450.56 x 2,033.64 um, 9,050,837 um2, 2.19:1, as in release 1.0 | sign-off goals | 68 |
| channels between groups | at most 30 um | 29.76 um | floorplan check | 68 |
| group cells | about 28,000 | 26,416 synthesized at TAPS 4 (27,759 in release 1.2) | sign-off size | 66 |
| top cells | about 18,000 | 11,019 synthesized | sign-off size | 68 |
| routing layers | Metal1 to Metal5; grids on Metal5/TopMetal1 (group), TopMetal1/TopMetal2 (top) | as specified, 0 router violations, DRC and LVS clean | sign-off routing, drc, lvs | 66, 68 |
| scan chains | group chains within 2% and identical; top chains no longer | 927 to 928 flops (0.11%); top 821 to 822 | floorplan check, scan shift simulation | 68 |
| coverage | 90% lines and branches | 99.5% lines, 98.7% branches | sign-off coverage | 68 |
| mutants | 85% of 30, 70% of 20 in control | top 29 of 30, 18 of 20; group 26 of 30 and 14 of 20 on the top bench alone (27 of 30 with its extra bench) | sign-off mutants | 66, 68 |
| equivalence | routed netlist equal to the RTL; outputs as release 1.2's | proved at both levels; the group's outputs equal release 1.2's in every cycle of three seeded runs | sign-off equiv and rtl; our release comparison | 66, 68 |

### Open

- The group's global route leaves 13 gcell edges over the reduced capacity
  beside its macro stack, each with free tracks; detailed routing ends with
  no violation (`tb/pending`).
- The route stages read some paths short on their own estimates: the
  group's sample delay read data by up to 0.068 ns (+0.044 ns at sign-off)
  and two of the top's scan outputs against their port shares by up to
  0.77 ns (within their shares after the repair round). Our routing check
  lists both as open (`tb/pending`).
- The group clock pins are balanced at the fast corner, so at the slow corner
  the groups' registers run 0.08 to 0.21 ns ahead of the top's. The port
  delay check counts this residual against the shares (design review, L6).
- The activity checks of the power-saving enables are bound into the
  design, which sign-off's design check does not take in a bench file. They
  run as our own check (`make activity`) and do not count in sign-off's
  mutants (`tb/pending`).
- The bench's `windows` run reads its `drive_cycle` array past its end from
  symbol 32,640 on. The open simulator that sign-off uses passes it, and the
  team's simulator fails it. The bench is held by the lock, so it is not
  fixed (design review, X3).
- Release 1.1 keeps findings C5 and C6, with the workaround in the
  integration notes.

### Releases

| release | commit | what it is | how it is rebuilt |
|---|---|---|---|
| 1.3 | `c02243f` (tag `v1.3`) | power recovery: 10% under release 1.2 at the workload, a drop-in with release 1.2's outline, pins, abstract and SDC; C5 and C6 fixed in the RTL | `make signoff` and `make views` at the tag ([runs/10_power_recovery.rst](runs/10_power_recovery.rst)) |
| 1.2 | `5c8145d` (tag `v1.2`) | ECO 1 at the top, which fixes C5 and C6; the group of release 1.1 | `make signoff` and `make views` at the tag, which apply ECO 1 to release 1.1's top ([runs/09_eco1_context_address.rst](runs/09_eco1_context_address.rst)) |
| 1.1 | `b6fc24a` (tag `v1.1`) | hand-off budgets that the top's layout meets | `make signoff` at the tag ([runs/08_handoff_budgets.rst](runs/08_handoff_budgets.rst)) |
| 1.0 | `af342d7` (tag `v1.0`) | the fixed outline, flat timing closed, hand-off views | `make signoff` at the tag ([runs/07_fixed_outline.rst](runs/07_fixed_outline.rst)) |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench and coverage checks and
the mutants at both levels, the activity checks with their failing cases,
the flow at full size through detailed routing at both levels, our routing
and floorplan checks with their bad cases, the early sign-off of each
placed level, the equivalence of each routed netlist with the RTL, the
comparison of the group's abstract with release 1.2's and its failing case,
the test of the strict antenna run, and the port delay check's failing
case. In a clean clone of `v1.3` with an empty HOME it passed in 14 min
51 s.

| target | what it does |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on `itc_group` and `itc_top`, then our own checks |
| `make synth-itc_group` (and `floorplan-`, `place-`, `cts-`, `route-`, `final-`, `eco-`, `gds-`, `views-`) | one stage of one level, redone when the content of its inputs changes |
| `make views` | the hand-off views of both levels in `build/views` |
| `make scan-shift`, `make four-state`, `make flat-timing` | scan shift through all 32 chains, the four-state run after reset, flat timing across both levels |
| `make check-floorplan`, `make port-delays`, `make lef-compare` | floorplan, scan and pin order targets; the top's port delays against the hand-off budgets; the group's abstract against release 1.2's |
| `make activity`, `make release-compare` | the activity checks of the power-saving enables; the group against release 1.2's RTL, output by output in every cycle |
| `make antenna-strict` | the kit's antenna rules on the top's GDS with only diodes counted as protection |

Builds go to `build/`, which may be a link to a cache folder.

## Tools

The project needs, on the path: the sign-off command `signoff`, and the
team's synthesis, place-and-route, simulation and equivalence tools, which
[tools/](tools/README.rst) names with their versions and the step each runs.
It also uses Verilator, OpenROAD and KLayout, and the IHP SG13G2 PDK under
`$PDK_ROOT`. Only SIGNOFF PASS from the sign-off command counts as signed off.
