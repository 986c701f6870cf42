# Hosta-GPE

Hosta-GPE is a stereo ground-plane estimator for a driver-assist SoC. It takes disparities from the stereo matcher on
a 128-bit AXI4-Stream, back-projects one sampled disparity per cycle, bins the points into an 8-segment by 64-column
grid, fits one plane per segment by iteratively reweighted least squares with a Huber weight, and reports for every
image column the nearest segment whose cell rises above its plane. It is one flat block of about 77,000 placed cells
and 12 SRAM macros on ASAP7.

![Routed layout](runs/route_small.png)

**Release 3.2, a metal-only change of release 3.1, signed off.** Release 3.2 changes one rule of the classifier: a
grid cell that holds a single point now counts as empty, so a stray disparity alone in its cell no longer reports an
obstacle or makes its column unknown (specification, Free-space classifier). The change was made as one made after tape-out,
in metal only, on release 3.1's routed database: eight input pins in the classifier's count cones moved from count
bit 0 to count bit 1 of the same read-data registers, with no cell added, removed, moved or resized, 17 nets routed
again, and no spare gate needed. Die, pins, LEF (byte-identical), base layers, clock tree and power grid are release
3.1's. The figures come from run R25, a clean checkout of commit 11b1bd4 with an empty build folder, which rebuilt
release 3.1's routed DEF byte for byte from its own commit and the ECO layout byte for byte as in E4. There
`signoff run signoff/hosta_gpe.toml --release` ended `SIGNOFF PASS hosta_gpe: 32 passed; not applicable: antenna,
levels`, and `make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 12"` then ended `SIGNOFF PASS hosta_gpe: 31 passed`
(record not applicable while recording) with every own check passing. Later commits change only the documents, the
run records and the recorded figures. Release 3.1 is commit f3fdf4e, release 3.0 is commit c54274f, and releases 1.0 (1.1 GHz, commit d45dc35), 1.1 (commit 7fed808) and 2.0
(1.25 GHz in the larger die, commit f27e473) are built from their own commits with the same `make` commands.

What changed since 3.1:
- The rule, in the RTL (`rtl/gpe_freespace.sv`), the reference model, the cases and the documents, with the
  detection limit that it sets: an object is found only where its cell holds two sampled points or more. Thirteen
  columns of two old cases changed expectation (`runs/release_3.2.rst`), and the bench gained the `one_point` case
  and three cases that kill release 3.1's surviving mutants 0, 4, 7 and 93.
- `make final` rebuilds release 3.1 from commit f3fdf4e, stops unless its DEF has R24's sha256, and applies the
  change list `eco/classifier_count.txt` on it. The sign-off's `[frozen]` table holds the result to 3.1's ports, pins,
  pin order, outline, placement, base layers and clock tree.
- `make lockstep` compares with release 3.1 on 3.1's bench and allows only column codes that moved as the rule
  allows. `make eco-diff` lists the nets and DRC windows that the change touched, and `make check-lef` also holds the
  LEF to 3.1's byte for byte.
- The review of the change (R7-1 to R7-6 in `doc/design_review.rst`) and an analysis of 3.1's clock tree and hold
  buffers with a plan for the next base revision (`runs/clock_tree_3.1.rst`).

## Targets

| target | specification | measured (R25) |
|---|---|---|
| metal-only change of release 3.1 | no cell added, removed, moved or resized; base layers, clock tree, pins as 3.1 | frozen check passed: 0 added, 0 removed, 0 resized, 0 moved, 17 nets routed again |
| die area, 2:1, south the long edge | at most 32,000 um2 | 31,934 um2 (252.72 x 126.36 um), as release 3.1 |
| standard-cell power on the workload, typical | at most 22 mW | 11.64 mW (total 112.35 mW, of which 100.7 mW SRAM estimate) |
| clk_core setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | WNS >= 0 at 800 ps | +17.89 ps (func), +440.38 ps (shift); the changed paths +459 to +536 ps |
| hold at SS, TT and FF | WNS >= 0 | +17.42 ps SS, +11.69 ps TT, +7.89 ps FF; the changed paths +37.7 ps or more at FF |
| port budgets (625 ps disparity, 365 ps result) | met, from the mean clock arrival | met (sdc and slack checks) |
| port skew at the port registers | at most 40 ps (clk_core), 62.5 ps (clk_disp) | 9.2 ps at worst |
| slew, capacitance, fanout, port buffers | no violation | 13 of 13 electrical items passed |
| SLVT share of instances | at most 28% | 15.3% placed, 14.8% tree, 14.5% routed |
| static IR drop per rail | at most 3% | 1.08% VDD, 1.24% VSS, an estimate (SRAM power) |
| signal layers | M2 to M7 | M2 to M7 (routing check) |
| pins and outline | release 3.1's LEF | byte-identical (`make check-lef`) |
| ports, cycle for cycle | release 3.1's, but column codes that the one-point rule moves | equal in 12 of 13 runs; in the scenes run 13 column codes moved, each as the rule allows (`make lockstep`) |
| RC correlation, 1,000 worst setup endpoints | 95% within 15 ps, mean under 5 ps | 100%, mean -2.72 ps |
| stage margins | each from the measured loss | placement 32 ps, tree 13 ps, global route 1 ps, hold 8 ps; losses 12.5, 3.3 and -0.9 ps, as R24 |
| spares | counted again | 700 gates in 100 groups, all unused (the change needed none) |
| back-projection throughput | 1,024 cycles for 1,024 samples | 1,024 |
| iteration over a full buffer x lanes | at most 1,024 cycles | 1,024 x 1 |
| bench, coverage, mutants | all runs pass; 90% lines and branches; mutant bars | 12 of 12 runs; 99.8% lines, 99.0% branches (99.8% and 98.8% by the release bench alone); 96.7% and 95.0% by the release bench alone, against bars of 26 of 30 and 14 of 20 |
| routing, DRC, LVS | no violation | 0 router violations; DRC passed in every draw, and every window with a changed wire was drawn (seeds 20, 22 and 23); LVS passed |
| equivalence with the 3.2 RTL, gate-level bench, crossings | pass | passed |
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 32 passed; without them, 31 passed, with the figures recorded |

SRAM timing, power and the IR figure rest on the macros' abstract, typical-only views and are estimates. The run
records are in [runs/](runs/README.rst); release 3.2's are in `runs/release_3.2.rst`.

## Hand-off views

`make views` builds them from the routed database into `build/views`: the GDS, the LEF abstract, timing models at
the slow and fast corners, the routed netlist with and without physical cells, SPEF for each corner and a
stand-alone SDC for each mode. The LEF and the two models are committed in `views/`, built from E4 and rebuilt
equal in R25 (the LEF is release 3.1's, byte for byte), and the technology cell lists in `flow/cells/`; sign-off's `rebuilt` check compares them with each new
build. How to integrate the block is in [doc/integration.rst](doc/integration.rst), and how the flow works in
[doc/flow.rst](doc/flow.rst).

## What is closed and what is open

Closed:
- Release 3.2: SIGNOFF PASS with the release bars from a clean checkout (R25), with frozen, equiv and rtl passing on
  the ECO netlist, and the own checks passing.
- The one-point rule is specified (specification, Free-space classifier, and its dated entry under RTL freeze),
  modelled, tested (`one_point` and the changed expectations) and in the RTL, and reviewed (R7-1 to R7-6).
- The layout differs from release 3.1 only in metal and vias: the frozen check, a routing difference by net and a
  geometric XOR of the two GDS files agree that windows 19,5 and 19,6 hold every changed shape.
- Release 3.1's surviving mutants 0, 4, 7 and 93 are killed by the release bench alone; 22 and 105 are shown to
  change no port.
- The power on a run that streams and iterates without a break is kept as an estimate, with what it rests on.

Open:
- No spare gate was needed, so the spares have still not carried a signed-off change.
- Mutants 22 and 105 survive; the arguments that no input shows them at the ports are in `runs/function.rst` (M5).
- The bench's twelve runs take 61 s of processor time against the sign-off's aim of 40 s, because the saturation
  run streams the 4.2-million-point frame that shows an unstored point in buffer set 1. The gate-level check took 48
  minutes.
- The one-point rule hides an object that leaves one sampled point in its cell, and with no valid plane a column
  of one-point cells reports none instead of unknown (design review, R7-1 and R7-2). The interface specification
  states both for fusion.
- Hold at the fast corner has 7.9 ps to spare, and 3,920 hold buffers stand in the layout, most of them on scan hops
  between gated subtrees. `runs/clock_tree_3.1.rst` traces them and plans the next base revision (about 2,550 to
  2,800 fewer buffers by stitching each chain within one gate's registers and sizing the SRAM clock buffers); the
  base layers are frozen in this release.
- Global routing of the base ends with 26 tracks of overflow, which detailed routing clears.
- DRC draws a fifth of the die at a time. With release 3.1's ten draws, which still hold for the unchanged windows,
  and five on release 3.2, 60 windows that hold standard cells were never drawn, most of them in the pin channels
  beside the point store and the grid (`runs/release_3.2.rst`, DRC draws). None holds a changed wire.
- The SRAM macros are abstract, so their timing and power are estimates.

The block is flat, so flat timing across a hierarchy does not apply.

## Using it

The project needs the `signoff` command (the sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, OpenROAD, KLayout, Verilator, Python 3 with NumPy, and the synthesis, layout, simulation and equivalence
tools that [tools/README.rst](tools/README.rst) names with their versions.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing (the test command; `.ci/run` calls it) |
| `make final` | release 3.1 rebuilt from its commit, then the change list on its routed database, into `build/eco` (each stage redone when its inputs' content changes) |
| `make flow-final` | this checkout's own RTL laid out from synthesis to GDS into `build/flow`, as CI does through placement |
| `make views` | the hand-off views into `build/views` |
| `make signoff` | `make final` and `make views`, the whole sign-off run, then the project's own checks |
| `signoff run signoff/hosta_gpe_busy.toml -D run=NAME --only power` | the power on another bench run, beside the sign-off's |
| `make check-lef` | holds the built LEF to release 3.0's outline, pin names, layers, positions and supply pins, and to releases 3.0 and 3.1 byte for byte |
| `make drc-windows DRC_RUNS="DIR ..."` | the DRC windows that sign-off runs drew, and those never drawn by kind |
| `make eco ECO_GATES=FILE` | a change list on the routed database, with `eco-final` and `eco-timing` after it |
| `make eco-diff` | the nets whose wiring the change altered and a geometric XOR against release 3.1, each with its DRC windows |
| `make eco-picture` | the ECO layout with the changed nets drawn over the block |
| `make picture` | the routed layout's picture |
| `make congestion-picture` | the global-route congestion map of a saved stage |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make equiv` | proves RTL, synthesized and placed netlists equal |
| `make reset-x` | four-state simulation: no control output unknown after reset |
| `make lockstep` | release 3.2's bench runs on its RTL and on this one, with the ports required to be equal in every cycle |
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
| `eco/` | the change list of release 3.2 on release 3.1's routed database |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks, the view scripts and the layout picture |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | the runs table, a record of each run that decided something, the recorded figures and pictures |
