# Hosta-GPE

Hosta-GPE is a stereo ground-plane estimator for a driver-assist SoC. It takes disparities from the stereo matcher on
a 128-bit AXI4-Stream, back-projects one sampled disparity per cycle, bins the points into an 8-segment by 64-column
grid, fits one plane per segment by iteratively reweighted least squares with a Huber weight, and reports for every
image column the nearest segment whose cell rises above its plane. It is one flat block of about 77,000 placed cells
and 12 SRAM macros on ASAP7.

![Routed layout](runs/route_small.png)

**Release 3.1, the low-power revision of release 3.0, signed off.** Release 3.1 is release 3.0 with its datapath
clock-gated: the same function, clock (clk_core at 800 ps), die of 252.72 x 126.36 um, pins and power grid, and a
LEF that is byte-identical to release 3.0's. Its standard cells draw 11.6 mW on the bench's workload, against 31.3
mW in release 3.0 and a goal of 22 mW. The figures come from run R24, a clean checkout of commit 3a459ae with an
empty build folder, which rebuilt R23's routed DEF byte for byte. There `make signoff THREADS=8
SIGNOFF_FLAGS=--record` failed only the goals check, on the pending row of the power goal that was now met; with the
row removed (commit 88ac557) it ran again on the same build, rebuilding nothing, and ended `SIGNOFF PASS hosta_gpe:
30 passed` with every own check passing. Then `signoff run signoff/hosta_gpe.toml --release`, on the same build with
the recorded figures and the DRC window reader's later fix, ended `SIGNOFF PASS hosta_gpe: 31 passed`. Later commits
change only the documents, the run records, the recorded figures, that reader and its fault line, and an extra power
configuration that binds nothing. Release 3.0 is commit c54274f (its figures are those of commit a0071d9), and
releases 1.0 (1.1 GHz, commit d45dc35), 1.1 (commit 7fed808) and 2.0 (1.25 GHz in the larger die, commit f27e473)
are built from their own commits with the same `make` commands.

What changed since 3.0:
- The RTL of every clk_core unit puts its rarely loaded registers behind clock gates (the block's `gpe_clock_gate`,
  open in reset and in scan shift): 109 new gates, 123 in all, with 15,362 of the 15,800 flops behind them. The SRAM
  wrappers gate their read-data registers. The plan, the gates and their enables are in the specification's Clock
  gating section, and its review in `doc/design_review.rst` (R6-1 to R6-7).
- The stage margins after the clock tree and at global route rose to 13 ps and 1 ps, from the losses of the first
  gated layout (run R22).
- `make lockstep` runs every bench run on release 3.0's RTL and on this one and compares the ports cycle for cycle.
  `make check-lef` now holds the LEF to release 3.0's outline and every pin shape. `make check-gates` reports each
  clock gate against its registers, and `make drc-windows` reads which DRC windows the sign-off's draws reached.
- `signoff/hosta_gpe_busy.toml` measures the power on another bench run (`signoff run signoff/hosta_gpe_busy.toml
  -D run=NAME --only power`), beside the sign-off's figure on the workload.

## Targets

| target | specification | measured (R24) |
|---|---|---|
| die area, 2:1, south the long edge | at most 32,000 um2 | 31,934 um2 (252.72 x 126.36 um), as release 3.0 |
| standard-cell power on the workload, typical | at most 22 mW | 11.64 mW (total 112.35 mW, of which 100.7 mW SRAM estimate) |
| power on the busiest bench run | recorded | the workload is the busiest; six other runs draw 3.8 to 11.2 mW |
| clk_core setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | WNS >= 0 at 800 ps | +17.89 ps (func), +440.38 ps (shift) |
| hold at SS, TT and FF | WNS >= 0 | +17.42 ps SS, +11.69 ps TT, +7.89 ps FF |
| port budgets (625 ps disparity, 365 ps result) | met, from the mean clock arrival | met; result outputs +178.5 ps setup, +60.4 ps hold |
| port skew at the port registers | at most 40 ps (clk_core), 62.5 ps (clk_disp) | 9.2 ps at worst |
| slew, capacitance, fanout, port buffers | no violation | 13 of 13 electrical items passed |
| SLVT share of instances | at most 28% | 15.3% placed, 14.8% tree, 14.5% routed |
| static IR drop per rail | at most 3% | 1.08% VDD, 1.24% VSS; the SoC keeps 1.76%, an estimate (SRAM power) |
| pins and outline | release 3.0's LEF | byte-identical (`make check-lef`) |
| ports, cycle for cycle | release 3.0's | equal in all 13 runs (`make lockstep`) |
| RC correlation, 1,000 worst setup endpoints | 95% within 15 ps, mean under 5 ps | 100%, mean -2.72 ps |
| stage margins | each from the measured loss | placement 32 ps, tree 13 ps, global route 1 ps, hold 8 ps; R24 lost 12.5, 3.3 and -0.9 ps of setup (R23) and 0.2 ps of hold |
| spares | 1% of the cells, release 2.0's mix | 700 gates in 100 groups (1.06% of the placed cells) |
| back-projection throughput | 1,024 cycles for 1,024 samples | 1,024 |
| iteration over a full buffer x lanes | at most 1,024 cycles | 1,024 x 1 |
| bench, coverage, mutants | all runs pass; 90% lines and branches; mutant bars | 12 of 12 runs; 99.8% lines, 99.0% branches (99.6% and 98.5% by the bench alone); 86.7% and 95.0% against bars of 26 of 30 and 14 of 20 (90.0% of the control set on the release bench alone) |
| routing, DRC, LVS | no violation | 0 router violations; DRC passed in ten draws (226 of 338 windows); LVS passed |
| equivalence, gate-level bench, crossings | pass | passed |
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed; with the release bars, 31 passed |

SRAM timing, power and the IR figure rest on the macros' abstract, typical-only views and are estimates. The run
records are in [runs/](runs/README.rst); release 3.1's are in `runs/release_3.1.rst`.

## Hand-off views

`make views` builds them from the routed database into `build/views`: the GDS, the LEF abstract, timing models at
the slow and fast corners, the routed netlist with and without physical cells, SPEF for each corner and a
stand-alone SDC for each mode. The LEF and the two models are committed in `views/`, built from R23 and rebuilt
equal in R24, and the technology cell lists in `flow/cells/`; sign-off's `rebuilt` check compares them with each new
build. How to integrate the block is in [doc/integration.rst](doc/integration.rst), and how the flow works in
[doc/flow.rst](doc/flow.rst).

## What is closed and what is open

Closed:
- Release 3.1: SIGNOFF PASS from a clean checkout (R24), with the own checks passing, and the standard cells at
  11.6 mW on the workload against the 22 mW goal.
- The power plan in the specification (Clock gating), derived from release 3.0's per-instance power and the
  workload's activity, and its review (seven findings, each answered in `doc/design_review.rst`).
- A drop-in for release 3.0: the LEF is byte-identical, and the ports equal release 3.0's in every bench run, cycle
  for cycle (`make lockstep`).
- Stage margins measured again on the gated layouts and set by their rule (tree 13 ps, global route 1 ps).
- The integration notes give 3.1's insertion delays, port slacks, power on the workload and on the busiest run,
  and IR share.

Open:
- Hold at the fast corner has 7.9 ps to spare, and the clock skew rose from 21.6 to 38 ps, with more than twice
  release 3.0's hold buffers, because the tree balances each gate's subtree on its own. The SoC's own clock tree
  must not add skew at the clock pins.
- The tree-to-global-route loss of the first gated layout (12.9 ps) was not traced to its cause beyond the spread
  between gated subtrees; the margin covers it.
- Global routing now ends with 26 tracks of overflow (release 3.0: one), which detailed routing clears.
- Mutants 0, 4, 7 and 22 survive in the whole run and 105 in the control set (93 too on the release bench, which
  leaves out the long run), so the whole-run bar passes at exactly 26 of 30. Mutants 0, 4 and 7 are stuck bits of
  data registers in the classifier, back-projection and binning, drawn anew because the gating edited those files;
  22 and 105 survived in release 3.0 too. The bench is locked for this release, so they stand, listed in
  `runs/release_3.1.rst`.
- The SRAM macros are abstract, so their timing and power are estimates. Their clocks stay ungated, since their
  abstract Liberty charges every clock edge whatever the enables (specification, Clock gating).
- DRC has run on 226 of the die's 338 windows in ten draws, every one passing. 70 windows that hold standard cells
  were never drawn, most of them in the pin channels beside the point store and the grid, and 42 more lie over an
  SRAM alone (`runs/release_3.1.rst`, DRC draws).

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
| `signoff run signoff/hosta_gpe_busy.toml -D run=NAME --only power` | the power on another bench run, beside the sign-off's |
| `make check-lef` | holds the built LEF to release 3.0's: outline, pin names, layers and positions, supply pins |
| `make drc-windows DRC_RUNS="DIR ..."` | the DRC windows that sign-off runs drew, and those never drawn by kind |
| `make eco ECO_GATES=FILE` | a change list on the routed database, with `eco-final` and `eco-timing` after it |
| `make picture` | the routed layout's picture |
| `make congestion-picture` | the global-route congestion map of a saved stage |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make equiv` | proves RTL, synthesized and placed netlists equal |
| `make reset-x` | four-state simulation: no control output unknown after reset |
| `make lockstep` | release 3.1's bench runs on its RTL and on this one, with the ports compared cycle for cycle and column codes free to move only as the one-point rule allows |
| `make checks-routed` | scan shift, SLVT share, stage margins, RC correlation, clocks, worst paths and clock gates on the routed design |
| `make check-gates` | each clock gate of the routed design against its registers, and gated against ungated insertion delay |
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
