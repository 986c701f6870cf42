Release 3.0: R17 to R20
=======================

Release 3.0 is release 2.0 in a die of at most 32,000 um2, with the same RTL, clock and pins. The outline, the
regions and the channels were derived first (block specification, Floorplan), and each layout was judged at
placement and global route before it was routed. R17 to R19 were built with 8 threads from the committed scripts,
R18 and R19 were timed by the sign-off command's slack, electrical, clock, power, IR and grid checks alone
(``signoff run --only slack,electrical,clocks,power,ir,grid``), and R20 is the release's sign-off from a clean
checkout. The whole layout, from synthesis to GDS, takes about six minutes.

R17: the compact outline, routed with violations at the grid banks
------------------------------------------------------------------

R17 took the floorplan target to 63.2% and the placement target density to 72%, and kept release 2.0's macro
arrangement, with the grid flush against the east edge at x = 189.040 um. The outline came out as derived:

.. code-block:: text

   Floorplan: cells 11282 um2, macros 7865 um2, core 248.40 x 122.04 um, die 252.72 x 126.36 um
   [INFO FLW-0947] 714 spare gates in 102 groups (74.4 um2) for 67772 placed cells
   [INFO GPL-1004] Minimum Feasible Density        0.6700 (cell_area / free_area)
   density west 66.7  under_store 67.6  central 67.5  under_grid 66.4   (per cent, after placement)

Placement met timing with ideal clocks (+45.6 ps), and global routing cleared its first overflow (10,356 tracks on
2,914 gcell edges) to none, with +20.3 ps of setup at SS and +8.1 ps of hold at FF. The layout looked ready to
route. Detailed routing then stalled at about a thousand violations and gave up after eight rounds with 2,253, every
one on M4 at the pins of grid banks 0, 1 and 2 of both rows, between the pin and the bank's own supply stripes:

.. code-block:: text

   [WARNING DRT-9910] 2253 violations are left after 8 rounds; this layout does not close.
   violation type: Corner Spacing   srcs: net:_016451_ net:VDD   (228.1120, 55.3200) - (228.1330, 55.3440) on M4
   1154 Metal Spacing, 421 Lef58SpacingEndOfLine, 308 Lef58EolKeepOut, 213 Corner Spacing, 156 Short, 1 Cut Spacing

A bank's pins are 24 nm long, and its M4 stripes start 24 nm behind them. At x = 189.040 an M5 track crossed the
pins of those three columns, and the router dropped its M4-to-M5 vias onto the pins, whose enclosure then broke
the spacing to the stripes. Release 2.0's grid had stood 22.68 um further east, half an M5 pitch out of phase, with
no M5 track over any bank pin, and its routing was clean. In R17 a track crossed the fourth column's pins too, 4 nm
from their inner end (in the middle for columns 0 and 1, and 4 nm from the outer end for column 2), and that column
had no violation. Why it escaped was not traced. ``flow/macros.tcl`` now steps the grid west by the amount under one M5 pitch
that keeps the tracks farthest from every bank pin: 20 nm, leaving 8 nm on either side.

The same run's grid step warned that the top rail of the rows under the point store had no via up along the store
(PDN-0257). The point store's macro grid now has a 0.1 um halo in y, so the core's M5 straps run past that rail
(block specification, Power).

R18: routed, IR drop at the limit
---------------------------------

With the grid at x = 189.020 um, detailed routing ended with no violation in seven rounds. The sign-off checks
passed, but the IR drop stood at the limit:

.. code-block:: text

   PASS  grid         7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   figures: power_mw=131.91 period_ns=0.8 setup_slack_ns=0.022521 hold_slack_ns=0.003311
   ir_drop_mv 20.704   ir_drop_pct 2.958

The worst point on both rails was a grid bank of column 1 (``u_grid_ram_g0_b1``, 20.7 mV on VDD and 18.8 mV on VSS),
where release 2.0 dropped 11.7 mV and 10.2 mV. On the lower core the 20 um M8 pitch left one strap of each net
across each row of banks, so a bank's 13 mA ran up to 18 um along its M7 straps. A drop of 2.96% leaves the SoC
nothing of the 3%, so the M8 pitch was halved to 10 um for R19.

Hold at FF fell to +3.3 ps, from +7.4 ps in release 2.0, on the disparity inputs into the FIFO
(``s_axis_disp_tdata[101]`` to ``u_fifo.g_entry[0].word[101]``). Read at global route with the flow's estimate, the
same path had +14.3 ps: the input buffer's net, which reaches all eight FIFO entries, was estimated 6.9 ps slower at
FF than it was extracted (19.3 ps against 12.4 ps), so the hold repair left it short. The loss lies within the 8 ps
hold margin (block specification, Stage margins).

R19: the M8 straps at 10 um
---------------------------

R19 differs from R18 in the M8 pitch alone, and detailed routing again ended with no violation. Timing repair took
a slightly different course, with 17.8% SLVT on the routed design against R18's 15.2%.

.. code-block:: text

   PASS  grid         7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   figures: power_mw=131.99 period_ns=0.8 setup_slack_ns=0.021165 hold_slack_ns=0.007322
   ir_drop_mv 8.106   ir_drop_pct 1.158

The worst bank now drops 7.6 mV on VDD (``u_grid_ram_g0_b1``), and the worst point on VSS is a cell at 8.1 mV. Hold
at FF is +7.3 ps, on a scan hop inside the solver's multiplier, and the disparity inputs have +11.8 ps. The own
checks read the stage losses as 31.8, 0.5 and -4.2 ps of setup and 0.7 ps of hold, each within its margin, and
the RC table agrees at 98.4% of the 1,000 worst endpoints with a mean offset of -2.32 ps. The views built from R19
keep release 2.0's pin names, layers, edges and order (``make check-lef``), and they are committed.

Congestion and the layout picture
---------------------------------

The first global routes of R19 overflowed by 10,113 tracks on 2,754 gcell edges, against 4,663 tracks on 2,546
edges in release 2.0, and the router cleared them all. Its tightest gcell, at (77.5, 36.5) um under the point
store, holds 96% of what detailed routing can fill. ``make congestion-picture`` draws OpenROAD's own estimate on the
same placement (``congestion_r19.png``, macros filled in magenta). It shows the two bands that the specification's
known risks expect: along the south faces of the point store (x = 50 to 86 um, y = 33 to 40 um) and under the
grid's middle columns (x = 210 to 231 um, y = 40 to 54 um). In its ten fullest gcells the horizontal layers M2, M4
and M6 are full while M5 and M7 have room, so the crowding is the east-west wiring that runs along the macros'
south faces to the channels' mouths. That router puts far more wire on M2 than the layout tool's (37% against 14% of
M2's tracks), so the map overstates the horizontal crowding.

.. image:: congestion_r19.png

The layout picture (``route_small.png``) shows the pin channels between the macros carrying the macro wiring and
the hold buffers, and no empty row area beyond a few holes in the central region.

=========================== =================== =================== ===================
stage, R19                  cells               SLVT share          utilization
=========================== =================== =================== ===================
placement                   74,581              18.6%               66.5%
clock tree                  75,658              18.0%               66.4%
global and detailed route   76,553              17.8%               66.7%
=========================== =================== =================== ===================

Region densities after placement were 66.9% west of the store, 67.8% under it, 67.4% in the central region and
66.3% under the grid, against 49.3%, 51.4%, 51.5% and 48.2% in release 2.0.

R20: release 3.0 from a clean checkout
--------------------------------------

R20 is a clean checkout of commit a0071d9 with an empty build folder, on 8 threads:
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` (synthesis, the layout, the views, the whole sign-off run with
the figures recorded, and the own checks), then ``signoff run signoff/hosta_gpe.toml --release``. The routed DEF
came out byte-identical to R19's (sha256 91efa1ad...), and its GDS has R19's length and differs from it in 1,152
bytes, all in the date fields of the library and cell headers, so R20 signs off the layout whose views are
committed. The whole ``make signoff`` took 31 minutes, beside four DRC draws and a CI run.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   PASS  faults       6 of 6 items passed
   SIGNOFF PASS hosta_gpe: 30 passed; not applicable: frozen, antenna, levels, record

   signoff run signoff/hosta_gpe.toml --release
   PASS  mutants      2 of 2 items passed   (93.3% overall, 90.0% control; survivors 19, 22, 97, 105)
   PASS  record       20 of 20 items passed
   SIGNOFF PASS hosta_gpe: 31 passed; not applicable: frozen, antenna, levels

Every own check passed: the floorplan check (die 252.72 x 126.36 um, utilization 66.5%, 202 south and 21 west pins
in order, pairs and channels, chains of 1,071 and 2,096 or 2,097 flops), the LEF pin check against release 2.0, the
four-state reset check (``RESET-X PASS: 26 result beats, no unknown control output``), scan shift through all eight
chains of the routed netlist, the SLVT share at each stage, the stage margins, the RC correlation and the routed
timing on our own extraction (+21.17 ps setup at SS, +7.32 ps hold at FF, equal to sign-off's).

The five worst paths, from the worst-path report on the sign-off run's parasitics (ps):

.. code-block:: text

   setup at SS                                         slack  depth
   u_backproj.off_quotient[19] -> u_product_y.part_q[2][25]   21.2    25
   u_backproj.off_quotient[19] -> u_product_y.part_q[2][24]   21.3    25
   u_backproj.div_divisor[6][0] -> div_remainder[7][0]        21.8    25
   u_backproj.div_remainder[10][0] -> div_remainder[11][10]   23.0    25
   u_backproj.div_remainder[10][0] -> div_remainder[11][2]    23.5    24

   hold at FF (each a scan hop, QN to SI)
   u_solver.u_multiplier.high_sum_q[9] -> low_sum_q[26]       7.3
   u_classify.prod_ax[3][3] -> prod_ax[3][2]                  7.4
   u_lane[0].ax_sum_q[6] -> bz_carry_q[7]                     7.5
   u_solver.u_multiplier.low_sum_q[41] -> low_carry_q[42]     7.5
   u_backproj.off_dx[16] -> div_bits[12][18]                  7.6

   ports, worst slack          setup SS   hold FF
   disparity inputs            254.5      11.8
   disparity tready            342.9      95.3
   result outputs              225.3      56.9
   result tready               50.4       35.2

Back-projection's quotient and product stages now set the worst setup path, where release 2.0's was in the solver.
``m_axis_res_tready`` has 50.4 ps of setup against 103.8 ps in release 2.0, which still leaves it in budget. The
cause was not traced.

Before and after
----------------

===================================== ====================== ======================
figure                                R16 (release 2.0)      R20 (release 3.0)
===================================== ====================== ======================
die                                   275.40 x 137.70 um     252.72 x 126.36 um
die area                              37,923 um2             31,934 um2
core utilization, sign-off            56.3%                  67.1%
placed cells                          77,029                 76,553
standard-cell area                    12,351 um2             12,341 um2
spare gates                           679 in 97 groups       714 in 102 groups
hold buffers                          2,062                  1,660
wire length                           430,349 um             410,685 um
setup at SS                           +28.47 ps              +21.17 ps
hold at FF                            +7.45 ps               +7.32 ps
SLVT share, placed, tree, routed      14.2, 14.0, 13.7%      18.6, 18.0, 17.8%
IR drop VDD, VSS                      1.67%, 1.46%           1.08%, 1.16%
power on the workload                 131.3 mW               132.0 mW
clk_core insertion SS                 228 ps                 219 ps
port skew, clk_core                   11.6 ps                15.9 ps
RC correlation, mean                  100%, -3.39 ps         98.4%, -2.32 ps
first global-route overflow           4,663 tracks           10,113 tracks
===================================== ====================== ======================

DRC draws
---------

The sign-off command runs the kit's deck on 68 of the die's 338 windows in a draw (a 26 x 13 grid of 9.72 um
squares, numbered here by column from the west and row from the south). R20's whole run made one draw, and
``signoff run signoff/hosta_gpe.toml --only drc --seed N -j 2`` made nine more on R19's GDS (the same layout), each
with its own ``--out`` and about 20 minutes, four or five side by side. A draw's windows were read back from the clips
that it ran: each clip holds the shapes that touch its window, so the window is the grid square that holds the
centres of most of its shapes smaller than 1 um2. This reading was a one-off and is not in the repository.

================ ======= ============ =========== ===================
draw             windows new windows  cumulative  stock markers
================ ======= ============ =========== ===================
R20 (whole run)       68           68          68 42,747 in 15 rules
seed 1                68           46         114 44,232 in 15 rules
seed 2                68           29         143 41,293 in 15 rules
seed 3                68           21         164 41,863 in 15 rules
seed 4                68           15         179 44,770 in 14 rules
seed 5                68           12         191 41,476 in 15 rules
seed 6                68           11         202 42,190 in 14 rules
seed 7                68            6         208 43,484 in 15 rules
seed 8                68            8         216 44,901 in 15 rules
seed 9                68            4         220 40,916 in 15 rules
================ ======= ============ =========== ===================

Every draw passed, with no marker beyond the rules that stock blocks break. The ten draws covered 220 of the 338
windows. Of the 118 that no draw reached, 75 lie at least half over an SRAM, whose layout is a black box: the draws
reached only 14 of the die's 89 such windows. The other 43 hold standard cells:

* 30 in or beside the pin channels between the SRAMs (columns 4, 5 and 9 of rows 4 to 12 by the point store, and
  columns 20, 21, 23 and 24 of rows 6 to 12 by the grid), where the hold buffers and the macro wiring are;
* 5 along the south edge under or beside the stream pins: columns 0, 8, 19 and 25 of row 0, and column 7 of row 1;
* 8 elsewhere: columns 0 of rows 6, 9 and 12 along the west edge, columns 15 and 17 of row 7 and column 16 of rows
  11 and 12 in the central region, and column 25 of row 5 along the east edge.

What went unchecked
-------------------

* The SRAMs are abstract, so the timing, power and IR figures that rest on them are estimates, and DRC sees no
  layout inside them.
* R18's setup losses from stage to stage were not measured, and its layout was replaced by R19.
* Why the fourth bank column of R17 routed clean with an M5 track over its pins, and why
  ``m_axis_res_tready`` lost half of its setup slack, were not traced.
* The congestion map is OpenROAD's global router on the same placement, not the layout tool's own run.
