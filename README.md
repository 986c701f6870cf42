# Hosta-GPE

Hosta-GPE is a stereo ground-plane estimator for a driver-assist SoC. It takes disparities from the stereo matcher on
a 128-bit AXI4-Stream, back-projects one sampled disparity per cycle, bins the points into an 8-segment by 64-column
grid, fits one plane per segment by iteratively reweighted least squares with a Huber weight, and reports for every
image column the nearest segment whose cell rises above its plane. It is one flat block of about 72,000 placed cells
and 12 SRAM macros on ASAP7.

![Routed layout](runs/route_small.png)

**Release 3.5, a metal-only change of release 3.4 on its spare gates: SIGNOFF PASS with the release bars.** Release
3.5 mends two faults. The point store kept the previous frame's point counts under the 8-bit configuration number, so
256 accepted packets after a frame its counts passed to a frame of another configuration with the same number, which
could start a segment at N = 1,024 and lose its plane. Accepting a packet that takes the counts' number now forgets
them. And with `LANES` = 2, which the block accepts but is not built with, an iteration over a full buffer took 848
cycles instead of 512, because one solver needs 106 cycles a segment; a second solver now takes the odd segments.
The layout is release 3.4's routed database with the counts guard on 28 spare gates, in metal and vias only, with 63
nets routed again and no cell added, removed, moved or resized; the second solver changes nothing with one lane. The
LEF is byte-identical to releases 3.0 to 3.4. The figures come from run R40, a clean checkout of commit a6c19ba with
an empty build folder, where `make signoff THREADS=8 SIGNOFF_FLAGS="--release -j 11"` ended
`SIGNOFF PASS hosta_gpe: 32 passed; not applicable: antenna, levels`, frozen included, with every own check passing. Later commits change only the documents and the run
records. Release 3.4 is commit 12eb561, and `make final` rebuilds its layout from there (which rebuilds release 3.3
from commit 9fa9153 and applies release 3.4's change list, `eco/far_one_point.txt`, which runs only at 12eb561);
release 3.2 is commit a04ae53, release 3.1 is commit f3fdf4e, release 3.0 is commit c54274f, and releases 1.0 (1.1
GHz, commit d45dc35), 1.1 (commit 7fed808) and 2.0 (1.25 GHz in the larger die, commit f27e473) are built from their
own commits with the same `make` commands.

What changed since 3.4:
- The counts guard. Accepting a packet whose new number equals the counts' number clears `prev_known`, and the
  frame registers' clock gate opens on every accepted packet (block specification, Point store and decimation, and
  Clock gating; `rtl/gpe_point_store.sv`). The reference model follows.
- Two lanes. With `LANES` = 2 a second solver solves the odd segments, and the two start their records in stream
  order, one at a time (block specification, Buffer sets and sequencing; `rtl/hosta_gpe.sv`). An iteration over a
  full buffer then takes 512 cycles, and every result equals one lane's.
- The layout. The change list `eco/counts_renamed.txt` puts an 8-bit compare of the accepted number with
  `prev_config` into `prev_known`'s input term, on 28 spares between the configuration's and the point store's
  registers. The touched paths keep +49.45 ps of setup at SS and +103.24 ps of hold at FF (our own extraction), and
  the whole block's timing is release 3.4's.
- The tests. `make bench-lanes` builds the testbench with two lanes and runs all twelve of its runs, in CI; the
  workload fails when an iteration is slower than 1,024 / `LANES` cycles (848 before the mend). The case
  `config_wrap` sends 255 packets between two frames of configuration 1 (release 3.4's RTL fails it).
- The documents. The interface and block specifications now answer nine questions they left open, among them how
  a disparity reset's flush counts frames and packets, and when `s_axis_disp_tready` falls and rises around each
  reset, and the integration notes limit the packets between a frame's start and its result to 255.

## Targets

| target | specification | measured (R40) |
|---|---|---|
| change in metal only | no cell added, removed, resized or moved | 0, 0, 0, 0; 63 nets routed again (frozen check); base layers, placement and clock tree unchanged |
| spares | the change on spare gates | 28 used (15 AO21, 8 NOR2, 2 OR4, one each of AND4, INV and BUF), 656 of 700 left |
| clk_core setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | WNS >= 0 at 800 ps | +19.07 ps (func), +458.59 ps (shift); touched paths +49.45 ps at worst (own extraction) |
| hold at SS, TT and FF | WNS >= 0 | +17.68 ps SS, +8.45 ps TT, +3.50 ps FF; touched paths +103.24 ps at FF at worst (own extraction) |
| port budgets (625 ps disparity, 365 ps result) | met, from the mean clock arrival | met (sdc and slack checks) |
| port skew at the port registers | at most 40 ps (clk_core), 62.5 ps (clk_disp) | 6.0 ps at worst |
| slew, capacitance, fanout, port buffers | no violation | 13 of 13 electrical items passed |
| SLVT share of instances | at most 28% | 14.8% placed, 14.7% tree, 14.5% routed |
| static IR drop per rail | at most 3% | 1.21% VDD, 0.99% VSS, an estimate (SRAM power) |
| signal layers | M2 to M7 | M2 to M7 (routing check); the change is on M2 to M7 and their vias |
| standard-cell power on the workload, typical | at most 22 mW | 11.785 mW, as release 3.4 (11.784 mW) |
| hold buffers | fewer than release 3.0's 1,660 | 918, as release 3.3 (`make check-hold-buffers`) |
| SRAM paths | setup and hold >= 0 | into the SRAMs +167.7 ps setup at SS, +4.3 ps hold at FF; out of them +453.4 ps and +149.9 ps at SS (`make check-sram-paths`) |
| RC correlation, 1,000 worst setup endpoints | 95% within 15 ps, mean under 5 ps | 99.9%, mean -2.13 ps |
| pins and outline | releases 3.0 to 3.4's LEF | byte-identical (`make check-lef`) |
| ports, cycle for cycle | release 3.4's, in every case of its bench | 13 of 13 runs pass, no column differs (`make lockstep`) |
| die area, 2:1, south the long edge | at most 32,000 um2 | 31,934 um2 (252.72 x 126.36 um) |
| back-projection throughput | 1,024 cycles for 1,024 samples | 1,024 |
| iteration over a full buffer x lanes | at most 1,024 cycles | 1,024 x 1; 512 x 2 with `LANES` = 2 (`make bench-lanes`) |
| bench, coverage, mutants | all runs pass; 90% lines and branches; mutant bars | 12 of 12 runs, and 12 of 12 with two lanes; 99.8% lines, 99.0% branches; 96.7% and 95.0%, against bars of 26 of 30 and 14 of 20 |
| routing, DRC, LVS | no violation | 0 router violations; DRC passed in five draws of release 3.5's GDS, which hold every changed window; LVS passed |
| equivalence with the RTL, gate-level bench, crossings | pass | passed; the routed netlist equals the 3.5 RTL synthesized, register by register |
| whole sign-off | SIGNOFF PASS, with the release bars | SIGNOFF PASS, 32 passed, frozen included (R40); R39, one commit earlier, failed only the record check on the synthesized cell count |
| global route (release 3.3's) | no overflow | **11 tracks, open** (3.3's global route, kept); detailed routing clears them |
| timing models (release 3.3's) | within the integration notes' figures | **open**: `m_axis_res_tready`'s arcs up to 6.0 ps pessimistic, against 5.4 ps in 3.2; all others within 0.4 ps |
| standard-cell power against release 3.2 (release 3.3's) | not above 11.64 mW | **11.78 mW, open**: release 3.3's tree draws 0.20 mW more |

SRAM timing, power and the IR figure rest on the macros' abstract, typical-only views and are estimates. The run
records are in [runs/](runs/README.rst); release 3.5's is `runs/release_3.5.rst`, and its tests are in
`runs/function.rst` (M7).

## Hand-off views

`make views` builds them from the routed database into `build/views`: the GDS, the LEF abstract, timing models at
the slow and fast corners, the routed netlist with and without physical cells, SPEF for each corner and a
stand-alone SDC for each mode. The LEF and the two models are committed in `views/`, built from the ECO layout of
release 3.5 (the LEF is release 3.0's, byte for byte, and the models read back against the routed block as release
3.4's did),
and the technology cell lists in `flow/cells/`; sign-off's `rebuilt` check compares them with each new build. How to integrate the block is in
[doc/integration.rst](doc/integration.rst), and how the flow works in [doc/flow.rst](doc/flow.rst).

## What is closed and what is open

Closed:
- Release 3.5: SIGNOFF PASS with the release bars (32 passed, frozen included) from a clean checkout (R40), which
  rebuilt releases 3.3 and 3.4 byte for byte, and every own check passed. `signoff lock` passes, and CI passed on a
  clean clone of a6c19ba (6 of 6 steps, 24 minutes beside a release run).
- Both faults are mended in the RTL, specified (block specification, Point store and decimation, and Buffer sets and
  sequencing), modelled and tested: `config_wrap` and `make bench-lanes` fail on release 3.4's RTL (848 cycles per
  iteration with two lanes) and pass on release 3.5's (512), with 12 of 12 runs at two lanes (`runs/function.rst`,
  M7). The design review of the change is in `doc/design_review.rst` (R9-1 to R9-4).
- Metal only: the frozen check finds no cell added, removed, resized or moved, the base layers, placement and clock
  tree unchanged, and 63 nets routed again, on 28 spares. The equivalence check proves the routed netlist equal to
  the RTL, and `make lockstep` holds the ports to release 3.4's in every cycle of its bench.
- Every target of release 3.4 holds on the ECO layout with release 3.4's figures, and the LEF is byte-identical to
  releases 3.0 to 3.4.
- The interface and block specifications answer the nine questions that they left open (the row-length flag of a
  cut row, the counts of a disparity reset's flush, `tready` around each reset, when a status beat takes its counts,
  flags without a meaning, a report's latency), and the integration notes limit the packets between a frame's start
  and its result to 255.

Open (`signoff/pending` lists the first three, release 3.3's, with their figures read again on the ECO layout):
- Standard-cell power on the workload: 11.785 mW against release 3.2's 11.64 mW. Release 3.3's tree, which
  meets the skew bound, draws 0.20 mW more than release 3.2's (`runs/release_3.3.rst`).
- Global route ended with 11 tracks of overflow at the grid's west edge and between its rows in release 3.3, whose
  global route both ECOs keep. Detailed routing clears them.
- The timing model of `m_axis_res_tready` is up to 6.0 ps more pessimistic than the routed block, beyond the 5.4 ps
  given for release 3.2. The gap lies between the layout tool's timer and OpenSTA on one multiplexer gate.
- Hold at the fast corner has 3.5 ps to spare, on the 1 ps margin that the measured losses give.
- DRC draws a fifth of the die at a time. Every window that holds a changed wire or a used spare was drawn on release
  3.5's GDS, but 57 of the 292 windows that hold standard cells have never been drawn on release 3.3's base layers
  (`runs/release_3.5.rst`).
- `LANES` = 2 is simulated only: it is neither synthesized nor laid out, so the second solver's size and timing are
  not measured.
- A far segment without a valid plane of its own is judged against a nearer segment's plane, so a lone far road
  point can read as an obstacle (design review, R8-2). That is the rule asked for, and the integration notes tell the
  SoC how to avoid it.
- Mutants 22 and 105 survive by argument only (`runs/function.rst`, M5), and the bench takes about 70 s of
  processor time in the sign-off against the 40 s aim, most of it the saturation run. The AND4 and OR4 spares take
  one net on three inputs, which leaves stuck-at faults that no pattern can detect (design review, R8-5); release
  3.5's AND4 and three OR4 add 12 more.
- The SRAM macros are abstract, so their timing and power are estimates.

The block is flat, so flat timing across a hierarchy does not apply.

## Using it

The project needs the `signoff` command (the sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, OpenROAD, KLayout, Verilator, Python 3 with NumPy, and the synthesis, layout, simulation and equivalence
tools that [tools/README.rst](tools/README.rst) names with their versions.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing (the test command; `.ci/run` calls it) |
| `make final` | release 3.5's layout: release 3.4 rebuilt from its commit into `build/release_3.4` (which rebuilds release 3.3 in turn) and held to R38's DEF, then the change list on it, into `build/eco` (each stage redone when its inputs' content changes) |
| `make flow-final` | this checkout's RTL laid out from synthesis to GDS into `build/flow`; CI runs it through placement |
| `make views` | the hand-off views into `build/views` |
| `make signoff` | `make final` and `make views`, the whole sign-off run, then the project's own checks |
| `signoff run signoff/hosta_gpe_busy.toml -D layout=DIR --only power` | the power of the busy bench, which streams and iterates without a break, on the layout in DIR (`build/eco/final` by default) |
| `make check-lef` | holds the built LEF to release 3.0's outline, pin names, layers, positions and supply pins, and to releases 3.0 to 3.4 byte for byte |
| `make drc-windows DRC_RUNS="DIR ..."` | the DRC windows that sign-off runs drew, and those never drawn by kind |
| `make eco` | the change list (`eco/counts_renamed.txt`, or `ECO_GATES=FILE`) on release 3.4's routed database, with `eco-final` and `eco-timing` after it |
| `make eco-diff` | the nets whose wiring the change altered and a geometric XOR against release 3.4's layout, each with its DRC windows |
| `make eco-picture` | the ECO layout with the changed nets and used spares drawn over the block |
| `make picture`, `make clock-picture` | the routed layout's picture, and its clock tree's |
| `make congestion-picture` | the global-route congestion map of a saved stage |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make equiv` | proves RTL, synthesized and placed netlists equal |
| `make reset-x` | four-state simulation: no control output unknown after reset |
| `make bench-lanes` | the testbench built with two lanes in the design, and all its runs from `design.json` (about 2.5 minutes, in CI) |
| `make lockstep` | release 3.4's bench runs on its RTL and on this one, with the ports required to be equal in every cycle and every column code worked out again from a classifier trace |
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
| `eco/` | the change lists of release 3.5 (`counts_renamed.txt`) and of release 3.4 (`far_one_point.txt`, built only at commit 12eb561, which `make final` rebuilds) |
| `views/` | the committed LEF abstract and timing models, and the LEF abstracts of releases 2.0 and 3.0 |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks, the view scripts and the layout picture |
| `signoff/` | sign-off configuration, the locked limits, the busy power configuration and the open items |
| `runs/` | the runs table, a record of each run that decided something, the recorded figures and pictures |
