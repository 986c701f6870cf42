P1: first placement of the full design
======================================

The full design (LANES = 1) was placed at 53% starting utilization in a 275.4 x 137.7 um die (core 270.5 x
133.4 um), with every flop swapped for its scan twin and stitched into eight chains, timing-driven global
placement, repair and detailed placement, at the slow corner with the fast corner loaded for hold.

============================= =====================================
figure                        value
============================= =====================================
setup WNS / TNS, clk_core     +4.1 ps / 0
setup WNS / TNS, clk_disp     +269.2 ps / 0
crossing bounds               +526 ps to spare
hold with ideal clocks        clk_core +1.1 ps, clk_disp +18.7 ps
cells                         70,930 (LVT 11,979, RVT 52,707, SLVT 6,244)
SLVT share                    8.8% (limit 28%)
utilization                   54.6%
density per region            west 48.3%, under the point store 49.6%, central 50.3%, under the grid 45.4%
scan chains                   1,071 (clk_disp), six of 2,096, one of 2,097
============================= =====================================

The closest endpoints are ``u_lane[0].ls_sums[511]`` (+4.1 ps, a high-fanout control bit of the lane into the
accumulator adders), ``u_backproj.div_remainder[8]`` (+7.2 ps) and the Z product of the back-projection (+7.5 ps).
The first two are the places to copy registers if the clock tree takes more than the margin.

The supply check of the flow found five SRAMs unconnected in an earlier attempt; M7 straps over the macros joined
them. The floorplan check passed, and failed as it must with two pins swapped in a copy of the pin list.
The equivalence checker proved the RTL equal to the synthesized netlist and that equal to the placed netlist, with scan_en held at
0. signoff's early run on the placed DEF passed lock, placement (taps), sdc, constrained and exceptions.

Not yet measured here: the clock tree, real hold, routing and the stage margins.

.. image:: place.png
