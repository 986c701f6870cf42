Release 3.1: R21 to R24
=======================

Release 3.1 is release 3.0 with its datapath clock-gated, in the same die with the same pins, power grid, clocks
and function. The power plan came first (block specification, Clock gating), from R20's per-instance power and the
workload's activity, and was reviewed (design review, R6-1 to R6-7). Each layout was judged at
placement and global route, and R21 to R23 were timed by the sign-off command's slack, electrical, clock and power
checks alone (``signoff run --only slack,electrical,clocks,power``, with ir and grid for R23). R24 is the release's
sign-off from a clean checkout. The whole layout, from synthesis to GDS, now takes about three minutes on 8 threads.

R21: the front, the back and the lane gated
-------------------------------------------

R21 gated every unit but the solver: back-projection and the parser stage by stage, the point store, binning,
the classifier and the result stream by their stage valids and events, the SRAM wrappers' read-data registers by
the registered read, and the whole moment lane through one gate. Synthesis kept all 49 instantiated gates and
counted 67,092 cells. The layout closed at every stage with the release 3.0 margins:

.. code-block:: text

   placement    setup +45.4 ps (ideal clocks)
   clock tree   setup +19.1 ps   hold +8.0 ps (FF)
   global route setup +14.8 ps   hold +8.0 ps (FF)
   routed       setup +10.6 ps   hold +7.6 ps (FF)    (flow's report)
   power        117.98 mW, of which 100.70 mW SRAM estimate: 17.28 mW of standard cells

So the lane and the back of the datapath alone took the standard cells from 31.28 to 17.28 mW, under the 22 mW
goal, with the solver still on the free clock.

R22: every unit gated
---------------------

R22 added the solver's 29 gates and removed the solver units' unused valid outputs. Synthesis counted 65,079 cells
(2,035 fewer than release 3.0, mostly the hold multiplexers that the gates replaced) with 15,800 flops, 15,362 of them
behind 123 gates.
The sign-off command read:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  clocks       16 of 16 items passed
   figures: power_mw=112.10 period_ns=0.8 setup_slack_ns=0.006448 hold_slack_ns=0.006314

The standard cells drew 11.40 mW. Setup held by only 6.4 ps, and the own stage-margin check showed why: the setup
slack fell 26.9 ps from placement to the tree, within the 32 ps margin, but 12.9 ps from the tree to global route
against a 5 ps margin, and 1.0 ps from global route to extraction, where every earlier run had gained.

.. code-block:: text

   from       to          wns_from    wns_to  wns_loss  p95_loss  max_loss mean_loss endpoints
   3_place    4_cts           45.7      18.8      26.9      29.4      52.0      14.7      1000
   4_cts      5_1_grt         18.8       5.8      12.9      38.6      57.5      16.2      1000
   5_1_grt    6_final          5.8       4.8       1.0       1.3       6.1      -3.5      1000

The worst routed paths ran between stages of back-projection behind different gates (``u_backproj.off_quotient``
into ``u_backproj.u_product_y.part_q``), launched at 252 ps and captured at 212 ps. The tree builder balances each
gate's subtree on its own, and the spread between subtrees grew from the tree's estimate to the routed wires by up
to 40 ps, which the single ungated tree of release 3.0 did not show. Why the router's wires part the subtrees so
was not traced further. By the margins' rule, the largest measured loss rounded up, the tree's margin rose from 5 to 13 ps and
global route's from 0 to 1 ps (``flow/config.mk``, block specification, Stage margins).

R23: the margins set again
--------------------------

With the new margins the repair after the tree and at global route aims higher, and every stage ended with more
slack. The losses now lie within the margins:

.. code-block:: text

   from       to          wns_from    wns_to  wns_loss  p95_loss  max_loss mean_loss endpoints
   3_place    4_cts           32.6      20.1      12.5      24.5      39.7      13.3      1000
   4_cts      5_1_grt         20.1      16.7       3.3       7.1      24.8       2.0      1000
   5_1_grt    6_final         16.7      17.6      -0.9       0.8       8.2      -3.6      1000

   PASS  grid         7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   figures: power_mw=112.35 setup_slack_ns=0.0179 hold_slack_ns=0.0079 ir_drop_pct=1.24

The views built from R23 were committed. The LEF is byte-identical to release 3.0's, and ``make check-lef`` holds
it to release 3.0's outline and to every pin shape.

R24: release 3.1 from a clean checkout
--------------------------------------

R24 is a clean checkout of commit 3a459ae with an empty build folder, on 8 threads: ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` (synthesis, the layout, the views, the whole sign-off run with the figures recorded, and the
own checks). The routed DEF came out byte-identical to R23's (sha256 c3058e36...), and its GDS has R23's length and
differs from it in 1,156 bytes, the date fields of the library and cell headers. The first pass failed one check:

.. code-block:: text

   FAIL  goals        4 of 5 items passed
           fail pending/logic_power_mw: nothing fails under the pending row hosta_gpe:goals:logic_power_mw: remove the row
   SIGNOFF FAIL hosta_gpe (not signed off): 29 passed; failed: goals

The goal was met (11.644 mW), so its row had to go. Commit 88ac557 removed ``signoff/pending``, and ``make signoff``
ran again in the same checkout, which rebuilt no stage and no view:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
   PASS  goals        4 of 4 items passed
   PASS  faults       8 of 8 items passed
   SIGNOFF PASS hosta_gpe: 30 passed; not applicable: frozen, antenna, levels, record
   figures: power_mw=112.35 setup_slack_ns=0.017887 hold_slack_ns=0.00789 logic_power_mw=11.644

Every own check passed: the floorplan check, the LEF check (``SIZE 252.72 BY 126.36, ORIGIN 0 0, and all 273 pin
shapes in place``), the four-state reset check (``RESET-X PASS``), ``LOCKSTEP PASS`` (13 of 13 runs equal), the
scan shift through all 8 chains, the SLVT share, the stage margins, the RC correlation (100% of the 1,000 worst
endpoints within 15 ps, mean -2.72 ps), the clock and gate reports, the worst paths and the routed timing.

The recorded figures were committed, and ``signoff run signoff/hosta_gpe.toml --release`` ran on the same build, in
the same checkout brought to the commit that also held the DRC window reader's fix (below) and its new fault line:

.. code-block:: text

   PASS  mutants      2 of 2 items passed
           note: survivor 93 (control): rtl/gpe_result_out.sv:92: u_pstore.unstored_set inverted in
                 'unstored & (unstored_set == 1'(g))', in the logic of u_egress.g_status[1].unstored_next
           note: survivor 105 (control): rtl/gpe_point_store.sv:387: u_pstore.frame_start stuck at 0 ...
   PASS  faults       8 of 8 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS hosta_gpe: 31 passed; not applicable: frozen, antenna, levels

Mutant 93 is caught only by the long ``unstored`` run, which the release bars leave out.

Mutants 0, 4 and 7 are new survivors, drawn anew because the gating edited their files: ``u_classify.prod_corner[9]``
stuck at 1, ``u_backproj.div_divisor[46]`` stuck at 0 and ``u_bin.update_y[1]`` stuck at 0. Each is one bit of a
pipeline data register, and no run of the bench drives that bit so that a result at the ports changes. Which inputs
would was not worked out. Mutants 22 and 105 survived in release
3.0 too. The bench is locked for this release, so no test was added.

The five worst setup paths at SS and hold paths at FF, from ``make check-paths`` on the sign-off's parasitics:

.. code-block:: text

   rank    slack depth  startpoint                                   endpoint
   1       17.9    20  u_backproj.off_quotient[18]$_DFF_P_          u_backproj.u_product_x.part_q[2][22]$_DFF_P_/D
   2       21.4    26  u_lane[0].y_minus_c_sum[1]$_DFF_P_           u_lane[0].magnitude_triple[15]$_DFF_P_/D
   3       21.4    22  u_backproj.off_quotient[18]$_DFF_P_          u_backproj.u_product_x.part_q[2][25]$_DFF_P_/D
   4       21.6    22  u_backproj.off_quotient[18]$_DFF_P_          u_backproj.u_product_x.part_q[2][24]$_DFF_P_/D
   5       22.8    26  u_backproj.off_quotient[10]$_DFF_P_          u_backproj.u_product_x.part_q[1][25]$_DFF_P_/D

   1        7.9     0  u_solver.u_multiplier.high_sum_q[28]$_DFF_P_ u_solver.u_multiplier.high_sum_q[27]$_DFF_P_/SI
   2        8.0     0  u_solver.u_adder.total[64]$_DFF_P_           u_solver.u_adder.total[63]$_DFF_P_/SI
   3        8.1     0  u_solver.u_multiplier.low_carry_q[22]$_DFF_P_ u_solver.u_multiplier.high_sum_q[5]$_DFF_P_/SI
   4        8.3     0  u_grid_ram_g1_b1.rdata_q[50]$_DFF_P_         u_grid_ram_g1_b1.rdata_q[41]$_DFF_P_/SI
   5        8.3     0  u_backproj.off_dy[1]$_DFF_P_                 u_backproj.off_dx[12]$_DFF_P_/SI

The worst setup paths run from back-projection's offset stage into the X product's first stage, behind two
different gates; the worst hold paths are scan hops, as in release 3.0.

Power
-----

The sign-off's power run takes the bench's workload (66.2 us, 82,706 clk_core cycles) at the typical corner, with
the activity of the routed netlist. The figures of R23 and R24 are the same layout's:

====================================== =========== ===========
sign-off power on the workload          R20 (3.0)   R24 (3.1)
====================================== =========== ===========
total                                   131.99 mW   112.35 mW
SRAM estimate (macro_power_mw)          100.70 mW   100.70 mW
standard cells (logic_power_mw)          31.28 mW    11.64 mW
  sequential                             21.29 mW     6.37 mW
  clock network                           8.57 mW     3.97 mW
  combinational                           1.43 mW     1.30 mW
leakage, all cells and SRAMs              1.76 mW     1.73 mW
====================================== =========== ===========

By unit, from the sign-off's per-instance power (``power/instances.tsv``). The open share is the toggle rate of each
gate's output clock against its input clock, from the same run's activity:

================ ====== =========== =========== ====== ====================
unit              flops  flops, R20  flops, R24  gates  open share, R24
================ ====== =========== =========== ====== ====================
u_lane[0]         3,190    5.17 mW     1.13 mW      1  19.2%
u_solver          3,149    4.70 mW     0.25 mW     28  0.12 to 8.4%
u_backproj        2,268    3.69 mW     3.35 mW     31  89.2%
u_pstore          1,726    2.59 mW     0.47 mW     16  0.05 to 59.4%
u_classify        1,279    1.96 mW     0.03 mW      7  0.04 to 0.97%
u_grid_ram (8)      520    0.84 mW     0.06 mW      8  3.7 to 7.3%
u_parse             387    0.57 mW     0.52 mW      4  89.2%
u_point_ram (4)     396    0.57 mW     0.03 mW      4  1.5 to 3.2%
u_bin               375    0.57 mW     0.26 mW      6  40.3%
u_egress            305    0.46 mW     0.10 mW      4  0.04 to 0.22%
u_fifo            1,082    0.07 mW     0.07 mW      8  2.2% (clk_disp)
u_config          1,071    0.03 mW     0.02 mW      6  0.04%
u_seq, u_reset       52    0.07 mW     0.07 mW      0  ungated
================ ====== =========== =========== ====== ====================

The 123 gates draw 0.36 mW themselves. The clock tree has 822 buffers (809 in R20), 587 of them under the gates,
and they draw 3.62 mW against 8.56 mW. The saving is where the plan put it: of the flops' 14.9 mW, the lane, the
solver, the point store and the classifier give 12.5 mW, the SRAM wrappers 1.3 mW, binning and the result stream
0.7 mW, and back-projection and the parser, busy in 89% of the workload's cycles, 0.4 mW. The tree gives 4.9 mW. Combinational power fell by 0.13 mW, with the hold multiplexers that the gates
replaced. The result, 11.64 mW, lies under the plan's range of 13 to 18 mW, because the tree under the gates
saved more than the plan counted.

Power on the other bench runs
-----------------------------

The sign-off binds the power on the workload. ``signoff/hosta_gpe_busy.toml`` measures another run with the same
layout and checks, without changing what the sign-off binds, for example ``signoff run signoff/hosta_gpe_busy.toml
-D run=test=scenes --only power``. On R23's layout (the same DEF as R24):

============================== ========== ============== ===========
run                            length     total power    standard cells
============================== ========== ============== ===========
test=workload (the sign-off)    66.2 us    112.35 mW      11.64 mW
test=reset_min,seed=1          202.4 us    111.93 mW      11.24 mW
test=backpressure,seed=1       140.4 us    110.45 mW       9.75 mW
test=scenes                    218.5 us    110.41 mW       9.71 mW
test=reset_core,seed=1          34.3 us    110.08 mW       9.38 mW
test=inflight                   37.9 us    108.60 mW       7.91 mW
test=saturation                155.5 us    104.44 mW       3.76 mW
============================== ========== ============== ===========

The workload is the busiest of the seven; it keeps the front end busy in 89% of its cycles. The other runs' busy
shares were not read. In release 3.0 the same runs drew 30.9 to 31.3 mW, whatever their load
(R20: scenes 31.05, inflight 30.89 and back-pressure 30.94 mW). The runs config_errors, reset_disp, the other two
reset_min runs and the corners case were not measured. A block that streams and iterates without a break would draw
more than any of these, up to about release 3.0's 31.3 mW with every gate open.

Clock tree under the gates
--------------------------

``make check-gates`` reads each gate of the routed design against its registers (R23, slow corner, extracted
parasitics, no derates):

=========== ===== ===== ======= ========== ========= ============== ==============
unit        gates sinks buffers mean dist. max dist. gate clock pin sinks' clock
=========== ===== ===== ======= ========== ========= ============== ==============
u_lane[0]   1     3,185 106     73.6 um    146.0 um  84.9 ps        239.7-256.8 ps
u_solver    28    3,073 132     29.7 um    108.6 um  124.0-227.8 ps 243.6-258.1 ps
u_backproj  31    2,245 75      20.6 um    61.7 um   187.1-216.8 ps 240.8-259.9 ps
u_pstore    16    1,646 73      24.7 um    75.9 um   159.0-219.1 ps 239.3-258.5 ps
u_classify  7     1,271 46      15.3 um    69.9 um   162.7-228.0 ps 243.8-260.4 ps
u_config    6     1,056 39      19.5 um    73.2 um   164.8-210.8 ps 249.8-258.6 ps
u_fifo      8     1,048 42      14.8 um    36.3 um   90.2-90.9 ps   161.9-168.5 ps
u_grid_ram  8     512   18      19.8 um    67.5 um   190.7-198.8 ps 250.5-267.5 ps
u_point_ram 4     392   18      6.5 um     35.7 um   187.6-195.7 ps 248.7-256.0 ps
u_parse     4     353   14      9.4 um     21.7 um   166.7-207.9 ps 243.0-256.0 ps
u_bin       6     343   14      15.9 um    54.6 um   191.1-197.8 ps 250.0-259.4 ps
u_egress    4     238   10      8.3 um     40.0 um   187.4-204.3 ps 241.2-255.2 ps
=========== ===== ===== ======= ========== ========= ============== ==============

The distances are Manhattan, from the gate to each register. The placer sets each gate among its registers, and
the tree builder then clocks the gate at the depth that balances its registers with the rest: the lane's single
gate is clocked near the root (85 ps) and drives a subtree of 106 buffers over the whole central region, while the
small gates sit one or two buffer levels above their registers (160 to 230 ps). The 14,314 gated clk_core
registers are clocked at 239.3 to 267.5 ps (mean 250.6 ps), the 427 ungated ones at 245.0 to 345.7 ps (mean
256.7 ps, the top of the range at the SRAMs' clock pins, which hang on the register tree after it is built). The
sign-off reads a clock skew of 38 ps between launching and capturing registers, against 21.6 ps in release 3.0,
and the hold buffers rose to 3,942 and 3,920 in R22 and R23, from 1,660 in R20, which we take to be the price of
that spread at the fast corner (not traced path by path).
Hold at FF ends at +7.9 ps.

Result stream tready
--------------------

Release 3.0 read ``m_axis_res_tready`` at +50.4 ps of setup, where release 2.0 read +103.8 ps. Traced on the
routed designs with the sign-off's slow parasitics (OpenROAD, ``report_checks -from m_axis_res_tready``), the path
is the same in all three releases: the port's input buffer, one or two OR gates that form the load enable of the
skid buffer's two entries, a buffer tree that fans that enable out to the load multiplexers of the 128 data flops
(the port register and the skid entry), and the multiplexer into one flop's D pin. The slack follows the buffer
tree, which the repair sizes only until the path meets its margin:

=========== =================================================== ==================== =========
release     enable fan-out                                      worst endpoint       setup, SS
=========== =================================================== ==================== =========
2.0 (R16)   OR2x4 driving 44 loads, then BUFx6f driving 43      out_data[44]         +103.8 ps
3.0 (R20)   OR2x6, then two BUFx3 in series at 44 and 43 loads  out_data[47]         +50.4 ps
3.1 (R24)   OR2x6 and OR3x2, then BUFx6f driving 37 loads       skid_data[56]        +99.1 ps
=========== =================================================== ==================== =========

In R20 the two BUFx3 stages reached 98 ps of slew and added about 55 ps over release 2.0's OR2x4 and BUFx6f. No
endpoint of the path was short, so the repair had no reason to size them up. In release 3.1 the data registers
are gated (the gate's enable comes from flops only), but tready still selects each data flop's load multiplexer,
and the path reads +99.1 ps.

DRC draws
---------

The sign-off command runs the kit's deck on 68 of the die's 338 windows in a draw (a 26 x 13 grid of 9.72 um
squares, numbered by column from the west and row from the south). R24's whole run made one draw, and ``signoff run
signoff/hosta_gpe.toml --only drc --seed N -j 2`` made nine more on R23's GDS (the same DEF as R24's), each with its
own ``--out`` and 25 to 30 minutes, two to four side by side. ``make drc-windows`` (``scripts/drc_windows.py``) read
the windows back from each draw's clips, with the DEF for the kinds:

=========== ======= =========== ========== ==================
draw        windows new windows cumulative stock markers
=========== ======= =========== ========== ==================
R24 (whole)      68          68         68 45,411 in 15 rules
seed 10          68          46        114 42,393 in 14 rules
seed 11          68          29        143 43,894 in 15 rules
seed 12          68          22        165 42,421 in 14 rules
seed 13          68          22        187 42,413 in 15 rules
seed 1           68          11        198 45,693 in 15 rules
seed 2           68          11        209 47,707 in 15 rules
seed 3           68           4        213 41,589 in 14 rules
seed 4           68           6        219 42,796 in 15 rules
seed 14          68           7        226 46,750 in 15 rules
=========== ======= =========== ========== ==================

Every draw passed, with no marker beyond the rules that stock blocks break. The ten draws reached 226 of the 338
windows: 222 of the 292 that hold standard cells and 4 of the 46 that lie over an SRAM alone. The 70 standard-cell
windows never drawn are:

.. code-block:: text

   0,0 7,0 12,0 17,0 25,0 6,2 2,4 4,4 5,4 7,4 9,4 10,4 11,4 2,5 5,5 8,5 9,5 19,5 25,5 4,6 5,6 8,6
   9,6 10,6 20,6 23,6 24,6 4,7 5,7 8,7 9,7 10,7 15,7 21,7 4,8 5,8 8,8 23,8 24,8 2,9 4,9 5,9 8,9
   10,9 21,9 23,9 24,9 2,10 4,10 5,10 9,10 10,10 15,10 19,10 24,10 4,11 5,11 8,11 9,11 10,11 24,11
   4,12 5,12 8,12 9,12 10,12 19,12 21,12 23,12 24,12

Most lie in the point store's pin channels (columns 4, 5, 8, 9 and 10 of rows 4 to 12) and beside the grid's
channels (columns 21, 23 and 24), where the hold buffers and the macro wiring are. The draws reach them less often
than chance would: ten uniform draws of 68 would miss a given window with a probability of 0.11, about 32 of the
292, not 70. The job asked for draws until every standard-cell window had been through the deck; the session's
time allowed these ten, so those 70 stay unchecked. Seeds 1 to 4 and 10 to 14 have been used on this layout, and
the next draws should take new seeds.

The first reading of these draws failed on a clip of seed 13, whose own window held 47% of its small shapes and a
denser neighbour 40%, because a clip takes a margin round its window. The reader now counts the half-micron squares
that the shapes occupy, and its fault still fails on a clip half a window off the grid (flow description, DRC windows).

Congestion and the layout picture
---------------------------------

The first global routes of R23 overflowed by 12,189 tracks on 4,863 gcell edges (R19: 10,113 on 2,754), and the
router's extra iterations ended with 26 tracks on 26 edges (M2 3, M4 6, M6 17), where R19 ended with one. Its
tightest area, at (189.2, 83.2) um between the grid's west banks, held 100% of what detailed routing can fill.
Detailed routing then ended with no violation. ``make congestion-picture`` shows the same two bands as in release
3.0 along the south faces of the point store and under the grid's middle columns (``congestion_r23.png``); its ten
fullest gcells are at x = 61 to 82 um, y = 35 um under the point store and x = 188 to 200 um, y = 50 to 54 um
under the grid, with M2, M4 and M6 full.

.. image:: congestion_r23.png

========================= ====== ========== ===========
stage, R23                cells  SLVT share utilization
========================= ====== ========== ===========
placement                 71,107 15.3%      65.3%
clock tree                74,048 14.8%      65.8%
global and detailed route 75,850 14.5%      66.3%
========================= ====== ========== ===========

Region densities after placement were 63.9% west of the store, 66.4% under it, 65.2% in the central region and
65.6% under the grid (66.9, 67.8, 67.4 and 66.3% in R19). The layout picture (``route_small.png``) is R23's.

Before and after
----------------

===================================== ====================== ======================
figure                                R20 (release 3.0)      R24 (release 3.1)
===================================== ====================== ======================
clk_core setup at SS (func)           +21.17 ps              +17.89 ps
hold at SS, TT, FF                    +22.44, +13.15, +7.32  +17.42, +11.69, +7.89
standard-cell power on the workload   31.28 mW               11.64 mW
total power on the workload           131.99 mW              112.35 mW
flops, clock gates                    15,744, 14             15,800, 123
cells placed, synthesized             76,553, 67,102         75,850, 65,067
cell area, utilization                12,341 um2, 66.7%      12,223 um2, 66.7%
hold buffers                          1,660                  3,920
SLVT share, placed, tree, routed      18.6, 18.0, 17.8%      15.3, 14.8, 14.5%
clock skew, slew                      21.6 ps, 29.1 ps       38.3 ps, 34.0 ps
clk_core insertion, SS (mean)         219 ps                 244 ps
port skew                             15.9 ps                9.2 ps
IR drop VDD, VSS                      1.08%, 1.16%           1.08%, 1.24%
RC correlation, mean                  98.4%, -2.32 ps        100%, -2.72 ps
stage losses (setup, hold)            31.8, 0.5, -4.2, 0.7   12.5, 3.3, -0.9, 0.2
global-route overflow, first / left   10,113 / 1 tracks      12,189 / 26 tracks
result tready setup, SS               +50.4 ps               +99.1 ps
coverage, lines and branches          99.6%, 98.9%           99.8%, 99.0%
mutants, all and control              93.3%, 95.0%           86.7%, 95.0%
===================================== ====================== ======================

Release 3.0's cell and hold-buffer counts are those of its final report, R20's own figures the sign-off's. The
LEF is unchanged, byte for byte.

What went unchecked
-------------------

* The SRAMs are abstract, so the timing, power and IR figures that rest on them are estimates, and DRC sees no
  layout inside them. Their clocks stay ungated, and their estimate (100.70 mW) did not change.
* ``make lockstep`` compares the ports alone, on the bench's stimulus alone, and the result stream's data only while
  tvalid is high. Scan mode is not exercised there (the bench holds ``scan_en`` low); shift runs in the scan shift
  check and sign-off's shift mode only.
* The cause of R22's 12.9 ps loss from the tree to global route, beyond the spread between gated subtrees, was not
  traced, and neither was each of the extra hold buffers.
* The enabled shares in the plan were counted in RTL simulation, and those in the power tables come from the
  sign-off's gate-level activity; the two agree within 0.1 points where both were read (lane 19.2%, binning 40.3%).
* Why the fourth bank column of R17 routed clean with an M5 track over its pins, carried over from release 3.0, was
  not traced.
