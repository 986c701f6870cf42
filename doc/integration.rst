Hosta-GPE integration notes
===========================

These notes are for the SoC team that places Hosta-GPE between the stereo matcher and object fusion. The ports and
packets are in the interface specification, and the function in the block specification. They describe release 3.5,
a metal-only change of the point store on release 3.4's layout: the same pins, die of 252.72 x 126.36 um (31,934
um2), clk_core at 1.25 GHz (800 ps), clock-gated datapath, scan chains and clock tree. The clock, port and power
figures below are release 3.3's (run R37), read again on the layouts of releases 3.4 and 3.5 where their run records
say so. Releases 1.0 and 1.1 (1.1 GHz), 2.0 and 3.0 to 3.4 have their own views in their own commits.

Moving from release 3.4
-----------------------

Release 3.5 is a drop-in for release 3.4. Its ports differ only after 256 accepted configuration packets, when a
configuration number comes round. Release 3.4 then let a frame of the new configuration take its decimation from
the last frame of the old one with the same number, so a segment could start at N = 1,024 and keep too few points
for a plane. Release 3.5 starts such a frame fresh, as any first frame after a configuration (block specification,
Point store and decimation). Every beat and its timing in every case of release 3.4's bench are unchanged (``make
lockstep``). A build with ``LANES`` = 2 now takes 512 cycles per iteration over a full buffer, where release 3.4's
took 848, with the same results. The change was made in metal only on release 3.4's layout with 28 spare gates, so
the LEF abstract is byte-identical to releases 3.0 to 3.4, and the models read back against the routed block with
release 3.4's figures. The base layers, the clock tree, the power grid, the scan chains and the pins are release
3.3's.

Moving from release 3.3
-----------------------

Release 3.4 is a drop-in for release 3.3 in every view but the column codes. A far grid cell (segments 4 to 7) that
holds a single point counts as a cell with points again, as in release 3.1, while the near segments keep release
3.2's rule (interface specification, Plane and column beats). Fusion sees two kinds of change:

* A far object that leaves one sampled point in its cell is reported, and with no valid plane in the frame such a
  cell makes its column unknown (code 9), where release 3.3 reported none.
* A lone far point above the plane's bound is an obstacle, even where it lies on the road. This is most likely where
  a far segment has no valid plane of its own and is judged against a nearer segment's plane, which need not fit
  the road that far out. For example, in a frame at stride 12 where only segment 2 has a valid plane (b = -1.058,
  so the borrowed plane falls 1.06 m for every metre of depth), a single road point 1.2 m below the camera in
  segment 4 lies 0.75 m above the obstacle threshold (the bound plus k) and reports segment 4, where release 3.3
  reported none (the stride-12 frame of the test case ``strides``, eleven columns). Choose the
  stride and the bounds so that the far segments get planes of their own (Sample stride and segment bounds, below).

Every other beat, and the timing of every beat, is as in release 3.3 (``make lockstep`` runs release 3.3's bench on
both releases' RTL and allows only column codes that a far one-point cell decides). The change was made in metal
only on release 3.3's layout, with 16 spare gates, so the LEF abstract is byte-identical to releases 3.0 to 3.3,
and the timing models differ from release 3.3's by at most 0.07 ps. The base layers, the clock tree, the power grid,
the scan chains and the pins are release 3.3's.

Moving from release 3.2
-----------------------

Release 3.3 is a drop-in for release 3.2 at the LEF and the ports. Its LEF abstract is byte-identical to releases
3.0 to 3.2 (``make check-lef``), and the ports show exactly release 3.2's values in every cycle of every bench run,
column codes included (``make lockstep``). Three things change for the SoC:

* The clock insertion. The tree now balances the gated subtrees and the SRAMs against the registers in the grid's
  corner, so the mean arrival at the registers rose from 244 to 269 ps on ``clk_core`` and from 158 to 178 ps on
  ``clk_disp`` at SS (Clocks, below). The timing models carry it. An SoC whose tree was balanced to release 3.2's
  models must take the new ones, or its port paths to the block lose the difference.
* The scan chains. Each chain now runs through one clock gate's registers at a time, so a chain's flops are no
  longer a stripe of the die. Chain 0 still holds the 1,071 ``clk_disp`` flops and chains 1 to 7 the ``clk_core``
  flops, 2,104 each but chain 7 with 2,105, and every ``scan_out`` has its own output buffer. A tester's patterns
  must be generated again from the new netlist.
* The power. The standard cells draw 11.78 mW on the workload (11.64 mW in release 3.2) and 22.65 mW on a
  stream that never pauses (Power and IR drop, below).

Moving from release 3.1
-----------------------

Release 3.2 was a drop-in for release 3.1 in every view but the column codes. A grid cell that holds a single point
now counts as empty in the classifier, so a lone stray disparity no longer reports an obstacle, and a column whose
only cells with points hold one point each reports none instead of unknown when no plane is valid (interface
specification, Plane and column beats). A real object that leaves only one sampled point in a cell is not reported
either, so the sample stride should give an object of interest two points or more in its cell. Every other beat,
and the timing of every beat, is as in release 3.1 (``make lockstep`` runs the bench on both releases' RTL and allows
only column codes that moved as the rule allows). The change was made in metal only on release 3.1's layout, so the
LEF abstract is byte-identical to release 3.1's (and 3.0's), and the timing models differ from 3.1's by at most
0.01 ps, the last digit that they print. The base layers, the clock tree, the power grid and the pins are release 3.1's.

Moving from release 3.0
-----------------------

Release 3.1 is a drop-in for release 3.0. Its LEF abstract is byte-identical to release 3.0's (``make check-lef``
holds the outline and every pin shape to it), and the ports behave the same in every cycle in which they are valid
(``make lockstep`` runs every bench run on both releases' RTL). While ``m_axis_res_tvalid`` is low,
``m_axis_res_tdata`` now holds the last beat where release 3.0 could show other values, and the interface leaves it
free then. Only the timing models, the insertion delays and port slacks below, and the power change. The block now
draws about 11.6 mW of standard-cell power on the workload instead of 31.3 mW, so the current that the SoC's grid
must deliver falls by about a sixth (the SRAM estimate stays), and the block's own IR drop is as given below.

Moving from release 2.0
-----------------------

Release 3.0 is not a drop-in for release 2.0. An SoC that used release 2.0 must change the following.

* The outline shrinks from 275.4 x 137.7 um to 252.72 x 126.36 um, still a 2:1 rectangle with south as the long
  edge. The block's placement and the SoC's routing around it must be redone from the new LEF.
* Every pin keeps its name, direction, layer and edge, and the pins keep their order along each edge
  (``make check-lef`` holds the LEF to release 2.0's). Their positions move: the disparity stream spans 7.6 to
  118.8 um and the result stream 176.9 to 245.1 um along the south edge, and the west pins 12.6 to 75.8 um up
  the west edge. The south pins are spaced about 0.84 um on the disparity stream and 1.0 um on the result stream.
* VDD and VSS enter on M9 straps at the same 20 um pitch, 13 of each net instead of 14, and the M8 straps below them
  now stand at a 10 um pitch. The SoC's mesh over the block must meet the new M9 positions.
* The timing models, insertion delays and port slacks below replace release 2.0's. The port budgets are unchanged.
* The block's own IR drop falls from 1.67% to 1.24% (release 3.1), so the SoC may drop up to 1.76% of the 3%
  limit up to the block's pins, where release 2.0 left it 1.33%.

Views
-----

``make views`` builds every view from the routed database into ``build/views``. The LEF and the two timing models
are also committed in ``views/``, and sign-off checks that they equal a fresh build.

=============== ============================== =============================================================
view            file                           contents
=============== ============================== =============================================================
layout          ``hosta_gpe.gds``              the merged GDS that sign-off reads
abstract        ``hosta_gpe.lef``              252.72 x 126.36 um; stream pins on M5 (south), clock, reset
                                               and scan pins on M4 (west), VDD and VSS on M9 (13 straps
                                               each, with the 12 M8 straps of each net in the same pin);
                                               obstructions on M1 to M7 over the whole block
timing, slow    ``hosta_gpe_slow.lib``         SS, 0.63 V, 100 C, maximum RC, mode func
timing, fast    ``hosta_gpe_fast.lib``         FF, 0.77 V, 0 C, minimum RC, mode func
netlist         ``hosta_gpe.v``,               routed netlist without and with the physical cells (taps,
                ``hosta_gpe_physical.v``       fill, decaps)
parasitics      ``hosta_gpe_slow.spef``,       extracted as sign-off extracts them; the kit's rules have one
                ``hosta_gpe_fast.spef``        model, so both files hold the same values
constraints     ``hosta_gpe_func.sdc``,        each mode's constraints with every figure resolved and nothing
                ``hosta_gpe_shift.sdc``        sourced
=============== ============================== =============================================================

Each timing model was written in a session with only its own corner loaded, from the functional constraints
without the input driver, and it holds the clock insertion of both clocks. Time the models with propagated clocks
and one corner in each session. With ideal clocks the timer drops the model's clock tree path from its arcs, and
with both models loaded at once it took the slow model's clock tree path at the fast corner too. A model's arcs
agree with the routed block within 0.4 ps, except ``m_axis_res_tready``, whose hold the model states 6.0 ps (slow)
and 3.4 ps (fast) and whose setup 3.1 ps (slow) and 2.8 ps (fast) more pessimistic (the views' read-back of run
R37). Release 3.2's models differed there by 5.4, 2.6 and 0.9 ps. The gap lies between two timers, not in the
model. The layout tool's timer, which writes the models, reads the same arcs on the routed block to 0.01 ps (81.85
and 141.68 ps at the slow corner). On the early path it times the last gate of the skid buffer's load multiplexers,
where ``m_axis_res_tready`` arrives on two inputs, about 5 ps faster than OpenSTA does (an OAI22 in release 3.3, an
AO32 in 3.2), so the gap follows the gate that ends the worst path. The clock plays no part, since the models' clock
tree paths agree with the block within 0.03 ps. The models cover mode func only; shift is given by its SDC.

Clocks
------

========== ========= ===================== ==========================================
clock      period    uncertainty (setup,   source
                     hold)
========== ========= ===================== ==========================================
clk_core   800 ps    27 ps, 8 ps           SoC core PLL
clk_disp   1,250 ps  27 ps, 8 ps (assumed) the stereo matcher's clock
========== ========= ===================== ==========================================

The two clocks are asynchronous and may come from unrelated sources. The block needs no phase relation between them.
In scan shift both run at 10 ns from the tester, with ``scan_en`` high.

Each clock has its own tree inside the block. The insertion below is the mean clock arrival at the registers, from
the clock pin with the sign-off's extracted parasitics, and it is what the port budgets count from.

========== ============== ============== ==============
clock      SS             TT             FF
========== ============== ============== ==============
clk_core   269 ps         204 ps         168 ps
clk_disp   178 ps         137 ps         114 ps
========== ============== ============== ==============

No port register's clock arrival lies more than 6.0 ps from its clock's mean (the limits are 40 ps on clk_core and
62.5 ps on clk_disp). The sign-off's clock skew between registers is 21.43 ps, against 21.6 ps in release 3.0 and
38.3 ps in releases 3.1 and 3.2. On our own extraction at SS the clk_core registers are reached between 269.9 and
291.5 ps without derates, and the SRAM clock pins between 270.1 and 288.9 ps, with the latest register
(``make check-hold-buffers``).

The SoC's tree must deliver each clock pin early by the block's mean insertion, so that the block's port registers
are clocked together with the SoC's own registers on the other side of each stream.

Port budgets
------------

Port budgets count from the mean clock arrival at the block's registers, so the SoC's clock tree must deliver the
block's clock pins balanced to its own port registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
     - reason
   * - s_axis_disp_tdata, tuser, tlast, tvalid
     - clk_disp
     - 625 ps max, 0 min
     - 
     - the matcher is across the fabric
   * - s_axis_disp_tready
     - clk_disp
     - 
     - 625 ps max, 0 min
     - the matcher is across the fabric
   * - m_axis_res_tdata, tuser, tlast, tvalid
     - clk_core
     - 
     - 365 ps max, 0 min
     - fusion is adjacent
   * - m_axis_res_tready
     - clk_core
     - 365 ps max, 0 min
     - 
     - fusion is adjacent
   * - all ports in scan shift
     - both
     - 2 ns
     - 2 ns
     - a fifth of the 10 ns shift period

Inputs are timed with a ``BUFx2_ASAP7_75t_R`` driver and outputs with a 4 fF load. Every output comes straight from a
register through its output buffer, ``m_axis_res_tdata[6]`` included (in release 1.1 it passed through the
saturation flag's logic after its register), and ``m_axis_res_tready`` drives only the skid buffer's control
registers: it selects the load multiplexers of the port register and the skid entry, and that fan-out sets its
slack. Against 800 ps the result stream's budgets leave 408 ps on each side, where 1.1 had 517 ps.

The block meets every budget. Its worst slack inside the budget on each stream, from the worst-path report on the
sign-off's parasitics, is:

=========================================== ================ ===============
ports                                       setup, SS        hold, FF
=========================================== ================ ===============
s_axis_disp_tdata, tuser, tlast, tvalid     +235.7 ps        +3.5 ps
s_axis_disp_tready                          +415.3 ps        +73.9 ps
m_axis_res_tdata, tuser, tlast, tvalid      +146.2 ps        +55.7 ps
m_axis_res_tready                           +40.5 ps         +39.6 ps
=========================================== ================ ===============

The disparity inputs' worst setup is at a FIFO entry's clock gate, whose enable ``s_axis_disp_tvalid`` reaches, and
their worst hold is the block's worst, on ``s_axis_disp_tdata[114]`` into a FIFO entry. Inside the block the worst
hold slack at the fast corner is +3.5 ps (setup +19.0 ps at the slow corner). The SoC must not eat into it: the
block's clocks must arrive with the skew and slew that the block was signed off with, so the SoC's tree should end
at the clock pins with a slew no worse than a BUFx2 driver gives.

Against release 3.2 the result stream lost setup slack, 58.6 ps on ``m_axis_res_tready`` and 32.3 ps on the worst
output. We traced both worst paths at SS with 5% OCV on our own extraction, which equals the sign-off's. A port
budget counts from the register whose clock lies nearest the mean arrival, and that register's clock came 25.2 ps
later, as the mean did. The later clock is not what ``m_axis_res_tready`` lost, because the skid buffer's registers
that capture it came 28.2 ps later too. The loss lies in the path from the pin. The repair at global route put a
hold buffer behind the input buffer (34.4 ps), the input buffer is a BUFx4 of the regular threshold where release
3.2 had a super-low-threshold BUFx3 (24.8 ps more), and the select gates take 13.0 ps more. The paths behind that
hold buffer keep +35.6 ps of hold at FF. The result outputs lost about 8 ps to the clock, since at the median their
port registers came 33.3 ps later (the median port lost 7.5 ps). The worst one, ``m_axis_res_tdata[61]``, also
drives the 67.6 um scan hop by which its chain passes from the port registers' clock gate to a grid bank's read-data
registers, and that load adds 43.3 ps to its clock-to-output delay.

=========================================== ====================== ======================
slack change from release 3.2 at SS, ps     ``m_axis_res_tready``  worst result output
=========================================== ====================== ======================
clock of the register nearest the mean      -25.2 (launch)         +25.2 (capture)
clock of the skid buffer's register         +28.2 (capture)        -34.3 (launch)
cells of the path                           -72.2                  -24.3
wires of the path                           +4.1                   +1.0
setup time                                  +6.4
slack, release 3.2 to 3.3                   +99.15 to +40.48       +178.51 to +146.16
=========================================== ====================== ======================

Resets
------

Both resets are asynchronous and low active, and each is synchronized inside the block. Either may be asserted
alone or both together, in any order, and each must stay low for at least 16 ``clk_disp`` cycles (20 ns) with both
clocks running. ``rst_core_n`` clears the configuration, so the SoC must send a configuration packet after it.
``rst_disp_n`` keeps the configuration and aborts only the frame being received. The block accepts no beat on the
disparity stream while the logic behind it is in reset, and ``s_axis_disp_tready`` stays low after a core reset
until the grid clear (128 ``clk_core`` cycles) has ended.

After a core reset a result packet in progress is cut off without ``tlast``. Fusion must discard a partial packet
and find the next packet by ``tuser`` bit 0.

Configuration rules
-------------------

A configuration is applied from the next frame, and each frame result carries the configuration number
(``config_id``) of the configuration that it used. A configuration report can arrive before the results of frames
that were already in flight, so fusion must read the segment bounds of a result from the configuration with that
number, not from the newest one. At most 255 configuration packets may be accepted between a frame's start and its
result, since the number is 8 bits and a 256th would give a second configuration that number.

Sample stride and segment bounds
--------------------------------

A segment gets a plane only if its points come from at least two image rows and span some width. With the camera
at height ``h`` above the ground and focal length ``f`` in pixels, ground at depth ``Z`` lies on image row
``v = cy + f h / Z``. The sampled rows are ``stride`` pixels apart, so each segment that must get a plane needs

.. code-block:: text

   f x h x (1 / bound[s] - 1 / bound[s+1]) >= 2 x stride        (pixels)

For example, with f = 1,000 px and h = 1.2 m, a segment from 40 to 60 m spans 10 rows, so the stride must be 5 or
less. A segment that fails this rule is reported invalid, and its cells are classified against the nearest valid
plane in front of it. When no plane of the frame is valid, a column whose cells hold points reports unknown, where a
cell holds points with two or more in segments 0 to 3 and with one or more in segments 4 to 7. The near segments
need two sampled points on an object in its cell (block specification, Free-space classifier), and the far ones one.

Power and IR drop
-----------------

VDD and VSS enter the block on M9, each as 13 straps 1.6 um wide at a 20 um pitch across the whole height, with
12 M8 straps of each net at a 10 um pitch below them. The SoC's mesh connects to the M9 straps. On the signed-off
workload at 1.25 GHz the block draws 112.5 mW at the typical corner, of which 100.7 mW is the SRAM estimate and
11.78 mW the standard cells. Release 3.0 drew 132.0 mW, with 31.3 mW in the standard cells. The clock gates
follow the load, and the workload keeps the front end busy in 89% of its cycles but the lanes in only 19%.

A block that streams and iterates without a break draws more. The busy bench (``tb/hosta_gpe_busy_tb.sv``,
measured by ``signoff/hosta_gpe_busy.toml``) sends disparities at the full rate with every iteration over a full
buffer, so that the lanes are busy in 98.4% of the cycles, back-projection in 96.8% and the solver in 81.5%. Over
its steady window the standard cells draw 22.65 mW (123.4 mW in all), against 22.39 mW on release 3.2's layout
(run record of the busy power). The top must therefore plan for about 124 mW, or 177 mA at 0.7 V, when the block
runs without a break. This replaces the earlier estimate of up to about 31.3 mW, which assumed every gate open.

The static drop inside the block, fed at its M9 pins, is 1.21% (8.5 mV) on VDD and 0.99% (6.9 mV) on VSS, with the
SRAMs at the specification's estimates scaled to 1.25 GHz (3.41 mW for each point-store macro and 2.28 mW for each
grid bank). The worst point on VDD is an SRAM clock buffer of grid bank 0 of set 0 and on VSS grid bank 1 of set 0.
The drops of the levels add, so the SoC's grid up to the block's pins may drop at most 1.79% (12.5 mV) on VDD and
2.01% (14.1 mV) on VSS. The block is designed to keep its own drop within 1.5% (block specification, Power), so an
SoC grid planned to 1.5% stays within the limit with any later layout of the block.

SRAM views
----------

The twelve SRAMs are the platform's abstract macros, with a typical-only timing view. Their timing carries a 10%
derate instead of 5%, and the macro timing, the power and the IR figure that rest on them are estimates. Paths into
and out of the SRAMs stay inside the block.
