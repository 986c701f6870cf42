# Hosta-GPE

Hosta-GPE is a stereo ground-plane estimator for a driver-assist SoC. It takes disparities from the stereo matcher on
a 128-bit AXI4-Stream, back-projects one sampled disparity per cycle, bins the points into an 8-segment by 64-column
grid, fits one plane per segment by iteratively reweighted least squares with a Huber weight, and reports for every
image column the nearest segment whose cell rises above its plane. It is one flat block of 73,000 placed cells and
12 SRAM macros on ASAP7 at 1.1 GHz.

![Routed layout](runs/route_small.png)

**Release 1.1** (tag `v1.1`). Run R8 rebuilt the block from a clean checkout of commit 7fed808 and signed it
off: the whole sign-off run ended `SIGNOFF PASS hosta_gpe: 31 passed`, with the frozen check passing, the run with
the release bars (`--release`) ended `SIGNOFF PASS hosta_gpe: 32 passed`, and the project's own checks passed.

Release 1.1 is an ECO on release 1.0's routed database. Status beat bit 6 is now the saturation flag, and two
faults of 1.0 are fixed: zero disparities beyond the image width were counted in `dropped_samples`, and a short
configuration packet was also flagged out of range. Every 1.0 cell keeps its master and place. The change uses 20
spare gates and 24 new cells in place of fill, and routes 142 nets again. It is an all-layer ECO, not a metal-only
one, because the flag on spare gates alone missed the result port's budget by 41.6 ps (run E1). Release 1.0 (tag
`v1.0`, run R7) stays buildable from its commit, and its layout is the start of every 1.1 build, checked byte for
byte. Later commits change only documents and run records.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| clk_core setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | WNS >= 0 | +27.3 ps (func SS); +554 ps in shift | R8 |
| hold at SS, TT and FF | WNS >= 0 | +20.3, +12.4, +7.5 ps | R8 |
| disparity and result port budgets (625 ps, 365 ps) | met, from the mean clock arrival | met; the result port's new flag path +102.0 ps; port skew 11.4 ps (limit 30 ps) | R8 |
| SLVT share of instances | at most 28% | 9.7% placed, 9.5% clock tree, 9.4% routed | R8 |
| static IR drop per rail | at most 3% | 2.85% (19.9 mV), an estimate | R8 |
| starting utilization and outline | 53%, 2:1 die fixed at RTL freeze | 53% (core 271.1 x 133.4 um, die 275.4 x 137.7 um = 37,923 um2), unchanged by the ECO | R8 |
| RC correlation, 1,000 worst setup endpoints | 95% within 15 ps, mean under 5 ps | 98.4%, mean -3.17 ps | R8 |
| stage margins | each from the measured loss | placement 28 ps, tree 5 ps, global route 0 ps, hold 8 ps; R8 lost 28.0, 2.5, -4.6 and 0.6 ps | R8 |
| back-projection throughput | 1,024 cycles for 1,024 samples | 1,024 | bench |
| iteration over a full buffer x lanes | at most 1,024 cycles | 1,024 x 1 | bench |
| cells | about 50,000 planned, at most 100,000 | 67,638 synthesized from the 1.1 RTL, 73,152 placed (24 new in the ECO) | R8 |
| routing and DRC | no violation, no class beyond a stock block's | 0 router violations, 0 DRC markers beyond the stock ones | R8 |
| ECO (frozen) | 1.0 cells kept | 24 cells added, none removed, resized or moved; 142 nets routed again | R8 |
| power (workload, typical corner) | recorded | 116.0 mW, of which the SRAM estimates 88.8 mW | R8 |

SRAM timing, power and the IR figure rest on the macros' abstract, typical-only views and are estimates. The run
records are in [runs/](runs/README.rst). The layout and its closure are described in `runs/r4_r5_closure.rst`, the
1.0 release runs in `runs/release_1.0.rst`, and release 1.1 with its ECO in `runs/release_1.1.rst`.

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
- The bit-accurate reference model and its generated cases, the RTL (frozen at release 1.0, with the release 1.1
  changes as patches in `eco/`, see the specification's RTL freeze), and the self-checking testbench, whose twelve
  runs pass on the RTL and on both netlists, with one long extra run.
- Constraints for the functional and shift modes, the generated technology set-up, and the flow from synthesis to
  GDS and the views: scan swap and stitching into eight chains, the designed floorplan and power grid, spare gates,
  placement, clock trees with the SRAM clocks on the register tree, routing on M2 to M7, fill and the GDS merge.
- Every register pairs with the RTL in sign-off, with no exception.
- Release 1.1 as an ECO on the routed 1.0 database: the rebuilt 1.0 layout checked byte for byte, the change list
  on spares and new cells with incremental routing, timing closed on our own extraction, which agrees with the
  sign-off command (+27.3 ps at SS and +7.5 ps hold at FF in both), and the frozen, equiv and rtl checks passing.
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
- DRC runs the kit's deck on a sample of 79 of the die's 392 windows. On the 1.0 layout nine draws together
  covered 254 windows (65%) with no marker beyond the stock ones. The kit has no LVS deck, so LVS traces metal to
  the pins.
- The sign-off's register pairing is not a full proof: 622 of 49,023 compare points rest on random simulation.
- The four-state reset check cannot see the clock gates' reset forcing, since no register behind a gate has a
  reset (`doc/flow.rst`).
- The saturation flag is not a metal-only change: it needs 24 new cells, which replace 35 filler and decap cells,
  because on spares alone it missed the result port's budget by 41.6 ps (`runs/release_1.1.rst`, E1).
- DRC where the ECO changed metal: 46 of the 47 windows that hold a changed wire or cell went through the deck
  (R8's draw and seeds 1 to 14, no marker beyond the stock ones); window 12,0, with part of one rerouted net, did not
  (`runs/release_1.1.rst`).
- The worst-path report of the own checks reads the constraints before the parasitics, so its port slacks differ
  from sign-off's (the flag path +76.6 against +102.0 ps, E1 -67.2 against -41.6 ps). `make eco-timing` reads them
  in sign-off's order.
- The nets of the two 1.0 fixes were found by evaluating the 1.0 netlist's cones against the RTL with a script that
  is not kept in the repository; the equivalence proof and the testbench judge the result.

The block is flat, so flat timing across a hierarchy does not apply.

## Using it

The project needs the `signoff` command (the sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, OpenROAD, KLayout, Verilator, Python 3 with NumPy, and the synthesis, layout, simulation and equivalence
tools that [tools/README.rst](tools/README.rst) names with their versions.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing (the test command; `.ci/run` calls it) |
| `make final` | the 1.0 layout into `build/flow` (each stage redone when its inputs' content changes), then the release 1.1 ECO on it into `build/eco` |
| `make eco-timing` | setup and hold of the ECO layout at SS and FF on our own extraction, which an ECO is closed on |
| `make eco-picture` | pictures of the ECO layout with the nets it routed again |
| `make views` | the hand-off views of the 1.1 layout into `build/views` |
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
| `rtl/` | the RTL of release 1.0, one module per file, and behavioural models of the two SRAMs |
| `eco/` | release 1.1: its change list at gate level, and its RTL and test changes as patches to the 1.0 sources |
| `tb/`, `tests/` | the top-level testbench, the generated cases, the reset and scan benches |
| `model/` | the bit-accurate reference model and the case generator |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | layout settings and hook scripts by stage, the technology set-up generator and its cell lists, the fitted RC table |
| `views/` | the committed LEF abstract and timing models |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks, the view scripts and the layout picture |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | the runs table, a record of each run that decided something, the recorded figures and pictures |
