Release 2.0: R9 to R16
======================

Release 2.0 is the block at 1.25 GHz, in release 1.1's outline with the same pins. The plan (block specification,
Timing plan) was to try synthesis at the new period and repair by cell size and threshold before adding any
pipeline stage. The first three runs, R9 to R11, decided that no stage is needed, and found two faults of the flow
at 800 ps. R12 to R15 added the spare groups and the power grid for the new clock, and R16 is the release's sign-off
from a clean checkout. R9 to R11 were each built with 8 threads up to the routed database and timed by the
sign-off command's slack, electrical and clock checks alone (``signoff run --only slack,electrical,clocks``), with
our own margin and RC checks beside it.

R9: synthesis at 800 ps, no RTL change
--------------------------------------

The sources were release 1.1's, with the saturation flag registered (RTL freeze) and the constraints at 800 ps.
Synthesis estimated the clock missed by 122 ps before layout, with the lane's weighted sums the latest path. Repair
after placement closed every endpoint with ideal clocks (+41.6 ps, 14.0% SLVT), and routing ended with no violation
and one track of global-route overflow.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axis_disp_tvalid
   PASS  clocks       16 of 16 items passed
   figures: period_ns=0.8 setup_slack_ns=0.020611 hold_slack_ns=0.006517

The timing closed. The electrical fault had a plain cause: timing-driven global placement had turned the port's
input buffer into an inverter (``rebuffer4100``), and the repair after placement then folded that into an AND2x4
that the port drove directly. Release 1.1's layout had kept the buffer by chance. ``flow/port_buffers.tcl`` now puts
back a missing input buffer after global placement and marks the port nets dont_touch.

R10: port buffers kept
----------------------

R10 restored the buffers of three inputs (``rst_core_n``, ``rst_disp_n`` and ``s_axis_disp_tvalid``), but the
dont_touch on every port net broke two other items:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst scan_in_buffer_7/A 0.3587 ns (at most 0.32)
   fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], ...
   figures: period_ns=0.8 setup_slack_ns=0.015077 hold_slack_ns=0.007174

The scan stitcher puts each chain's input buffer at the chain's first flop, far from its pin, and repair had been
buffering that wire and the scan outputs. The scan ports are now left to repair. R10 also measured the stage
losses at 800 ps: placement to the tree lost 31.6 ps, more than the 28 ps margin set at 909 ps, so the placement
margin became 32 ps (block specification, Stage margins). The RC table fitted at 909 ps still held: 100% of the
1,000 worst endpoints within 15 ps, mean offset -3.12 ps.

R11: margins from 800 ps
------------------------

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   SS setup +22.0 ps   FF hold +5.8 ps   TT hold +12.7 ps

======================== =========== =========== ===========
figure                   R9          R10         R11
======================== =========== =========== ===========
setup, SS (sign-off)     +20.6 ps    +15.1 ps    +22.0 ps
hold, FF (sign-off)      +6.5 ps     +7.2 ps     +5.8 ps
SLVT placed, tree, route 14.0, 13.7, 13.6, 13.3, 14.7, 14.4,
                         13.5%       13.1%       14.2%
utilization (placed)     55.6%       55.6%       55.6%
cells (routed)           76,908      76,895      76,783
placement to tree loss   not run     31.6 ps     27.0 ps
RC correlation           not run     100%,       99.6%,
                                     -3.12 ps    -3.52 ps
======================== =========== =========== ===========

The five worst setup paths at SS and hold paths at FF of R11, on the sign-off's parasitics (``make check-paths``):

.. code-block:: text

   rank    slack depth  startpoint                                   endpoint
   1       21.6    24  u_config.g_set[1].copy[187]$_DFF_P_          u_backproj.col_low[21]$_DFF_P_/D
   2       25.8    16  u_config.current[166]$_DFF_P_                u_parse.column_phase[3]$_DFFE_PP_/D
   3       29.2    26  u_backproj.off_quotient[27]$_DFF_P_          u_backproj.u_product_y.part_q[3][23]$_DFF_P_/D
   4       29.5    21  u_solver.u_multiplier.high_sum_q[25]$_DFF_P_ u_solver.u_multiplier.result[39]$_DFF_P_/D
   5       29.8    24  u_lane[0].ax_sum_q[0]$_DFF_P_                u_lane[0].scaled_prediction[18]$_DFF_P_/D

   1        5.8     1  u_pstore.write_data[24]$_DFFE_PP_            u_point_ram_2.u_macro/wd_in[24]
   2        7.4     0  u_solver.u_multiplier.low_carry_q[39]$_DFF_P_ u_solver.u_multiplier.high_sum_q[27]$_DFF_P_/SI
   3        7.6     0  u_lane[0].wy_sum_q[2]$_DFF_P_                u_lane[0].wy_carry_q[3]$_DFF_P_/SI
   4        8.1     0  u_classify.prod_bz[1][3]$_DFF_P_             u_classify.prod_bz[1][2]$_DFF_P_/SI
   5        8.1     0  u_solver.u_multiplier.high_sum_q[7]$_DFF_P_  u_solver.u_multiplier.high_sum_q[8]$_DFF_P_/SI

The worst setup paths are the column bound of back-projection, fed from a buffer set's configuration copy, and the
parser's column phase, fed from the stride register. Neither is a pipeline that the plan would cut, and both have
more than 20 ps. The worst hold path is a point-store write into its SRAM, where the macro's 55 ps of hold (with
the derate) needs one buffer. The per-unit figures that close the timing plan are in the block specification.

None of these runs checked the power, the IR drop, DRC, LVS or the function on the netlists.

R12 to R15: spares, power grid and the drop-in LEF
--------------------------------------------------

R12 merged the new spare groups (``g1_spare_groups.rst``) with the port-buffer fix and the 32 ps margin. The
flow's final report read +11.5 ps setup at SS and +7.7 ps hold at FF, and it was not timed by the sign-off command.

The power grid was then redesigned for the macro power scaled to 1.25 GHz. On the 800 ps layout with release 1.1's
grid, the sign-off command's IR check read 2.46% on VDD and 3.23% on VSS, over the limit, at the grid banks of set
1. The drop map put the loss in the banks' macro grid, where a bank drew from one or two straps a net. A dense bank
grid with the M8 pitch halved read 1.34% on both rails, but its LEF gained M8 supply-pin shapes (R13), so
``make check-lef`` failed. R14 kept the M8 pitch:

.. code-block:: text

   PASS  grid         7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed      132.1 mW on the run test=workload, mode func, corner TT
   PASS  ir           2 of 2 items passed      1.6664 % VDD, 1.4584 % VSS at u_grid_ram_g1_b1
   figures: power_mw=132.06 period_ns=0.8 setup_slack_ns=0.027952 hold_slack_ns=0.005194

Its LEF still failed the drop-in check, because the dense M7 over the east banks carried the upper M8 straps
1.9 um further east (VDD to 273.044 um against 271.144 um). R15 keeps the point store's M7 pitch over the east
column of banks, and its M8 straps end exactly where release 1.1's do. Its LEF equals release 1.1's (225 pins,
265 port shapes, 7 obstruction shapes), and the flow's final report reads +18.8 ps setup at SS, +7.8 ps hold at
FF and 13.7% SLVT, with no router violation. R15's views are committed.

R15 was not timed by the sign-off command itself. R16 below is its sign-off.

R16: release 2.0 from a clean checkout
--------------------------------------

R16 is a clean checkout of commit 7d93740 with an empty build folder, on 8 threads:
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` (synthesis, the layout, the views, the whole sign-off run with
the figures recorded, and the own checks), then ``signoff run signoff/hosta_gpe.toml --release``. The routed DEF
came out byte-identical to R15's (sha256 f7ce89be...), so R16 signs off the layout whose views are committed. The
layout and views took 10.5 minutes, and the sign-off run with the own checks 20 minutes (10.5 GB at most).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 261 s
   PASS  clocks       16 of 16 items passed, 695 s
   PASS  power        4 of 4 items passed, 734 s
   PASS  drc          3 of 3 items passed, 764 s
           note: the deck ran on 79 of the die's 392 windows; --seed draws others
           note: 41267 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 860 s
   PASS  mutants      2 of 2 items passed, 953 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=131.28 period_ns=0.8 setup_slack_ns=0.028472 hold_slack_ns=0.007445 ...
   SIGNOFF PASS hosta_gpe: 30 passed; not applicable: frozen, antenna, levels, record

The release run took 24 minutes and ended:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1407 s
           note: survivor 97 (control): rtl/gpe_result_out.sv:59: bit 7 of a constant inverted in
                 'sum[16] ? 16'hffff : sum[15:0]', in the logic of u_egress.set_unstored
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hosta_gpe: 31 passed; not applicable: frozen, antenna, levels

Survivors 19, 22, 97 and 105 are those of release 1.1 (``release_1.1.rst``, ``function.rst``). The record check
compared the figures with ``runs/signoff.csv`` as R16's first run wrote it.

A clean checkout of commit 9fb5542, which carries these records and the new worst-path report, then ran
``make signoff THREADS=8`` once more, beside a CI run of the same commit (5 passed, 0 failed, 18 minutes). It took
43 minutes, rebuilt the same DEF, and ended ``SIGNOFF PASS hosta_gpe: 31 passed``, its record check comparing every
figure with R16's, with every own check passing.

The own checks all passed: the floorplan check, the drop-in check of the LEF (225 pins and 265 port shapes, equal
to release 1.1's), the four-state reset check (26 result beats, no unknown control output), scan shift through all
eight chains of the routed netlist, the SLVT share, the stage margins, the RC correlation, the clock report, the
worst paths, and the routed timing on our own extraction (+28.47 ps setup at SS, +7.44 ps hold at FF, equal to the
sign-off command's).

The five worst setup paths at SS and hold paths at FF, on the sign-off's parasitics (``make check-paths``, which now
runs in OpenROAD's timer in sign-off's order and reads sign-off's slack to 0.1 ps):

.. code-block:: text

   rank    slack depth  startpoint                                   endpoint
   1       28.5    17  u_backproj.off_quotient[18]$_DFF_P_          u_backproj.u_product_y.part_q[2][23]$_DFF_P_/D
   2       29.3    22  u_backproj.off_quotient[4]$_DFF_P_           u_backproj.u_product_x.part_q[0][25]$_DFF_P_/D
   3       29.3    22  u_backproj.off_quotient[4]$_DFF_P_           u_backproj.u_product_x.part_q[0][24]$_DFF_P_/D
   4       30.0    21  u_backproj.div_bits[9][31]$_DFF_P_           u_backproj.div_remainder[10][11]$_DFF_P_/D
   5       30.4    17  u_backproj.off_quotient[18]$_DFF_P_          u_backproj.u_product_y.part_q[2][20]$_DFF_P_/D

   1        7.4     0  u_lane[0].scaled_prediction[3]$_DFF_P_       u_lane[0].ax_carry_q[18]$_DFF_P_/SI
   2        7.9     0  u_classify.prod_ax[3][22]$_DFF_P_            u_classify.sum_top[3][12]$_DFF_P_/SI
   3        7.9     0  u_lane[0].y_minus_c_sum[5]$_DFF_P_           u_lane[0].y_minus_c_sum[3]$_DFF_P_/SI
   4        7.9     0  u_backproj.off_quotient[25]$_DFF_P_          u_backproj.off_quotient[23]$_DFF_P_/SI
   5        7.9     0  u_backproj.div_bits[8][31]$_DFF_P_           u_backproj.div_bits[9][3]$_DFF_P_/SI

Back-projection's quotient and its products now hold the worst setup paths, all with more than 28 ps, and every
hold path among the five worst is a scan shift between neighbouring flops, with no logic between them. The worst
hold into an SRAM, which R11 showed, no longer ranks.

Before this run the worst-path report ran in the layout tool's timer, which read the same layout 2.4 ps lower
inside the block (+26.1 ps) and 21 ps lower on the result outputs (+191.8 against sign-off's +212.95 ps).

R16 against release 1.1
-----------------------

========================================= ========================== ==========================
figure                                    R8 (release 1.1, 909 ps)   R16 (release 2.0, 800 ps)
========================================= ========================== ==========================
whole sign-off run                        PASS, 31 passed            PASS, 30 passed
not applicable                            antenna, levels, record    frozen, antenna, levels,
                                                                     record
release bars (``--release``)              PASS, 32 passed            PASS, 31 passed
own checks                                all passed                 all passed
setup WNS func SS, shift SS               +27.3 ps, +554.2 ps        +28.5 ps, +428.0 ps
hold WNS func SS / TT / FF                +20.3 / +12.4 / +7.5 ps    +20.0 / +13.1 / +7.4 ps
result outputs setup at SS (sign-off's    +102.0 ps                  +212.9 ps
order)
port skew, clock slew                     11.4 ps, 29.6 ps           11.6 ps, 32.8 ps
static IR drop, power                     2.85%, 116.0 mW            1.67% VDD, 1.46% VSS,
                                                                     131.3 mW
synthesized cells, placed cells           67,638, 73,152             67,102, 77,029
cell area, utilization routed             11,946 um2                 12,351 um2, 55.9%
SLVT share placed, tree, routed           9.4% routed                14.2%, 14.0%, 13.7%
global-route overflow                     7 tracks                   none
router violations, DRC markers            0, 0                       0, 0
RC correlation, mean offset               98.4%, -3.17 ps            100%, -3.39 ps
setup loss: placement, tree, global       28.0, 2.5, -4.6 ps         28.3, -2.8, -2.9 ps
route
coverage, lines and branches              99.5%, 98.4%               99.5%, 98.4%
(release bench)
mutants, all and control (whole run;      93.3%, 95.0% (90.0%)       93.3%, 95.0% (90.0%)
release bench)
spare gates                               870 cells                  679 in 97 groups
========================================= ========================== ==========================

R8's result-port figure is the flag path through its logic after the register (``make eco-timing``), and R16's is
the sign-off command's own output item. The hold loss from global route to sign-off at FF was 0.6 ps (+8.0 to
+7.4 ps), within the 8 ps hold margin.

DRC draws
---------

The sign-off command runs the kit's deck on 79 of the die's 392 windows in a draw (a 28 x 14 grid of 9.84 um
squares, numbered here by column from the west and row from the south). R16's whole run made one draw, and
``signoff run signoff/hosta_gpe.toml --only drc --seed N -j 2`` made nine more on R16's GDS, each with its own
``--out`` and about 27 minutes, six side by side. A draw's windows were read back from the clips that it ran, by the
centre of the standard-cell shapes in each.

================ ======= ============ =========== ===================
draw             windows new windows  cumulative  stock markers
================ ======= ============ =========== ===================
R16 (whole run)       79           79          79 41,267 in 14 rules
seed 1                79           52         131 42,352 in 13 rules
seed 2                79           31         162 43,952 in 14 rules
seed 3                79           30         192 43,508 in 13 rules
seed 4                79           16         208 41,139 in 14 rules
seed 5                79           17         225 41,597 in 15 rules
seed 6                79            8         233 41,594 in 13 rules
seed 7                79            6         239 43,976 in 13 rules
seed 8                79           13         252 42,825 in 13 rules
seed 9                79            5         257 39,524 in 14 rules
================ ======= ============ =========== ===================

Every draw passed, with no marker beyond the rules that stock blocks break. The ten draws covered 257 of the 392
windows. Of the 135 that no draw reached, 74 lie at least half over an SRAM, whose layout is a black box: the draws
reached only 15 of the die's 89 such windows. The other 61 hold standard cells, 14 of them along the south edge under
the stream pins (columns 0, 7 to 11, 22 and 25 to 27 of rows 0 to 2), and the rest in the pin channels between the
SRAMs, beside them, and along the north and west edges.

What went unchecked
-------------------

* DRC in 135 of the 392 windows, 61 of them with standard cells (above). The deck ran on 257 windows in ten draws.
* LVS has no deck on this kit. The sign-off command traced the GDS's metal and vias to every pin and compared each
  cell's layout with its library's, and no device was extracted. The SRAMs are black boxes there and in DRC.
* Antenna rules: the kit has none, so the check is not applicable. ``frozen`` and ``levels`` are not applicable to a
  new flat layout.
* Equivalence and the RTL check compare with scan_en low and leave the scan outputs out. 675 of 49,023 compare
  points in the RTL check rest on 20,000 random cycles, not a proof (the column bounds of back-projection).
* Power takes its activity from a run without cell delays, so glitch power is left out. The SRAM power, the IR drop
  and every path through an SRAM rest on the macros' abstract views and are estimates.
