E4 and R25: release 3.2, a metal-only change on the routed 3.1 database
=========================================================================

Release 3.2 changes one rule of the classifier: a grid cell whose count is 1 counts as empty, for the obstacle test
and for the rule that makes a column unknown (block specification, Free-space classifier). It is made as a
change after hand-off, on release 3.1's routed database, in metal and vias only. The flow is in ``doc/flow.rst`` (ECO
on the routed database), and the change list is ``eco/classifier_count.txt``. E4 is the ECO as first run in the
working checkout, and R25 is release 3.2 from a clean checkout.

Where the change goes
---------------------

There is no spare flop, so the rule had to be combinational logic on existing registers. The count's two bits exist
only in the read-data registers of the grid banks (``u_grid_ram_g*_b*.rdata_q[1:0]``), and the classifier reduces
them to one flag per bank in the next stage, ``u_classify.prod_points[b]``. Every later stage carries that flag
alone, so the flag's input cone is the one place where the count can still be read. In release 3.1 the flag's D
input was the OR of the two count bits of the bank's word in the set that ``sweep_set`` selects. The rule needs bit
1 alone, since the count saturates at 3.

Release 3.1's routed netlist builds each cone from the inverted outputs of the read-data flops (the scan flops have
QN only), with bit 0 entering once for each set, always beside bit 1 in an OR or its inverted form:

========= ====================================================== ==========================================
bank      gates into ``prod_points[b]``                          where bit 0 enters
========= ====================================================== ==========================================
0         NAND2 of the two bits per set, into an AO32 set mux    ``_072042_`` A (set 0), ``_072043_`` A
1, 3      an inverter of bit 0 per set into an AO221, whose C    ``_071667_``, ``_071665_`` (bank 1),
          term is an OAI22 of bit 1 and the set select           ``_071666_``, ``_071664_`` (bank 3), pin A
2         OAI21 and OA21 of bit 0, over an OA22 of bit 1         ``_097230_`` A1 (set 0), ``_097231_`` A1
========= ====================================================== ==========================================

Moving each of those eight input pins from the bit 0 net to the bit 1 net of the same register gives exactly the
new function: the OR becomes bit 1 ORed with itself. We evaluated each cone from the cells' Boolean functions over
all 32 values of its five inputs, before and after the move, against the old and new rule, and the sign-off's
equivalence check then proved the routed netlist equal to the 3.2 RTL synthesized. So the change needs no gate,
and no spare was used. The new paths start at the same registers as the old ones and pass through the same cells,
so their timing differs only by wire (below). The RTL line reads count bit 1 itself (``cells[b][1]``), which is the
changed netlist's function in four-state simulation too (design review, R7-4).

The change list and its mapping
-------------------------------

``make final`` rebuilt release 3.1 from commit ``f3fdf4e`` in ``build/release_3.1``, and the stage went on because
the DEF came out with R24's sha256 (``c3058e36...``). ``flow/eco.tcl`` then moved the pins inside an incremental
global route and routed the touched nets again:

.. code-block:: text

   [INFO FLW-0971] 0 gates on spares, 0 new cells, 8 pins moved, 16 nets routed again

======== ====== ========== ========== ================ ================================
instance pin    from net   to net     place (um)       read-data register moved from
======== ====== ========== ========== ================ ================================
_072042_ A      _013301_   _013302_   187.488, 61.020  u_grid_ram_g0_b0.rdata_q[0] to [1]
_072043_ A      _013365_   _013366_   185.436, 56.700  u_grid_ram_g1_b0.rdata_q[0] to [1]
_071667_ A      _013984_   _013985_   187.110, 58.320  u_grid_ram_g0_b1.rdata_q[0] to [1]
_071665_ A      _013792_   _013793_   187.002, 57.240  u_grid_ram_g1_b1.rdata_q[0] to [1]
_097230_ A1     _013920_   _013921_   186.948, 56.160  u_grid_ram_g0_b2.rdata_q[0] to [1]
_097231_ A1     _013728_   _013729_   186.732, 55.350  u_grid_ram_g1_b2.rdata_q[0] to [1]
_071666_ A      _013856_   _013857_   186.570, 55.350  u_grid_ram_g0_b3.rdata_q[0] to [1]
_071664_ A      _013664_   _013665_   187.056, 55.080  u_grid_ram_g1_b3.rdata_q[0] to [1]
======== ====== ========== ========== ================ ================================

The detailed router ended its first pass with one violation and its second with none. The wire length of each
touched net (the stage's ``eco_map.txt`` after, the same query on 3.1's routed database before) and its loads:

========== ================ ===============
net        3.1: um, loads   3.2: um, loads
========== ================ ===============
_013301_   21.739, 4        21.307, 3
_013302_   21.029, 4        21.209, 5
_013365_   5.922, 4         3.114, 3
_013366_   7.434, 4         7.434, 5
_013664_   54.894, 3        53.652, 2
_013665_   55.476, 3        56.124, 4
_013728_   42.931, 4        41.959, 3
_013729_   45.306, 4        46.062, 5
_013792_   1.638, 3         1.062, 2
_013793_   17.226, 3        17.964, 4
_013856_   60.720, 4        60.720, 3
_013857_   55.338, 4        56.427, 5
_013920_   3.474, 4         2.016, 3
_013921_   4.248, 4         4.266, 5
_013984_   29.944, 4        27.208, 3
_013985_   32.453, 4        32.561, 5
========== ================ ===============

Loads count the scan-in pins too. Bit 0 keeps its loads in binning and on the chains. The router also moved one via
of a neighbouring net, ``_017604_``, which is why the sign-off counts 17 nets routed again.

.. image:: eco_block_3.2.png

.. image:: eco_classifier.png

The pictures (``make eco-picture``) draw the touched nets over the block and over the classifier's rows, where the
moved pins lie just south-west of the grid's lower banks, at x = 185 to 188 um and y = 55 to 61 um. The long nets
run north from there to the read-data flops beside the banks.

Timing of the changed paths
---------------------------

``make eco-timing`` on our own extraction, and the same script on the rebuilt 3.1 layout, list the worst path
through each moved pin (in 3.1 that path started at count bit 0, in 3.2 at bit 1) and each flag's worst slack. The
sign-off's own timing of E4 gave the whole design +17.887 ps of setup at SS and +7.89 ps of hold at FF, as R24.

=========== ============ ============ =========== ===========
moved pin   setup SS 3.1 setup SS 3.2 hold FF 3.1 hold FF 3.2
=========== ============ ============ =========== ===========
_072042_/A  +470.38      +458.80      +56.92      +60.28
_072043_/A  +512.67      +496.97      +43.23      +47.33
_071667_/A  +481.37      +479.36      +58.92      +57.31
_071665_/A  +540.62      +499.95      +35.29      +51.37
_097230_/A1 +529.60      +524.16      +38.51      +41.01
_097231_/A1 +527.65      +536.17      +41.40      +37.74
_071666_/A  +465.19      +461.81      +69.00      +69.79
_071664_/A  +498.68      +466.45      +61.91      +66.30
=========== ============ ============ =========== ===========

Each flag's worst setup path starts at ``sweep_set`` and is unchanged (+335 to +377 ps at SS), and the flags' worst
hold at FF is +37.7 to +66.3 ps, against +35.3 to +61.9 ps in 3.1. The changed paths have hundreds of picoseconds of
setup, which is why the change could go on any gate of the cone. No hold or slew repair was needed, so no spare
buffer was used.

The five worst setup paths at SS and hold paths at FF (``make check-paths`` on the sign-off's parasitics of R25) are
R24's, path for path and to the tenth of a picosecond:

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

What the change touched
-----------------------

Two methods establish which DRC windows (the 26 x 13 grid of 9.72 um squares, numbered by column from the west and
row from the south) the change reached. ``scripts/route_diff.py`` compares the wiring of every net of the two DEFs,
element by element whatever their order, and gives 17 nets and the windows that their changed elements cross:
19,5, 19,6 and 19,8. A geometric XOR of release 3.1's GDS and release 3.2's (``strmxor``, 12 minutes on one thread)
finds 92 shapes on six layers (20, 21, 25, 30, 35 and 40, datatype 0), all in windows 19,5 and 19,6. The element in
19,8 is a wire of ``_013302_`` that the new route writes as another element with the same shapes. Both are run by
``make eco-diff``. The frozen check confirms that every cell, fill included, stands where it stood. Every other window
of the die, 336 of 338, is therefore unchanged from release 3.1, and release 3.1's draws hold for it.

DRC draws
---------

Each draw is ``signoff run signoff/hosta_gpe.toml --only drc --seed N -j 2`` with its own ``--out``, read back by
``make drc-windows``. Release 3.1's draws used R24's whole run and seeds 1 to 4 and 10 to 14, so release 3.2's take
new seeds.

========== =========== ======= =========== ========== ===================== ==========================
draw       build       windows new windows cumulative stock markers         changed windows drawn
========== =========== ======= =========== ========== ===================== ==========================
R25 whole  R25         68      68          68         45,411 in 15 rules    none (R24's windows)
seed 20    E4          68      41          109        43,094 in 15 rules    19,8
seed 21    E4          68      32          141        42,497 in 15 rules    none
seed 22    R25         68      15          156        43,545 in 15 rules    19,6 and 19,8
seed 23    R25         68      20          176        43,270 in 13 rules    19,5
========== =========== ======= =========== ========== ===================== ==========================

Every draw passed, with no marker beyond the rules that stock blocks break. E4's and R25's DEFs are byte-identical,
and their GDS files differ only in the header's date. Seed 21 was run whole because a slip in our own reading of its
clips showed the changed windows in it, which the whole draw then did not hold. Seeds 22 and 23 were chosen by
starting draws, reading which windows their clips took once the 68 clips were written (about two minutes in), and
stopping them; seed 22's draw held 19,6 and 19,8, seed 23's held 19,5, and seed 24, stopped the same way, was not
read. Both were then run whole with ``-j 7`` (seven minutes each) on otherwise idle cores, while seeds 20 and 21 ran
beside the E4 checks. Every window that holds a changed wire has therefore been through the deck on release 3.2's
GDS: 19,5 (seed 23), 19,6 (seed 22) and 19,8 (seeds 20 and 22).

Release 3.1's ten draws left 70 standard-cell windows never drawn, where ten uniform draws of 68 windows would leave
about 32 of the 292, since the draws reach windows with few signal wires less often than chance. That list stands
(``release_3.1.rst``, DRC draws) except where a draw of release 3.2 has since reached a window, since those windows
are unchanged.

The draws of release 3.2 reached 10 of those 70 windows (0,0, 7,0, 12,0, 4,4, 2,5, 19,5, 9,6, 21,7, 15,10 and
24,10). Counting release 3.1's ten draws and the four new seeds, 14 draws, the standard-cell windows never drawn are
60, where 14 uniform draws would leave about 13:

.. code-block:: text

   17,0 25,0 6,2 2,4 5,4 7,4 9,4 10,4 11,4 5,5 8,5 9,5 25,5 4,6 5,6 8,6 10,6 20,6 23,6 24,6 4,7 5,7 8,7 9,7
   10,7 15,7 4,8 5,8 8,8 23,8 24,8 2,9 4,9 5,9 8,9 10,9 21,9 23,9 24,9 2,10 4,10 5,10 9,10 10,10 19,10 4,11
   5,11 8,11 9,11 10,11 24,11 4,12 5,12 8,12 9,12 10,12 19,12 21,12 23,12 24,12

Seeds 1 to 4 and 10 to 14 (release 3.1) and 20 to 23 (release 3.2) have been used on this layout. The draws keep
reaching the pin channels beside the point store and the grid far less often than chance, so these 60 windows stay
unchecked; none of them holds a wire that release 3.2 changed.

Release 3.2 on the checks
-------------------------

R25 is a clean checkout of commit 11b1bd4 with an empty build folder. ``make final`` rebuilt release 3.1 from
``f3fdf4e`` with R24's DEF hash and the ECO layout with E4's (``aea6d276...``), and ``make views`` gave a LEF
byte-identical to release 3.1's and timing models that differ from 3.1's by at most 0.01 ps, the last digit they
print. ``signoff run signoff/hosta_gpe.toml --release`` ran first on that build and ended:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 302 s
   PASS  equiv        6 of 6 items passed, 279 s
   PASS  rtl          7 of 7 items passed, 1795 s
           note: not a full proof: 371 of 49191 compare points rest on 20000 random cycles (u_backproj.col_high[10], ...)
   PASS  mutants      2 of 2 items passed, 1710 s
           note: survivor 22 (all): 'tag_half[t-1]' inverted in 'memwr_v2', in the logic of u_pstore.tag_half
           note: survivor 105 (control): rtl/gpe_point_store.sv:387: u_pstore.frame_start stuck at 0 as the condition
                 of 'if (frame_start) begin', in the logic of u_pstore.g_seg[3].pack
   PASS  gatesim      24 of 24 items passed, 2899 s
   PASS  drc          3 of 3 items passed, 1489 s
   PASS  faults       8 of 8 items passed, 628 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS hosta_gpe: 32 passed; not applicable: antenna, levels

On the same build, ``make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 12"`` then ran the whole sign-off again,
without the release bars, and the own checks. It ended ``SIGNOFF PASS hosta_gpe: 31 passed; not applicable:
antenna, levels, record`` and wrote the figures into ``runs/signoff.csv`` (the synthesized cells, the wire length and
the standard cells' power changed in the last digits). Every own check passed: the floorplan check of the kept
placement, the LEF check (``byte-identical to releases 3.0 and 3.1``), ``RESET-X PASS``, ``LOCKSTEP PASS`` (13 of 13
runs, 13 columns moved as the rule allows, all in the scenes run), the scan shift through all 8 chains, the SLVT
share, the stage margins, the RC correlation (100% within 15 ps, mean -2.72 ps), the clock and gate reports, the
worst paths and the routed timing (+17.89 ps setup at SS, +7.89 ps hold at FF). CI's ``.ci/run`` on a clean clone
of the same commit passed, 5 of 5, in 21.7 minutes on five cores.

===================================== ======================== ========================
figure                                R24 (release 3.1)        R25 (release 3.2)
===================================== ======================== ========================
whole sign-off, release bars          PASS, 31 passed          PASS, 32 passed
not applicable                        frozen, antenna, levels  antenna, levels
frozen: cells added, removed,         n/a                      0, 0, 0, 0, 17
resized, moved; nets routed again
clk_core setup at SS (func, shift)    +17.89, +440.38 ps       +17.89, +440.38 ps
hold at SS, TT, FF                    +17.42, +11.69, +7.89    +17.42, +11.69, +7.89
port skew, clock skew, clock slew     9.2, 38.3 ps, 34.0 ps    9.2, 38.3 ps, 34.0 ps
standard-cell power on the workload   11.64 mW                 11.64 mW
total power (SRAM estimate)           112.35 (100.70) mW       112.35 (100.70) mW
static IR drop, VDD and VSS           1.08%, 1.24%             1.08%, 1.24%
SLVT share placed, tree, routed       15.3, 14.8, 14.5%        15.3, 14.8, 14.5%
RC correlation, mean offset           100%, -2.72 ps           100%, -2.72 ps
stage losses, setup                   12.5, 3.3, -0.9 ps       12.5, 3.3, -0.9 ps
synthesized cells, placed cells       65,067, 75,850           64,673, 75,850
cell area, wire length                12,223 um2, 424,859 um   12,223 um2, 424,852 um
router violations, DRC markers        0, 0                     0, 0
spares left, all seven kinds          700 of 700               700 of 700
mutants, all and control (release     86.7%, 90.0%             96.7%, 95.0%
bench)
coverage, lines and branches          99.8%, 99.0%             99.8%, 99.0%
(whole run; release bench)            (99.6%, 98.5%)           (99.8%, 98.8%)
bench processor time                  15.6 s                   61.1 s
===================================== ======================== ========================

The synthesized count fell by 394 cells, the logic of count bit 0 that the 3.2 RTL no longer needs; the routed
netlist keeps those cells, which now drive the same function twice (design review, R7-5). Every other figure is
release 3.1's, because no cell moved and the changed wires carry no path within 300 ps of the clock.


What went unchecked
-------------------

* The bench's twelve runs take 61 s of processor time, against the 40 s that the sign-off aims at (it notes this and
  passes). The saturation run now streams the 4.2-million-point frame that kills mutant 93 with the design's bench
  alone, and no shorter input makes an unstored point (run record M5 in ``function.rst``). The gate-level check took
  48 minutes in R25, and the configuration triples the tools' time-outs for it.
* Mutants 22 and 105 survive. Neither can change a port, by the arguments in ``function.rst`` (M5): 22 only swaps
  the two points of a stored word, whose terms the lane adds exactly in either order, and 105 needs a point decided
  in a frame start's cycle, which the parser's order never allows. The sign-off could not prove either, since its
  proof cuts the point store off from the parser.
* The rewired cones keep redundant inputs whose stuck-at faults no pattern can detect (design review, R7-5). The
  block has no test-coverage target, and no fault list was written.
* The far-and-edge case (DR-5) now reports every column as none, since each of its two kept points is alone in its
  cell. Its dropped-sample count still checks the drops that DR-5 is about, but a far point wrongly binned would no
  longer show at the ports.
* The layout flow's settings still credit the tree margin's loss to R21 and 120 gates, where the records say R22 and
  123 gates. The file is part of release 3.1's frozen flow and was left as it is.
* No spare gate carried the change, so the spares have still not carried a change that signed off. Release 1.1's
  flag needed seven levels of two-input spares and missed its budget, and release 2.0's spare mix (four-input gates
  and AO21) has only been tried in the E3 trial.
* The power on a run that streams and iterates without a break stays an estimate (``clock_tree_3.1.rst``).

