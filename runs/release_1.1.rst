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

R8 is a clean checkout of commit 7fed808 with an empty build folder: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
(the 1.0 layout, the ECO, the views, the whole sign-off run with the figures recorded, and the own checks), then
``signoff run signoff/hosta_gpe.toml --release``. The 1.0 DEF came out with release 1.0's sha256 (c510a5af...), so
the ECO stage went on, and the ECO DEF came out byte-identical to E2's (8ea7ee6c...). ``make signoff`` took 85
minutes beside a CI run of the same commit (5 passed, 0 failed, 38 minutes) and DRC draws, and the release run 29.

========================================= ========================== ==========================
figure                                    R7 (release 1.0)           R8 (release 1.1)
========================================= ========================== ==========================
whole sign-off run                        PASS, 31 passed            PASS, 31 passed
not applicable                            frozen, antenna, levels    antenna, levels, record
release bars (``--release``)              PASS, 31 passed            PASS, 32 passed
frozen (cells added, removed, resized,    n/a                        24, 0, 0, 0, 142
moved; nets routed again)
own checks                                all passed                 all passed
setup WNS func SS, shift SS               +33.3 ps, +554.2 ps        +27.3 ps, +554.2 ps
hold WNS func SS / TT / FF                +20.3 / +12.4 / +7.5 ps    +20.3 / +12.4 / +7.5 ps
result port setup / hold, as the         +258.8 / +37.0 ps          +76.6 / +37.0 ps
worst-path report reads them
port skew, clock slew                     11.4 ps, 29.6 ps           11.4 ps, 29.6 ps
static IR drop, power                     2.85%, 116.0 mW            2.85%, 116.0 mW
synthesized cells, placed cells           65,663, 73,128             67,638, 73,152
cell area                                 11,943 um2                 11,946 um2
router violations, DRC markers            0, 0                       0, 0
SLVT share routed                         9.4%                       9.4%
RC correlation, mean offset               98.9%, -3.61 ps            98.4%, -3.17 ps
coverage, lines and branches              99.5%, 97.9%               99.5%, 98.4%
(release bench)
mutants, all and control (whole run;      93.3%, 95.0% (90.0%)       93.3%, 95.0% (90.0%)
release bench)
========================================= ========================== ==========================

The synthesized count is the 1.1 RTL's, which sign-off's size check reads. The worst-path report reads the
constraints before the parasitics, which moves the port budgets' reference; ``make eco-timing``, in sign-off's
order, gives the flag path +102.0 ps. The own checks' timing on our
extraction read +27.30 ps setup at SS and +7.48 ps hold at FF, and sign-off +27.302 ps and +7.481 ps. The stage
margins' check measured losses of 28.0, 2.5 and -4.6 ps (placement, clock tree, global route), the last from the 1.0
global route to the ECO layout. The release run ended:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 707 s
   PASS  mutants      2 of 2 items passed, 1816 s
           note: survivor 97 (control): .../gpe_result_out.sv:59: bit 7 of a constant inverted in
                 'sum[16] ? 16'hffff : sum[15:0]', in the logic of u_egress.set
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hosta_gpe: 32 passed; not applicable: antenna, levels

Survivors 19, 22 and 105 are the same as in release 1.0 (``function.rst``). Mutant 97 saturates unstored_points,
which only the long extra run reaches, as before.

DRC where the metal changed
---------------------------

The sign-off command runs the kit's deck on 79 of the die's 392 windows in a draw (a 28 x 14 grid of 9.84 um
squares, numbered here by column from the west and row from the south). The changed wires and cells of E2 lie in
47 windows, columns 12 to 25 and rows 0 to 4, found from the DEF's routes of the 142 touched nets and the places of
the changed cells. A draw's windows were read back from the clips that it ran, by the standard-cell shapes in
each. ``signoff run signoff/hosta_gpe.toml --only drc --seed N`` ran on E2's layout, which R8 rebuilt byte for
byte, each with its own ``--out``, and R8's own draw counts too.

================ ======= ================ ===========
draw             windows changed windows  cumulative
================ ======= ================ ===========
R8 (whole run)        79               11          11
seed 1                79               15          20
seed 2                78               17          28
seed 3                79               15          32
seed 4                79               11          36
seed 5                79               11          40
seed 6                79               15          42
seed 7                79               10          42
seed 8                79               17          43
seed 9                79               12          44
seed 10               79               11          44
seed 11               79               16          45
seed 12               79               16          45
seed 13               79               12          45
seed 14               79               13          46
================ ======= ================ ===========

The first draw to run each changed window through the deck (column,row):

* R8 (whole run): 15,1 15,2 17,1 18,2 19,2 19,3 22,2 23,3 24,0 24,2 25,1
* seed 1: 13,0 14,0 16,2 17,3 18,1 18,3 18,4 23,2 25,2
* seed 2: 17,4 21,1 21,2 21,3 22,0 22,3 24,1 25,0
* seed 3: 14,1 21,4 22,4 23,0
* seed 4: 16,1 20,3 21,0 23,1
* seed 5: 16,0 17,0 18,0 23,4
* seed 6: 15,3 17,2
* seed 8: 15,0
* seed 9: 20,4
* seed 11: 16,3
* seed 14: 22,1

Seed 2 shows 78 windows because two of its clips map to one window in this reading. Every draw passed, with no
marker beyond the rules that stock blocks break.

What went unchecked
-------------------

* DRC in one changed window. 46 of the 47 windows that hold a changed wire or cell went through the deck in R8's
  draw and seeds 1 to 14. Window 12,0 (x 118.0 to 127.9 um, y 0 to 9.8 um) did not. It holds part of the rerouted
  net ``_002510_`` (head_data[33]'s inverted output, an input of lane 2's nonzero flag). A further draw was not run
  within the session's time.
* The saturation flag is not a metal-only change. It needs 24 new cells in place of 35 filler and decap cells, so
  the base layers differ from 1.0 where they stand, and ``[frozen]`` does not keep ``base_layers``.
* The worst-path report (``make check-paths``) reads the constraints before the parasitics, so its port slacks
  differ from sign-off's order of reading (E1 -67.2 against -41.6 ps, the flag path +76.6 against +102.0 ps). It
  was left as it is, since release 1.0's figures came from it, and ``make eco-timing`` gives the ECO's figures.
* The nets of the two fixes were found by a one-off evaluation of the 1.0 netlist's cones, which is not kept in the
  repository. The equivalence proof of the ECO netlist against the 1.1 RTL, the register pairing and the testbench
  judge the result.
* The flow's own hooks that built 1.0 (``flow/stage_report.tcl`` and ``flow/place_repair.tcl``) still find taps and
  fill by name, since they are the scripts that rebuild the released database; the own checks now go by master
  type.
* The flow's final summary still reads the layout tool's extraction and timer, 16 ps below sign-off on 1.0; it is
  left as the flow's stage-to-stage figure (``doc/flow.rst``).
* ``aborted_frames`` is not driven to 255 on an unconfigured report, since the core reset that such a report needs
  also clears the count.
