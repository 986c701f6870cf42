E5 and R38: release 3.4, a metal-only change on the routed 3.3 database with spare gates
========================================================================================

Release 3.4 keeps release 3.2's one-point rule in segments 0 to 3 only. In segments 4 to 7 a grid cell with a count
of 1 or more has points again, for the obstacle test and for the unknown column (block specification, Free-space
classifier). It is made after hand-off, on release 3.3's routed database, in metal and vias only, and it is the
first change that the spare gates carry. The flow is in ``doc/flow.rst`` (ECO on the routed database), and the
change list is ``eco/far_one_point.txt``. E5 is the ECO as first run in the working checkout, with the sign-off
command's logic, layout and timing checks, and R38 is release 3.4 from a clean checkout.

Where the change goes
---------------------

There is no spare flop, so the rule is combinational logic on existing registers. Count bit 0 exists only in the
grid banks' read-data registers (``u_grid_ram_g*_b*.rdata_q[0]``), and the classifier reduces each bank's count to
one flag in the next stage, ``u_classify.prod_points[b]``, which every later stage carries alone. The segment index
that travels with the read data is ``prep_seg``, one stage ahead of ``prod_points`` as the read data is. The flag's
input cone is therefore the one place where count bit 0 and the segment index meet, and the RTL line is
``prod_points[b] <= cells[b][1] | (cells[b][0] & prep_seg[2])``. No register changes, so the sign-off's register
pairing holds with no ``[[retimed]]`` entry.

The paths into those four D pins had the slack for it. On release 3.3's layout (our own extraction of the rebuilt
R37 database, ``make check-timing``) the worst setup at SS was +421.2 to +444.7 ps, all from ``sweep_set``, and
the worst hold at FF +34.2 to +64.3 ps. Four levels of x1 and x2 spares with their wires fit there with hundreds of
picoseconds to spare (they took 110 to 144 ps, below), so the logic goes in front of the flop.

In release 3.3's netlist each flag's D input is a set multiplexer of count bit 1 (an AO32 for bank 0, an OAI22 for
banks 1 to 3), steered by two buffered copies of ``sweep_set`` (``net7429``) and its inverse (``net7417``). The
scan flops have only an inverted output, so the nets of count bit 0 and of ``prep_seg[2]`` carry the inverted
values. Each bank takes one gate of four spare kinds:

============= ====== ==================================================== ============================================
gate          kind   function                                             inputs
============= ====== ==================================================== ============================================
``bN_low``    and4   NOT sweep_set AND NOT bit 0 of set 0                 ``net7417``, set 0's bit 0 on B, C and D
``bN_select`` ao21   (sweep_set AND NOT bit 0 of set 1) OR ``bN_low``,    ``net7429``, set 1's bit 0, ``eco_bN_low``
                     which is NOT bit 0 of the selected set
``bN_far``    nor2   prep_seg[2] AND bit 0 of the selected set            ``_001903_`` (QN of ``prep_seg[2]``),
                                                                          ``eco_bN_select``
``bN_points`` or4    the old flag OR ``bN_far``                           the old D net, ``eco_bN_far`` on B, C and D
============= ====== ==================================================== ============================================

A ``connect`` line then moves each flop's D pin onto ``eco_bN_points``. We evaluated the four cones over all 64
values of their six inputs against the RTL line, and the design review traced every named net to its register
(design review, R8). The sign-off's equivalence check then proved the routed netlist equal to the 3.4 RTL
synthesized, and its rtl check matched every register with the RTL.

The change list and its mapping
-------------------------------

``make final`` rebuilt release 3.3 from commit ``9fa9153`` in ``build/release_3.3``, and the stage went on because
the DEF came out with R37's sha256 (``44cac68d...``). ``flow/eco.tcl`` then took the nearest unused spare of each
kind for each gate, at the mean of the pins that it connects, and routed the touched nets again:

.. code-block:: text

   [INFO FLW-0971] 16 gates on spares, 0 new cells, 4 pins moved, 39 nets routed again

The detailed router ended its first pass with 5 violations and its second with none. The spares are LVT cells in
the groups of the spare grid (row and column of the grid in the group's name):

============= ====== ================== ===================== ================== ============== ================
gate          kind   spare instance     cell                  place (um)         output net     wire (um)
============= ====== ================== ===================== ================== ============== ================
b0_low        and4   spare_5_13_and4    AND4x2_ASAP7_75t_L    186.192, 77.760    eco_b0_low     15.502
b0_select     ao21   spare_4_13_ao21    AO21x2_ASAP7_75t_L    187.056, 63.990    eco_b0_select  13.419
b0_far        nor2   spare_4_12_nor2    NOR2x1_ASAP7_75t_L    174.096, 63.990    eco_b0_far     0.972
b0_points     or4    spare_4_12_or4     OR4x2_ASAP7_75t_L     175.068, 63.990    eco_b0_points  2.934
b1_low        and4   spare_6_13_and4    AND4x2_ASAP7_75t_L    186.192, 91.530    eco_b1_low     16.078
b1_select     ao21   spare_5_13_ao21    AO21x2_ASAP7_75t_L    187.056, 77.760    eco_b1_select  13.317
b1_far        nor2   spare_5_12_nor2    NOR2x1_ASAP7_75t_L    174.096, 77.760    eco_b1_far     0.972
b1_points     or4    spare_5_12_or4     OR4x2_ASAP7_75t_L     175.068, 77.760    eco_b1_points  19.422
b2_low        and4   spare_6_12_and4    AND4x2_ASAP7_75t_L    174.636, 91.530    eco_b2_low     15.228
b2_select     ao21   spare_5_12_ao21    AO21x2_ASAP7_75t_L    175.500, 77.760    eco_b2_select  15.345
b2_far        nor2   spare_5_11_nor2    NOR2x1_ASAP7_75t_L    160.380, 77.760    eco_b2_far     0.972
b2_points     or4    spare_5_11_or4     OR4x2_ASAP7_75t_L     161.352, 77.760    eco_b2_points  32.652
b3_low        and4   spare_5_12_and4    AND4x2_ASAP7_75t_L    174.636, 77.760    eco_b3_low     14.688
b3_select     ao21   spare_4_12_ao21    AO21x2_ASAP7_75t_L    175.500, 63.990    eco_b3_select  15.537
b3_far        nor2   spare_4_11_nor2    NOR2x1_ASAP7_75t_L    160.380, 63.990    eco_b3_far     0.972
b3_points     or4    spare_4_11_or4     OR4x2_ASAP7_75t_L     161.352, 63.990    eco_b3_points  19.800
============= ====== ================== ===================== ================== ============== ================

The 16 gates came from eight groups (4_11, 4_12, 4_13, 5_11, 5_12, 5_13, 6_12 and 6_13), in three rows of the grid
west of the grid banks and north of the classifier's flags, which sit at about 176, 62 um. Every group gave at most
one gate of each kind. The other existing nets that the change touched, with their wire length and input loads on
release 3.3's routed database and on the ECO's (the same query on both):

================== ================= ================= ======================================================
net                3.3: um, loads    3.4: um, loads    what it is
================== ================= ================= ======================================================
``_001903_``       8.118, 2          43.740, 6         QN of ``prep_seg[2]``
``_013301_``       6.030, 3          12.582, 6         QN of ``u_grid_ram_g0_b0.rdata_q[0]``
``_013365_``       1.467, 3          10.997, 4         QN of ``u_grid_ram_g1_b0.rdata_q[0]``
``_013984_``       3.384, 3          9.214, 6          QN of ``u_grid_ram_g0_b1.rdata_q[0]``
``_013792_``       40.308, 2         52.952, 3         QN of ``u_grid_ram_g1_b1.rdata_q[0]``
``_013920_``       6.723, 3          33.263, 6         QN of ``u_grid_ram_g0_b2.rdata_q[0]``
``_013728_``       20.808, 2         56.479, 3         QN of ``u_grid_ram_g1_b2.rdata_q[0]``
``_013856_``       2.862, 3          41.074, 6         QN of ``u_grid_ram_g0_b3.rdata_q[0]``
``_013664_``       49.648, 3         70.351, 4         QN of ``u_grid_ram_g1_b3.rdata_q[0]``
``_048091_``       6.735, 1          8.649, 1          old flag of bank 0, now into the OR4
``_048092_``       5.454, 1          21.408, 1         old flag of bank 1
``_048093_``       4.824, 1          36.522, 1         old flag of bank 2
``_048094_``       4.428, 1          22.638, 1         old flag of bank 3
``net7417``        46.525, 32        88.754, 36        NOT sweep_set (buffered)
``net7429``        38.689, 27        64.557, 31        sweep_set (buffered)
tie nets (8)       2.250 to 2.412,   2.196 to 2.430,   the tie-low nets of the eight groups, which lose the
                   17 each           4 to 14           inputs that the change took
================== ================= ================= ======================================================

Loads count the scan-in pins too. The set 0 bit 0 nets count three loads more, since they enter the AND4 on three
pins. The 16 new nets add 197.8 um of wire, and the touched existing nets grow by 327.2 um in all.

Spares before and after, by kind:

=============== ====== ====== ====== ====== ====== ====== ====== ======
                nand2  nor2   inv    and4   or4    ao21   buf    all
=============== ====== ====== ====== ====== ====== ====== ====== ======
unused in 3.3   100    100    100    100    100    100    100    700
used by 3.4     0      4      0      4      4      4      0      16
unused in 3.4   100    96     100    96     96     96     100    684
=============== ====== ====== ====== ====== ====== ====== ====== ======

.. image:: eco_block_3.4.png

.. image:: eco_classifier_3.4.png

The pictures (``make eco-picture``, scaled to 900 and 800 pixels for this folder) draw the 39 nets and the 16 used
spares over the block and over the classifier's rows. The spares stand in three rows of groups at y = 64, 78 and
92 um, between x = 160 and 188 um, and the long nets run north to the read-data flops at the grid banks' pin
channels and west to ``prep_seg[2]``.

Timing of the changed paths
---------------------------

``make eco-timing`` on our own extraction lists each flag's worst setup at SS and hold at FF, and the worst path
through each input of the change list's gates that a net of the design drives (``TIMING_THROUGH``). The same script
on the rebuilt release 3.3 layout gives the flags' figures before the change.

========================== ============ ============ =========== ===========
flag D pin                 setup SS 3.3 setup SS 3.4 hold FF 3.3 hold FF 3.4
========================== ============ ============ =========== ===========
``prod_points[0]``         +421.22      +311.06      +64.32      +76.49
``prod_points[1]``         +443.39      +299.69      +40.51      +74.08
``prod_points[2]``         +442.21      +298.73      +53.88      +85.24
``prod_points[3]``         +444.74      +305.51      +34.22      +68.42
========================== ============ ============ =========== ===========

Each flag's worst setup path still starts at ``sweep_set``, now through ``net7417`` and all four new gates, and it is
110 to 144 ps longer than the old path through the set multiplexer. By path, setup at SS and hold at FF:

================================= ================= ================= ================= =================
path into ``prod_points[b]``      bank 0            bank 1            bank 2            bank 3
================================= ================= ================= ================= =================
NOT sweep_set, AND4 A             +311.06, +157.65  +299.69, +162.23  +298.73, +163.35  +305.51, +159.97
bit 0 of set 0, AND4 B            +438.51, +92.52   +431.67, +95.81   +376.88, +116.80  +381.11, +117.60
sweep_set, AO21 A1                +404.09, +125.02  +400.45, +126.77  +395.90, +129.56  +394.43, +130.79
bit 0 of set 1, AO21 A2           +484.50, +83.71   +454.93, +88.13   +419.12, +103.27  +425.27, +105.71
prep_seg[2], NOR2 A               +473.20, +76.49   +462.18, +81.74   +454.70, +85.24   +464.57, +79.31
old flag (count bit 1), OR4 A     +364.17, +86.19   +368.62, +74.08   +350.08, +98.65   +368.85, +68.42
================================= ================= ================= ================= =================

Every changed path keeps at least +298.7 ps of setup and +68.4 ps of hold. No hold or slew repair was needed, so no
spare buffer was used. The whole design's worst setup at SS (+19.03 ps) and hold at SS (+17.68 ps) and FF
(+3.50 ps) on our extraction are release 3.3's to the hundredth of a picosecond.

The five worst setup paths at SS and hold paths at FF (``make check-paths`` on the sign-off's parasitics of E5) are
R37's, path for path and to the tenth of a picosecond:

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

The function at the ports
-------------------------

The model and the cases follow the rule, and two cases change their expected columns: columns 32 and 63 of
``dr5_far_and_edge`` go from 8 to 9, and eleven columns of the stride-12 frame of ``strides`` go from 8 to 4 or 5.
Both expected files are release 3.1's again. The new case ``one_point_halves`` puts one-point, two-point and
saturated cells on both sides of the boundary between segments 3 and 4, with and without a valid plane, and a far
point binned one column over is now caught by the far-and-edge case and was missed by release 3.3's bench. All of
it, with the sign-off's bench, coverage and mutant figures, is in ``function.rst`` (M6).

``make lockstep`` runs release 3.3's bench, cases and runs on release 3.3's RTL and on this one, with a trace of the
classifier's cells bound in beside the port trace. Every port line must be equal but the column codes of a frame
result, and each column that differs must be decided by a far cell with a count of exactly 1 under release 3.4's
rule, which the check works out from the cells (flow description, Own checks). In E5's ``make signoff``:

.. code-block:: text

   PASS run test=scenes: ... 13 columns differ
   13 of 13 runs pass, 13 columns differ in all, each settled by a far cell with one point, in 377 s
   LOCKSTEP PASS

The 13 columns are the two of ``dr5_far_and_edge`` and the eleven of ``strides`` above (none to 4 nine times, none
to 5 twice, none to unknown twice). The fault ``near_one_point`` lets a near cell with one point count, and the check
then fails on the scenes run, as the sign-off's faults check saw.

What the change touched
-----------------------

``make eco-diff`` compares the two layouts in two ways. ``scripts/route_diff.py`` compares the wiring of every net of
release 3.3's DEF and release 3.4's, element by element whatever their order, and finds the 39 touched nets and no
other, with changed elements in 24 of the 338 DRC windows (9.72 um squares, numbered by column from the west and
row from the south): 16,6 16,7 16,8 17,6 17,7 17,8 17,9 18,5 18,6 18,7 18,8 18,9 19,5 19,6 19,7 19,8 19,9 20,4 20,5
20,6 20,7 20,8 20,9 21,9. A geometric XOR of the two GDS files (``strmxor``, 11 minutes on one thread beside
the sign-off run) finds 836 shapes in 22 of those windows, on M2 to M7 and V1 to V6 (layers 20 to 70, datatype 0),
none on M1 or below. Windows 20,6 and 20,7 hold wires of ``_013792_`` that the new route writes as other elements with
the same shapes. The 16 used spares lie in 11 of the 24 windows. The frozen check confirms that every cell, fill
included, stands where it stood, so the other 314 windows are release 3.3's, and release 3.3's draws hold for them.

DRC draws
---------

Each draw is ``signoff run signoff/hosta_gpe.toml --only drc --seed N -j 4`` with its own ``--out``, read back by
``make drc-windows``. The windows of a draw depend on the seed alone: the whole run's own draw of E5 took exactly the
68 windows of R37's, and seed 1 started on release 3.4's GDS took the windows of release 3.3's seed 1. We chose the
seeds by starting draws with seeds 1 to 37, reading which windows their clips took once the 68 clips were written
(about two minutes in), and stopping them. Seeds 24, 5, 11, 12 and 18 together hold every changed window. They were
then run whole on release 3.4's GDS, three and then two at a time, with nothing else running:

========== ======= ======= =========== ========== ===================== =====================================
draw       GDS     windows new windows cumulative stock markers         changed windows drawn
========== ======= ======= =========== ========== ===================== =====================================
E5 whole   E5      68      68          68         46,648 in 15 rules    16,6 16,7 17,8 18,6 18,7 18,9 19,7
                                                                        19,8
seed 24    E5      68      44          112        45,651 in 14 rules    17,6 17,7 17,9 18,5 18,8 20,6 20,8
seed 5     E5      68      34          146        45,696 in 14 rules    19,5 19,6 20,5 20,9
seed 11    E5      68      15          161        43,047 in 15 rules    16,8 19,9 20,4
seed 12    E5      68      15          176        43,197 in 14 rules    20,7
seed 18    E5      68      16          192        46,363 in 15 rules    21,9
========== ======= ======= =========== ========== ===================== =====================================

Every draw passed in 764 to 791 s, with no marker beyond the rules that stock blocks break, so every window that
holds a changed wire or a used spare (the 24 above) has been through the deck on release 3.4's GDS. R38's own draw
took the same windows as E5's whole run, on a GDS rebuilt from a clean checkout (below).

The other 314 windows are release 3.3's, and release 3.3's eleven draws hold for them. With those, the six draws of
release 3.4 reached 12 of the 72 standard-cell windows that release 3.3 had never drawn (22,1 3,4 5,4 8,4 0,6 20,6
17,7 10,8 16,8 20,8 0,9 16,12), so 60 of the 292 standard-cell windows have never been drawn on release 3.3's base
layers. They lie mostly beside the point store's channels and the grid's, and none holds a wire that release 3.4
changed:

.. code-block:: text

   0,0 7,0 2,4 4,4 6,4 7,4 9,4 10,4 11,4 4,5 5,5 8,5 9,5 22,5 23,5 25,5 4,6 8,6 9,6 10,6 24,6 4,7 5,7 8,7 10,7
   15,7 24,7 2,8 4,8 5,8 8,8 9,8 21,8 23,8 2,9 4,9 5,9 9,9 10,9 23,9 24,9 2,10 5,10 9,10 21,10 24,10 4,11 5,11
   8,11 9,11 10,11 24,11 4,12 5,12 8,12 9,12 10,12 21,12 23,12 24,12

Seeds 1 to 10 (release 3.3) and 5, 11, 12, 18 and 24 (release 3.4) have been used on these base layers.

SRAM paths, scan wire and the result stream
-------------------------------------------

Release 3.3's record gave the slacks into and out of the SRAMs and the scan wire from scratch scripts. ``make
check-sram-paths`` now prints them from the routed database (flow description, Own checks), fails below 0 ps, and
fails with 14 of 204 slacks below zero when the fault ``sram_hold_bypassed`` takes the SRAM inputs off their hold
buffers. On both layouts (our own extraction, which equals the sign-off's):

====================================== ============================ ============================
figure                                 release 3.3 (R37's database)  release 3.4 (E5)
====================================== ============================ ============================
into the SRAMs, setup at SS            +167.9 ps                    +167.7 ps
into the SRAMs, hold at SS / FF        +63.7 / +4.3 ps              +63.7 / +4.3 ps
out of the SRAMs, setup at SS          +453.0 ps                    +453.4 ps
out of the SRAMs, hold at SS / FF      +149.9 / +165.6 ps           +149.9 / +165.6 ps
routed SI nets, all chains             106.3 mm                     106.6 mm
distance between neighbouring flops    45.5 mm                      45.5 mm
====================================== ============================ ============================

Release 3.3's record gave +149.9 ps as the hold out of the SRAMs at FF, which is the figure at SS. Its 43.7 mm of
scan wire was the distance between neighbouring flops at placement in R26. An SI net is the whole net of the flop
before it, functional loads included, which is why the routed SI wire is longer. Ten of the nets that release 3.4
routed again also carry a scan hop (the eight count bit 0 nets, ``_001903_`` and ``net7417``), so the SI wire grew
by 0.2 mm, while the chains and their hops are release 3.3's.

The integration notes (Port budgets, and Views) now trace where release 3.3's result stream lost setup against
release 3.2. ``m_axis_res_tready`` lost 58.7 ps in the path from the pin (a hold buffer from the repair at global
route, 34.4 ps, an input buffer of the regular threshold where 3.2 had a faster one, 24.8 ps, and the select gates),
and nothing to the later clock, since the skid buffer's registers that capture it came as much later as the mean.
The outputs lost about 8 ps to their later port registers, and the worst one a further 43.3 ps to the 67.6 um scan hop
that its register drives. The tready model's 6.0 ps is the gap between the layout tool's timer and OpenSTA on the
last gate of the skid buffer's multiplexers, and the clock plays no part. These are base-layer matters, which a
metal-only release keeps.

Release 3.4 on the checks
-------------------------

E5 is the working checkout at ``a03a5f1``, on release 3.3 rebuilt from its commit. A first run of the sign-off's
logic, layout and timing checks on it passed every one, the frozen check with 0 cells added, removed, resized or
moved and 39 nets routed again. ``make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 12"`` then ran the whole
sign-off and our own checks in 73 minutes, ended ``SIGNOFF PASS hosta_gpe: 31 passed; not applicable: antenna,
levels, record`` with every own check passing, and wrote the figures into ``runs/signoff.csv``.

A sign-off run of the faults alone on the next commit failed one item: the clean copy of the new SRAM path check
stopped, because the copy of the build lacked the extraction's wire list (over 1 MB, and not read by the run) while
it held the SPEF, so the extraction was not made again. The wire list is now a target of the extraction beside the
SPEF (``dfe1131``), and the fault then passed on its own.

R38 is a clean checkout of ``dfe1131`` with an empty build folder and the lock beside it. ``make signoff THREADS=8
SIGNOFF_FLAGS="--release -j 12"`` rebuilt release 3.3 from ``9fa9153`` with R37's DEF hash, then the ECO layout with
E5's DEF hash (``2e008e69...``), a LEF byte-identical to releases 3.0 to 3.3 and timing models equal to the committed
ones. The sign-off with the release bars ended:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 272 s
   PASS  equiv        6 of 6 items passed, 260 s
   PASS  rtl          7 of 7 items passed, 1289 s
           note: not a full proof: 734 of 49191 compare points rest on 20000 random cycles (u_backproj.col_high[10], ...)
   PASS  mutants      2 of 2 items passed, 1399 s
   PASS  gatesim      24 of 24 items passed, 2924 s
   PASS  drc          3 of 3 items passed, 1249 s
   PASS  faults       11 of 11 items passed, 560 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS hosta_gpe: 32 passed; not applicable: antenna, levels

The whole run took 83 minutes, and every own check that ``make signoff`` runs after it passed:

.. code-block:: text

   ok: scan chains: 1071 2104 2104 2104 2104 2104 2104 2105           (floorplan check of the kept placement)
   PASS: build/views/hosta_gpe.lef is byte-identical to releases 3.0 to 3.3
   RESET-X PASS: 26 result beats, no unknown control output
   13 of 13 runs pass, 13 columns differ in all, each settled by a far cell with one point, in 253 s
   LOCKSTEP PASS
   scan shift: all 8 chains pass
   ok: 6_final cells 72034 lvt 17196 rvt 44369 slvt 10469 slvt_pct 14.5
   rc_correlation: passed (100.0% within 15 ps, mean offset -2.49 ps)
   PASS: 918 hold buffers, below the limit of 1660
   PASS: 204 SRAM slacks of 12 macros, each at least 0 ps
   corner SS setup_wns_ps 19.03 setup_tns_ps 0.00 hold_wns_ps 17.68 hold_tns_ps 0.00
   corner FF setup_wns_ps 209.05 setup_tns_ps 0.00 hold_wns_ps 3.50 hold_tns_ps 0.00

``signoff lock`` passes, and ``.ci/run`` on a clean clone of ``f24a037``, with an empty home folder and the lock
beside it, passed 5 of 5 steps in 15.5 minutes (an earlier clone of ``6779d53`` passed in 18.1). The recorded figures in ``runs/signoff.csv`` are E5's, and R38's record check found all 21
within their bounds.

=============================================== ======================== ========================
figure                                          R37 (release 3.3)        R38 (release 3.4)
=============================================== ======================== ========================
whole sign-off, release bars                    PASS, 31 passed          PASS, 32 passed
not applicable                                  frozen, antenna, levels  antenna, levels
frozen: cells added, removed, resized, moved;   n/a                      0, 0, 0, 0; 39
nets routed again
setup at SS, func / shift                       +19.04 / +458.59 ps      +19.04 / +458.59 ps
hold at SS / TT / FF                            +17.68 / +8.45 / +3.50   +17.68 / +8.45 / +3.50
changed paths: setup at SS, hold at FF          n/a                      +298.7, +68.4 ps at worst
clock skew, port skew                           21.43, 6.0 ps            21.48, 6.0 ps
standard-cell power on the workload             11.784 mW                11.784 mW
total power (SRAM estimate)                     112.49 (100.70) mW       112.49 (100.70) mW
static IR drop, VDD and VSS                     1.21%, 0.99%             1.21%, 0.99%
SLVT share placed, tree, routed                 14.8, 14.7, 14.5%        14.8, 14.7, 14.5%
RC correlation, mean offset                     100%, -2.59 ps           100%, -2.49 ps
hold buffers (make check-hold-buffers)          918                      918
stage losses, setup                             25.6, 1.9, -1.7 ps       25.6, 1.9, -1.7 ps
synthesized cells, placed cells                 64,673, 72,034           62,366, 72,034
cell area, wire length                          11,987 um2, 435,488 um   11,987 um2, 436,012 um
router violations, DRC markers beyond stock     0, 0                     0, 0
spares left, all seven kinds                    700 of 700               684 of 700
mutants, all and control                        96.7%, 95.0%             96.7%, 95.0%
coverage, lines and branches (release bench)    99.8%, 98.8%             99.8%, 98.8%
bench processor time in the sign-off            59 s                     70 s
=============================================== ======================== ========================

The synthesized count is the 3.4 RTL's own synthesis, which the equivalence check compares with the routed netlist.
It fell by 2,307 cells against release 3.3's synthesis of the 3.2 RTL, which is the synthesis tool's different
choice on a changed source, since the routed design keeps every cell of release 3.3. The wire grew by the 524 um of
the change. The clock skew moved by 0.05 ps, from the coupling of the new wires in the extraction, and stays under
release 3.0's 21.6 ps. The clock slew is 35.4 ps at worst (at most 60 ps). Every other figure is release 3.3's, because no cell moved and the changed wires carry no
path within 298 ps of the clock.

What went unchecked
-------------------

* 60 of the 292 standard-cell windows have never been through the DRC deck on release 3.3's base layers (DRC draws,
  above). None holds a wire that release 3.4 changed, and the router reported no violation anywhere.
* The AND4 and OR4 spares take one net on three of their inputs, so 24 stuck-at faults of those pins cannot be
  detected by any pattern (design review, R8-5). The block has no test-coverage target, and no fault list was
  written.
* Mutants 22 and 105 survive, with the arguments of ``function.rst`` (M5), and the bench's twelve runs take 59 s of
  processor time in the sign-off, against the 40 s that it aims at (it notes this and passes).
* The busy bench's power was not measured again on release 3.4's layout. Its checks print the same lines on both
  RTLs (``function.rst``, M6), and the 16 gates that the change wires draw only when a sweep of the classifier runs.
* The timing models were rebuilt and read back, but no SoC-level timing was run with them.
* A far segment without a valid plane of its own borrows a nearer segment's plane, so a lone far road point can be
  reported as an obstacle (design review, R8-2). That is the rule asked for, and no test checks a frame where it
  would matter to fusion beyond the stride-12 frame of ``strides``.
* Release 3.3's open items rest in the base layers and stay open (``signoff/pending``): the workload power against
  release 3.2, the 11 tracks of global-route overflow, and the ``m_axis_res_tready`` model.
