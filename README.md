# Hosta-GPE

Hosta-GPE is a stereo ground-plane estimator for a driver-assist SoC. It takes disparities from the stereo matcher on
a 128-bit AXI4-Stream, back-projects one sampled disparity per cycle, bins the points into an 8-segment by 64-column
grid, fits one plane per segment by iteratively reweighted least squares with a Huber weight, and reports for every
image column the nearest segment whose cell rises above its plane. It is one flat block of about 72,000 placed cells
and 12 SRAM macros on ASAP7.

![Routed layout](runs/route_small.png)

**Release 3.3, a new layout of release 3.2's RTL: SIGNOFF PASS, with three targets of this release open.** It
keeps release 3.2's function, die, pins and LEF (byte-identical) and lays the block out again with the scan chains
stitched one clock gate at a time and the SRAM clocks balanced with the registers by the tree builder. The figures
come from run R37, a clean checkout of commit de819e0 with an empty build folder, which rebuilt R33's routed DEF
byte for byte. There `make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 12"` ended `SIGNOFF PASS hosta_gpe: 30
passed; not applicable: frozen, antenna, levels, record` with every own check passing, and `signoff run
signoff/hosta_gpe.toml --release` then ended `SIGNOFF PASS hosta_gpe: 31 passed; not applicable: frozen, antenna,
levels` in the same build at commit 60a1d6c, which adds the recorded figures and the open items. Later commits change only the documents, the run
records, the recorded figures, the open items and the clock-tree picture's make target. Release 3.2 is commit
a04ae53, release 3.1 is commit f3fdf4e, release 3.0 is commit c54274f, and releases 1.0 (1.1 GHz, commit d45dc35),
1.1 (commit 7fed808) and 2.0 (1.25 GHz in the larger die, commit f27e473) are built from their own commits with the
same `make` commands.

What changed since 3.2:
- The scan chains are stitched one clock source at a time (the registers of one clock gate, ordered by location),
  so only 123 of the 15,792 scan hops cross between gated subtrees, against about 6,250, and every `scan_out` has a
  buffer of its own (`flow/scan_stitch.tcl`).
- Each SRAM's clock pins get a buffer at the macro before the tree is built, so the tree builder lands them with
  the registers (2.6 to 21.5 ps before the latest register at SS on our extraction), and the tree's skew is bounded
  at 16 ps (`flow/cts_pre.tcl`, `flow/config.mk`).
- The stage margins were measured again on this flow (placement 29 ps, tree 4 ps, global route 0 ps, hold 1 ps,
  against 32, 13, 1 and 8), and a band under each macro cluster is kept free of global placement.
- Together: 918 hold buffers instead of 3,920, a clock skew of 21.43 ps instead of 38.25 ps, and 235.7 um2 less
  cell area. The mean clock insertion at SS rose from 244 to 269 ps, which the timing models carry.
- `make final` lays out this checkout's RTL again, `make lockstep` compares the ports with release 3.2 cycle for
  cycle with nothing free to move, `make check-hold-buffers` counts the hold buffers by path class, and a busy bench
  (`tb/hosta_gpe_busy_tb.sv`) measures the power of a block that streams and iterates without a break: 22.65 mW of
  standard cells, where the integration notes had estimated up to 31.3 mW.
- The lane's single clock gate was kept: no hold buffer stands between its registers, and a split would not have
  saved any (specification, RTL freeze).

## Targets

| target | specification | measured (R37) |
|---|---|---|
| hold buffers, by path class | fewer than release 3.0's 1,660 | 918: 95 on scan hops, 316 between gated trees, 359 into SRAMs, 148 other (`make check-hold-buffers`) |
| register-to-register clock skew | at most release 3.0's 21.6 ps | 21.43 ps (clocks check) |
| cell area | below release 3.2's 12,223 um2 by the buffers saved | 11,987 um2; the hold buffers 69 um2 against 302 um2 |
| standard-cell power on the workload, typical | not above release 3.2's 11.64 mW, and at most 22 mW | **11.78 mW, open**: the tree draws 0.20 mW more; the hold buffers 0.024 mW against 0.069 mW |
| global route | no overflow | **11 tracks, open** (R27 had none); detailed routing clears them |
| die area, 2:1, south the long edge | at most 32,000 um2 | 31,934 um2 (252.72 x 126.36 um) |
| clk_core setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | WNS >= 0 at 800 ps | +19.04 ps (func), +458.59 ps (shift) |
| hold at SS, TT and FF | WNS >= 0 | +17.68 ps SS, +8.45 ps TT, +3.50 ps FF |
| port budgets (625 ps disparity, 365 ps result) | met, from the mean clock arrival | met (sdc and slack checks) |
| port skew at the port registers | at most 40 ps (clk_core), 62.5 ps (clk_disp) | 6.0 ps at worst |
| slew, capacitance, fanout, port buffers | no violation | 13 of 13 electrical items passed |
| SLVT share of instances | at most 28% | 14.8% placed, 14.7% tree, 14.5% routed |
| static IR drop per rail | at most 3% | 1.21% VDD, 0.99% VSS, an estimate (SRAM power) |
| signal layers | M2 to M7 | M2 to M7 (routing check) |
| pins and outline | releases 3.0 to 3.2's LEF | byte-identical (`make check-lef`) |
| ports, cycle for cycle | release 3.2's, in every run | 13 of 13 runs equal (`make lockstep`) |
| timing models | within the integration notes' figures | **open**: `m_axis_res_tready`'s arcs up to 6.0 ps pessimistic, against 5.4 ps in 3.2; all others within 0.4 ps |
| RC correlation, 1,000 worst setup endpoints | 95% within 15 ps, mean under 5 ps | 100%, mean -2.59 ps |
| stage margins | each from the measured loss | placement 29 ps, tree 4 ps, global route 0 ps, hold 1 ps; R37 lost 25.6, 1.9 and -1.7 ps, and -0.1 ps of hold |
| spares | 700 gates, the same kinds, spread as in 3.0 | 700 gates in 100 groups, all unused |
| back-projection throughput | 1,024 cycles for 1,024 samples | 1,024 |
| iteration over a full buffer x lanes | at most 1,024 cycles | 1,024 x 1 |
| bench, coverage, mutants | all runs pass; 90% lines and branches; mutant bars | 12 of 12 runs; 99.8% lines, 99.0% branches; 96.7% and 95.0%, against bars of 26 of 30 and 14 of 20 |
| routing, DRC, LVS | no violation | 0 router violations; DRC passed in 11 draws; LVS passed |
| equivalence with the RTL, gate-level bench, crossings | pass | passed |
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed, figures recorded; with the release bars SIGNOFF PASS, 31 passed |

SRAM timing, power and the IR figure rest on the macros' abstract, typical-only views and are estimates. The run
records are in [runs/](runs/README.rst); release 3.3's are in `runs/release_3.3.rst` and `runs/busy_power.rst`.

## Hand-off views

`make views` builds them from the routed database into `build/views`: the GDS, the LEF abstract, timing models at
the slow and fast corners, the routed netlist with and without physical cells, SPEF for each corner and a
stand-alone SDC for each mode. The LEF and the two models are committed in `views/`, built from R33 and rebuilt
equal in R37 (the LEF is release 3.0's, byte for byte), and the technology cell lists in `flow/cells/`; sign-off's
`rebuilt` check compares them with each new build. How to integrate the block is in
[doc/integration.rst](doc/integration.rst), and how the flow works in [doc/flow.rst](doc/flow.rst).

## What is closed and what is open

Closed:
- Release 3.3: SIGNOFF PASS from a clean checkout (R37), with every own check passing, and SIGNOFF PASS with the
  release bars (31 passed). `signoff lock` passes, and CI passed on a clean clone (5 of 5, 16.7 minutes).
- Hold buffers: 918, below release 3.0's 1,660, counted by path class on the routed design by our own check.
- Clock skew: 21.43 ps, at most release 3.0's 21.6 ps. The SRAM clock pins land with the registers.
- Cell area: 235.7 um2 below release 3.2, of which the hold buffers give 232.3 um2.
- Drop-in at the LEF (byte-identical to releases 3.0 to 3.2) and at the ports (13 of 13 lockstep runs equal against
  release 3.2).
- The stage margins, hold included, were measured again on this flow and set by the specification's rule.
- The power of a block that streams and iterates without a break is measured (22.65 mW of standard cells), in place
  of the earlier estimate.
- The lane's gate was judged on the new tree and kept.

Open (`signoff/pending` lists the first three with their figures and causes):
- Standard-cell power on the workload: 11.78 mW against release 3.2's 11.64 mW. The tree that meets the skew bound
  draws 0.20 mW more than release 3.2's, and the hold buffers save only 0.045 mW (`runs/release_3.3.rst`).
- Global route ends with 11 tracks of overflow at the grid's west edge and between its rows (R27 had none; R35 and
  R36 tried more room and read 13 and 22). Detailed routing clears them.
- The timing model of `m_axis_res_tready` is up to 6.0 ps more pessimistic than the routed block, beyond the 5.4 ps
  that the integration notes gave for release 3.2. The mean clock insertion rose by 25 ps, so an SoC balanced to
  release 3.2's models must take the new ones.
- Hold at the fast corner has 3.5 ps to spare, on the 1 ps margin that the measured losses give.
- DRC draws a fifth of the die at a time. After eleven draws 72 of the 292 windows that hold standard cells were
  never drawn, mostly beside the point store's and the grid's channels, where uniform draws would leave about 25.
- Carried from release 3.2, since the bench is locked: the far-and-edge case (DR-5) reads every column as none, so
  a far point binned in the wrong cell no longer shows at the ports; mutants 22 and 105 survive by argument only
  (`runs/function.rst`, M5); the bench takes 59 s of processor time against the 40 s aim; and no spare gate has
  carried a signed-off change.
- The one-point rule hides an object that leaves one sampled point in its cell (design review, R7-1 and R7-2).
- The SRAM macros are abstract, so their timing and power are estimates.

The block is flat, so flat timing across a hierarchy does not apply.

## Using it

The project needs the `signoff` command (the sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, OpenROAD, KLayout, Verilator, Python 3 with NumPy, and the synthesis, layout, simulation and equivalence
tools that [tools/README.rst](tools/README.rst) names with their versions.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing (the test command; `.ci/run` calls it) |
| `make final` | this checkout's RTL laid out from synthesis to GDS into `build/flow` (each stage redone when its inputs' content changes); CI runs it through placement |
| `make views` | the hand-off views into `build/views` |
| `make signoff` | `make final` and `make views`, the whole sign-off run, then the project's own checks |
| `signoff run signoff/hosta_gpe_busy.toml -D layout=DIR --only power` | the power of the busy bench, which streams and iterates without a break, on the layout in DIR (`build/flow/final` by default) |
| `make check-lef` | holds the built LEF to release 3.0's outline, pin names, layers, positions and supply pins, and to releases 3.0 to 3.2 byte for byte |
| `make drc-windows DRC_RUNS="DIR ..."` | the DRC windows that sign-off runs drew, and those never drawn by kind |
| `make eco ECO_GATES=FILE` | a change list on the routed database, with `eco-final` and `eco-timing` after it |
| `make eco-diff` | the nets whose wiring the change altered and a geometric XOR against the flow's own layout, each with its DRC windows |
| `make eco-picture` | the ECO layout with the changed nets drawn over the block |
| `make picture`, `make clock-picture` | the routed layout's picture, and its clock tree's |
| `make congestion-picture` | the global-route congestion map of a saved stage |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make equiv` | proves RTL, synthesized and placed netlists equal |
| `make reset-x` | four-state simulation: no control output unknown after reset |
| `make lockstep` | release 3.2's bench runs on its RTL and on this one, with the ports required to be equal in every cycle |
| `make checks-routed` | scan shift, SLVT share, stage margins, RC correlation, clocks, worst paths, clock gates and hold buffers on the routed design |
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
| `views/` | the committed LEF abstract and timing models, and the LEF abstracts of releases 2.0 and 3.0 |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks, the view scripts and the layout picture |
| `signoff/` | sign-off configuration, the locked limits, the busy power configuration and the open items |
| `runs/` | the runs table, a record of each run that decided something, the recorded figures and pictures |
