# Dunkery-ITC crosstalk canceller

A 32-track inter-track crosstalk canceller for the read channel of a tape
drive, in IHP SG13G2 at 155 MHz. Each cycle it takes 32 equalized samples and
tentative decisions, subtracts the crosstalk of each track's two neighbors
with a two-dimensional FIR, and sends 32 cleaned samples to the sequence
detectors. The detectors' decisions are correlated with the remaining error,
and the coefficients are stepped once per 4,096-symbol block. The design is
four hardened eight-track group partitions (`itc_group`) under a top level
(`itc_top`), with 24 SRAM macros, scan, clock gating and memory BIST.

<img src="doc/images/itc_top.png" width="600" alt="itc_top layout">

ECO 1's changed area in the register file: new tie cells in red beside the
flops that lost their reset (blue), and the nets routed anew by layer.

<img src="doc/images/itc_top_eco1_area.png" width="600" alt="ECO 1 changed area">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the integration notes in
[doc/integration.rst](doc/integration.rst). The design review and its covers
are in [doc/design_review.rst](doc/design_review.rst), and the runs that
decided something are in [runs/](runs/).

## Status

Release 1.2 is the group of release 1.1 under the top after its first ECO
(ECO 1, [runs/09_eco1_context_address.rst](runs/09_eco1_context_address.rst)),
which fixes the context address across a core reset (design review, C5 and
C6). The group's figures come from its whole sign-off run 53 and the ECO'd
top's from run 54, both in [runs/](runs/index.rst) and recorded in
`runs/signoff.csv`; the group's layout is that of release 1.1 (runs 48 and
50). Both give SIGNOFF PASS in the modes `func`, `mbist` and `shift`: the
group with 29 checks passed, the ECO'd top (`signoff/itc_top_eco1.toml`)
with 31 (32 in the release run 55, which also compares the figures that run
54 recorded), its `[frozen]` check on release 1.1's routed top and the ECO's
own goals among them. Our own checks pass on the same runs' outputs: scan shift
through all 32 chains, the four-state run, the floorplan checks, flat timing
across both levels, and the top's port delays against the hand-off budgets.
A design is signed off only where every level gives SIGNOFF PASS and these
checks pass; the release runs and their verdicts are in the section Releases
below.

| target | limit | measured | source | run |
|---|---|---|---|---|
| clock, slow corner 1.08 V 125 C, with OCV | 155 MHz (6.45 ns) | setup slack +0.104 ns (group), +0.085 ns (top) | sign-off slack | 53, 54 |
| hold, fast corner | >= 0 with 50 ps uncertainty | +0.059 ns (group), +0.037 ns (top) | sign-off slack | 53, 54 |
| flat timing across both levels | no negative slack | setup +0.060 ns (`func` and `mbist`), hold +0.031 ns (`func`), +0.014 ns (`shift`) | our flat timing check, on sign-off's parasitics | 54 |
| hand-off budgets | the top within its share between each port and its group pin | `eq_*` 0.517 of 0.645 ns, `det_decision` 0.331 of 0.645, `det_sample` 0.523 of 0.645, `scan_in` 1.650 of 1.806, `scan_out` 1.778 of 1.935, clock residual included | our port delay check, on sign-off's parasitics | 54 |
| throughput | 32 symbols per cycle | 32 | workload run | 54 |
| sample to cleaned-sample latency | at most 136 cycles | 134 | workload run | 54 |
| block end to first use of its coefficients | at most 4,095 symbols | 3,073 | workload run | 54 |
| MBIST, all 24 macros, pass/fail per macro | at most 8,000 cycles | 2,570, each macro's bit seen to fail alone | mbist, mbist_fault, mbist_faults runs | 54 |
| static IR drop, per rail | 1.5% group, 1.0% top | 0.14% (group), 0.06% (top) | sign-off ir | 53, 54 |
| outline | about 2.2:1, 62% utilization, at most 9,070,000 um2 | 4,450.56 x 2,033.64 um, 9,050,837 um2, 2.19:1; 61.2% flat on the areas at freeze | sign-off goals | 54 |
| channels between groups | at most 30 um | 29.76 um | floorplan check | 54 |
| group cells | about 28,000 | 27,759 synthesized at TAPS 4 | synthesis | 01 |
| top cells | about 18,000 | 10,998 synthesized after ECO 1 (11,010 in release 1.1) | sign-off size | 54 |
| routing layers | Metal1 to Metal5; grids on Metal5/TopMetal1 (group), TopMetal1/TopMetal2 (top) | as specified, 0 router violations, DRC and LVS clean at both levels | sign-off routing, drc, lvs | 53, 54 |
| scan chains | group chains within 2% and identical; top chains no longer | 1,034 to 1,035 flops (0.10%); top 821 to 822, unchanged by ECO 1 | floorplan check, scan shift simulation | 54 |
| scan shift | 25 MHz | met in `shift` at both levels | sign-off slack, mode shift | 53, 54 |
| coverage | 90% lines and branches | 99.5% lines, 98.7% branches (top); 99.1%, 97.8% (group) | sign-off coverage | 53, 54 |
| mutants | 85% of 30, 70% of 20 in control | top 29 of 30, 18 of 20; group 26 of 30 on the top bench alone (27 with its extra bench), 16 of 20 | sign-off mutants | 53, 54 |
| power at the workload | none stated | 402.4 mW (each group 98.5 mW) | sign-off power | 53, 54 |
| equivalence | routed netlist equal to the RTL | proved at both levels, the ECO'd top against the patched RTL | sign-off equiv and rtl, and our own equivalence run | 53, 54 |

The RTL is frozen at commit `58e3284`, and the outline that 62% flat
utilization on a 2.2:1 rectangle gives is derived in the plan. `TAPS` is 4,
the bottom of its range, because the group synthesized to 27,918 cells at 4
taps and 62,439 at the planned 12. The sizing table is in the plan.

### Open

- The group's global route leaves 7 gcell edges one track over the reduced
  capacity beside its macro stack, each with free tracks; detailed routing
  ends with no violation. Four attempts are recorded (`signoff/pending`).
- The group clock pins are balanced at the fast corner. At the slow corner
  the groups' registers run 0.08 to 0.21 ns ahead of the top's, since the
  top's tree scales more between the corners than the group's own tree and
  the feed chains. The port delay check counts this residual against the
  shares, and every port group stays within its share with it.
- Release 1.1 keeps findings C5 and C6: a `CTX_DATA` write that a core
  reset catches before its acknowledge may land in word 0 of lane 0, and a
  read so caught may return zero. ECO 1 fixes both in release 1.2; the
  integration notes keep the workaround for a chip that uses release 1.1.
- The bench's `windows` run passes in Verilator, which sign-off uses, and
  fails in the simulator Poppy (1,200 errors from symbol 32,640 on). There
  the bench reads its `drive_cycle` array (32,768 entries) past its end,
  at the symbol plus the delay line's depth. Found while the ECO 1 bench was
  written; the bench is release 1.1's and is not fixed.
- The group meets its mutant bar on the top bench alone at exactly 26 of 30.
  The survivors that no port shows are listed with their reasons in the
  design review (L4).

Open items of the sign-off command stand in `signoff/pending`.

### Releases

| release | commit | what it is |
|---|---|---|
| 1.2 | `5c8145d` (tag `v1.2`) | ECO 1 at the top: `CTX_ADDR` and the register file's read data without reset, so a context access that a core reset catches has one outcome (C5, C6); the group and its views are release 1.1's |
| 1.1 | `b6fc24a` | hand-off budgets that the top's layout meets: group clock pins balanced at the fast corner, port paths without needless hold cells, scan shares restated, the port delay check, and the C4 test kept |
| 1.0 | `af342d7` (tag `v1.0`) | the fixed outline, flat timing closed, hand-off views |

Each release stays buildable from its own commit. For release 1.2, from a
clean checkout of `v1.2` with an empty build folder, `make signoff` rebuilt
both levels to GDS, release 1.1's ECO round and ECO 1 included, in 36
minutes, and `signoff run --release` followed on all three configurations
(run 55):

| run | itc_group | itc_top (release 1.1) | itc_top_eco1 (release 1.2) |
|---|---|---|---|
| `make signoff`, the sign-off command | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 32 checks, `frozen` and the ECO's goals among them |
| `make signoff`, our own checks | scan shift, four-state, flat timing (`func`, `mbist`, `shift`), floorplan and port delay checks pass | the same on the released top | the same on the ECO'd top, and the patched bench fails on the frozen RTL as it must |
| `signoff run --release` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 32 checks |

The routed DEFs of the group and the released top came out identical to
those of runs 48 and 49, and the ECO'd top's to run 54's. In the same
checkout `make views` then built the hand-off views of the group and the
ECO'd top. The release counts the top bench alone: the group's mutants came
to 26 of 30 and 15 of 20, the ECO'd top's to 29 of 30 and 18 of 20. The
design is signed off on this commit at both levels, the ECO'd top included,
and by our own checks.

For release 1.1, from a
clean checkout of `b6fc24a` with an empty build folder, `make signoff`
rebuilt every level to GDS, ECO round included, and `signoff run
--release` followed at both levels (run 50):

| run | itc_group | itc_top |
|---|---|---|
| `make signoff`, the sign-off command | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 31 checks |
| `make signoff`, our own checks | scan shift, four-state, flat timing (`func`, `mbist`, `shift`), floorplan and port delay checks pass | |
| `signoff run --release` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 31 checks |

The routed DEFs of both levels came out identical to those of runs 48 and
49 in the working build. In the same checkout `make views` then built every
hand-off view of both levels. The release counts the top bench alone:
the group's mutants came to 26 of 30 and 15 of 20, the top's to 29 of 30
and 18 of 20. The design is signed off on this commit at both levels and by
our own checks. The open items above stand beside it: they fail no check.

For release 1.0 the same sequence gave SIGNOFF PASS at both levels with 29
and 31 checks, in `make signoff` and with `--release` (run 42), and its
figures are in [runs/07_fixed_outline.rst](runs/07_fixed_outline.rst).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench and coverage checks and
the mutants at both levels, the flow at full size through detailed routing at
both levels, our routing and floorplan checks with their bad cases, the early
sign-off of each placed level, the equivalence of each level's routed netlist
with the RTL, the test of the strict antenna run, and the port delay
check's failing case on sign-off's extraction of the finished top. For ECO 1
it runs the lock, design, bench and mutant checks of `itc_top_eco1`, the ECO
stage through detailed routing on the released top with the equivalence of
its netlist and the patched RTL, the edit script's failing case, and the
patched bench on the frozen RTL, which must fail. In a clean clone of
`v1.2` with an empty HOME it passed in 14 min 7 s, the ECO stage through
detailed routing included, inside the aim of 30 minutes. Its ECO'd DEF came
out identical to run 54's.

Other targets:

| target | what it does |
|---|---|
| `make synth-itc_group` (and the stages `floorplan-`, `place-`, `cts-`, `route-`, `final-`, `eco-`, `gds-`, `views-`) | one stage of one level, redone when the content of its inputs changes |
| `make signoff` | every level from a clean checkout to GDS, ECO 1 included, then the sign-off command on `itc_group`, `itc_top` and `itc_top_eco1`, and our own checks |
| `make eco1` (and `eco1-sources`, `eco1-synth`, `gds-itc_top_eco1`) | ECO 1: the patches of `eco/` applied to a copy, its synthesis, and the ECO stage on release 1.1's routed top |
| `make checks-itc_top_eco1`, `make equiv-itc_top_eco1`, `make eco1-bench-frozen` | our own checks on the ECO'd top, its equivalence with the patched RTL, and the patched bench failing on the frozen RTL |
| `make port-delays`, `make port-hold` | the top's delays between its ports and the group pins against the hand-off budgets, and the hold of those paths for the record |
| `make scan-shift`, `make four-state`, `make flat-timing` | our scan shift simulation through all 32 chains, the four-state run after reset, and flat timing across both levels |
| `make check-floorplan` | our floorplan and scan targets on the placed layouts, and the pin order against the tables in `doc/` (`PIN_ORDER_CHECK=0` leaves it out) |
| `make views` | the hand-off views of the group and the ECO'd top in `build/views`: database, GDS, LEF, Liberty, netlists, SPEF and SDC, with each timing view compared with its netlist (release 1.1's top: `make handoff-itc_top`) |
| `make pin-order` | the pin order tables in `doc/`, generated from each level's routed layout |
| `make antenna-strict` | the kit's antenna rules on the top's GDS with only diodes counted as protection |
| `make -f tools/bench.mk bench` | the testbench runs in the simulator used by sign-off |

Builds go to `build/`, which may be a link to a cache folder.

## Tools

The project needs, on the path: the sign-off command `signoff`, and the
team's synthesis, place-and-route, simulation and equivalence tools, which
[tools/](tools/README.rst) names with their versions and the step each runs.
It also uses Verilator, OpenROAD and KLayout, and the IHP SG13G2 PDK under
`$PDK_ROOT`. Only SIGNOFF PASS from the sign-off command counts as signed off.
