Clock tree of release 3.1
=========================

Release 3.1 put the datapath of release 3.0 behind 123 clock gates. Its sign-off reads a clock skew of 38.3 ps
between launching and capturing registers (21.6 ps in release 3.0), and the layout carries 3,920 hold buffers
(1,660 in release 3.0). This record traces both on R24's layout, which is byte-identical to R23's, and the 12.9 ps
setup loss from the clock tree to global route of R22. No layout was changed, and the figures here are readings of
existing layouts, for the next base revision.

How the figures were made
-------------------------

All timing below comes from scratch scripts that are not part of the project. The routed DEF of R24 was timed in
OpenROAD with the platform's Liberty at FF, the final SPEF of the flow (the layout tool's own extraction, not the
sign-off's), ``constraints/func.sdc`` with its derates and ``scan_en`` left free, as the flow's hold repair leaves
it. A hold buffer is a cell that the repair named ``hold`` followed by a number (3,380 BUFx2 and 540 BUFx4, all
RVT). Each chain of them was followed back to the first other driver and forward to the pins it feeds. The class of
a buffer is that of the worst FF hold path into those pins: its start and end register, and the clock source of
each, which is the nearest clock gate above the register's clock pin, or the clock port for an ungated register. A
chain that ends on a gate input was followed through that gate. Only 39 buffers feed pins of two classes, and they
count with the larger.

Release 3.0 was rebuilt from commit ``c54274f`` on 2 threads, and R22 from ``d99e319``, whose flow and RTL are those
of R22's commit ``e6313b5``. Both reproduce their runs: 1,660 hold buffers for release 3.0, and for R22 3,942 hold
buffers, +1.5 ps in the flow's final report and the recorded stage losses to the tenth of a ps. The saved stages
(``4_cts``, ``5_1_grt``, ``6_final``) were timed in the layout tool's timer at SS, each with its own estimate or the
final SPEF, since OpenROAD cannot read those databases. Insertion delays are at SS without derates, on the final
SPEF, so they differ from the clock-gate report of release 3.1 (OpenRCX) by 1 to 3 ps.

Hold buffers by path class
--------------------------

=========================================== =========== ===========
class of the path behind the buffer         release 3.0 R24 (3.1)
=========================================== =========== ===========
scan hop (QN to SI)                                 710       2,647
scan hop, of them between different gates           175       2,276
functional, between different gated trees             0         396
functional, gated to ungated                         11           1
into an SRAM                                        769         778
out of an SRAM                                        0           0
other: inputs, paths in one tree                    170          98
total                                             1,660       3,920
inserted after the tree                             765       2,119
inserted at global route                            895       1,801
=========================================== =========== ===========

The rise of 2,260 buffers comes from the scan hops (+1,937) and the functional paths between gated trees (+396),
less 73 elsewhere. The SRAM inputs need as many as before, and no path out of an SRAM needs any (their FF hold
slack is +177 to +214 ps).

The scan chains are stitched by location after the first global placement, before any gate has a tree, so in
release 3.1 37% of the hops cross from one gate's registers to another's. Counted over every hop of the routed
netlists (a chain in front of pins of two classes counts once here, so the totals differ from the table above by
a few buffers):

==================== ========= ======== ======= ========= ======== =======
clock relation       hops, 3.0 buffered buffers hops, 3.1 buffered buffers
==================== ========= ======== ======= ========= ======== =======
one tree or one gate    13,355     3.3%     460     8,234     1.5%     121
different gates            703    24.9%     175     5,780    38.1%   2,294
gated and ungated          229    23.6%      56       468    38.0%     204
clk_disp (FIFO)          1,070     1.1%      12     1,070     4.3%      46
==================== ========= ======== ======= ========= ======== =======

The buffered ends show why. The timer removes the derate on the clock path that launch and capture share, and a
hop between two gates shares only the trunk above them:

.. code-block:: text

   class            relation           ends   skew credit    net  chain  slack ps/buf
   scan hop         different gates    2216   24.5    8.6   15.9   17.1   23.2   16.6
   scan hop         same gate           110   24.6   17.7    6.9   15.1   20.9   15.0
   functional       different gates     401   26.9    6.3   20.6   14.1   26.5   14.0
   into an SRAM     gated to ungated    714   45.6   12.1   33.6   55.5   36.9   35.1

Skew is the late capture clock less the early launch clock at FF, credit the common-path removal, chain the delay
of the buffers in front of the pin, all in ps. A hop between gates keeps 9 ps more of the derate than a hop under
one gate. Without its buffers a cross-gate scan hop would read +6.2 ps on average, just under the repair's 8 ps
hold margin, and one buffer of about 17 ps lifts it to +23 ps. In all, 2,899 of the 3,920 buffers (960 of 1,660 in
release 3.0) stand in front of ends whose FF hold slack without them would still be zero or more on this SPEF.
They are there for the repair's margin, which the hold loss of R1 (7.7 ps) sets.

The lane's gate and the SRAM clock pins
---------------------------------------

The lane's single gate (``u_lane[0].u_gate_pipe``, ICGx5) stands at (50.2, 52.4) um, in the pin channel between the
first two point-store macros, and its clock pin is reached at 83.4 ps. Its subtree has three levels: one buffer at
145 ps, five at 191 to 198 ps and 100 leaf buffers at 238 to 252 ps, over 3,185 registers from x = 3 to 145 um and y
= 3 to 124 um. The registers form two clusters and two pipelines that join them: the moment accumulators
(``ls_sums`` and the weighted carry-save pairs, about 1,600 flops) west of x = 75 um, the divider and residual stage
(``divisor``, ``remainder``, ``quotient``, ``magnitude``, the plane registers, about 750 flops) at x = 124 to 145
um, and ``point_pipe`` and ``control_pipe`` across the region. The tree builder clocks such a gate early so that its
long subtree ends level with the rest, and every path from the lane to another unit then shares at most the trunk
above 83 ps. The lane sits on one side of 981 hold buffers, 567 of them scan hops to and from the solver. Its enable
check has +143 ps of setup at SS, so the early gate costs no timing today.

The SRAMs are hung on the register tree after it is built (``flow/cts.tcl``), each through a buffer of its
nearest leaf's size (BUFx4f) fed by that leaf's input net. That buffer drives one or two macro clock pins of 25 fF
each, and adds 55 to 87 ps:

======================== ============ ============= ==========
clock sinks              buffer input buffer output clock pins
======================== ============ ============= ==========
grid, row 0 (4 banks)    250-252 ps   336-339 ps    340-343 ps
grid, row 1 (4 banks)    237-251 ps   322-337 ps    327-342 ps
point store (4 macros)   223-227 ps   278-283 ps    280-285 ps
gated registers                                     238-266 ps
ungated registers                                   244-276 ps
======================== ============ ============= ==========

At FF the grid's clock pins come 25 to 36 ps after the latest register and the point store's 1 to 6 ps after it,
and every macro input has a hold time of 50 ps (55 ps with the SRAM derate). That is why 778 buffers stand in
front of the SRAM inputs, with 55 ps of buffer delay per pin on average.

The setup loss of R22
---------------------

R22 lost 12.9 ps of worst setup slack from the tree (+18.8 ps, placement estimates) to global route (+5.8 ps). Over
the tree's 1,000 worst endpoints, the launch clock moved later by 2.8 ps on average and the capture clock by 3.3 ps,
and their difference changed by -7.2 to +7.5 ps (95th percentile 5.3 ps), so the clock tree added little. The losses
come from the netlist. On the same ``5_1_grt`` netlist the placement estimates read 0.0 ps, so the changes made at
global route took 18.8 ps on those estimates, and the global-route estimates gave 5.8 ps back:

.. code-block:: text

   R22  wns cts 18.8 grt-netlist/placement-est 0.0 grt 5.8
     skew change (launch later less capture later): mean -0.3 p95 5.3 max 7.5 min -7.2
     loss from the netlist change (same estimate): mean 14.1 max 57.2
     loss from the estimate change (same netlist): mean 2.1 max 14.8
   R24  wns cts 20.1 grt-netlist/placement-est 19.4 grt 16.7
     skew change (launch later less capture later): mean -0.2 p95 2.5 max 6.5 min -5.2
     loss from the netlist change (same estimate): mean 0.3 max 28.1
     loss from the estimate change (same netlist): mean 1.7 max 19.7

The layout tool's report of R22's repair at global route shows the change. With the tree's netlist on global-route
estimates the worst slack was 13.6 ps, so 5.2 ps went to the change of estimate. The repair then found no setup
violation, but its last step sized the whole design for slack and area against the 0 ps margin: 2,913 cells, 1,227
of them smaller and 1,567 to another threshold, which took the worst slack to 4.1 ps and then 5.8 ps. Its largest
losses (50 to 57 ps) are the lane's divider stages (``divisor_triple`` into ``remainder``). In R24, with margins of
13 and 1 ps, that step was taken back and no cell was resized for setup at global route. The 13 ps tree margin
therefore holds the loss for another reason than the one in the run record of release 3.1 (R22): the spread between
gated subtrees does not grow by tens of ps from the tree to global route, and the repair's sizing at a 0 ps margin
did the damage. The rule that sets the margins still stands, and the figures behind it are unchanged.

Plan for the next base revision
-------------------------------

Each item changes only the flow's scripts. The figures are estimates from R24's ends, and none was tried.

=============================== =============== ========= =========================== ====================================
change                          hold buffers    cell area setup cost                  rests on
                                saved           saved
=============================== =============== ========= =========================== ====================================
stitch each chain through one   2,100 to 2,350  160 to    none in function (scan is   about 140 hops left between groups
gate's registers at a time,                     180 um2   timed at 10 ns)             at 38% buffered, the rest at the
by location inside the gate                                                           in-gate 1.5% or release 3.0's 3.3%
SRAM clock buffer sized for the about 460       35 um2    into the SRAMs the worst    each SRAM input end with its capture
macro pins and fed one level                              path goes from +81.2 to     clock moved to the latest register
higher, so that the pins land                             about +27 ps (SS), out of   (270 ps at SS, 164 ps at FF), its
at about 270 ps                                           them every path gains       present buffer delay per buffer and
                                                          10 to 73 ps                 the 8 ps repair target
the lane's gate split into      up to 396       up to     none found: the lane's      cross-gate paths given the in-gate
three by cluster, each unit's   (functional,    30 um2    enable has +143 ps and a    credit (17.7 ps at FF) or half of it;
gates hung on one branch        cross-gate)               later gate adds to it       the same model leaves 159 to 490 of
                                                                                      the cross-gate scan hops
=============================== =============== ========= =========================== ====================================

The stitching is the large item, and costs only the few long hops between groups. It needs the clock gate of each
register at stitching time, which the netlist already gives, since each gate's output drives its registers' clock
net until the tree is built. Together with the SRAM clocks it would bring the buffers to about 1,100 to 1,350, below
release 3.0's 1,660, and the area down by about 200 to 215 um2, 1.6 to 1.8% of the 12,223 um2 of cells. The gate
split overlaps the stitching on the scan hops, and its own saving on functional paths rests on a tree in which each
unit's gates share a branch below the trunk, which we have not built. Its effect on the clock power is not known:
the gates move down into their clusters, so more of the lane's tree runs on every edge, against fewer long wires
behind the gate.

The power that these buffers draw on the workload was not read. A hold buffer on a scan hop switches with the flop
that drives it, in function as in shift, so the saving follows the data activity of the flops at the head of each
chain, and will be small beside the 3.97 mW of the clock network. The sign-off's per-instance power of R24 would
give it directly.

Power with every gate open
--------------------------

The integration notes (Power and IR drop) and the record of release 3.1 (Power on the other bench runs) say that a
block that streams and iterates without a break would draw up to about release 3.0's 31.3 mW of standard-cell
power with every gate open. No run of the bench does that. The workload waits for the block to go idle before each
new configuration, and its lane is busy in 19% of the cycles. ``unstored`` streams without a break, but iterates
only at the end of each of its two frames, and takes about 25 minutes on a netlist. ``signoff/hosta_gpe_busy.toml``
reads its layout from ``build/flow/final`` of the checkout it runs in and its activity from the bench run that
``-D run=`` names, so it can only measure runs that the bench has. The figure therefore stays an estimate. It rests
on these points:

* R20 drew 30.9 to 31.3 mW on runs of different load, so in release 3.0 the data activity moved the total by
  about 0.4 mW, and most of the power was the clock on 15,744 flops (21.29 mW sequential, 8.57 mW clock network).
* With every gate open, release 3.1 clocks 15,800 flops on every edge through a tree of 822 buffers (809 in R20),
  and adds the 123 gates (0.36 mW on the workload). Scaled from R20 by those counts, with R24's combinational
  power, that is about 21.4 mW sequential, 9.1 mW clock network and 1.3 mW combinational, or 31.7 mW at the
  workload's data activity.
* A block that iterates without a break keeps the lane and the solver busy in nearly every cycle, not in 19% and
  17%, so its data activity and combinational power (1.43 mW in R20) would rise beyond anything measured.

"Up to about 31.3 mW" is therefore an estimate that rests on R20's workload activity, and reads about 0.4 mW low
even there. A bound needs a bench run that streams and iterates without a break, and its power check on this
layout.

What went unchecked
-------------------

* The FF timing used the flow's final SPEF, not the sign-off's parasitics, which were not read. The chain delays
  and common-path credits come from the layout tool's timer on the routed database, since OpenROAD crashed on those
  queries. Its hold slack at the 4,131 buffered ends agrees with OpenROAD's within 0.3 ps on average (99% within
  8 ps), and both read +11.0 ps at the worst of them.
* The stage timing (tree and global route) is the layout tool's timer, which reads the worst path a few ps low
  against OpenSTA, as the flow description says.
* The estimates above were not tried in a layout, and their power was not measured. A sign-off power run on a
  copy of R24's layout, started for the hold buffers' own power, was stopped before it had simulated the
  workload. The R22 and release 3.0
  rebuilds ran on 2 threads, and matched their runs in every figure compared, but were not compared byte for byte.
* The flow's settings (``flow/config.mk``) name R21 and "120 gates" for the 12.9 ps loss, where the records name
  R22 and 123 gates.
