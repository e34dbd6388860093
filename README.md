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

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the integration notes in
[doc/integration.rst](doc/integration.rst). The design review and its covers
are in [doc/design_review.rst](doc/design_review.rst), and the runs that
decided something are in [runs/](runs/).

## Status

Figures come from the whole sign-off runs of both levels on commit
`797e664` (runs 17 and 20 in [runs/](runs/index.rst)), recorded in
`runs/signoff.csv`. Both levels give SIGNOFF PASS: the group partition with
28 checks passed and the top level with 30, in the modes `func`, `mbist` and
`shift`. The design is not yet signed off as a whole, because our own flat
timing check across both levels still fails (see Open).

| target | limit | measured | source |
|---|---|---|---|
| clock, slow corner 1.08 V 125 C, with OCV | 155 MHz (6.45 ns) | setup slack +0.028 ns (group), +0.037 ns (top) | sign-off slack |
| hold, fast corner | >= 0 with 50 ps uncertainty | +0.052 ns (group), +0.068 ns (top) | sign-off slack |
| scan shift | 25 MHz | setup +19.4 ns (group), +16.7 ns (top) | sign-off slack, mode shift |
| throughput | 32 symbols per cycle | 32 | workload run |
| sample to cleaned-sample latency | at most 136 cycles | 134 | workload run |
| block end to first use of its coefficients | at most 4,095 symbols | 3,073 | workload run |
| MBIST, all 24 macros, pass/fail per macro | at most 8,000 cycles | 2,570, each macro's bit seen to fail alone | mbist, mbist_fault, mbist_faults runs |
| static IR drop, per rail | 1.5% group, 1.0% top | 0.08% (group), 0.04% (top) | sign-off ir |
| group cells | about 28,000 | 27,876 synthesized at TAPS 4 | synthesis |
| top cells | about 18,000 | 11,027 synthesized | synthesis |
| outline | about 2.2:1, 62% flat | 4,609.92 x 2,158.38 um (2.14:1), about 54% flat; the fixed outline for 62% is derived in the plan | floorplan check |
| channels between groups | at most 30 um | 29.76 um | floorplan |
| routing layers | Metal1 to Metal5; grids on Metal5/TopMetal1 (group), TopMetal1/TopMetal2 (top) | as specified, 0 router violations, DRC and LVS clean at both levels | sign-off routing, drc, lvs |
| scan chains | group chains within 2% and identical; top chains no longer | 1,034 to 1,035 flops (0.10%); top 821 to 822 | floorplan check, scan shift simulation |
| coverage | 90% lines and branches | 99.5% lines, 98.7% branches | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | top 93% and 85%; group 87% and 80% | sign-off mutants |
| power at the workload | none stated | 411.7 mW (each group 100.7 mW) | sign-off power |
| equivalence | routed netlist equal to the RTL | proved at both levels | sign-off equiv and rtl, and our own equivalence run |
| flat timing across both levels | no negative slack | func and mbist setup -0.488 ns (group to `det_sample`); shift met | our flat timing check, on sign-off's parasitics |

The RTL is frozen at commit `58e3284`; the outline that 62% flat
utilization on a 2.2:1 rectangle gives from the measured areas is derived in
the plan. `TAPS` is 4, the bottom of its range, because the group synthesized to
27,918 cells at 4 taps and 62,439 at the planned 12. The sizing table is in
the plan.

### Open

- Flat timing across both levels misses by 0.488 ns of setup from the
  groups' `det_sample` flops to the top's ports in `func` and `mbist`. Each
  level's own sign-off passes these paths, so the budget split of the south
  outputs between the levels is to be reworked.
- The group's global route reports 28 edges over capacity at the mouths of
  the macro channels and in the north port strip. Detailed routing clears
  them with no violation, but the rule of starting detailed routing only
  with no overflow was not kept there.
- Setup margins are thin: 0.028 ns in the group (the history macro's write
  enable) and 0.037 ns in the top.
- The outline for 62% flat utilization is derived but not yet laid out.
- Four mutants of the top and four of the group survive: the history read
  scheduler's in-flight mask (performance only), clock-gate enables (power
  only) and an unreset hold register that no output shows. On its own bench
  alone the group catches 25 of 30.

Open items of the sign-off command stand in `signoff/pending`.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design and bench checks and the mutants
at both levels, the flow at full size through detailed routing at both
levels, our routing and floorplan checks, the early sign-off of each placed
level, and the equivalence of each level's routed netlist with the RTL.

Other targets:

| target | what it does |
|---|---|
| `make synth-itc_group` (and the stages `floorplan-`, `place-`, `cts-`, `route-`, `final-`, `eco-`, `gds-`, `views-`) | one stage of one level, redone when the content of its inputs changes |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and our own checks |
| `make scan-shift`, `make four-state`, `make flat-timing` | our scan shift simulation through all 32 chains, the four-state run after reset, and flat timing across both levels |
| `make check-floorplan` | our floorplan and scan targets on the placed layouts |
| `make -f tools/bench.mk bench` | the testbench runs in the simulator used by sign-off |

Builds go to `build/`, which may be a link to a cache folder.

## Tools

The project needs, on the path: the sign-off command `signoff`, and the
team's synthesis, place-and-route, simulation and equivalence tools, which
[tools/](tools/README.rst) names with their versions and the step each runs.
It also uses Verilator, OpenROAD and KLayout, and the IHP SG13G2 PDK under
`$PDK_ROOT`. Only SIGNOFF PASS from the sign-off command counts as signed off.
