R4 and R5: margins by one rule, spare gates, no lane exception, RC against sign-off's extraction
================================================================================================

R3 signed off the layout of commit 8eb3222. Before hand-off we went back over its closure, and five things changed
the layout or its judgement:

* The stage margins follow one rule: the largest loss measured for each step over the recorded routed runs,
  rounded up. The placement margin rose from 24 to 28 ps, hold fell from 10 to 8 ps, and the repair at global route
  got a margin of its own (0 ps) instead of reusing the tree's 5 ps.
* 174 spare groups (696 gates and 174 tie cells) are fixed in the rows at the floorplan.
* The lane's ``[[retimed]]`` entry is gone. The rtl check now pairs every register (see below).
* The flow's own extraction gives the vias the platform's resistance, as sign-off's does, and the RC table was
  refitted on R4.
* The generated fill list names every threshold's fillers, the ``scan_en`` nets are named apart from their
  buffers, and the equivalence netlist drops the taps. These left the R2 layout byte-identical.

R4 is the layout with the new margins and the spare gates, built with the table fitted on R1. R5 is the same
flow with the table refitted on R4 (commit 9e0a344). Both used 8 threads, and each took 2.3 minutes from synthesis
to GDS.

Results
-------

============================== =================== =================== ===================
figure                         R3 (8eb3222)        R4 (545d0e6)        R5 (9e0a344)
============================== =================== =================== ===================
setup WNS func SS / TT / FF    +25.3 / +244.3 /    +29.9 / +266.0 /    +33.3 / +265.4 /
                               +300.7 ps           +327.2 ps           +327.8 ps
hold WNS func SS / TT / FF     +17.6 / +13.1 /     +21.4 / +12.6 /     +20.3 / +12.4 /
                               +7.7 ps             +4.4 ps             +7.5 ps
setup WNS shift SS             +538.2 ps           +559.4 ps           +554.2 ps
clock latency, skew            223 ps, 18.5 ps     221 ps, 21.8 ps     221 ps, 22.2 ps
port skew (limit 30 ps)        10.8 ps             15.4 ps             11.4 ps
clock slew (limit 60 ps)       33.4 ps             31.0 ps             29.6 ps
global-route overflow          2 tracks            13 tracks (M6)      7 tracks
router violations, DRC         0, 0                0, 0                0, 0
placed cells                   72,323              72,771              73,128
cells without spares           72,323              71,901              72,258
cell area, utilization         11,865 um2, 55.0%   11,915 um2, 55.1%   11,943 um2, 55.2%
hold buffers                   1,509               1,184               1,539
SLVT share (routed)            10.4%               9.7%                9.4%
power (SRAM estimates)         115.4 (88.8) mW     115.9 (88.8) mW     116.0 (88.8) mW
static IR drop (limit 3%)      2.85%               2.85%               2.85%
============================== =================== =================== ===================

R4 was judged by ``signoff run --only logic,layout,decks,timing`` (21 passed). R5 was judged by the whole run with
``--record``, which ended:

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 0 s
   PASS  slack        36 of 36 items passed, 234 s
   PASS  rtl          7 of 7 items passed, 819 s
   PASS  ir           2 of 2 items passed, 835 s
   PASS  mutants      2 of 2 items passed, 925 s
           note: survivor 19 (all): rtl/gpe_clock_gate.sv:14: u_config.g_set[0].u_gate_copy.scan_en inverted ...
           note: survivor 22 (all): 'tag_half[t-1]' inverted in 'memwr_v2', in the logic of u_pstore.tag_half
           note: survivor 105 (control): rtl/gpe_point_store.sv:223: u_pstore.frame_start inverted ...
   SIGNOFF PASS hosta_gpe: 29 passed; not applicable: frozen, antenna, levels, faults, record

``record`` is not applicable in a recording run. The project's own checks passed on R5: the floorplan check
(utilization 54.6% placed), all eight scan chains (1,071, six of 2,096 and one of 2,097), the SLVT share at each
stage (9.7%, 9.5%, 9.4%), the four-state reset check, the RC correlation and the clock report.

Spare gates
-----------

The first version added the spare groups right after global placement, on top of placed logic. In that trial
(scratch build, old margins) legalization moved about 850 cells aside, sign-off setup fell from +25.3 to +17.8 ps
and the hold buffers rose by 330. Fixed in the rows before global placement, at the free spot nearest each grid
point, the spares displace nothing, and R4 came out better than R3 on setup and hold buffers. Their own area is
about 57 um2.

Register pairing without the lane exception
-------------------------------------------

Without any ``[[retimed]]`` entry, the rtl check failed 201 lane registers: 192 weighted-product carry-save
registers, ``weight_low_q``, ``weight_full_q`` and seven registers of the Huber flag pipeline ``heavy``. A narrowed
entry that named only those groups passed, so we looked for the reason. The synthesized netlist keeps the flag
pipeline as a plain shift (``heavy[k+1]`` takes ``heavy[k]``) and computes ``weight_full_q`` exactly as the RTL
does. The sign-off's reading of the RTL, though, turned ``logic heavy [9]``, a one-bit unpacked array whose element 0
is a wire, into a vector with the register of element ``k`` named ``heavy[8-k]``. The pairing then matched each flag
register with the wrong stage, found no partner for ``heavy[8]``, and every register fed by the flag inherited the
mismatch. One-bit arrays whose elements are all registers, such as ``div_valid``, were read in order.

Synthesis had restructured nothing, so no group deserves the exception. The flag is now declared packed
(``logic [8:0] heavy``), which leaves the synthesized netlist byte-identical, and the rtl check pairs all 16,104
registers with the entry removed (7 of 7 items, on a placed build and again on R5).

RC correlation
--------------

The first fitted table had vias of 0.7 to 1.1 ohm, a twelfth of the platform's. The kit gives vias no resistance,
and our extraction let OpenRCX take a via as a piece of the lower metal, while the sign-off's extraction sets the
platform's via values on the cut layers first. With the same cut values in ``scripts/rc_extract.tcl``, the refit
on R4 gives 17.7 ohm on V1 to V3, 12.3 and 12.2 ohm on V4 and V5 and 8.5 ohm on V6, and the wires stay within 0.1%
of the extraction rules.

=========================================== =============== ===========
table, layout                               within 15 ps    mean offset
=========================================== =============== ===========
R1 fit on R4, against our old extraction    98.2%           -2.97 ps
R1 fit on R4, against sign-off's parasitics 97.8%           +1.37 ps
R4 fit on R4 (the fit's own layout)         98.1%           -3.77 ps
R4 fit on R5 (not fitted on)                98.9%           -3.61 ps
=========================================== =============== ===========

Our extraction of R5 gives the same worst slack as sign-off (+33.1 and +33.3 ps); the old one read 2.4 ps
optimistic on R4.

Stage losses
------------

================ ========== ========== ======== ============================================
step             R4         R5         margin   note
================ ========== ========== ======== ============================================
placement        27.2 ps    28.0 ps    28 ps    R5 equals the margin
tree to GRT      -1.5 ps    2.5 ps     5 ps
GRT to routed    -5.6 ps    -12.7 ps   0 ps     gains
hold, GRT to     3.6 ps     0.6 ps     8 ps     fast corner, +8.0 to +4.4 ps and +8.1 to
sign-off                                        +7.5 ps
================ ========== ========== ======== ============================================

Applied to R1, R2, R4 and R5 together, the rule gives the same four margins, so the layout stands.

Worst paths of R5
-----------------

Setup at SS and hold at FF, on sign-off's parasitics (``make check-paths``; depth counts the cells between the
launching register and the endpoint):

.. code-block:: text

   # setup at SS
   1  33.2  21  u_classify.sweep_set              u_classify.prod_margin[0][16]/D
   2  34.9  25  u_config.g_set[1].copy[185]       u_backproj.col_high[21]/D
   3  35.1  24  u_classify.plan_b[1]             u_classify.prep_corner[14]/D
   4  35.6  32  u_lane[0].wz_carry_q[0]           u_lane[0].wz[30]/D
   5  35.7  22  u_classify.sweep_set              u_classify.prod_margin[0][17]/D
   # hold at FF
   1   7.5   0  u_lane[0].divisor_triple[6][3]    u_lane[0].divisor_triple[6][4]/SI
   2   7.8   0  u_lane[0].wz_carry_q[1]           u_lane[0].wz_sum_q[3]/SI
   3   7.8   0  u_solver.u_reciprocal.remainder[6] u_solver.u_reciprocal.divisor[9]/SI
   4   7.9   0  u_lane[0].bz_carry_q[0]           u_lane[0].point_pipe[2][47]/SI
   5   8.1   0  u_backproj.div_divisor[11][0]     u_backproj.div_remainder[12][3]/SI

R4's, for comparison:

.. code-block:: text

   # setup at SS
   1  29.8  28  u_lane[0].bz_carry_q[0]           u_lane[0].scaled_prediction[19]/D
   2  32.3  30  u_lane[0].wy_sum_q[0]             u_lane[0].wy[31]/D
   3  37.5  30  u_lane[0].control_pipe[14][4]     u_lane[0].ls_sums[383]/D
   4  38.1  29  u_lane[0].control_pipe[14][4]     u_lane[0].ls_sums[382]/D
   5  38.8  26  u_lane[0].wxz_carry_q[1]          u_lane[0].ls_sums[477]/D
   # hold at FF
   1   4.9   1  u_pstore.write_data[10]           u_point_ram_3.u_macro/wd_in[10]
   2   6.3   1  u_pstore.write_data[10]           u_point_ram_2.u_macro/wd_in[10]
   3   6.6   0  u_lane[0].point_pipe[13][19]      u_lane[0].wzy_carry_q[34]/SI
   4   7.5   0  u_lane[0].wzy_sum_q[1]            u_lane[0].wzy_carry_q[4]/SI
   5   7.5   0  u_backproj.div_bits[10][30]       u_backproj.div_remainder[11][2]/SI

R4's worst hold figure by this script (4.9 ps) is 0.5 ps above sign-off's (4.4 ps). Sign-off reads the sequential
cells' Liberty from a copy of its own, which we have not compared with the platform's.

The worst setup path of R5 starts at the classifier's set select. ``sweep_set`` picks one buffer set's registered grid
read data for all four banks (256 bits of 2:1 muxes behind a buffer tree), and the selected height then goes
through the 18-bit subtraction of c + k in the same cycle. The next ones are the column bound of back-projection
from the configuration copy, the classifier's corner sum, and the lane's weighted-product carry-propagate adder. If
the clock were pushed, we would first give the classifier a registered copy of the set select for each bank, or
move the set mux ahead of the read-data registers' consumers by one stage (the sweep has cycles to spare), and then
let the placement repair use more SLVT, which stands at 9.4% against the 28% cap. In R4 the lane's four-operand
prediction sum (``ax`` and ``bz`` in carry-save form, 28 levels) was worst; a 4:2 compression in the product stage
would leave it a two-operand add. The hold paths of R5 are scan hops from one flop's output to the next one's scan
input at the fast corner, with no logic between them; R4's worst were SRAM write-data inputs.

Noticed and left open
---------------------

* Global routing left 13 (R4) and 7 (R5) tracks of overflow on single gcell edges, against 2 in R2, and detailed
  routing cleared them with no violation.
* The hold margin of 8 ps leaves +7.5 ps at FF on R5. R4, built the same way with the older table, left +4.4 ps
  (on an SRAM write-data input), so that figure moves by a few ps between layouts.
* The flow's own final summary times the layout tool's own extraction, which is not OpenRCX and which we have not
  traced. Its setup figure (+27.7 ps on R4, +17.2 ps on R5) is not a sign-off figure, and R5's sits 16 ps below
  sign-off's.

.. image:: route.png
