# Hosta-GPE

Hosta-GPE is a stereo ground-plane estimator for a driver-assist SoC. It takes disparities from the stereo matcher on
a 128-bit AXI4-Stream, back-projects one sampled disparity per cycle, bins the points into an 8-segment by 64-column
grid, fits one plane per segment by iteratively reweighted least squares with a Huber weight, and reports for every
image column the nearest segment whose cell rises above its plane. It is one flat block of 72,000 placed cells and
12 SRAM macros on ASAP7 at 1.1 GHz.

![Routed layout](runs/route_small.png)

The block is **signed off**: the whole sign-off run R3 in both modes at every corner ends `SIGNOFF PASS hosta_gpe: 29
passed` (not applicable: frozen, antenna, rebuilt, levels, faults), and the project's own checks pass on the same
layout. Run R3 judged the layout that `make final` builds from commit 8eb3222, and a clean checkout rebuilds that
layout byte for byte. `make ci` takes about 7 minutes.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| clk_core setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | WNS >= 0 | +25.3 ps (func SS); +538 ps in shift | R2 |
| hold at SS, TT and FF | WNS >= 0 | +17.6, +13.1, +7.7 ps | R2 |
| disparity and result port budgets (625 ps, 365 ps) | met, from the mean clock arrival | met; port skew 10.8 ps (limit 30 ps) | R2 |
| SLVT share of instances | at most 28% | 10.7% placed, 10.5% clock tree, 10.4% routed | R2 |
| static IR drop per rail | at most 3% | 2.85% (19.9 mV) | R2 |
| starting utilization | 53% | 53% (core 271.1 x 133.4 um, die 275.4 x 137.7 um), 55.0% routed | R2 |
| RC correlation, 1,000 worst setup endpoints | 95% within 15 ps, mean under 5 ps | 100%, mean -2.70 ps | R2 |
| back-projection throughput | 1,024 cycles for 1,024 samples | 1,024 | bench |
| iteration over a full buffer x lanes | at most 1,024 cycles | 1,024 x 1 | bench |
| cells | about 50,000 planned, at most 100,000 | 65,663 synthesized, 72,323 placed | S1, R2 |
| routing and DRC | no violation, no class beyond a stock block's | 0 router violations, 0 DRC markers beyond the stock ones | R2 |
| power (workload, typical corner) | recorded | 115.4 mW, of which the SRAM estimates 88.8 mW | R2 |

Figures come from commit 8eb3222 (run R2 in `runs/`). SRAM timing, power and the IR figure rest on the macros'
abstract, typical-only views and are estimates.

## What is closed and what is open

Closed:
- The specification with its floorplan and clocking, the interface specification, the integration notes, and the
  design review of the plan and of its later changes, each finding with its test or run.
- The bit-accurate reference model and its generated cases, the RTL (frozen, see the specification's RTL freeze),
  and the self-checking testbench, whose ten runs pass on the RTL and on both netlists.
- Constraints for the functional and shift modes, the generated technology set-up, and the flow from synthesis to
  GDS: scan swap and stitching into eight chains, the designed floorplan and power grid, placement with spare
  gates, clock trees with the SRAM clocks on the register tree, routing on M2 to M7, fill and the GDS merge.
- The project's own checks: floorplan and scan targets, the four-state reset check, scan shift through every chain,
  SLVT share, stage margins, RC correlation and the clock report.

Open:
- Four mutants survive (two over all modules, two in control logic) although both mutant bars pass. Three change
  nothing the ports can show; the fourth needs a frame of over four million samples (`runs/function.rst`).
- The SRAM macros are abstract, so their timing and power are estimates.
- Hold at the fast corner has 7.7 ps to spare, and the placement margin (24 ps) is below the 27.5 ps that R2 lost to
  the clock tree.

The block is flat, so flat timing across a hierarchy does not apply.

## Using it

The project needs the `signoff` command (the sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, OpenROAD, KLayout, Verilator, Python 3 with NumPy, and the synthesis, layout, simulation and equivalence
tools that [tools/README.rst](tools/README.rst) names with their versions.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing (the test command; `.ci/run` calls it) |
| `make final` | synthesis to GDS into `build/flow`, each stage redone when its inputs' content changes |
| `make signoff` | `make final`, the whole sign-off run, then the project's own checks |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make equiv` | proves RTL, synthesized and placed netlists equal |
| `make reset-x` | four-state simulation: no control output unknown after reset |
| `make checks-routed` | scan shift, SLVT share, stage margins, RC correlation and clocks on the routed design |
| `python3 model/gen_cases.py` | regenerates the test cases from the reference model |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface specification, integration notes, design review |
| `rtl/` | the RTL, one module per file, and behavioural models of the two SRAMs |
| `tb/`, `tests/` | the top-level testbench, the generated cases, the reset and scan benches |
| `model/` | the bit-accurate reference model and the case generator |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | layout settings and hook scripts by stage, the technology set-up generator, the fitted RC table |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | the runs table, a record of each run that decided something, the recorded figures and pictures |
