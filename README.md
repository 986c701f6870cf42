# Hosta-GPE

Hosta-GPE is a stereo ground-plane estimator for a driver-assist SoC. It takes disparities from the stereo matcher on
a 128-bit AXI4-Stream, back-projects one sampled disparity per cycle, bins the points into an 8-segment by 64-column
grid, fits one plane per segment by iteratively reweighted least squares with a Huber weight, and reports for every
image column the nearest segment whose cell rises above its plane. It is one flat block of about 72,000 placed cells
and 12 SRAM macros on ASAP7.

![Routed layout](runs/route_small.png)

**Release 3.4, a metal-only change of release 3.3 on its spare gates: SIGNOFF PASS with the release bars.** Release 3.2
counted a grid cell with one point as empty in every segment. From release 3.4 that rule holds in segments 0 to 3
only, and in segments 4 to 7 a cell with one point or more has points again, for the obstacle test and for the
unknown column, so a far object that leaves a single sampled point is reported. The change was made after hand-off
on release 3.3's routed database, in metal and vias only: 16 spare gates (four each of AND4, AO21, NOR2 and OR4, from
eight spare groups beside the classifier) were wired into the cones of the classifier's four points flags, and 39
nets were routed again, with no cell added, removed, moved or resized. The LEF is byte-identical to releases 3.0 to
3.3. The figures come from run R38, a clean checkout of commit dfe1131 with an empty build folder, where `make signoff
THREADS=8 SIGNOFF_FLAGS="--release -j 12"` ended `SIGNOFF PASS hosta_gpe: 32 passed; not applicable: antenna, levels`,
frozen included, with every own check passing. Later commits change only the documents and the run records.
Release 3.3 is commit 9fa9153, and `make final` rebuilds its layout from there; release 3.2 is commit a04ae53, release 3.1 is commit f3fdf4e, release 3.0 is commit c54274f, and releases
1.0 (1.1 GHz, commit d45dc35), 1.1 (commit 7fed808) and 2.0 (1.25 GHz in the larger die, commit f27e473) are built
from their own commits with the same `make` commands.

What changed since 3.3:
- The rule. A cell in segments 4 to 7 with a count of 1 has points (block specification, Free-space classifier). In
  the RTL the points flag is count bit 1 ORed with count bit 0 gated by bit 2 of the segment index that travels with
  the read data (`rtl/gpe_freespace.sv`). Only column codes change at the ports, and `make lockstep` holds every
  other port bit to release 3.3's in every cycle (13 columns differ in release 3.3's bench runs, each decided by a
  far cell with one point).
- The layout. The change list `eco/far_one_point.txt` is mapped by the ECO stage onto the nearest unused spares of
  each kind. The changed paths keep at least +298.7 ps of setup at SS and +68.4 ps of hold at FF, and the whole
  block's timing is release 3.3's.
- The tests. The model and the cases follow the rule. The far-and-edge case (DR-5) again reports the columns of its
  two far points, so a far point binned in the wrong column shows at the ports, and a new case puts one-point cells on
  both sides of the boundary between segments 3 and 4.
- New checks: `make check-sram-paths` (the slacks into and out of the SRAMs and the scan wire, from the routed
  database), and the lockstep now works each moved column out again from a trace of the classifier's cells.

## Targets

| target | specification | measured (R38) |
|---|---|---|
| change in metal only | no cell added, removed, resized or moved | 0, 0, 0, 0; 39 nets routed again (frozen check); base layers, placement and clock tree unchanged |
| spares | the change on spare gates | 16 used (4 AND4, 4 AO21, 4 NOR2, 4 OR4), 684 of 700 left |
| clk_core setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | WNS >= 0 at 800 ps | +19.04 ps (func), +458.59 ps (shift); changed paths +298.7 ps at worst |
| hold at SS, TT and FF | WNS >= 0 | +17.68 ps SS, +8.45 ps TT, +3.50 ps FF; changed paths +68.4 ps at FF at worst |
| port budgets (625 ps disparity, 365 ps result) | met, from the mean clock arrival | met (sdc and slack checks) |
| port skew at the port registers | at most 40 ps (clk_core), 62.5 ps (clk_disp) | 6.0 ps at worst |
| slew, capacitance, fanout, port buffers | no violation | 13 of 13 electrical items passed |
| SLVT share of instances | at most 28% | 14.8% placed, 14.7% tree, 14.5% routed |
| static IR drop per rail | at most 3% | 1.21% VDD, 0.99% VSS, an estimate (SRAM power) |
| signal layers | M2 to M7 | M2 to M7 (routing check); the change is on M2 to M7 and their vias |
| standard-cell power on the workload, typical | at most 22 mW | 11.78 mW, as release 3.3 (11.78 mW) |
| hold buffers | fewer than release 3.0's 1,660 | 918, as release 3.3 (`make check-hold-buffers`) |
| SRAM paths | setup and hold >= 0 | into the SRAMs +167.7 ps setup at SS, +4.3 ps hold at FF; out of them +453.4 ps and +149.9 ps at SS (`make check-sram-paths`) |
| RC correlation, 1,000 worst setup endpoints | 95% within 15 ps, mean under 5 ps | 100%, mean -2.49 ps |
| pins and outline | releases 3.0 to 3.3's LEF | byte-identical (`make check-lef`) |
| ports, cycle for cycle | release 3.3's, but column codes that a far one-point cell decides | 13 of 13 runs pass, 13 columns moved (`make lockstep`) |
| die area, 2:1, south the long edge | at most 32,000 um2 | 31,934 um2 (252.72 x 126.36 um) |
| back-projection throughput | 1,024 cycles for 1,024 samples | 1,024 |
| iteration over a full buffer x lanes | at most 1,024 cycles | 1,024 x 1 |
| bench, coverage, mutants | all runs pass; 90% lines and branches; mutant bars | 12 of 12 runs; 99.8% lines, 98.8% branches (release bench); 96.7% and 95.0%, against bars of 26 of 30 and 14 of 20 |
| routing, DRC, LVS | no violation | 0 router violations; DRC passed in seven draws of release 3.4's GDS, which hold every changed window; LVS passed |
| equivalence with the RTL, gate-level bench, crossings | pass | passed; the routed netlist equals the 3.4 RTL synthesized, register by register |
| whole sign-off | SIGNOFF PASS, with the release bars | SIGNOFF PASS, 32 passed, frozen included; figures recorded in E5 |
| global route (release 3.3's) | no overflow | **11 tracks, open** (3.3's global route, kept); detailed routing clears them |
| timing models (release 3.3's) | within the integration notes' figures | **open**: `m_axis_res_tready`'s arcs up to 6.0 ps pessimistic, against 5.4 ps in 3.2; all others within 0.4 ps |
| standard-cell power against release 3.2 (release 3.3's) | not above 11.64 mW | **11.78 mW, open**: release 3.3's tree draws 0.20 mW more |

SRAM timing, power and the IR figure rest on the macros' abstract, typical-only views and are estimates. The run
records are in [runs/](runs/README.rst); release 3.4's is `runs/release_3.4.rst`, and its tests are in
`runs/function.rst` (M6).

## Hand-off views

`make views` builds them from the routed database into `build/views`: the GDS, the LEF abstract, timing models at
the slow and fast corners, the routed netlist with and without physical cells, SPEF for each corner and a
stand-alone SDC for each mode. The LEF and the two models are committed in `views/`, built from the ECO layout of
release 3.4 (the LEF is release 3.0's, byte for byte, and the models differ from release 3.3's by at most 0.07 ps),
and the technology cell lists in `flow/cells/`; sign-off's `rebuilt` check compares them with each new build. How to integrate the block is in
[doc/integration.rst](doc/integration.rst), and how the flow works in [doc/flow.rst](doc/flow.rst).

## What is closed and what is open

Closed:
- Release 3.4: SIGNOFF PASS with the release bars (32 passed, frozen included) from a clean checkout (R38), which
  rebuilt release 3.3 byte for byte and every own check passed. `signoff lock` passes, and CI passed on a clean
  clone of f24a037 (5 of 5 steps, 15.5 minutes).
- The rule is specified (block specification, Free-space classifier; interface specification, Plane and column
  beats), modelled, tested (`runs/function.rst`, M6) and in the RTL, and the design review of the change is in
  `doc/design_review.rst` (R8-1 to R8-5).
- Metal only: the frozen check finds no cell added, removed, resized or moved, the base layers, placement and clock
  tree unchanged, and 39 nets routed again. The change is on 16 spare gates, the first that the spares carry.
- The far-and-edge case (DR-5) again catches a far point binned in the wrong column; release 3.3's bench missed it
  (`runs/function.rst`, M6).
- Every target of release 3.3 holds on the ECO layout with release 3.3's figures (timing, hold buffers, SLVT, IR,
  RC correlation, power, port skew), and the LEF is byte-identical to releases 3.0 to 3.3.
- The slacks into and out of the SRAMs and the scan wire are printed by a committed check, and the setup lost on
  `m_axis_res_tready` and the result outputs since release 3.2 is traced in the integration notes (Port budgets).

Open (`signoff/pending` lists the first three, release 3.3's, with their figures read again on the ECO layout):
- Standard-cell power on the workload: 11.78 mW against release 3.2's 11.64 mW. Release 3.3's tree, which meets
  the skew bound, draws 0.20 mW more than release 3.2's (`runs/release_3.3.rst`).
- Global route ended with 11 tracks of overflow at the grid's west edge and between its rows in release 3.3, whose
  global route the ECO keeps. Detailed routing clears them.
- The timing model of `m_axis_res_tready` is up to 6.0 ps more pessimistic than the routed block, beyond the 5.4 ps
  given for release 3.2. The gap lies between the layout tool's timer and OpenSTA on one multiplexer gate.
- Hold at the fast corner has 3.5 ps to spare, on the 1 ps margin that the measured losses give.
- DRC draws a fifth of the die at a time. Every window that holds a changed wire or a used spare was drawn on release
  3.4's GDS, but 60 of the 292 windows that hold standard cells have never been drawn on release 3.3's base
  layers (`runs/release_3.4.rst`).
- A far segment without a valid plane of its own is judged against a nearer segment's plane, so a lone far road
  point can read as an obstacle (design review, R8-2). That is the rule asked for, and the integration notes tell the
  SoC how to avoid it.
- Mutants 22 and 105 survive by argument only (`runs/function.rst`, M5), and the bench takes 59 to 70 s of
  processor time in the sign-off against the 40 s aim. The AND4 and OR4 spares take one net on three inputs, which
  leaves 24 stuck-at faults that no pattern can detect (design review, R8-5).
- The SRAM macros are abstract, so their timing and power are estimates.

The block is flat, so flat timing across a hierarchy does not apply.

## Using it

The project needs the `signoff` command (the sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, OpenROAD, KLayout, Verilator, Python 3 with NumPy, and the synthesis, layout, simulation and equivalence
tools that [tools/README.rst](tools/README.rst) names with their versions.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing (the test command; `.ci/run` calls it) |
| `make final` | release 3.4's layout: release 3.3 rebuilt from its commit into `build/release_3.3` and held to R37's DEF, then the change list on it, into `build/eco` (each stage redone when its inputs' content changes) |
| `make flow-final` | this checkout's RTL laid out from synthesis to GDS into `build/flow`; CI runs it through placement |
| `make views` | the hand-off views into `build/views` |
| `make signoff` | `make final` and `make views`, the whole sign-off run, then the project's own checks |
| `signoff run signoff/hosta_gpe_busy.toml -D layout=DIR --only power` | the power of the busy bench, which streams and iterates without a break, on the layout in DIR (`build/eco/final` by default) |
| `make check-lef` | holds the built LEF to release 3.0's outline, pin names, layers, positions and supply pins, and to releases 3.0 to 3.3 byte for byte |
| `make drc-windows DRC_RUNS="DIR ..."` | the DRC windows that sign-off runs drew, and those never drawn by kind |
| `make eco` | the change list (`eco/far_one_point.txt`, or `ECO_GATES=FILE`) on release 3.3's routed database, with `eco-final` and `eco-timing` after it |
| `make eco-diff` | the nets whose wiring the change altered and a geometric XOR against release 3.3's layout, each with its DRC windows |
| `make eco-picture` | the ECO layout with the changed nets and used spares drawn over the block |
| `make picture`, `make clock-picture` | the routed layout's picture, and its clock tree's |
| `make congestion-picture` | the global-route congestion map of a saved stage |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make equiv` | proves RTL, synthesized and placed netlists equal |
| `make reset-x` | four-state simulation: no control output unknown after reset |
| `make bench-lanes` | the testbench built with two lanes in the design, and all its runs from `design.json` (about 2.5 minutes, in CI) |
| `make lockstep` | release 3.3's bench runs on its RTL and on this one, with the ports required to be equal in every cycle except column codes that a far cell with one point decides under release 3.4's rule, worked out from a classifier trace |
| `make checks-routed` | scan shift, SLVT share, stage margins, RC correlation, clocks, worst paths, clock gates, hold buffers and SRAM paths on the routed design |
| `make check-sram-paths` | the worst slack of every SRAM pin class into and out of the macros (setup and hold at SS, hold at FF) and each scan chain's routed SI wire, failing below 0 ps |
| `make check-hold-buffers` | the hold buffers by path class, the scan hops by clock relation and the SRAM clock pins, failing at 1,660 buffers or more |
| `make check-gates` | each clock gate of the routed design against its registers, and gated against ungated insertion delay |
| `make check-timing` | setup and hold of the routed design at SS and FF on our own extraction, for ECOs |
| `python3 model/gen_cases.py` | regenerates the test cases from the reference model |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface specification, integration notes, flow description, design review |
| `rtl/` | the RTL, one module per file, and behavioural models of the two SRAMs |
| `tb/`, `tests/` | the top-level testbench, the busy bench for power, the generated cases, the reset and scan benches |
| `model/` | the bit-accurate reference model and the case generator |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | layout settings and hook scripts by stage, the technology set-up generator and its cell lists, the fitted RC table |
| `eco/` | the change list of release 3.4 |
| `views/` | the committed LEF abstract and timing models, and the LEF abstracts of releases 2.0 and 3.0 |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks, the view scripts and the layout picture |
| `signoff/` | sign-off configuration, the locked limits, the busy power configuration and the open items |
| `runs/` | the runs table, a record of each run that decided something, the recorded figures and pictures |
