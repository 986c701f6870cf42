E6 and R39: release 3.5, a metal-only change on the routed 3.4 database with spare gates
========================================================================================

Release 3.5 mends two faults of the RTL. The point store kept the previous frame's counts under an 8-bit
configuration number, so 256 accepted packets after a frame its counts passed to a frame of another configuration
with the same number, which could start a segment at N = 1,024 and lose its plane. And with ``LANES`` = 2 one solver
took 106 cycles a segment against the two lanes' 64, so an iteration over a full buffer took 848 cycles, not 512.
The tests that fail before the mends are in ``function.rst`` (M7). The layout is release 3.4's routed database with
the point store's guard made in metal and vias on spare gates. The second solver exists only with ``LANES`` = 2, and
with one lane its start condition and queue input reduce to release 3.4's, which the equivalence check proves. E6 is
the change list as run in the working checkout, in four tries, and R39 is release 3.5 from a clean checkout.

Where the change goes
---------------------

In the RTL the point store's ``prev_known`` is cleared when an accepted packet's new number equals ``prev_config``,
and the frame registers' clock gate ``u_pstore.u_gate_frame`` opens on every accepted packet so that the flag can
load. No register is added. In release 3.4's netlist:

======================= ================================================================================
net                     function
======================= ================================================================================
``_017672_``            accepted: an AND4 of ``end_pending`` and the inverted error flags of ``u_config``
``_001249_``,           ``config_id`` + 1, bit 0 from the ``config_id[0]`` flop's inverted output, bits 1
``_018496_`` to         to 7 from the increment that feeds the D pins of ``u_config.current[279:272]``
``_018502_``
``_013164_`` to         NOT ``prev_config[7:0]``, the flops' inverted outputs
``_013171_``
``_034284_``            ``prev_known``, an INVx1 on the flop's inverted output
``_113465_``            the AO21 in front of ``prev_known``: (prev_known AND NOT reset) OR (commit AND NOT
                        reset); its A1 pin takes the new term
``_018049_``            the frame gate's old enable, ``frame_wake`` OR reset
======================= ================================================================================

Each bit's mismatch is an XNOR of the new number with the inverted ``prev_config`` bit, made of a NOR2 and an AO21.
The flag's term becomes ``prev_known`` AND (NOT accepted OR any mismatch), and the gate's enable takes an OR4 with
the accept.

Four tries of the change list
-----------------------------

Each try rebuilt release 3.4 from its commit (``make final``, held to R38's DEF, ``2e008e69...``), ran the change
list and timed the layout on our own extraction (``make eco-timing``). The number bits come late out of the
increment's carry chain (bit 6 at about 750 ps at SS), and the frame gate's clock arrives 124 ps before the flops'.
The table gives the setup slack at SS of the gate's enable and of ``prev_known``'s D pin.

===== ========================================================= ====== ============ ============ ================
try   structure                                                 spares gate ENA     flag D       other
===== ========================================================= ====== ============ ============ ================
1     8-bit equal flag by two OR4 and a NOR2, NAND2 with the    23     -132.21 ps   -35.13 ps    slow model's
      accept, onto the gate's enable and ANDed into the term                                     period 945.6 ps
2     the gate takes the accept alone (RTL changed to match);   25     +251.38 ps   -25.88 ps
      bits 0 to 3 and the design's NOT (accepted OR reset) by
      two OR4 and an AND4, bits 4, 5, 7, 6 by one AO21 each
3     the accept inverted by a spare, bit 0 alone in the OR4,   27     +252.32 ps   +29.34 ps    slew 349 ps at
      bits 1 to 5, 7, 6 by one AO21 each, latest nearest                                         10 pins (limit
      the flop                                                                                   320 ps)
4     try 3 with a spare BUF driving ``prev_known`` to the      28     +254.93 ps   +49.45 ps    none
      eight gates
===== ========================================================= ====== ============ ============ ================

In try 1 the worst path ran from ``config_id[0]`` (clock at 287 ps, output at 421 ps) through six levels of the
increment to bit 6 (752 ps) and seven spare levels to the gate's enable (1,051 ps), against 919 ps required. The
enable could not take the compare, so the RTL now opens the gate on every accepted packet; every other register
behind it loads only on a frame start or a commit, so the extra edges change nothing (design review, R9-1). In try 2
the term's first input, the design's NOT (accepted OR reset), came at 721 ps from a heavily loaded buffer. In try 3
the INVx1 on ``prev_known`` drove eight spares over 139 um of wire.

The sign-off's equivalence check proved the routed netlist of try 4 equal to the RTL (6 of 6, with ``scan_en`` at
0), and its frozen, slack, electrical, clocks, structure and rebuilt checks passed on it. Block setup at SS stayed
+19.07 ps, on the lane path of release 3.3 (``u_lane[0].scaled_prediction[19]``).

The mapping
-----------

.. code-block:: text

   [INFO FLW-0971] 28 gates on spares, 0 new cells, 2 pins moved, 63 nets routed again

The detailed router ended its first pass with 5 violations and its second with none. The 28 spares (15 AO21, 8
NOR2, 2 OR4, and one each of AND4, INV and BUF) came from 16 groups of the spare grid, 3_9 to 7_10, between x 119
and 162 um and y 50 and 105 um, where the configuration's and the point store's registers meet in the central
region. 656 of 700 spares are left (100 NAND2, 88 NOR2, 99 INV, 95 AND4, 94 OR4, 81 AO21, 99 BUF). The longest new
wires are ``eco_pk`` (138.6 um, from the BUF), ``eco_wake`` (76.1 um, to the gate) and ``eco_m6`` (69.5 um).

Timing of the changed paths, our own extraction of try 4 (``make checks-eco``):

================================== ============ ============ ============ ============
endpoint                           setup SS     hold SS      setup FF     hold FF
================================== ============ ============ ============ ============
``u_pstore.prev_known/D``          +49.45 ps    +205.18 ps   +408.76 ps   +103.24 ps
``u_pstore.u_gate_frame/ENA``      +254.93 ps   +251.09 ps   +494.89 ps   +133.91 ps
================================== ============ ============ ============ ============

The worst setup through any input of the change list's gates is +49.45 ps (bit 1's NOR2, from ``config_id[0]``), and
the worst hold at FF +108.54 ps (the BUF, from ``prev_known`` itself). No hold or slew repair was needed.

What the change touched
-----------------------

``scripts/route_diff.py`` finds 64 nets with other pins or wiring between release 3.4's DEF and release 3.5's (the
28 new nets, the 16 spare groups' tie nets, the number, ``prev_config``, accept, ``prev_known`` and gate nets that
the spares load, and the two moved pins' nets), with changed wiring in 29 of the 338 DRC windows: 12,6 12,7 12,8 12,9
13,5 13,6 13,7 13,8 13,9 13,10 14,6 14,7 14,8 14,9 14,10 14,11 15,5 15,6 15,7 15,8 15,9 15,10 15,11 16,4 16,5 16,6
16,7 16,8 16,9. The frozen check confirms that every cell stands where it stood, so the other 309 windows are
release 3.4's. A geometric XOR of the two GDS files (``make eco-diff``, ``strmxor`` on one thread) finds 1,326 shapes
in 27 of those windows, on M2 to M7 and V1 to V6 (layers 20 to 70, datatype 0), none on M1 or below; windows 14,11
and 15,11 hold wires that the new route writes as other elements with the same shapes.

DRC draws
---------

The sign-off's own draw (the default seed) holds 10 of the 29 windows. We read the windows of seeds 1 to 18 from
the clips that each draw writes in its first minutes (stopped there), and seeds 18, 11, 17 and 6 together hold the
other 19. Each was then run whole, ``signoff run signoff/hosta_gpe.toml --only drc --seed N -j 4``, on the working
checkout's GDS, whose DEF is R39's byte for byte:

========== ======= =========== ========== ===================== ======================================
draw       windows new windows cumulative stock markers         changed windows drawn
========== ======= =========== ========== ===================== ======================================
R39 whole  68      68          68         46,683 in 15 rules    16,5 15,6 16,6 13,7 16,7 12,8 15,8 14,9
                                                                14,10 15,11
seed 18    68      46          114        46,395 in 15 rules    13,6 14,7 14,8 12,9 13,9 15,9 16,9 13,10
                                                                15,10 14,11
seed 11    68      31          145        43,077 in 15 rules    16,4 13,5 12,6 13,8 16,8
seed 17    68      24          169        42,554 in 14 rules    15,5 12,7 15,7
seed 6     68      16          185        42,781 in 15 rules    14,6
========== ======= =========== ========== ===================== ======================================

Each seeded draw passed in 641 to 758 s at four cores beside the release run, with no marker beyond the rules that
stock blocks break, so every window that holds a changed wire or a used spare has been through the deck on release
3.5's GDS. The whole run's own draw is R39's, on its clean checkout. The other 309 windows are release 3.4's, and its
draws and release 3.3's hold for them. Seeds 6, 11, 17 and 18 are now used on these base layers as well.

Ports against release 3.4
-------------------------

``make lockstep`` ran release 3.4's bench and cases (commit ``12eb561``) on release 3.4's RTL and on release 3.5's,
with the port and classifier traces: 13 of 13 runs pass and no column differs, in 372 s in the working checkout and
268 s in R39. Both lockstep faults still fail with their recorded messages against release 3.4's traces, so their
entries in the sign-off configuration stand as they were. No case of release 3.4's reaches 256 accepted packets,
so the lockstep says nothing about the guard itself; ``config_wrap`` and ``make bench-lanes`` do (``function.rst``,
M7).

The release runs
----------------

R39 is a clean clone of commit ``fed6dbe`` with an empty build folder: ``make signoff THREADS=8
SIGNOFF_FLAGS="--release -j 11"``. It rebuilt release 3.3 and release 3.4 from their commits with R37's and R38's
DEF hashes, and the ECO with the working checkout's DEF byte for byte (sha256 ``d94e1a80...``). Every check passed
but one:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 276 s
   PASS  equiv        6 of 6 items passed, 278 s
   PASS  drc          3 of 3 items passed, 1205 s
   PASS  gatesim      24 of 24 items passed, 2787 s
   PASS  faults       11 of 11 items passed, 550 s
   FAIL  record       20 of 21 items passed, 0 s
           fail synth_cells: 65496, recorded as 62366 (within 1.25e+03)
   SIGNOFF FAIL hosta_gpe (not signed off): 31 passed; failed: record; not applicable: antenna, levels

The synthesized netlist of release 3.5's RTL has 3,130 cells more than release 3.4's: the synthesis tool maps the
changed point store and top afresh, and the layout keeps release 3.4's cells, so no layout figure moved. The figure
was renewed with ``signoff run signoff/hosta_gpe.toml --only size --record`` (commit ``a6c19ba``), and R40 is a clean
clone of that commit with the same command. It
started from an empty build folder at 00:23 and ended in about 95 minutes, beside four DRC draws and a CI run:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 270 s
   PASS  frozen       7 of 7 items passed, 274 s
   PASS  equiv        6 of 6 items passed, 247 s
   PASS  drc          3 of 3 items passed, 1318 s
   PASS  gatesim      24 of 24 items passed, 3187 s
   PASS  faults       11 of 11 items passed, 740 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS hosta_gpe: 32 passed; not applicable: antenna, levels

It rebuilt releases 3.3 and 3.4 with R37's and R38's DEF hashes and release 3.5's DEF as R39's and the working
checkout's (``d94e1a80...``), and its figures are R39's.

Every own check passed in R39 and again in R40: the floorplan check of the placement that the ECO keeps, the LEF drop-in
and byte-for-byte checks, the four-state reset check (26 result beats, no unknown control output), the lockstep,
scan shift through all 8 chains, the SLVT share (14.8%, 14.7% and 14.5% at placement, tree and route), the stage
margins, the RC correlation (99.9% of the 1,000 worst endpoints within 15 ps, mean -2.13 ps, against 100% and -2.49
ps on release 3.4; the ECO's nets are estimated at global route without the spares' old tie wiring), the clock
report (skew 21.6 ps at ``clk_core``), 918 hold buffers, and 204 SRAM slacks of 12 macros, the worst +167.7 ps
setup into them at SS and +4.3 ps hold at FF, as on release 3.4.

======================================= ========================= =========================
figure                                  release 3.4 (R38)         release 3.5 (R39, R40)
======================================= ========================= =========================
setup, func, SS                         +19.04 ps                 +19.07 ps
hold, SS, TT, FF                        +17.68, +8.45, +3.50 ps   +17.68, +8.45, +3.50 ps
touched paths, setup SS / hold FF       +298.7 / +68.4 ps         +49.45 / +103.24 ps (own)
standard-cell power, workload, TT       11.784 mW                 11.785 mW
IR drop VDD, VSS                        1.21%, 0.99%              1.21%, 0.99%
spares used, left                       16, 684                   28 more, 656
nets routed again                       39                        63
synthesized cells                       62,366                    65,496
======================================= ========================= =========================

``.ci/run`` on a clean clone of ``a6c19ba`` with an empty home folder passed 6 of 6 steps (cases, reset check, the
two-lane bench, the function checks, the flow through placement with equivalence, and the early sign-off) in 24
minutes, run beside R40; the new two-lane step takes about 2.5 of them.

What failed or went unchecked
-----------------------------

* The first three change lists failed: setup by 132 and 35 ps, by 26 ps, and the slew limit at ten pins. The
  fourth is the release.
* R39 failed its record check on the synthesized cell count alone.
* ``LANES`` = 2 is simulated only; it is not synthesized or laid out here, so the second solver's cells and timing
  are unmeasured.
* The lockstep cannot reach the guard, since release 3.4's cases never send 256 packets.
* The busy bench's power was not run again; the workload's was (11.785 mW).
* CI took 24 minutes beside a release run, over the 20 minutes aimed at; the two-lane bench adds about 2.5.
* Of the 60 windows with standard cells that no draw had reached on these base layers by release 3.4, release 3.5's
  five draws reached three (15,7, 5,11 and 10,12), so 57 have never been drawn. None of them holds a wire that
  release 3.4 or 3.5 changed.
* The AND4 and three OR4 spares of this change take one net on several inputs, which leaves 12 more stuck-at faults
  that no pattern can detect (design review, R8-5).
