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
