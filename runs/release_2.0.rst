R9 to R11: the first layouts at 800 ps
======================================

Release 2.0 is the block at 1.25 GHz, in release 1.1's outline with the same pins. The plan (block specification,
Timing plan) was to try synthesis at the new period and repair by cell size and threshold before adding any
pipeline stage. These three runs decided that no stage is needed, and found two faults of the flow at 800 ps. Each
was built with 8 threads up to the routed database and timed by the sign-off command's slack, electrical and clock
checks alone (``signoff run --only slack,electrical,clocks``), with our own margin and RC checks beside it.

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

R15 has not been through the sign-off command. Its whole run from a clean checkout, the nine DRC draws and its own
IR check were started and did not finish in this session, so release 2.0 is not signed off.
