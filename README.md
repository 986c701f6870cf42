# Hosta-GPE

Hosta-GPE is a stereo ground-plane estimator for a driver-assist SoC. It takes disparities from the stereo matcher on
a 128-bit AXI4-Stream, back-projects one sampled disparity per cycle, bins the points into an 8-segment by 64-column
grid, fits one plane per segment by iteratively reweighted least squares with a Huber weight, and reports for every
image column the nearest segment whose cell rises above its plane. It is one flat block of about 71,000 cells and 12
SRAM macros on ASAP7 at 1.1 GHz.

![Placed layout](runs/place.png)

The design is **not signed off**. It is placed with timing met at the slow corner; the clock tree, routing and the
whole sign-off run are in progress. Figures below come from commit 7165050 unless a row says otherwise.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| clk_core setup at SS, 5% OCV, 27 ps uncertainty | WNS >= 0 at sign-off | +4.1 ps at placement | P1 |
| clk_disp setup | WNS >= 0 at sign-off | +269.2 ps at placement | P1 |
| hold at SS and FF | >= 0 | not measured (no clock tree yet) | |
| SLVT share of instances | at most 28% | 8.8% at placement | P1 |
| starting utilization | 53% | 53% at floorplan, 54.6% placed | P1 |
| static IR drop per rail | at most 3% | not measured | |
| back-projection throughput | 1,024 cycles for 1,024 samples | 1,024 | bench, F1 |
| iteration over a full buffer x lanes | at most 1,024 cycles | 1,024 x 1 | bench, F1 |
| RC correlation, 1,000 worst endpoints | 95% within 15 ps, mean under 5 ps | not measured (no routing yet) | |
| cells | about 50,000 planned, at most 100,000 | 65,675 synthesized, 70,930 placed | S1, P1 |

## What is closed and what is open

Closed:
- The specification, interface specification, integration notes and the design review, with every finding's test.
- The reference model and its generated cases; the RTL; the self-checking testbench, whose ten runs pass on the RTL
  (signoff lock, design, bench, coverage and mutants pass).
- Constraints for the functional and shift modes, the generated technology set-up, and the flow through placement:
  synthesis, scan swap and stitching, the designed floorplan, power grid, placement and repair, the floorplan check,
  equivalence of the RTL, synthesized and placed netlists, and signoff's early run on the placed design.

Open:
- Clock trees, routing, GDS and the whole sign-off run.
- Five mutants still survive (three over all modules, two in control logic) and want better tests.
- The project's own checks of scan shift, SLVT share, stage margins and RC correlation.

## Using it

The project needs the `signoff` command (the sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, OpenROAD, Verilator, Python 3 with NumPy, and the synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) names with their versions.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing (this is the test command; `.ci/run` calls it) |
| `make place` | synthesis, floorplan and placement into `build/flow` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make equiv` | proves RTL, synthesized and placed netlists equal |
| `make reset-x` | four-state simulation: no control output unknown after reset |
| `python3 model/gen_cases.py` | regenerates the test cases from the reference model |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface specification, integration notes, design review |
| `rtl/` | the RTL, one module per file, and behavioural models of the two SRAMs |
| `tb/`, `tests/` | the top-level testbench, the generated cases, the four-state reset bench |
| `model/` | the bit-accurate reference model and the case generator |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | layout settings and hook scripts by stage, the technology set-up generator |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the list of open items |
| `runs/` | the runs table, a record of each run that decided something, and layout pictures |
