# Hosta-GPE

Hosta-GPE is a stereo ground-plane estimator for a driver-assist SoC. It takes disparities from the stereo matcher on
a 128-bit AXI4-Stream, back-projects one sampled disparity per cycle, bins the points into an 8-segment by 64-column
grid, fits one plane per segment by iteratively reweighted least squares with a Huber weight, and reports for every
image column the nearest segment whose cell rises above its plane. It is one flat block of about 77,000 placed cells
and 12 SRAM macros on ASAP7.

![Routed layout](runs/route_small.png)

**Release 2.0, 1.25 GHz (clk_core at 800 ps), signed off.** Release 2.0 is a faster grade of release 1.1, a drop-in
replacement in the same die (275.4 x 137.7 um) with the same pins in the same places and order, and release 1.1's
function. Its figures come from run R16, a clean checkout of commit 7d93740 with an empty build folder: `make signoff
THREADS=8 SIGNOFF_FLAGS=--record` ended `SIGNOFF PASS hosta_gpe: 30 passed` with every own check passing, and `signoff
run signoff/hosta_gpe.toml --release` ended `SIGNOFF PASS hosta_gpe: 31 passed`. The routed DEF is byte-identical to
that of R15, whose views are committed. Later commits change only the worst-path report, which now reads sign-off's
slack, and the documents; a clean checkout of 9fb5542 repeated `make signoff` with the same figures. Releases 1.0 (1.1
GHz, commit d45dc35, run R7) and 1.1 (commit 7fed808, run R8) are built from their own commits with the same `make`
commands.

What changed since 1.1:
- clk_core at 800 ps in the constraints and the design description; every other target as before.
- Release 1.1's RTL, model, bench and cases are the mainline sources, with no patches. The saturation flag is now
  registered with the rest of the status beat, so every output comes straight from a flop.
- No new pipeline stage: synthesis at 800 ps and repair by cell size and threshold close every unit that was short
  on the 1.1 layout (specification, Timing plan), so every latency and both throughput figures stay.
- Every input keeps its own buffer after timing-driven placement (`flow/port_buffers.tcl`), and the placement
  margin is 32 ps, from the loss measured at 800 ps.
- The grid banks have a denser macro power grid of their own, for the macro power scaled to 1.25 GHz. The M8 and
  M9 mesh and the LEF's supply pins stay as 1.1's.
- New spare groups with four-input gates and stronger drives (specification, Spare gates), and a check that the
  built LEF equals release 1.1's (`make check-lef`).

## Targets

| target | specification | measured (R16) |
|---|---|---|
| clk_core setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | WNS >= 0 at 800 ps | +28.47 ps (func), +427.95 ps (shift) |
| hold at SS, TT and FF | WNS >= 0 | +19.98 ps SS, +13.07 ps TT, +7.45 ps FF |
| port budgets (625 ps disparity, 365 ps result) | met, from the mean clock arrival | met; result outputs +212.95 ps setup, +53.74 ps hold |
| port skew at the port registers | at most 40 ps (clk_core), 62.5 ps (clk_disp) | 11.6 ps, 3.6 ps |
| slew, capacitance, fanout, port buffers | no violation | 13 of 13 electrical items passed |
| SLVT share of instances | at most 28% | 14.2% placed, 14.0% tree, 13.7% routed |
| static IR drop per rail | at most 3% | 1.67% VDD, 1.46% VSS, an estimate (SRAM power) |
| power on the workload, typical | recorded | 131.3 mW, of which 100.7 mW SRAM estimate |
| outline and pins | 1.1's die and pins | LEF equal to release 1.1's (`make check-lef`) |
| RC correlation, 1,000 worst setup endpoints | 95% within 15 ps, mean under 5 ps | 100%, mean -3.39 ps |
| stage margins | each from the measured loss | placement 32 ps, tree 5 ps, global route 0 ps, hold 8 ps; R16 lost 28.3, -2.8, -2.9 and 0.6 ps |
| back-projection throughput | 1,024 cycles for 1,024 samples | 1,024 |
| iteration over a full buffer x lanes | at most 1,024 cycles | 1,024 x 1 |
| bench, coverage, mutants | all runs pass; 90% lines and branches; mutant bars | 12 of 12 runs; 99.5% lines, 98.4% branches; 93.3% and 90.0% (own bench) |
| routing, DRC, LVS | no violation | 0 router violations; DRC passed in ten draws (257 of 392 windows); LVS passed |
| equivalence, gate-level bench, crossings | pass | passed |
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed; with the release bars, 31 passed |

SRAM timing, power and the IR figure rest on the macros' abstract, typical-only views and are estimates. The run
records are in [runs/](runs/README.rst); release 2.0's are in `runs/release_2.0.rst` and `runs/g1_spare_groups.rst`.

## Hand-off views

`make views` builds them from the routed database into `build/views`: the GDS, the LEF abstract, timing models at
the slow and fast corners, the routed netlist with and without physical cells, SPEF for each corner and a
stand-alone SDC for each mode. The LEF and the two models are committed in `views/`, built from R15 and rebuilt
equal in R16, and the technology cell lists in `flow/cells/`; sign-off's `rebuilt` check compares them with each new
build. How to integrate the block is in [doc/integration.rst](doc/integration.rst), and how the flow works in
[doc/flow.rst](doc/flow.rst).

## What is closed and what is open

Closed:
- Release 2.0 at 800 ps: SIGNOFF PASS from a clean checkout (R16), with the own checks passing and ten
  DRC draws passing.
- The specification at 800 ps: clocks and reset chains, the timing plan by unit, stage margins, the power grid and
  the spare mix, with the design review of the change (four findings, each fixed).
- The RTL, model, bench and cases as one mainline; the locked bench passes its twelve runs at 800 ps.
- The integration notes give 2.0's insertion delays, port slacks, power and IR share: the block drops 1.67%, which
  leaves the SoC 1.33% of the 3% limit on VDD.

Open:
- Hold at the fast corner has 7.4 ps to spare, and the SoC's own clock tree must not add skew at the clock pins.
- Mutants 19, 22 and 105 survive in the whole run, and 97 too in the release run's control set, as in 1.1,
  although both mutant bars pass.
- A change like 1.1's flag on the new spare gates misses the result port's budget at 800 ps by 17.5 ps (run E3), so
  such a change needs a register and new cells.
- The SRAM macros are abstract, so their timing and power are estimates.
- DRC has run on 257 of the die's 392 windows in ten draws. 135 were never drawn, 74 of them at least half over an
  SRAM (`runs/release_2.0.rst`, DRC draws).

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
| `make check-lef` | holds the built LEF to release 1.1's abstract, so that the block drops in |
| `make eco ECO_GATES=FILE` | a change list on the routed database, with `eco-final` and `eco-timing` after it |
| `make picture` | the routed layout's picture |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make equiv` | proves RTL, synthesized and placed netlists equal |
| `make reset-x` | four-state simulation: no control output unknown after reset |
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
| `views/` | the committed LEF abstract and timing models, and release 1.1's LEF as the drop-in reference |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks, the view scripts and the layout picture |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | the runs table, a record of each run that decided something, the recorded figures and pictures |
