R26 to R37: release 3.3, the clock tree and scan stitching laid out for the clock gates
=======================================================================================

Release 3.3 lays release 3.2's RTL out again in the same die and pins, with the scan chains stitched by clock gate
and the SRAM clocks balanced with the registers by the tree builder (flow description, Clock tree and scan). Release
3.1's record of its clock tree traced 3,920 hold buffers, most of them on scan hops between gated subtrees, and grid
SRAM clock pins 25 to 36 ps after the latest register at FF. R26 to R36 were built in working trees between the
commits, each from synthesis or from the stage that changed, and R37 is release 3.3 from a clean checkout of commit
``de819e0``, which rebuilt R33's DEF byte for byte (sha256 ``44cac68d...``).

B0 is the starting point: this checkout's flow before any change, on the 3.2 RTL (the flow of release 3.1, laid out
anew rather than taken from 3.1's database). It differs from R24 only as a fresh layout of a slightly different
netlist does, and gives the figures before the changes on the same RTL.

The runs
--------

Each run changed what the one before left, and was judged at the tree and global route before the sign-off's
timing and clock checks (``--only clocks,slack,electrical``) read it. Hold buffers are counted by
``make check-hold-buffers``, and "our skew" is the spread of register clock arrivals at SS on our own extraction
without derates, which read within 0.7 ps of the sign-off's clock skew where both were read.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - hold buffers
     - skew (ps)
     - setup SS (ps)
     - hold FF (ps)
     - overflow (tracks)
   * - B0
     - none (release 3.1's flow on the 3.2 RTL)
     - 4,129
     - 33.1
     - +14.3
     - +6.5
     - 3
   * - R26
     - chains stitched by clock gate; SRAM buffers sized and fed on the built tree to land with the latest register
     - 1,209
     - 27.9
     - +18.1
     - +7.4
     - 1
   * - R27
     - tree built with -max_skew 16 ps; a soft band under each macro cluster
     - 1,157
     - 27.1
     - +19.9
     - +7.8
     - 0
   * - R28
     - the tree evened out again after the SRAMs were hung (repair_clock_tree)
     - 1,120
     - 23.8
     - +14.4 flow
     - +7.6 flow
     - not read
   * - R29
     - SRAM buffers beside the feed's driver; stopped at the tree, with 245 ps of slew at the grid pins
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R30
     - margins from R26 and R27 (29, 4, 0, 1 ps); a buffer on every scan_out; repair_clock_tree judged by skew
     - 1,499
     - 30.1
     - +8.7 flow
     - +0.8 flow
     - 20
   * - R31
     - as R32 with release 3.2's margins (32, 13, 1, 8 ps)
     - 1,317
     - not read
     - +19.1 flow
     - +7.4 flow
     - 1
   * - R32
     - as R30 with repair_clock_tree judged by slack, whose round was undone: R30's database again
     - 1,499
     - 30.1
     - +8.7 flow
     - +0.8 flow
     - 20
   * - R33
     - SRAM buffers put at the macros before the tree is built; margins from R26 and R27
     - 918
     - 21.43
     - +19.0
     - +3.5
     - 11
   * - R34
     - as R33 with release 3.2's margins
     - 1,457
     - 20.83
     - +17.3
     - +6.4
     - 2
   * - R35
     - as R33 with a placement density of 0.70 and a 15% reserve on M6
     - not read
     - not read
     - not read
     - not read
     - 13
   * - R36
     - as R33 with the SRAM wrappers' cells moved into their pin channels after global placement
     - 932
     - not read
     - +10.5 flow
     - +0.5 flow
     - 22
   * - R37
     - R33 from a clean checkout, the release
     - 918
     - 21.43
     - +19.0
     - +3.5
     - 11

Setup and hold are the sign-off command's, "flow" marks the flow's own final report where the sign-off did not read
the run, and our skew reading stands for R28 and R30. R31 and R32 ran side by side. R33's flow
was committed as ``884470e`` and ``4c4ebd9``.

What each change gained
~~~~~~~~~~~~~~~~~~~~~~~

*Stitching by gate (R26).* The scan hop table of release 3.1's record, made again with ``make check-hold-buffers``
on R24's layout beside B0 and the release:

==================== ============= ============= ================
clock relation       R24 (3.1)     B0            R37 (3.3)
                     hops / buf.   hops / buf.   hops / buf.
==================== ============= ============= ================
one tree or one gate 8,379 / 121   8,288 / 98    14,607 / 81
different gates      5,867 / 2,308 5,933 / 2,386 113 / 15
gated and ungated    476 / 207     501 / 220     2 / 0
clk_disp (FIFO)      1,070 / 46    1,070 / 10    1,070 / 0
all                  15,792 /      15,792 /      15,792 / 96
                     2,682         2,714
==================== ============= ============= ================

Release 3.1's record counted 15,552 hops on R24, since its scratch script stopped at repair buffers on a chain; the
project's check follows them and finds 15,792 (the record's own table is kept as it was). Only 123 hops now cross
between sources, where a chain goes from one gate's group to the next, and 0.6% of all hops carry a hold buffer. The
scan wiring at placement grew from 30.6 mm to 43.7 mm (R26, from the chain order and the placed cells, a scratch
measurement), because a gate's registers are spread over its unit.

*SRAM clocks on the built tree (R26 to R30).* Each SRAM's buffer was fed from the net one or two levels above its
nearest leaf and sized by timing every clock buffer on every feed, which landed the pins within 7 ps of the latest
register at the flow's estimate. But the buffers' input and their long wires from the macros loaded those upper
nets, so the registers beneath them came later: the tree's own skew of 7.9 ps (R27) became 27.1 ps at sign-off.
Evening the tree out again (R28) took our reading to 23.8 ps. Placing the buffer beside the feed's driver instead
(R29) moved the long wire behind the buffer, whose slew then reached 245 ps.

*SRAM buffers ahead of the tree (R33).* A ``BUFx12f`` at each macro's clock pins before the tree is built is a sink
that the tree builder balances, counting the time behind it. After the tree the macro pins read 0.5 to 11 ps
before the latest register at SS (``FLW-0954``), and the sign-off's skew came to 21.43 ps with nothing evened out
afterwards. The routed pins, on our own extraction without derates:

======================== =============== =============== ==================================
clock pins               SS (ps)         FF (ps)         against the registers at FF
======================== =============== =============== ==================================
grid, set 0 (8 pins)     284.8 to 287.6  175.3 to 178.7  2.7 to 6.1 ps before the latest
grid, set 1 (8 pins)     285.6 to 288.9  177.5 to 179.6  1.8 to 3.9 ps before the latest
point store (4 pins)     270.1 to 274.0  166.8 to 168.9  12.5 to 14.6 ps before the latest
registers                269.9 to 291.5  164.0 to 181.4
======================== =============== =============== ==================================

Into and out of the SRAMs, worst paths on our own extraction (scratch OpenSTA sessions, one corner each):

==================== =========== =========== ================================================
slack                B0          R33         worst path on R33
==================== =========== =========== ================================================
into, setup at SS    +119.8 ps   +167.9 ps   ``u_seq.state[1][2]`` to ``u_grid_ram_g1_b1`` raddr
into, hold at FF     +14.0 ps    +4.3 ps     ``u_pstore.write_data[53]`` to ``u_point_ram_0`` wd
out of, setup at SS  +391.4 ps   +453.0 ps   ``u_grid_ram_g1_b3`` rdata to its ``rdata_q[46]``
out of, hold at FF   +176.1 ps   +149.9 ps   ``u_point_ram_3`` rd to its ``rdata_q[127]``
==================== =========== =========== ================================================

The hold into the SRAMs now has the 1 ps margin instead of 8 ps, which is why B0 reads more there.

*Margins (R30, R33).* The margins were set by the specification's rule from this flow's first layouts, R26 and R27
(block specification, Stage margins), and R33 lost less than each: 25.6 ps from placement to the tree (margin 29),
1.9 ps from the tree to global route (4) and a gain of 1.7 ps to the routed design (0), with hold at FF rising from
+3.4 ps at global route to +3.5 ps at sign-off (1). R34 shows what the old margins cost on the same tree: 539 more
hold buffers.

*The lane's gate.* On R33 no hold buffer stands between two of the lane's registers, and the lane takes part in 83
of the 316 buffers on functional paths between gated trees, all to or from another unit (39 into the solver's queue
entries, 44 from the point store). A split of the gate would make paths inside the lane cross gates and would turn
none of the 83 into paths under one gate, and the skew met its target without it, so the split was not made and
the RTL stays release 3.2's (block specification, RTL freeze).

Hold buffers by path class
--------------------------

================================= ============ ========= ===========
class of the path behind a buffer R24 (3.1)    B0        R37 (3.3)
================================= ============ ========= ===========
scan hop (QN to SI)               2,647        2,526     95
  of them between different gates 2,276        2,201     14
functional, between gated trees   396          802       316
functional, gated and ungated     1            4         6
into an SRAM                      778          694       359
out of an SRAM                    0            0         0
other: ports, paths in one tree   98           103       142
total                             3,920        4,129     918
inserted after the tree           2,119        1,828     28
inserted at global route          1,801        2,301     890
cell area of the buffers          301.5 um2    333.2 um2 69.2 um2
================================= ============ ========= ===========

R24's column is the project's check on R24's layout, which equals the record's class table. Release 3.0 had 1,660.
The plan in release 3.1's record estimated 1,100 to 1,350 buffers, before the margins were measured again.

Global route
------------

The target of no overflow at global route was met in R27 and lost again when the SRAM clocks and the margins
changed the placement. R33 ends global routing with 11 tracks (2 on M2 and 9 on M6), all at the west edge of the
grid's first bank column and in the 2 um gap between the grid's two rows (``congestion_r33.png``). The wires there
join the grid banks' channels to the logic west of the grid, and cross the first bank pair on M6, the only
horizontal layer over a bank that its straps leave, or pass through the gap. Detailed routing cleared them with no
violation. Three attempts were made after R27's band under the clusters:

* R35 spread the cells (placement density 0.70) and gave M6 a 15% reserve instead of a quarter. Overflow rose to
  13 tracks in the same place, so M6's capacity there is bounded by the banks and their straps, not by the reserve.
* R36 moved the SRAM wrappers' cells (the read-data registers among them) into their macro's pin channel after
  global placement, since R35 placed the grid wrappers' registers west of the grid. Overflow rose to 22 tracks:
  the nets in the overflowing cells were the grid's read-data wires to the classifier and binning logic and the
  write data and addresses that fan out to all four banks of a set, not the wrapper's own.
* Both were taken back, and the release keeps R33's 11 tracks, against 26 in release 3.1's base.

Worst paths
-----------

The five worst setup paths at SS and hold paths at FF of R37, from ``make check-paths`` on the sign-off's
parasitics:

.. code-block:: text

   rank    slack depth  startpoint                                   endpoint
   1       19.0    26  u_lane[0].ax_carry_q[5]$_DFF_P_              u_lane[0].scaled_prediction[19]$_DFF_P_/D
   2       22.7    23  u_config.g_set[0].copy[144]$_DFF_P_          u_lane[0].remainder[1][16]$_DFF_P_/D
   3       23.5    21  u_backproj.off_quotient[27]$_DFF_P_          u_backproj.u_product_y.part_q[3][23]$_DFF_P_/D
   4       23.8    25  u_lane[0].ax_carry_q[5]$_DFF_P_              u_lane[0].scaled_prediction[18]$_DFF_P_/D
   5       23.8    23  u_config.g_set[0].copy[144]$_DFF_P_          u_lane[0].remainder[1][2]$_DFF_P_/D

   1        3.5     1  s_axis_disp_tdata[114]                       u_fifo.g_entry[1].word[114]$_DFF_P_/D
   2        4.3     1  u_pstore.write_data[53]$_DFFE_PP_            u_point_ram_0.u_macro/wd_in[53]
   3        4.7     0  u_solver.u_reciprocal.divisor_triple[0]$_DFF_P_ u_solver.u_reciprocal.divisor[3]$_DFF_P_/SI
   4        5.3     0  u_grid_ram_g1_b0.rdata_q[4]$_DFF_P_          u_grid_ram_g1_b0.rdata_q[19]$_DFF_P_/SI
   5        5.4     0  u_solver.u_reciprocal.divisor_triple[1]$_DFF_P_ u_solver.u_reciprocal.divisor[4]$_DFF_P_/SI

R25's worst setup paths were back-projection's product stages from ``off_quotient`` (+17.9 to +22.8 ps) and its
worst hold paths scan hops in the solver at +7.9 to +8.3 ps. The setup paths now start in the lane and the
configuration copies, with 1.1 ps more at the worst. Hold is 4.4 ps closer to zero, since the repair now
pads to 1 ps instead of 8 ps: the worst is a disparity input into a FIFO entry, then an SRAM input and scan hops
inside one gate's subtree. Each stream's worst port slack at SS and FF:

========================== =============== ============== ============== ==============
ports                      setup, R25      setup, R37     hold, R25      hold, R37
========================== =============== ============== ============== ==============
disparity inputs           +229.9 ps       +235.7 ps      +10.4 ps       +3.5 ps
s_axis_disp_tready         +363.2 ps       +415.3 ps      +90.7 ps       +73.9 ps
result outputs             +178.5 ps       +146.2 ps      +60.4 ps       +55.7 ps
m_axis_res_tready          +99.1 ps        +40.5 ps       +21.0 ps       +39.6 ps
========================== =============== ============== ============== ==============

The result outputs lost 32.3 ps of setup and ``m_axis_res_tready`` 58.6 ps. The port budgets count from the mean
clock arrival, which moved by 25 ps, but the paths were not traced further. Both stay inside their budgets with
over 40 ps.

The sign-off run
----------------

R37 is a clean clone of commit ``de819e0`` with an empty build folder and the lock beside it, on 8 threads:
``make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 12"`` took 96 minutes, beside four DRC draws, and rebuilt R33's
DEF byte for byte. The sign-off command ended:

.. code-block:: text

   PASS  faults       9 of 9 items passed, 640 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hosta_gpe: 30 passed; not applicable: frozen, antenna, levels, record

and the project's own checks all passed:

.. code-block:: text

   PASS: build/views/hosta_gpe.lef is byte-identical to releases 3.0 to 3.2
   RESET-X PASS: 26 result beats, no unknown control output
   13 of 13 runs pass, in 610 s
   LOCKSTEP PASS
   scan shift: all 8 chains pass
   ok: 6_final cells 72034 lvt 17196 rvt 44369 slvt 10469 slvt_pct 14.5
   rc_correlation: passed (100.0% within 15 ps, mean offset -2.59 ps)
   PASS: 918 hold buffers, below the limit of 1660
   corner SS setup_wns_ps 19.03 setup_tns_ps 0.00 hold_wns_ps 17.68 hold_tns_ps 0.00
   corner FF setup_wns_ps 209.03 setup_tns_ps 0.00 hold_wns_ps 3.50 hold_tns_ps 0.00

The recorded figures (``runs/signoff.csv``) and the open items (``signoff/pending``) were then committed as
``60a1d6c``, pulled into the same checkout, and ``signoff run signoff/hosta_gpe.toml --release`` read the same build
in 55 minutes:

.. code-block:: text

   PASS  faults       9 of 9 items passed, 516 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS hosta_gpe: 31 passed; not applicable: frozen, antenna, levels

``signoff lock`` passes, and ``.ci/run`` on a clean clone of ``0bc4b1f``, with an empty home folder and the lock
beside it, passed 5 of 5 steps in 16.7 minutes, beside the release run.

=============================================== ================== ==================
figure                                          R25 (3.2)          R37 (3.3)
=============================================== ================== ==================
setup at SS, func / shift                       +17.89 / +440.38   +19.04 / +458.59
hold at SS / TT / FF                            +17.42 / +11.69 /  +17.68 / +8.45 /
                                                +7.89 ps           +3.50 ps
clock skew (sign-off)                           38.25 ps           21.43 ps
mean clk_core insertion at SS                   243.5 ps           268.8 ps
port skew                                       9.2 ps             6.0 ps
cell area                                       12,222.8 um2       11,987.1 um2
standard-cell power on the workload             11.64 mW           11.78 mW
  clock network / sequential / combinational    3.97 / 6.37 / 1.30 4.17 / 6.36 / 1.26
IR drop VDD / VSS                               1.08% / 1.24%      1.21% / 0.99%
SLVT placed / tree / routed                     15.3 / 14.8 /      14.8 / 14.7 /
                                                14.5%              14.5%
wire length                                     424,852 um         435,488 um
RC correlation                                  100%, -2.72 ps     100%, -2.59 ps
coverage, lines / branches                      99.8% / 99.0%      99.8% / 99.0%
mutants, all / control                          96.7% / 95.0%      96.7% / 95.0%
=============================================== ================== ==================

The cell area fell by 235.7 um2, of which the hold buffers give 232.3 um2 (301.5 to 69.2 um2). The power rose by
0.14 mW: the 644 tree buffers draw 3.73 mW on the workload where release 3.2's 822 drew 3.62 mW, and the 123 gates
0.44 mW against 0.36 mW, because the tree that meets the skew bound is longer and later (26,668 um of clk_core wire at the tree in
R33, 25,300 um in B0). The hold buffers' own power fell from 0.069 to 0.024 mW. The target of no more than
release 3.2's 11.64 mW is therefore missed by 0.14 mW and stays open (``signoff/pending``). The busy power is in
``busy_power.rst``: 22.65 mW on this layout against 22.39 mW on release 3.2's.

The timing models read back against the routed block within 0.4 ps on every arc but ``m_axis_res_tready``, whose
model states the hold 6.0 ps (slow) and 3.4 ps (fast) and the setup 3.1 and 2.8 ps more pessimistic than the block.
The integration notes of release 3.2 gave 5.4, 2.6 and 0.9 ps for the same arcs, so that item stays open too.

DRC draws
---------

Besides the sign-off run's own draw, ten draws with ``signoff run --only drc --seed N`` (N = 1 to 10, each with its
own ``--out``) read R33's GDS, which R37 rebuilt byte for byte. Seeds 1 to 6 ran three at a time beside R37's layout
and views, seeds 7 to 10 two at a time with ``-j 4`` beside its gate-level simulations. Every draw passed, in 632 to
734 s. ``make drc-windows`` read the eleven draws:

.. code-block:: text

   grid: 26 x 13 windows of 9.72 um, 46 over an SRAM alone and 292 with standard cells
   draw          windows  new  cumulative
   drc_release       68   68          68
   drc_s1            68   41         109
   ...
   drc_s9            68    5         220
   drc_s10           68    3         223
   with standard cells: 220 drawn, 72 never drawn

Draws of 68 windows taken uniformly from the 338 would leave about 25 of the 292 standard-cell windows undrawn
after eleven draws, where 72 remain, so the draws favour some windows. The 72 lie mostly in columns 2 to 11 of rows
4 to 12 (the point store's channels and the rows beside it) and columns 20 to 25 (the grid's): 0,0 7,0 22,1 2,4 3,4
4,4 5,4 6,4 7,4 8,4 9,4 10,4 11,4 4,5 5,5 8,5 9,5 22,5 23,5 25,5 0,6 4,6 8,6 9,6 10,6 20,6 24,6 4,7 5,7 8,7 10,7 15,7
17,7 24,7 2,8 4,8 5,8 8,8 9,8 10,8 16,8 20,8 21,8 23,8 0,9 2,9 4,9 5,9 9,9 10,9 23,9 24,9 2,10 5,10 9,10 21,10 24,10
4,11 5,11 8,11 9,11 10,11 24,11 4,12 5,12 8,12 9,12 10,12 16,12 21,12 23,12 24,12. The router reported no violation
anywhere.

Pictures
--------

``route.png`` and ``route_small.png`` show R33's routed layout, ``clock_tree_3.3.png`` its clock wiring with the 125
clock gates (green) and the 12 SRAM clock buffers (yellow), and ``congestion_r33.png`` its global-route congestion.

Left for the next revision
--------------------------

* The skew bound and the power target pull against each other with this tree builder. R34 met the skew with
  20.83 ps on other margins, so a bound looser than 16 ps may still meet 21.6 ps with a smaller tree. Its power was
  not read, and no layout between the two was made.
* The grid's west edge carries the wires between the banks' channels and the logic beside the grid. Keeping the
  grid's logic under the grid, as the plan places binning and the classifier, is the untried remedy for the
  overflow.
* The point store's clock pins come 12.5 to 14.6 ps before the latest register at FF, which costs setup into the
  point store (still +167.9 ps at worst) and saves hold buffers.

What went unchecked
-------------------

* R28, R30 to R32, R35 and R36 were not read by the sign-off command. R35 was judged at global route alone.
* The SRAM slacks above and the scan wire lengths come from scratch scripts that are not part of the project.
* The sign-off's clock skew figure is read as the command gives it. Our own reading (the spread of register clock
  arrivals at SS) agreed with it within 0.7 ps on R26, R27, R33 and R34, but it is not the command's definition.
* The mean clock insertion at SS rose from 244 ps (R25) to 269 ps, which the integration notes give. No SoC
  timing was run with the new models.
