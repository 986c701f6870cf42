# Hosta-GPE

Hosta-GPE is a stereo ground-plane estimator for a driver-assist SoC. It takes disparities from the stereo matcher on
a 128-bit AXI4-Stream, back-projects one sampled disparity per cycle, bins the points into an 8-segment by 64-column
grid, fits one plane per segment by iteratively reweighted least squares with a Huber weight, and reports for every
image column the nearest segment whose cell rises above its plane. It is one flat block of 73,000 placed cells and
12 SRAM macros on ASAP7 at 1.1 GHz.

![Routed layout](runs/route_small.png)

**Release 1.0** (tag `v1.0`). Run R7 rebuilt the block from a clean checkout of commit d45dc35 and signed it
off: the whole sign-off run in both modes at every corner ended `SIGNOFF PASS hosta_gpe: 31 passed`, the run with
the release bars (`--release`) ended the same, and the project's own checks passed. The routed layout is
byte-identical to that of R5, so the figures below are R7's and R5's alike. Later commits change only documents
and run records.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| clk_core setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | WNS >= 0 | +33.3 ps (func SS); +554 ps in shift | R7 |
| hold at SS, TT and FF | WNS >= 0 | +20.3, +12.4, +7.5 ps | R7 |
| disparity and result port budgets (625 ps, 365 ps) | met, from the mean clock arrival | met, +181.8 ps or more; port skew 11.4 ps (limit 30 ps) | R7 |
| SLVT share of instances | at most 28% | 9.7% placed, 9.5% clock tree, 9.4% routed | R7 |
| static IR drop per rail | at most 3% | 2.85% (19.9 mV), an estimate | R7 |
| starting utilization and outline | 53%, 2:1 die fixed at RTL freeze | 53% (core 271.1 x 133.4 um, die 275.4 x 137.7 um = 37,923 um2), 55.2% routed | R7 |
| RC correlation, 1,000 worst setup endpoints | 95% within 15 ps, mean under 5 ps | 98.9%, mean -3.61 ps, on a layout the table was not fitted on | R7 |
| stage margins | each from the measured loss | placement 28 ps, tree 5 ps, global route 0 ps, hold 8 ps; R7 lost 28.0, 2.5, -12.7 and 0.6 ps | R7 |
| back-projection throughput | 1,024 cycles for 1,024 samples | 1,024 | bench |
| iteration over a full buffer x lanes | at most 1,024 cycles | 1,024 x 1 | bench |
| cells | about 50,000 planned, at most 100,000 | 65,663 synthesized, 73,128 placed (72,258 without the 870 spare cells) | R7 |
| routing and DRC | no violation, no class beyond a stock block's | 0 router violations, 0 DRC markers beyond the stock ones | R7 |
| power (workload, typical corner) | recorded | 116.0 mW, of which the SRAM estimates 88.8 mW | R7 |

SRAM timing, power and the IR figure rest on the macros' abstract, typical-only views and are estimates. The run
records are in [runs/](runs/README.rst). The layout and its closure are described in `runs/r4_r5_closure.rst`, and
the release runs in `runs/release_1.0.rst`.

## Hand-off views

`make views` builds them from the routed database into `build/views`: the GDS, the LEF abstract, timing models at
the slow and fast corners, the routed netlist with and without physical cells, SPEF for each corner and a
stand-alone SDC for each mode. The LEF and the two models are committed in `views/`, and the technology cell lists
in `flow/cells/`; sign-off's `rebuilt` check compares them with each new build. How to integrate the block is in
[doc/integration.rst](doc/integration.rst), and how the flow works in [doc/flow.rst](doc/flow.rst).

## What is closed and what is open

Closed:
- The specification with its floorplan, clocking, stage margins and RC table, the interface specification, the
  integration notes, the flow description, and the design review of the plan and of its later changes.
- The bit-accurate reference model and its generated cases, the RTL (frozen, see the specification's RTL freeze),
  and the self-checking testbench, whose ten runs pass on the RTL and on both netlists, with one long extra run.
- Constraints for the functional and shift modes, the generated technology set-up, and the flow from synthesis to
  GDS and the views: scan swap and stitching into eight chains, the designed floorplan and power grid, spare gates,
  placement, clock trees with the SRAM clocks on the register tree, routing on M2 to M7, fill and the GDS merge.
- Every register pairs with the RTL in sign-off, with no exception.
- The project's own checks: floorplan and scan targets, the four-state reset check, scan shift through every chain,
  SLVT share, stage margins, RC correlation, the clock report and the worst-path report. Each check with a bar is
  made to fail on a bad input in every sign-off run (the `faults` group, five faults).

Open:
- Three mutants survive (19, 22 and 105), although both mutant bars pass: they change nothing the ports can show.
  Mutant 97 is caught only by the long extra run, which does not count at a release (`runs/function.rst`).
- The SRAM macros are abstract, so their timing and power are estimates.
- The block's static IR drop takes 2.85% of the 3% limit, which leaves the SoC's grid about 1 mV up to the block's
  pins (doc/integration.rst).
- Hold at the fast corner has 7.5 ps to spare; it moved between 4.4 and 7.7 ps over the last three layouts.
- DRC runs the kit's deck on a sample of 79 of the die's 392 windows. Nine draws together covered 254 windows
  (65%) with no marker beyond the stock ones, and the other 138 have not been run through the deck. The kit has no LVS deck, so LVS traces metal to the pins.
- The sign-off's register pairing is not a full proof: 618 of 49,023 compare points rest on random simulation.
- The four-state reset check cannot see the clock gates' reset forcing, since no register behind a gate has a
  reset (`doc/flow.rst`).
- No ECO has been made, so the sign-off's frozen check does not apply.

The block is flat, so flat timing across a hierarchy does not apply.

## Using it

The project needs the `signoff` command (the sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, OpenROAD, KLayout, Verilator, Python 3 with NumPy, and the synthesis, layout, simulation and equivalence
tools that [tools/README.rst](tools/README.rst) names with their versions.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing (the test command; `.ci/run` calls it) |
| `make final` | synthesis to GDS into `build/flow`, each stage redone when its inputs' content changes |
| `make views` | the hand-off views into `build/views` |
| `make signoff` | `make final` and `make views`, the whole sign-off run, then the project's own checks |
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
| `views/` | the committed LEF abstract and timing models |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks, the view scripts and the layout picture |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | the runs table, a record of each run that decided something, the recorded figures and pictures |
