V1 and V2: hand-off views of R3's and R5's layouts
==================================================

``make views`` builds the views that chip integration takes from the routed block, from the final database and
without writing to it. The first build (V1) ran on a copy of R3's layout (DEF sha256 b456b99e...), given to make
as ``VIEWS_FROM``, because the flow scripts were being changed at the time. It ran twice with 4 threads, in 6
minutes 40 seconds and 7 minutes 19 seconds, and the two runs gave byte-identical files except for the ``*DATE``
line that the extraction writes into each SPEF. V2 is the build of R5's layout (commit 9e0a344) in the working
build folder, in 7 minutes 44 seconds with 4 threads; its LEF and models are the ones committed in ``views/``.

============= ========================== ===================================================
view          file in build/views        written by
============= ========================== ===================================================
GDS           ``hosta_gpe.gds``          copy of the merged GDS that sign-off reads
LEF abstract  ``hosta_gpe.lef``          ``write_abstract_lef`` in the layout tool
timing models ``hosta_gpe_slow.lib``,    ``write_timing_model`` in the layout tool, one
              ``hosta_gpe_fast.lib``     session a corner
netlists      ``hosta_gpe.v``,           ``write_verilog`` in the layout tool, the second
              ``hosta_gpe_physical.v``   with the 108,898 taps, fill cells and decaps
parasitics    ``hosta_gpe_slow.spef``,   OpenRCX in OpenROAD
              ``hosta_gpe_fast.spef``
constraints   ``hosta_gpe_func.sdc``,    ``write_sdc`` in OpenROAD
              ``hosta_gpe_shift.sdc``
============= ========================== ===================================================

The committed LEF and models in ``views/`` are copies of the built ones (``make update-views``), and the sign-off
command's ``rebuilt`` check compares them with each new build. On this build it passed 3 of 3 items.

LEF abstract
------------

The abstract is 275.4 by 137.7 um. The 202 stream pins sit on M5 on the south edge and the 21 clock, reset and scan
pins on M4 on the west edge. ``write_abstract_lef -bloat_occupied_layers`` blocks the whole die on every layer in
use, which here includes the implant layers and M8 and M9, where only the power mesh runs. We keep the obstructions
on M1 to M7 and drop the rest, so M8 and M9 are free apart from the supply pins. The block pins of VDD and VSS are
the 14 M9 straps of each net. The 7 M8 straps of each net are added to the same pins, because a top whose mesh
crosses the block on M8 must see them.

Parasitics
----------

The sign-off command extracts every corner of ASAP7 with the platform's rules file, which holds a single model, and
sets the via resistance on each cut layer first (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7), since
neither the rules nor the technology LEF give any. ``scripts/views/spef.tcl`` does the same, taking the resistances
from the platform's own estimates. Maximum RC (slow) and minimum RC (fast) are therefore the same file, as they are
in sign-off, and both equal the parasitics that the sign-off command extracted for R3 line for line, apart from
``*DATE``. The flow's own SPEF comes from the layout tool's extraction, which differs, and is not used.

Timing models
-------------

Each model is written in a session that loads only its corner's Liberty (SS at 0.63 V and 100 C, or FF at 0.77 V
and 0 C), that corner's SPEF and the func SDC without its ``set_driving_cell`` line, with propagated clocks. Taking
the driver out matters because the writer counts a driving cell on the clock port into every arc.

The models hold setup and hold constraints with the block's own 5% derates in them. The clock-to-output arcs and
the clock tree paths (insertion delay, 196.8 to 255.6 ps on clk_core at SS on R5) carry no derate, so a top applies its
own to them. Early arcs are timing groups of their own with ``sdf_cond : "1'b1"``, and OpenSTA takes them for hold.
The writer leaves out exceptions with ``-through`` or ``-to`` and warns about it. In the func SDC those are the
bounds of the clock crossings, which start at registers, so no port arc is affected.

A top must time the block with propagated clocks. With ideal clocks OpenSTA takes the model's clock tree path off
its arcs, and with both models loaded in one session it took the slow model's clock tree path at the fast corner
as well.

Constraints
-----------

The stand-alone SDCs are written by OpenROAD, since the layout tool's ``write_sdc`` leaves out
``set_case_analysis`` and would free ``scan_en``. The session loads both corners and marks the clock tree built, so
the helper that the mode SDCs source picks the register nearest the mean clock arrival at both corners, and
``write_sdc`` names it as ``-reference_pin``. The files source nothing. Their reference registers are
``u_backproj.u_product_y.high_q[10]`` (clk_core) and ``u_fifo.g_entry[0].word[28]`` (clk_disp). Sign-off picks its
own at each corner, ``u_backproj.div_divisor[13][12]`` and ``u_fifo.g_entry[1].word[56]`` at SS, so port budgets
read against the stand-alone files can differ from sign-off's by a few ps.

Read into R3's routed block at each corner with the extracted parasitics, the stand-alone files of V1 gave these
worst slacks (this comparison was not repeated on R5):

===== ====== ================== ================ ================= ===============
mode  corner setup, stand-alone setup, sign-off  hold, stand-alone hold, sign-off
===== ====== ================== ================ ================= ===============
func  SS     +25.27 ps          +25.27 ps        +17.69 ps         +17.57 ps
func  FF     +300.32 ps         +300.69 ps       +7.72 ps          +7.72 ps
shift SS     +538.25 ps         +538.25 ps       +19.31 ps         +17.57 ps
shift FF     +701.14 ps         +701.14 ps       +7.72 ps          +7.72 ps
===== ====== ================== ================ ================= ===============

That session left out sign-off's recovery, removal and clock-gating checks. The 1.7 ps of shift hold at SS was not
traced further.

Read-back
---------

``scripts/views/read_back.tcl`` runs as the last step of ``make views``. It loads the LEF and both models into
OpenSTA and fails on any warning (a model with one pin direction damaged gave 685 warnings and stopped it). It then
instantiates the model in a wrapper with propagated clocks, zero port delays, and the output loads and global cell
derates of the func SDC, and times the routed block with the same SDC, without drivers, and its extracted
parasitics. For each port the arc is the worst over the port's endpoints. It counts the clock latency inside the
block and leaves out uncertainty and reconvergence pessimism. For the clocks, the model's clock tree path at zero
slew stands beside the block's insertion delay without derates.

The table is V2's, on R5.

====== ==================== ======================== ========== ========== ==========
corner port                 arc                      model (ps) block (ps) difference
====== ==================== ======================== ========== ========== ==========
slow   s_axis_disp_tdata[0] setup to clk_disp             22.36      22.38      -0.02
slow   s_axis_disp_tdata[0] hold to clk_disp              70.64      70.64       0.00
slow   s_axis_disp_tvalid   setup to clk_disp            171.08     170.95       0.13
slow   s_axis_disp_tvalid   hold to clk_disp              83.36      83.37      -0.01
slow   s_axis_disp_tready   late from clk_disp           369.65     369.48       0.18
slow   s_axis_disp_tready   early from clk_disp          303.37     303.57      -0.20
slow   m_axis_res_tdata[0]  late from clk_core           405.29     405.08       0.21
slow   m_axis_res_tdata[0]  early from clk_core          339.20     339.38      -0.18
slow   m_axis_res_tvalid    late from clk_core           393.15     392.78       0.37
slow   m_axis_res_tvalid    early from clk_core          331.10     331.10      -0.01
slow   m_axis_res_tready    setup to clk_core            102.84      96.02       6.82
slow   m_axis_res_tready    hold to clk_core             106.72     106.68       0.04
slow   clk_core             latest clock tree path       255.63     255.52       0.11
slow   clk_core             earliest clock tree path     196.80     196.82      -0.02
slow   clk_disp             latest clock tree path       162.85     162.83       0.02
slow   clk_disp             earliest clock tree path     148.19     148.21      -0.02
fast   s_axis_disp_tdata[0] setup to clk_disp              4.57       4.60      -0.03
fast   s_axis_disp_tdata[0] hold to clk_disp              47.07      47.02       0.05
fast   s_axis_disp_tvalid   setup to clk_disp             79.79      79.69       0.10
fast   s_axis_disp_tvalid   hold to clk_disp              58.37      58.33       0.04
fast   s_axis_disp_tready   late from clk_disp           202.01     201.79       0.21
fast   s_axis_disp_tready   early from clk_disp          171.69     171.80      -0.12
fast   m_axis_res_tdata[0]  late from clk_core           224.65     224.47       0.18
fast   m_axis_res_tdata[0]  early from clk_core          191.45     191.51      -0.06
fast   m_axis_res_tvalid    late from clk_core           218.17     217.98       0.19
fast   m_axis_res_tvalid    early from clk_core          186.56     186.56       0.00
fast   m_axis_res_tready    setup to clk_core             40.95      40.82       0.13
fast   m_axis_res_tready    hold to clk_core              77.24      77.05       0.19
fast   clk_core             latest clock tree path       163.98     163.94       0.04
fast   clk_core             earliest clock tree path     124.52     124.50       0.02
fast   clk_disp             latest clock tree path       103.66     103.64       0.02
fast   clk_disp             earliest clock tree path      92.43      92.42       0.01
====== ==================== ======================== ========== ========== ==========

Only the setup constraint of ``m_axis_res_tready`` at the slow corner differs by more than 2 ps, by 6.8 ps. Its
worst endpoint is ``u_egress.out_data[55]``, reached through the OA332x1 cell ``_108568_``, which has a separate
arc for each state of its other inputs. The layout tool's timer, which writes the model, takes 95.6 ps for that
cell on the late path, and OpenSTA takes 89.1 ps, so the model asks 6.8 ps more setup at the port than sign-off's
timer needs, which is on the safe side for the top. On R3's layout (V1) the same kind of cell gave the only other
difference over 2 ps, in the hold constraint of the same port (7.3 ps at SS, 4.3 ps at FF, through the AO332x1
``_108585_``).

Release 3.0 (R19)
-----------------

The views of release 3.0 were built from R19 and rebuilt equal in R20, whose ``rebuilt`` check passed 10 of 10
items. The LEF is 252.72 x 126.36 um with the same 225 pins on the same layers, edges and order as release 2.0's
(``make check-lef``). Every read-back arc agrees within 0.8 ps but two, both of ``m_axis_res_tready`` at the fast
corner: the model asks 5.8 ps more setup (57.37 against 51.59 ps) and 3.7 ps more hold (82.93 against 79.28 ps)
than the routed block gives, which is again on the safe side for the top. The cell on that path was not looked at.

Not checked
-----------

No top has placed or routed against the LEF yet, and the netlists and SPEF have not been read by a top-level timer.
The models cover mode func only, and shift is given by its stand-alone SDC. After a new routed build ``make views``
and ``make update-views`` must run again and the views be committed, or the ``rebuilt`` check fails; on R5 it passed
10 of 10 items (the LEF, both models and the seven cell lists).
