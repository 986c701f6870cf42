Power of a block that streams and iterates without a break
==========================================================

The integration notes (Power and IR drop) gave the standard cells of a block that streams and iterates without a
break "up to about 31.3 mW", release 3.0's figure with every gate open. That figure rested on release 3.0's workload
activity (run record of the release 3.1 clock tree, Power with every gate open), because no run of the bench did
such a thing. The busy bench, ``tb/hosta_gpe_busy_tb.sv``, now does, and ``signoff/hosta_gpe_busy.toml`` measures it
with the sign-off's power check. On release 3.2's layout the standard cells draw 22.39 mW over the bench's steady
window, against 11.64 mW on the workload, so the old estimate was about 9 mW high.

Stimulus
--------

The bench is a separate testbench beside the locked one, read through its own design file
(``signoff/hosta_gpe_busy.json``, which differs from ``design.json`` only in its bench and its one run,
``frames=12``). After both resets (20 ``clk_disp`` cycles from time 0) it sends one valid configuration packet and
12 frames back to back. ``s_axis_disp_tvalid`` stays high from the configuration's first beat to the last frame's
last beat, and ``m_axis_res_tready`` is high throughout. ``clk_core`` runs at 0.8 ns (the sign-off's
``+period_ns``) and ``clk_disp`` at 1.25 ns.

=================== ===============================================================================
configuration       value
=================== ===============================================================================
image               128 x 72 px, 16 beats a row, two pixels a grid column (col_scale 32,768)
camera              focal 100 px, cx 64 px, cy 4 px, baseline 0.3 m, road 1.2 m below the camera
sampling            stride 1, 8 iterations, Huber threshold 0.1 m (26)
bounds              458 529 626 767 990 1396 2362 3839 7680 (1/256 m), 1.79 m to 30 m
=================== ===============================================================================

The frame is the part of the image from just above the horizon down, so that most samples fall into the segments.
Each frame holds the road, a backdrop at 80 m (beyond the last bound), a car 1.8 m wide and 1.5 m tall that
approaches from 15 m by 0.4 m a frame, a pedestrian 0.5 m wide and 1.7 m tall who crosses at 7 m by 0.35 m a frame,
and a kerb stone 0.2 m tall at 5 m on the right. The bench renders every frame by ray casting and back-projects
every pixel with the block specification's integer arithmetic.

The point store takes each segment's decimation exponent from the previous frame's count (block specification,
Point store and decimation), so only a count of exactly 128 x 2^e fills the 128-point slice in every frame. One
point more halves the points stored, and a few fewer can leave the last word half empty. The six near segments therefore
get nine road rows and the two far ones five, a row more than they need, and the bench clears evenly spread pixels
of each segment (zero disparities, as a matcher gives where it finds no match) until exactly 1,024 or 512 points
remain. That clears about 1,160 pixels a frame (13%). Every frame then streams 64 words in each segment, and each of
the 8 iterations takes 1,024 cycles. The reference model gave 64 words in every segment of all 12 frames, no dropped
or unstored point and every plane valid for the same stimulus, but the bench itself does not run the model.

The frame size is set by the fill. A frame of 72 rows holds about 8,030 samples, which the block back-projects
while it solves the frame before. With 73 rows the lanes began to wait for the fill (66,677 cycles in the window
instead of 66,584), and with 74 rows frame results came up to 8,465 cycles apart, which the bench reports as a
failure.

The bench checks from the ports:

* one configuration report, ``0x0105`` (accepted, ``config_id`` 1), before any frame result
* one frame result for each frame, 25 beats, ``tuser`` 2'b11 on the status beat only and ``tlast`` on beat 24 only
* every status beat: kind 0, no flag, ``config_id`` 1, no aborted frame, dropped packet or unstored point, and the
  dropped samples that the bench computes (none)
* every plane beat valid, with its segment number and bits 63:52 zero; a segment that holds only road fits the road
  (``a`` and ``b`` within 80 LSB of 0, ``c`` within 6 LSB of -1.2 m)
* every column beat: bits 15:4 of each field zero, code 8 where the frame has no box point, else a segment in which
  the column holds box points
* within the window, each frame result follows the one before by 8,190 to 8,352 cycles (the 8,192 of the
  iterations and at most 160 more), so every iteration ran over a full buffer and no frame waited for its fill

Activity
--------

The bench prints the activity as ``FIGURE`` lines from the port timing and the configuration. The window runs from
the status beat of frame result 2 to that of frame result 10, over which the block solved frames 3 to 10 and filled
frames 4 to 11. The lines were the same on the RTL and on the routed netlist of release 3.2.

.. code-block:: text

   FIGURE window_start_ns 26689
   FIGURE window_end_ns 79955
   FIGURE window_frames 8
   FIGURE window_cycles 66584
   FIGURE frame_interval_cycles 8323
   FIGURE lane_busy_cycles 65536
   FIGURE lane_busy_pct 98.4
   FIGURE solves 512
   FIGURE solver_busy_cycles 54272
   FIGURE solver_busy_pct 81.5
   FIGURE samples_per_frame 8032
   FIGURE points_per_frame 7168
   FIGURE backproject_busy_pct 96.8
   FIGURE disp_wait_pct 78.3
   FIGURE cycles 108342
   BENCH PASS

A frame takes 8,323 cycles: the 8 x 1,024 cycles of the iterations and 131 more for the lanes' drain, the last
solve and the hand-over. The solver's figure counts 106 cycles a solve, its fixed schedule. At stride 1 each beat
carries eight samples, so the core paces the input and ``s_axis_disp_tready`` is low in 78% of the offered cycles.

A scratch simulation of the RTL, not part of the project, counted the internal valid signals over the same window.
The lane took a slot in 65,536 cycles (98.4%), back-projection a sample in 64,478 (96.8%), binning and the point
store a point in 57,352 (86.1%), and the solver's busy register was high in 53,760 (80.7%, 105 cycles a solve). The
classifier runs 128 cycles a frame (1.5%). The workload, for comparison, keeps the lane busy in 19% of its cycles
and back-projection in 89%.

Power on release 3.2's layout
-----------------------------

Both runs read release 3.2's routed ECO database, the same DEF as R25, at the typical corner:

.. code-block:: sh

   signoff run signoff/hosta_gpe_busy.toml -D layout=RELEASE/build/eco/final --only power --out build/signoff/busy_3.2_dense
   signoff run signoff/hosta_gpe.toml --only power --out build/signoff/workload_3.2

``RELEASE`` is the checkout that built release 3.2, and the main configuration read the same folder as its own
``build/eco/final``. The busy run's report:

.. code-block:: text

   PASS  power        4 of 4 items passed, 457 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 26689 to 79955 ns of the run's 86674
           note: the power of fakeregfile_128x64, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   figures: power_mw=123.14

An earlier version of the bench gave each segment five road rows and 512 points, with the horizon at row 28 of 72,
so only 4,096 of its 8,008 samples a frame reached binning and the point store (49% of the cycles). It read
21.63 mW (``build/signoff/busy_3.2``), and the denser frame replaced it.

====================================== ============== ============== ==============
figure (mW)                            workload       busy, 4,096    busy
                                                      points a frame
====================================== ============== ============== ==============
total (power_mw)                       112.35         122.36         123.14
SRAM estimate (macro_power_mw)         100.70         100.74         100.75
standard cells (power less macro)      11.64          21.63          22.39
  sequential                           6.37           11.96          12.43
  clock network                        3.97           5.82           6.03
  combinational                        1.30           3.86           3.93
leakage, all cells and SRAMs           1.73           1.72           1.72
time measured                          66.2 us (run)  53.3 us        53.3 us
====================================== ============== ============== ==============

By group of cells, from each run's ``power/instances.tsv``. A unit's row holds the registers, clock gates and the
few cells that keep the unit's name. Synthesis gave most of the logic gates plain names, so they form a row of their
own.

====================================== ========== ==========
standard cells (mW)                    workload   busy
====================================== ========== ==========
lane (``u_lane[0]``)                   1.13       5.57
clock tree buffers                     3.62       5.59
back-projection (``u_backproj``)       3.57       3.88
logic gates without a unit name        0.96       3.07
point store (``u_pstore``)             0.51       1.00
solver (``u_solver``)                  0.27       0.70
repair and port buffers                0.27       0.70
parser (``u_parse``)                   0.54       0.60
binning (``u_bin``)                    0.28       0.54
all others                             0.49       0.76
====================================== ========== ==========

The lane's single gate is open in nearly every cycle, and its registers (4.4 mW more) and the clock tree (2.0 mW
more) give 60% of the rise of 10.75 mW. The logic gates without a unit name add 2.1 mW. Their units are not shown,
although the lane's arithmetic, five times as busy as on the workload, is the likely source. The estimate of
31.3 mW assumed every gate open. In this run, however, the solver's stages load only when an operation enters them,
the classifier works 128 cycles a frame and the result stream sends 25 beats, the SRAM wrappers' read registers
load only after a read, and the configuration does not change. The flops behind those gates stay closed in most
cycles, as they do on the workload.

Note that the limit of 22 mW (``logic_power_mw``) binds the workload, not this run, and the workload meets it. A
block that streams and iterates without a break draws 22.39 mW, 0.39 mW above that figure.

Release 3.3
-----------

Release 3.3's layout (R33, rebuilt byte for byte by R37) was measured with the same command, with ``layout`` left at
this checkout's ``build/flow/final``, and its workload by R37's sign-off run:

.. code-block:: sh

   signoff run signoff/hosta_gpe_busy.toml -D layout=build/flow/final --only power --out build/signoff/busy_3.3

The bench printed the same activity on the routed netlist as on release 3.2's (the same ``FIGURE`` lines), since
the RTL is release 3.2's.

====================================== ============== ============== ============== ==============
figure (mW)                            3.2 workload   3.3 workload   3.2 busy       3.3 busy
====================================== ============== ============== ============== ==============
total (power_mw)                       112.35         112.49         123.14         123.41
SRAM estimate (macro_power_mw)         100.70         100.70         100.75         100.75
standard cells (power less macro)      11.64          11.78          22.39          22.65
  sequential                           6.37           6.36           12.43          12.46
  clock network                        3.97           4.17           6.03           6.32
  combinational                        1.30           1.26           3.93           3.88
hold buffers (918 in 3.3, 3,920 in     0.069          0.024          0.163          0.055
3.2)
====================================== ============== ============== ============== ==============

The hold buffers' own power is the sum over the instances that the repair named ``hold`` in each run's
``power/instances.tsv``. Removing 3,000 of them saves about 0.1 mW on the busy stream, but the clock network draws
0.29 mW more, because the tree that balances the gated subtrees and the SRAMs is larger and later (mean insertion
269 ps at SS against 244 ps). Busy power therefore rose by 0.26 mW. The lane (5.61 mW) and the clock tree buffers
(5.59 mW) are the largest groups, as on release 3.2.

Run times
---------

On four cores, beside other jobs: the bench on the RTL (``--only design,bench``) 20 s, of which the simulation takes
2 s; the busy power check 457 s (7 min 39 s for the command), of which the routed netlist's simulation takes 56 s;
the earlier busy version 542 s (9 min 4 s); the workload's power check 373 s (6 min 15 s). Release 3.3's busy check
took 532 s on two cores beside the sign-off run.

What went unchecked
-------------------

* The figures are the typical corner's, with activity from a simulation without cell delays, so glitch power is
  left out. The SRAM power is the abstract estimate, so the totals are estimates.
* One scene at one configuration. It keeps the lane, back-projection, binning and the point store busy, but it is
  not shown to be the largest draw: disparities noisier than a rendered road, or another obstacle layout, could
  toggle more, and the classifier and result stream are busy only once a frame by design. Runs with ``LANES`` = 2
  were not made.
* The column and plane checks are rules derived from the scene. The bench does not compare the result beats with
  the reference model's.
* The solver's busy figure uses its 106-cycle schedule. It is not seen at the ports, and the solver's busy register
  reads 80.7% against the bench's 81.5%.
* The bench is not part of the sign-off configuration, so coverage, mutants and the netlist simulations of the
  sign-off do not run it. Its run on the routed netlist inside the power check passed.
* IR drop was not checked at this power (``--only power``), and the limit of 22 mW was not applied to this run.
