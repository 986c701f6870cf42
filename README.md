# Hosta-GPE

Hosta-GPE is a stereo ground-plane estimator for a driver-assist SoC. It takes disparities from the stereo matcher on
a 128-bit AXI4-Stream, back-projects one sampled disparity per cycle, bins the points into an 8-segment by 64-column
grid, fits one plane per segment by iteratively reweighted least squares with a Huber weight, and reports for every
image column the nearest segment whose cell rises above its plane. It is one flat block of about 77,000 placed cells
and 12 SRAM macros on ASAP7.

![Routed layout](runs/route_small.png)

**Release 3.0, the compact derivative at 1.25 GHz (clk_core at 800 ps), signed off.** Release 3.0 is release 2.0
in a die of 252.72 x 126.36 um (31,934 um2, within the 32,000 um2 that the next SoC gives the block), with the same
RTL, function, clock and targets, and the same pin names, layers, edges and order. Its figures come from run R20, a
clean checkout of commit a0071d9 with an empty build folder: `make signoff THREADS=8 SIGNOFF_FLAGS=--record` ended
`SIGNOFF PASS hosta_gpe: 30 passed` with every own check passing, and `signoff run signoff/hosta_gpe.toml --release`
ended `SIGNOFF PASS hosta_gpe: 31 passed`. The routed DEF is byte-identical to that of R19, whose views are
committed. Later commits change only the documents, the run records, the recorded figures and a comment in the
Makefile. Releases 1.0 (1.1 GHz, commit d45dc35), 1.1 (commit 7fed808) and 2.0 (1.25 GHz in the larger die, commit
f27e473) are built from their own commits with the same `make` commands.

What changed since 2.0:
- The outline: the flow sizes the core from the frozen cell area at a 63.2% target, the one that the 32,000 um2
  goal gives, and placement targets 72% density (specification, Floorplan). The macro arrangement stays.
- The grid of SRAM banks steps 20 nm west, so that no M5 track crosses a bank pin. Flush with the east edge, the
  router left 2,253 violations at those pins (run R17).
- The power grid: M8 straps at a 10 um pitch, the dense bank grid on all eight banks, and the rows under the point
  store fed by the core straps (specification, Power). With release 2.0's grid the drop stood at 2.96% (run R18).
- The LEF is no longer a drop-in: `make check-lef` now holds its pins to release 2.0's names, layers, edges and
  order, and the integration notes say what an SoC that used release 2.0 must change.
- `make congestion-picture` draws the global-route congestion map for the run records.

## Targets

| target | specification | measured (R20) |
|---|---|---|
| die area, 2:1, south the long edge | at most 32,000 um2 | 31,934 um2 (252.72 x 126.36 um) |
| clk_core setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | WNS >= 0 at 800 ps | +21.17 ps (func), +447.87 ps (shift) |
| hold at SS, TT and FF | WNS >= 0 | +22.44 ps SS, +13.15 ps TT, +7.32 ps FF |
| port budgets (625 ps disparity, 365 ps result) | met, from the mean clock arrival | met; result outputs +225.3 ps setup, +56.9 ps hold |
| port skew at the port registers | at most 40 ps (clk_core), 62.5 ps (clk_disp) | 15.9 ps, 4.0 ps |
| slew, capacitance, fanout, port buffers | no violation | 13 of 13 electrical items passed |
| SLVT share of instances | at most 28% | 18.6% placed, 18.0% tree, 17.8% routed |
| static IR drop per rail | at most 3% | 1.08% VDD, 1.16% VSS, an estimate (SRAM power); the SoC keeps 1.84% |
| power on the workload, typical | recorded | 132.0 mW, of which 100.7 mW SRAM estimate |
| pins | release 2.0's names, layers, edges and order | kept (`make check-lef`) |
| RC correlation, 1,000 worst setup endpoints | 95% within 15 ps, mean under 5 ps | 98.4%, mean -2.32 ps |
| stage margins | each from the measured loss | placement 32 ps, tree 5 ps, global route 0 ps, hold 8 ps; R20 lost 31.8, 0.5, -4.2 and 0.7 ps |
| back-projection throughput | 1,024 cycles for 1,024 samples | 1,024 |
| iteration over a full buffer x lanes | at most 1,024 cycles | 1,024 x 1 |
| bench, coverage, mutants | all runs pass; 90% lines and branches; mutant bars | 12 of 12 runs; 99.6% lines, 98.9% branches; 93.3% and 95.0% (90.0% on the release bench alone) |
| routing, DRC, LVS | no violation | 0 router violations; DRC passed in ten draws (220 of 338 windows); LVS passed |
| equivalence, gate-level bench, crossings | pass | passed |
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed; with the release bars, 31 passed |

SRAM timing, power and the IR figure rest on the macros' abstract, typical-only views and are estimates. The run
records are in [runs/](runs/README.rst); release 3.0's are in `runs/release_3.0.rst`.

## Hand-off views

`make views` builds them from the routed database into `build/views`: the GDS, the LEF abstract, timing models at
the slow and fast corners, the routed netlist with and without physical cells, SPEF for each corner and a
stand-alone SDC for each mode. The LEF and the two models are committed in `views/`, built from R19 and rebuilt
equal in R20, and the technology cell lists in `flow/cells/`; sign-off's `rebuilt` check compares them with each new
build. How to integrate the block is in [doc/integration.rst](doc/integration.rst), and how the flow works in
[doc/flow.rst](doc/flow.rst).

## What is closed and what is open

Closed:
- Release 3.0 in a die of 31,934 um2: SIGNOFF PASS from a clean checkout (R20), with the own checks passing and
  ten DRC draws passing.
- The floorplan and power grid for the compact outline, derived in the specification and reviewed (six findings,
  each fixed or answered in `doc/design_review.rst`).
- Stage margins measured again on the new outline (all four stand), and the RC table holds without a refit.
- The integration notes give 3.0's outline, pin positions, insertion delays, port slacks, power and IR share, and
  what an SoC that used release 2.0 must change.

Open:
- Hold at the fast corner has 7.3 ps to spare, on scan hops. In R18 the disparity inputs fell to +3.3 ps, because
  the global-route estimate of their nets is about 7 ps slow at FF; the 8 ps hold margin covered it, and in R20
  they have +11.8 ps. The SoC's own clock tree must not add skew at the clock pins.
- The setup margin at placement (32 ps) covers a measured loss of 31.8 ps, so a larger loss in a later layout
  would call for a larger margin.
- The first global routes overflow about twice as many tracks as release 2.0's, in bands along the south faces of
  the point store and the grid (`runs/congestion_r19.png`). The router clears them, and detailed routing is clean.
- Mutants 19, 22 and 105 survive in the whole run, and 97 too in the release run's control set, as in 2.0,
  although both mutant bars pass.
- The SRAM macros are abstract, so their timing and power are estimates.
- DRC has run on 220 of the die's 338 windows in ten draws. 118 were never drawn, 75 of them at least half over an
  SRAM and 30 in or beside the pin channels (`runs/release_3.0.rst`, DRC draws).

The block is flat, so flat timing across a hierarchy does not apply.

## Using it

The project needs the `signoff` command (the sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, OpenROAD, KLayout, Verilator, Python 3 with NumPy, and the synthesis, layout, simulation and equivalence
tools that [tools/README.rst](tools/README.rst) names with their versions.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing (the test command; `.ci/run` calls it) |
| `make final` | the routed layout and its GDS into `build/flow` (each stage redone when its inputs' content changes) |
| `make views` | the hand-off views into `build/views` |
| `make signoff` | `make final` and `make views`, the whole sign-off run, then the project's own checks |
| `make check-lef` | holds the built LEF to release 3.0's: outline, pin names, layers and positions, supply pins |
| `make drc-windows DRC_RUNS="DIR ..."` | the DRC windows that sign-off runs drew, and those never drawn by kind |
| `make eco ECO_GATES=FILE` | a change list on the routed database, with `eco-final` and `eco-timing` after it |
| `make picture` | the routed layout's picture |
| `make congestion-picture` | the global-route congestion map of a saved stage |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make equiv` | proves RTL, synthesized and placed netlists equal |
| `make reset-x` | four-state simulation: no control output unknown after reset |
| `make lockstep` | every bench run on release 3.0's RTL and on this one, with the ports compared cycle for cycle |
| `make checks-routed` | scan shift, SLVT share, stage margins, RC correlation, clocks and worst paths on the routed design |
| `make check-timing` | setup and hold of the routed design at SS and FF on our own extraction, for ECOs |
| `python3 model/gen_cases.py` | regenerates the test cases from the reference model |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface specification, integration notes, flow description, design review |
| `rtl/` | the RTL, one module per file, and behavioural models of the two SRAMs |
| `tb/`, `tests/` | the top-level testbench, the generated cases, the reset and scan benches |
| `model/` | the bit-accurate reference model and the case generator |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | layout settings and hook scripts by stage, the technology set-up generator and its cell lists, the fitted RC table |
| `views/` | the committed LEF abstract and timing models, and the LEF abstracts of releases 2.0 and 3.0 |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks, the view scripts and the layout picture |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | the runs table, a record of each run that decided something, the recorded figures and pictures |
