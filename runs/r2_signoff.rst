R2: fitted RC table, frozen outline, first clean whole sign-off
===============================================================

R1 showed two things to fix. The ``rtl`` check could not pair the lane's merged product registers, which the equivalence checker
proves equal, and the flow's estimates before extraction used the platform's per-layer RC, with which only 58.6% of
the 1,000 worst endpoints agreed with OpenRCX. For R2 the flow takes the table fitted to OpenRCX on R1's layout, the
sign-off configuration lists ``u_lane[0].*`` under ``[[retimed]]``, and the layout was rebuilt from the floorplan
(commit 8eb3222; the frozen cell area of 11,282 um2 then gave a byte-identical DEF and netlist).

============================== =================== ===================
figure                         R1                  R2
============================== =================== ===================
setup WNS func SS / TT / FF    +23.2 / +257.5 /    +25.3 / +244.3 /
                               +318.7 ps           +300.7 ps
hold WNS func SS / TT / FF     +21.7 / +12.0 /     +17.6 / +13.1 /
                               +2.3 ps             +7.7 ps
setup WNS shift SS             +545.6 ps           +538.2 ps
clock latency, skew            226 ps, 24.3 ps     223 ps, 18.5 ps
port skew (limit 30 ps)        18.0 ps             10.8 ps
clock slew (limit 60 ps)       28.7 ps             33.4 ps
global-route overflow          1 track             2 tracks on 2 edges
router violations, DRC         0, 0                0, 0
placed cells, cell area        73,436, 12,025 um2  72,323, 11,865 um2
utilization                    55.4%               55.0%
hold buffers                   2,032               1,509
SLVT share                     10.1%               10.4%
power                          116.5 mW            115.4 mW
static IR drop (limit 3%)      2.85%               2.85%
RC agreement, mean offset      58.6%, -14.9 ps     100%, -2.70 ps
============================== =================== ===================

.. code-block:: text

   PASS  slack        36 of 36 items passed, 206 s
   PASS  clocks       16 of 16 items passed, 581 s
   PASS  ir           2 of 2 items passed, 740 s
   FAIL  rtl          7 of 8 items passed, 987 s
           fail pending/registers: nothing fails under the pending row hosta_gpe:rtl:registers: remove the row
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row hosta_gpe:record: remove the row
   SIGNOFF FAIL hosta_gpe (not signed off): 27 passed; failed: rtl, record

Every check passed in its own right. The two failures are the pending rows of R1, under which nothing failed any
more, and the rows were removed. The run was made with ``--record``, which wrote ``runs/signoff.csv``.

The project's own checks on R2: the eight scan chains shift their pattern with lengths 1,071, six of 2,096 and one
of 2,097; the SLVT share is 10.7%, 10.5% and 10.4% at placement, clock tree and route; the stage losses are 27.5 ps
(placement to tree), -0.6 ps (tree to global route) and -6.6 ps (global route to routed); the clock insertion at
the routed design is 216 to 262 ps on clk_core and 162 to 167 ps on clk_disp.

The placement margin (24 ps, set from R1) is below the 27.5 ps that R2 lost to the tree, and timing still closed
after the tree's repair. The margin was left as set, since changing it moves the layout that this run judged.

.. image:: route.png

Worst paths of R2 and R3
------------------------

Measured afterwards on the same layout with ``make check-paths`` (setup at SS, hold at FF, sign-off's parasitics;
depth counts the cells from the launching register to the endpoint):

.. code-block:: text

   # setup at SS
   1  25.3  27  u_backproj.u_product_z.high_q[4]           u_backproj.u_product_z.scaled[26]/D
   2  31.1  33  u_lane[0].wz_carry_q[0]                    u_lane[0].wz[31]/D
   3  31.2  29  u_solver.u_adder.greater_mantissa_add[0]   u_solver.u_adder.total[64]/D
   4  31.4  32  u_solver.u_adder.aligned[12]               u_solver.u_adder.total[63]/D
   5  32.4  29  u_lane[0].scaled_prediction[0]             u_lane[0].magnitude_triple[20]/D
   # hold at FF
   1   7.7   0  u_backproj.u_product_z.part_q[0][8]        u_backproj.u_product_z.part_q[1][2]/SI
   2   8.1   0  u_fifo.g_entry[7].word[40]                 u_fifo.g_entry[2].word[35]/SI
   3   8.3   0  u_fifo.g_entry[2].word[52]                 u_fifo.g_entry[0].word[97]/SI
   4   8.7   0  u_backproj.u_product_y.part_q[1][3]        u_backproj.u_product_y.part_q[1][4]/SI
   5   8.9   0  u_lane[0].point_pipe[11][7]                u_lane[0].point_pipe[11][13]/SI

The worst setup path is the last stage of back-projection's Z product, where the partial products' high half
(``high_q``) is added and scaled through a ripple of full adders, 27 cells deep. If the clock were pushed, that adder
would be the first to split or to take a faster structure; the hold paths are scan hops with no logic between
flops.

R3: the same layout with the stale rows removed
-----------------------------------------------

With ``signoff/pending`` removed, the whole run on R2's layout (rebuilt by ``make final`` from commit 8eb3222 with
the frozen cell area, byte-identical DEF and netlist) took 16 minutes and ended:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1051 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hosta_gpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not applicable, as the command gives them: nothing is frozen (no ECO yet), ASAP7 has no antenna rules, no view is
listed for ``rebuilt``, the block has no hardened level below it, and no ``[[fault]]`` is listed.

Rebuild from a clean checkout
-----------------------------

In a fresh clone, ``make ci`` took 6 minutes 50 seconds and passed every step but the case comparison, which lacked
its build folder and was mended at once. ``make final`` then rebuilt the layout from synthesis in a further 1.5
minutes, and its DEF and netlist equal, byte for byte, those that R3 signed off (DEF sha256 b456b99e...). The
placed DEF of the CI flow equals the one of the working build too.
