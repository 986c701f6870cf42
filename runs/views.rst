V1: hand-off views of R3's layout
=================================

``make views`` builds the views that chip integration takes from the routed block, from the final database and
without writing to it. This first build ran on a copy of R3's layout (DEF sha256 b456b99e...), given to make as
``VIEWS_FROM``, because the flow scripts were being changed at the time. It ran twice with 4 threads, in 6 minutes
40 seconds and 7 minutes 19 seconds, and the two runs gave byte-identical files except for the ``*DATE`` line that
the extraction writes into each SPEF.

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
the clock tree paths (insertion delay, 196.7 to 257.3 ps on clk_core at SS) carry no derate, so a top applies its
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

Read into the routed block at each corner with the extracted parasitics, the stand-alone files gave these worst
slacks:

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

====== ==================== ======================== ========== ========== ==========
corner port                 arc                      model (ps) block (ps) difference
====== ==================== ======================== ========== ========== ==========
slow   s_axis_disp_tdata[0] setup to clk_disp             72.44      72.37       0.07
slow   s_axis_disp_tdata[0] hold to clk_disp              31.79      31.74       0.05
slow   s_axis_disp_tvalid   setup to clk_disp            166.53     166.46       0.07
slow   s_axis_disp_tvalid   hold to clk_disp              61.36      61.44      -0.08
slow   s_axis_disp_tready   late from clk_disp           352.08     352.04       0.05
slow   s_axis_disp_tready   early from clk_disp          292.60     293.09      -0.49
slow   m_axis_res_tdata[0]  late from clk_core           407.85     407.44       0.41
slow   m_axis_res_tdata[0]  early from clk_core          343.42     343.38       0.04
slow   m_axis_res_tvalid    late from clk_core           428.75     428.38       0.37
slow   m_axis_res_tvalid    early from clk_core          360.25     360.17       0.08
slow   m_axis_res_tready    setup to clk_core            144.73     144.41       0.32
slow   m_axis_res_tready    hold to clk_core             117.79     110.50       7.29
slow   clk_core             latest clock tree path       257.33     257.23       0.10
slow   clk_core             earliest clock tree path     196.69     196.63       0.06
slow   clk_disp             latest clock tree path       162.37     162.38      -0.01
slow   clk_disp             earliest clock tree path     146.30     146.32      -0.02
fast   s_axis_disp_tdata[0] setup to clk_disp             22.14      21.95       0.19
fast   s_axis_disp_tdata[0] hold to clk_disp              26.45      26.48      -0.03
fast   s_axis_disp_tvalid   setup to clk_disp             80.88      80.88       0.00
fast   s_axis_disp_tvalid   hold to clk_disp              41.67      41.65       0.02
fast   s_axis_disp_tready   late from clk_disp           196.83     196.70       0.13
fast   s_axis_disp_tready   early from clk_disp          167.78     167.82      -0.04
fast   m_axis_res_tdata[0]  late from clk_core           227.14     227.03       0.11
fast   m_axis_res_tdata[0]  early from clk_core          194.20     194.22      -0.02
fast   m_axis_res_tvalid    late from clk_core           235.78     235.71       0.07
fast   m_axis_res_tvalid    early from clk_core          201.50     201.53      -0.04
fast   m_axis_res_tready    setup to clk_core             68.76      68.62       0.14
fast   m_axis_res_tready    hold to clk_core              86.10      81.76       4.34
fast   clk_core             latest clock tree path       164.55     164.50       0.06
fast   clk_core             earliest clock tree path     123.97     123.97       0.00
fast   clk_disp             latest clock tree path       105.10     105.07       0.03
fast   clk_disp             earliest clock tree path      92.61      92.60       0.01
====== ==================== ======================== ========== ========== ==========

Only the hold constraint of ``m_axis_res_tready`` differs by more than 2 ps, by 7.3 ps at SS and 4.3 ps at FF. At
both corners its worst endpoint is ``u_egress.out_data[54]``, reached through the AO332x1 cell ``_108585_`` from C1
to Y, which has a separate arc for each state of its other inputs. The layout tool's timer, which writes the model,
takes the fastest of them for the early path (33.9 ps at SS), and OpenSTA takes 40.6 ps. The slower slew that
follows also moves the library hold time from 12.24 to 11.68 ps. The model therefore asks 7.3 ps more hold at the
port than sign-off's timer needs, which is on the safe side for the top.

Not checked
-----------

No top has placed or routed against the LEF yet, and the netlists and SPEF have not been read by a top-level timer.
The models cover mode func only, and shift is given by its stand-alone SDC. The views in ``views/`` are of R3's
layout, so after the next routed build ``make views`` and ``make update-views`` must run again and the views be
committed, or the ``rebuilt`` check fails.
