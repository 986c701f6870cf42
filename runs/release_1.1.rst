E1, E2 and R8: release 1.1, an ECO on the routed 1.0 database
==============================================================

Release 1.1 adds the saturation flag to the status beat (bit 6) as an ECO on release 1.0's routed database, and
fixes two faults of 1.0 that the new testbench found. Every 1.0 cell keeps its master and its place. The flow is
described in ``doc/flow.rst`` (ECO on the routed database), and the change list is ``eco/gates.txt``. The figures
below come from our own extraction and ``make eco-timing`` unless a line names the sign-off command.

E1: the flag on spare gates alone
---------------------------------

The flag needs the AND of 48 count bits, then tuser[1] and the register's bit 6. With two-input spares that is at
least seven levels. E1 mapped the list ``eco/gates_metal_only.txt`` (33 NOR2 and 17 NAND2) onto the spares nearest
each gate's pins, a metal-only change with 134 nets routed again and no router violation. It missed the result
port's output budget:

.. code-block:: text

   corner SS setup_wns_ps -41.56 setup_tns_ps -41.56 hold_wns_ps 20.31 hold_tns_ps 0.00
   setup 1      -41.56  u_egress.out_data[49]$_DFFE_PP_/QN             m_axis_res_tdata[6]

     4   11.85  187.99  169.29  406.95 ^ u_egress.out_data[49]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
     1    3.63   74.72   60.15  467.10 v spare_4_14_nor2/Y (NOR2x1_ASAP7_75t_L)
     ...                                                  (five more spare levels, 24 to 58 ps each)
     1    1.79   34.86   24.30  732.82 v spare_3_16_nand2/Y (NAND2x1_ASAP7_75t_L)
     1    8.98   57.36   59.25  792.06 v output953/Y (BUFx2_ASAP7_75t_R)
                                756.13   data required time

The port's 365 ps of output delay leaves about 520 ps from the launching register's clock edge. The seven x1 gates
at SS take 24 to 60 ps each with the spare grid's wires (12 to 36 um), and the register's weak inverted output, loaded with one more
wire, took 169 ps where the port's own path takes 90 ps. A first list, which took the count bits after the port's
inverters and used eight levels, missed by 146.6 ps in the worst-path report's reading (below). Nothing within the spares closes the rest: seven levels
is the least that two-input gates allow for 50 inputs, and the spares are all x1 LVT. E1's best figure is -41.6 ps.
The worst-path report of the own checks (``make check-paths``) read -67.2 ps on the same layout, because it reads
the constraints before the parasitics, and the port budgets then take other reference pins (left as it is, see
below).

E2: new cells for the flag, spares for the fixes
------------------------------------------------

The same flag as new cells (eight AND4, two AND2, an OR4 and an AO21, all SLVT) takes five cell levels. Each new
cell replaces the filler and decap cells of the nearest run that fits it. On its own this met the budget with
+76.6 ps.

The new testbench (``eco/tests.patch``) then failed on 1.0's RTL in its ``corners`` case. Zero disparities in a
beat beyond the image width were counted in ``dropped_samples`` (16 where 6 were due), and a one-beat configuration
packet with ``focal`` = 0 was flagged out of range as well as of the wrong length. Both go against the
specification's corner cases. Their fixes are RTL patches (``eco/zero_beyond_width.patch``,
``eco/config_flags.patch``) and 28 more lines of the change list. The logic has no named nets inside, so the nets
were found by evaluating the 1.0 netlist's cones with the cells' Liberty functions against the RTL: the eight
inputs of the beat's count adders are exactly the sampled lanes (two inverted) over all 16,384 values of phase,
stride and row phase, and seven lanes' nonzero flags already exist in the sample engine's mask logic. Lane 2's flag
is built from spares.

With every fix gate on spares, the stride-to-count path kept only +4.2 ps: two spare levels in the sampled lanes'
path. E2 puts the six sampled lanes that the adders take true through new AND2 (SLVT) cells instead, and keeps the
spares elsewhere.

======================= ================================================================
figure                  E2
======================= ================================================================
gates                   20 on spares (13 NAND2, 5 NOR2, 2 inverters), 24 new cells
filler and decap cells  35 replaced by the new cells, the gaps filled again
nets routed again       142 (sign-off's frozen figure), no other net moved
router violations       0
frozen figures          cells_added 24, cells_removed 0, cells_resized 0, cells_moved 0,
                        nets_rerouted 142
new path at SS          m_axis_res_tdata[6] +102.0 ps setup, +165.9 ps hold
new path at FF          +316.1 ps setup, +73.0 ps hold
fix paths               drop_count[2] +27.3 ps setup at SS (the design's worst), hold
                        +37.2 ps at FF
design WNS / hold       SS +27.3 ps, FF hold +7.48 ps (1.0: +33.26 ps, +7.48 ps)
spares left             161 NAND2, 169 NOR2, 172 inverters, 174 buffers
======================= ================================================================

The worst setup path is now a fix path, from the stride register (``u_config.current[165]``) through the phase
mask and the count adders to ``u_parse.drop_count[2]``, at +27.3 ps. The next is 1.0's worst, unchanged.

The wire length of each touched net is in ``build/flow/results/asap7/hosta_gpe/eco/eco_map.txt``. The new nets
run from 0.4 to 48 um. The longest are the count bits of the flag's trees, from the port registers, which lie
along the south edge, to the AND4 cells.

.. image:: eco_block.png

.. image:: eco_egress.png

The pictures (``make eco-picture``) draw the touched nets over the block, and the south-east part where they lie:
the flag's trees by the result pins on the right, the fixes by the parser on the left.

Timing as sign-off judges it
----------------------------

The flow's own final summary had read 16 ps below sign-off on the 1.0 layout (+17.2 against +33.3 ps). The cause
is in ``doc/flow.rst`` (Timing of the routed design): the layout tool's extraction puts 10% more capacitance on the
same wires than OpenRCX, and its timer adds delay where one signal reaches two inputs of a gate. The ECO is
therefore timed by ``scripts/routed_timing.tcl`` on our own extraction, one corner a session, which matched the
sign-off command at every endpoint of the 1.0 layout within 0.001 ps.

R8: release 1.1 from a clean checkout
-------------------------------------

To be filled in from the release run.

DRC where the metal changed
---------------------------

To be filled in from the seeded DRC runs.

What went unchecked
-------------------

To be filled in.
