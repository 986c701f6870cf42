Hosta-GPE block specification
=============================

Hosta-GPE fits a ground surface to a stereo disparity stream and tells object fusion, for each image column, how far
the free space reaches. Disparities arrive from the stereo matcher on ``clk_disp`` and cross into ``clk_core`` through
an asynchronous FIFO. The block back-projects one sampled disparity per ``clk_core`` cycle, bins every point into an
8-segment by 64-column grid, keeps up to 128 points of each segment in a point store, and fits one plane per segment
by iteratively reweighted least squares (IRLS) with a Huber weight. A free-space classifier then compares each grid
cell with its segment's plane. Results, plane coefficients and status leave on a 64-bit stream.

The block is flat, with one sign-off level (``hosta_gpe``), and is implemented on ASAP7 at 1.25 GHz with the stock
ASAP7 cells and the platform's fakeram macros. Release 3.0 is the compact derivative of release 2.0, with the same
function and clock in a die of at most 32,000 um2, and release 3.1 is release 3.0 with its datapath clock-gated, so
that its standard cells draw at most 22 mW on the workload (Clock gating). Release 3.2 changes the classifier's rule
for a cell with one point (Free-space classifier), made in metal only on release 3.1's routed layout with no cell
added, removed, moved or resized. Release 3.3 lays release 3.2's RTL out again with the scan chains stitched by
clock gate and the SRAM clocks balanced with the registers by the tree builder (Scan, and the implementation flow),
in the same die and pins. Release 3.4 keeps the one-point rule in segments 0 to 3 only (Free-space classifier), made
in metal only on release 3.3's routed layout with spare gates. Release 3.5 makes the point store forget its counts
when a configuration number comes round (Point store and decimation) and gives ``LANES`` = 2 a second solver
(Buffer sets and sequencing), made in metal only on release 3.4's routed layout with spare gates. Releases 1.0 and
1.1 ran at 1.1 GHz and release 2.0 at 1.25 GHz in a die of 37,923 um2. The ports, packets and ordering rules are in the interface
specification (Hosta-GPE interface specification). This document gives the function, the arithmetic, the memories,
the clocking and the physical plan. The reference model in ``model/`` follows it bit for bit.

Clocks and resets
-----------------

========== ========= =============================================================
clock      period    domain
========== ========= =============================================================
clk_core   800 ps    everything behind the FIFO's read side, both RAM sets, output
clk_disp   1,250 ps  the FIFO's write side and ``s_axis_disp_tready``
========== ========= =============================================================

The two clocks are asynchronous. The only paths between them are the FIFO's Gray pointers, the FIFO storage read, the
reset copies and the ``core_ready`` level. Each is bounded in the constraints by a maximum delay of one ``clk_core``
period with no hold check. In scan shift both clocks run at 10 ns from the tester. The requirements give no
uncertainty for ``clk_disp``, so it takes ``clk_core``'s figures (27 ps setup, 8 ps hold). This is an assumption of
this specification.

Registers that need a reset use a synchronous one. Each reset port is asynchronous and is brought into its own domain
by a two-flop synchronizer. Each domain also receives the other domain's synchronized reset through a second
synchronizer, since the FIFO must be emptied on both sides together. A clock gate's enable is forced on while its
domain is in reset, so the reset reaches every register behind it.

``core_ready`` is a ``clk_core`` level that is low from the core's reset until the grid clear has ended, and while
the core flushes after a disparity reset. It crosses into ``clk_disp`` through a synchronizer, and
``s_axis_disp_tready`` is low unless that copy is high and the write side is out of reset.

rst_core_n alone
    The synchronized core reset first drops ``core_ready`` (a register, one cycle later). The core logic behind the
    FIFO enters reset through a delay of ``CORE_HOLD`` = 6 stages and its own register, seven cycles after the
    synchronized reset rises and six after ``core_ready`` falls, and leaves it one cycle after the synchronized reset
    falls. The six cycles cover the crossing's bound of one ``clk_core`` period and three ``clk_disp`` edges to the
    ``tready`` register (800 + 3 x 1,250 = 4,550 ps < 6 x 800 = 4,800 ps), so ``s_axis_disp_tready`` is low before
    any logic behind it is in reset. The reset clears all ``clk_core`` logic and the configuration, frees both buffer
    sets and resets the FIFO's write pointer through its copy in ``clk_disp``. After release the sequencer clears all
    eight grid banks (128 cycles, all banks in parallel), then raises ``core_ready``. A result packet in progress is
    cut off without ``tlast``, ``m_axis_res_tvalid`` falls, and fusion finds the next packet by ``tuser`` bit 0.

rst_disp_n alone
    The synchronized disparity reset clears the ``tready`` register. The write pointer and the FIFO storage are not
    reset, so a beat accepted at the edge where the reset arrives is still stored, and the FIFO is emptied from the
    read side. The ``clk_core`` side sees the synchronized copy, drops ``core_ready``, ends the frame being received
    as aborted and drains the FIFO through the parser in flush mode. The frame being received and every frame start
    among the drained beats count in ``aborted_frames``. Every frame start among the drained beats counts, configured
    or not, but an unconfigured frame being received is not counted again, since its start was already reported and
    counted in ``dropped_packets``. A configuration packet among the drained beats gets no report, is discarded and
    is not counted, and so is a run of image beats among them. The aborted frame's buffer set is cleared (128 cycles for its grid banks). Frames that
    had finished filling go on, and the configuration is kept. ``core_ready`` rises again once the copy has been
    released, the FIFO is empty and the clear has ended.

A core reset empties the FIFO from both sides. The core logic's reset reaches ``clk_disp`` through a two-flop
synchronizer and resets the write pointer there, and the read side stays in reset until the reset port is released,
so it never sees the pointer move.

Both resets have a minimum length of 16 ``clk_disp`` cycles (20 ns) with both clocks running. Three chains must
fit inside it, each counted from the reset port's falling edge.

======================================= =========================================================== =======
chain                                   steps                                                       length
======================================= =========================================================== =======
core logic in reset                     3 clk_core edges, 7 cycles to the reset, 1 cycle of reset    8.8 ns
write pointer reset, seen by read side  3 clk_core edges, 7 cycles, bound, 3 clk_disp edges, bound, 15.8 ns
                                        3 clk_core edges
disparity reset round trip              3 clk_disp edges, bound, 3 clk_core edges, 1 cycle, bound,  12.3 ns
                                        3 clk_disp edges
======================================= =========================================================== =======

Each crossing bound is one ``clk_core`` period (800 ps). Every pipeline is cleared by a single cycle of synchronous
reset, so 20 ns leaves 4.2 ns of margin over the longest chain (2.6 ns at the 909 ps of releases 1.0 and 1.1). A
shorter pulse is outside this specification.

Data flow and units
-------------------

============ ================= ===========================================================================
instance     module            function
============ ================= ===========================================================================
u_fifo       gpe_stream_fifo   8 entries of 131 bits (tdata, tuser, tlast), flops written on clk_disp, Gray pointers
u_parse      gpe_stream_parse  frames, rows and configuration packets, sampling, one sample per cycle
u_config     gpe_config        configuration checks, the current configuration and one copy per buffer set
u_backproj   gpe_backproject   reciprocal of disparity, X, Y, Z, segment and column
u_bin        gpe_grid_bin      grid read-modify-write with same-cell forwarding
u_pstore     gpe_point_store   per-segment decimation, pack registers, write and stream of the point RAMs
u_lane[l]    gpe_moment_lane   residual, Huber weight, nine weighted moments of the segment being streamed
u_solver     gpe_solver        LDLT of each segment's normal equations, one shared reciprocal, working planes
u_solver_odd gpe_solver        with ``LANES`` = 2 only, the solves of the odd segments
u_classify   gpe_freespace     nearest obstacle per column, clears the grid as it reads
u_egress     gpe_result_out    packet assembly, status, two-entry skid buffer
u_seq        gpe_sequencer     buffer sets, iterations, grid clear, core_ready
============ ================= ===========================================================================

Wrappers hide the cells and macros: ``gpe_grid_ram`` (one ``fakeregfile_128x64``), ``gpe_point_ram`` (one
``fakeram_256x128``), ``gpe_clock_gate`` (``ICGx1_ASAP7_75t_R`` with its test enable on ``scan_en``) and ``gpe_sync``
(two flops). Shared types are in ``gpe_pkg``.

Sampling
~~~~~~~~

A beat of a row carries the disparities of image columns ``u = 8b + i`` for lane ``i`` of beat ``b``, and the row
number ``v`` counts rows from 0 at the frame start. A position is sampled when ``u`` and ``v`` are both multiples of
the sample stride. Sampled positions enter the back-projection in image order, one per ``clk_core`` cycle. A sampled
position with ``u`` at or beyond the configured width (``8 x width_beats``) is dropped and counted. A disparity of
zero is skipped and not counted. Each sample carries its row ``v`` to the point store, which uses it only to tell
whether a segment's points span more than one image row.

Back-projection
~~~~~~~~~~~~~~~

All quantities are integers. ``d`` is the 12.4 disparity, ``B`` the Q1.15 baseline, ``f``, ``cx`` and ``cy`` are
12.4 pixels, and ``u``, ``v`` whole pixels. The reciprocal stage computes the exact quotient

.. code-block:: text

   q = floor((B << 16) / d)                  (32 bits, d > 0)

so that ``t = B / d`` in metres per pixel is ``q x 2^-27``. The products are then taken with floor rounding
(arithmetic shift) and 1/256 m as the unit:

.. code-block:: text

   Z = (f x q) >> 23
   X = ((16u - cx) x q) >>> 23
   Y = ((cy - 16v) x q) >>> 23

A result outside the signed 16-bit range saturates, and a point with any saturated coordinate is dropped and counted
(far points never wrap into a segment). The segment is the ``s`` in 0..7 with ``bound[s] <= Z < bound[s+1]``
(signed compare). A point outside the bounds is dropped without a count. The column is ``(u x m) >> 16`` with the
column scale ``m``. A column of 64 or more is dropped and counted.

Grid binning
~~~~~~~~~~~~

Every point that has a segment and a column updates its cell. A grid word holds:

======= ============= ===================================================================
bits    field         update for a point (X, Y, Z)
======= ============= ===================================================================
1:0     count         unsigned, saturates at 3; 0 means the cell is empty
8:2     z_min         unsigned metres, the smallest ``Z[14:8]`` of the cell's points
15:9    z_max         unsigned metres, the largest ``Z[14:8]`` of the cell's points
31:16   y_min         signed 1/256 m
47:32   y_max         signed 1/256 m
55:48   x_min         signed metres, the smallest ``X[15:8]`` of the cell's points
63:56   x_max         signed metres, the largest ``X[15:8]`` of the cell's points
======= ============= ===================================================================

The first point of an empty cell sets every field from its own coordinates and a count of 1. The classifier needs
only whether a cell holds two points or more, so the count saturates early and leaves room for the Z range, which
bounds the plane over the cell far more tightly than the segment's depth.

The update itself (forwarding compare, minimum, maximum and count add) takes one cycle. The loop from read issue to
write-back is at most five cycles. Forwarding covers every update that had not been written when a point's read was
sampled, including a write at the same clock edge, so the design never depends on the macro's read-during-write
outcome. Consecutive points of one cell therefore count exactly.

Point store and decimation
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each segment owns a slice of 64 words, or 128 points, in the point RAM of the filling set. A point is stored as a
64-bit half word ``{valid, 15'b0, Z, Y, X}``, with the earlier point of a word in bits 63:0. Each segment has its own
pack register for the half-filled word.

A segment keeps one point from each group of ``N = 2^e`` of its points, at a pseudo-random position in the group, so
that stored points never line up on one image column or row.

* ``e`` starts each frame at the smallest value, at most 15, for which the previous frame's point count of that
  segment fits into 128 x 2^e. The count covers every point of the segment that reached the store, stored or not.
  The store keeps the counts together with the configuration number of the frame that made them, and ``e`` starts
  at 0 when there are none (after a core reset) or when that number differs from the new frame's. The number is 8
  bits and comes round again after 256 accepted packets, so accepting a packet that takes the counts' number forgets
  the counts. A frame's counts are therefore used only by a later frame of the same configuration, however many
  packets were accepted in between. A frame whose last points reach the store after the next packet was accepted
  still commits its counts under its own number, which the next frame does not have. A frame aborted by a disparity
  reset leaves the counts and their number as they were.
* A 16-bit LFSR, ``x^16 + x^14 + x^13 + x^11 + 1`` (``next = {s[14:0], s[15]^s[13]^s[12]^s[10]}``), is loaded with
  ``16'hACE1`` at each frame start and steps once for every point that reaches the store, after that point's
  decision.
* At the first point of a group (position 0), the segment takes ``r = s & (2^e - 1)`` from the LFSR's current value.
  The point at position ``r`` of the group is stored.
* When a slice fills, the segment's ``N`` doubles (``e`` at most 15), the next point starts a new group, and later
  words overwrite every second word of the slice in the order in which they were filled. In round ``k`` (1 to 6) the
  words written are ``(j << k) | (1 << (k-1)) | l`` for ``l`` from 0 to ``2^(k-1) - 1`` (outer) and ``j`` from 0 to
  ``2^(6-k) - 1`` (inner), 32 words a round. Round 0 writes words 0 to 63 in order. After round 6 the words stand in
  fill order again, so rounds go on cyclically: round ``k`` above 6 uses the pattern of round ``((k - 1) mod 6) + 1``.
  When a slice fills with ``e`` already at 15, the segment stores no more points in that frame, and each later point
  of it counts as unstored.
* At the frame's end each half-filled pack register is written to its next word with its second half invalid.
* The store keeps, for each segment of the set, the number of words to stream (the words written in round 0, or 64
  once round 1 has begun) and whether its points came from more than one image row. Words beyond that number hold
  an older frame's points and are never streamed.

The slice therefore always spans the whole segment. The first frame after a configuration with ``N = 1`` keeps
every point of a segment of up to 128 points and otherwise spreads the 128 over the segment as it goes, rather than
filling the slice from the segment's top row.

IRLS moment lanes
~~~~~~~~~~~~~~~~~

The store streams the solving set's segments 0 to 7 in turn, word by word, and each lane takes one point per cycle.
Only the segment's written words are streamed. With ``LANES`` = 2, lane 0 takes bits 63:0 and lane 1 bits 127:64
of each word. A half with its valid bit clear, and
the single empty-segment cycle that stands for a segment with no words, contribute nothing. For each point, with the
segment's plane ``(a, b, c)`` from the previous iteration,

.. code-block:: text

   pred = ((a x X + b x Z) >>> 13) + c
   r    = Y - pred                                   (20 bits, no overflow)
   w    = 65536                                      first iteration, or |r| <= k
   w    = floor((k << 16) / |r|)                     otherwise (0 .. 65535)

and the nine 64-bit accumulators add ``w X^2, w X Z, w X, w Z^2, w Z, w, w X Y, w Z Y, w Y``, all exact. At the end
of a segment the sums pass to the solver and the accumulators restart. With two lanes the solver adds the two lanes'
sums before it converts them.

Solver arithmetic
~~~~~~~~~~~~~~~~~

The solver works in a sign-magnitude floating format: sign ``s``, 32-bit mantissa ``M`` with ``2^31 <= M < 2^32``
(or ``M = 0`` for zero) and a 12-bit signed exponent ``e``, value ``(-1)^s M 2^e``. The exponent stays within
about -400 to +200 for any sums, so it never overflows. Every operation truncates the magnitude.

norm(s, X, e)
    For an unsigned integer ``X``, shift it so that its leading one is bit 31, truncating bits shifted out, and
    adjust ``e`` by the shift. ``X = 0`` gives zero.
mul(a, b)
    ``norm(sa ^ sb, Ma x Mb, ea + eb)``.
add(a, b)
    Zero operands return the other. Otherwise let ``a`` have the larger exponent (for equal exponents keep the
    order), ``D = ea - eb``. With ``D >= 64`` the result is ``a``. Else ``A = Ma << 32`` and
    ``B = (Mb << 32) >> D``. Equal signs give ``norm(sa, A + B, ea - 32)``. Otherwise the larger of ``A`` and ``B``
    keeps its sign and the result is ``norm(sign, |A - B|, ea - 32)``, with zero for ``A = B``.
sub(a, b)
    ``add(a, -b)``.
recip(a)
    ``norm(sa, floor(2^63 / Ma), -63 - ea)``. This is the one shared reciprocal.
convert(v)
    A 64-bit sum becomes ``norm(v < 0, |v|, 0)``.

With ``A11 = Sxx``, ``A12 = Sxz``, ``A13 = Sx``, ``A22 = Szz``, ``A23 = Sz``, ``A33 = S1`` and the right-hand side
``b1 = Sxy``, ``b2 = Szy``, ``b3 = Sy``, all converted, the solver computes in this order:

.. code-block:: text

   d1 = A11                           r1 = recip(d1)
   l21 = mul(A12, r1)                 l31 = mul(A13, r1)
   d2 = sub(A22, mul(l21, A12))       r2 = recip(d2)
   t  = sub(A23, mul(l31, A12))       l32 = mul(t, r2)
   d3 = sub(sub(A33, mul(l31, A13)), mul(l32, t))
   r3 = recip(d3)
   y2 = sub(b2, mul(l21, b1))
   y3 = sub(sub(b3, mul(l31, b1)), mul(l32, y2))
   x3 = mul(y3, r3)
   x2 = sub(mul(y2, r2), mul(l32, x3))
   x1 = sub(sub(mul(b1, r1), mul(l21, x2)), mul(l31, x3))

A pivot ``d_i`` is below its threshold when it is zero, negative, or its exponent is more than 20 below the exponent
of its diagonal entry ``A_ii``. The outputs are ``a = trunc(x1 x 2^13)``, ``b = trunc(x2 x 2^13)`` and
``c = trunc(x3)``, truncated toward zero. A pivot below threshold, an output beyond +-32,767, or a segment whose points all came from one image row keeps
the segment's previous plane and marks it invalid. Otherwise the new plane is stored and marked valid. A set starts
solving with every plane at zero and invalid.

A segment whose X and Z are proportional (one image column), or with fewer than three points, has a zero pivot up to
rounding, which the relative threshold catches. Points from one image row are not singular, since their Z varies
with the disparity, but they all satisfy ``Y = ((cy - 16v) / f) Z`` exactly, so the fit would give a plane through
the camera. The point store's row flag catches that case.

Free-space classifier
~~~~~~~~~~~~~~~~~~~~~

The classifier reads the classifying set's four banks in parallel at words ``16s + j`` for ``s`` from 0 to 7
(outer) and ``j`` from 0 to 15, so each cycle gives the cells of columns ``4j`` to ``4j+3`` in segment ``s``, and it
writes zeros back to the same words. It uses the set's plane copy and configuration copy.

The plane for segment ``s`` is its own if valid, else that of the nearest valid segment in front of it (lower
index), else that of the nearest valid segment behind it. A cell has points when its count is 2 or more in
segments 0 to 3, and when its count is 1 or more in segments 4 to 7. For a cell with points and a plane, the plane's
highest value over the box that holds the cell's points is

.. code-block:: text

   xl = x_min x 256            xh = x_max x 256 + 255
   zl = z_min x 256            zh = z_max x 256 + 255
   ax = max(a x xl, a x xh)    bz = max(b x zl, b x zh)
   top = ((ax + bz) >>> 13) + c

and the cell is an obstacle when ``y_max > top + k``. Because the plane is linear, its highest value over the box is
at a corner, and every point of the cell lies in the box, so a point on the plane never exceeds ``top``. The cell's
own X range replaces the plan's cell-centre bound, which failed on a banked road (a slanted cell's far outer corner).

Each column reports the first segment, nearest first, whose cell is an obstacle. When no segment of the set has a
valid plane, a cell with points, reached before any obstacle, makes the column unknown. Otherwise the column reports
none.

In the near half (segments 0 to 3) a cell with a count of 1 is treated as empty by both rules, because a single
stray disparity back-projects to a lone point, which would otherwise read as an obstacle wherever it lies above the
plane. For example, a stray point about 1 m above the road, alone in its cell in front of a box, does not hide the
box, and the column reports the box's segment. Only a stray point that is alone in its cell is filtered: a cell
that also holds a road point has a count of 2 and is judged on its highest point as before.

In the far half (segments 4 to 7, with the bounds in ascending order) a cell spans several metres of depth over few
sampled rows, so a real object there often leaves a single sampled point. There a cell with a count of 1 counts as
a cell with points, as before release 3.2. A lone far point above the plane is therefore an obstacle, and with no
valid plane it makes its column unknown. A near one-point stray in front of a far one-point object is ignored, so
the column reports the far segment. The rule depends only on the segment index, whatever the bounds are in metres.

============ ==============================================================
code         meaning
============ ==============================================================
0 to 7       nearest obstacle segment
8            none
9            unknown (a cell with points and no usable plane)
============ ==============================================================

Corner cases
~~~~~~~~~~~~

These rules settle cases that the sections above leave open. The reference model follows them.

* A zero disparity is skipped before any other check. Otherwise a sample counts at most once in
  ``dropped_samples``, for the first of these that applies: beyond the image width, a saturated coordinate (an exact
  result outside -32,768 to 32,767), a column of 64 or more. A point beyond the last bound but with a column of 64
  or more is therefore counted.
* A point reaches the point store once it has a segment and a column. Each such point steps the LFSR (one for the
  frame, shared by all segments), counts toward the next frame's ``e`` and toward the row flag, whether it is stored
  or its slice is closed.
* A slice fills at the end of any round (64 words in round 0, 32 after). The frame-end flush writes the next word in
  the current round's order, so it may overwrite a full word.
* The residual uses the segment's stored plane even while it is invalid (zero until its first valid solve). The
  plane beat of an invalid segment carries that kept plane with its valid bit clear.
* ``recip`` of zero is zero. A pivot whose diagonal entry is zero is below threshold. An output of -32,768 is
  beyond the range and makes the segment invalid.
* A configuration packet inside a frame does not end the frame, which carries on after it. Its report sets flag 3,
  and flag 1 as well if its length is wrong. Values are checked only in a packet of the right length.
* A run of image beats outside a frame counts once in ``dropped_packets``, at its first beat, and ends at its
  ``tlast``, at a frame start or at a configuration beat. An unconfigured frame is reported and counted at its
  start beat, its report counts itself and carries ``config_id`` 0, and it is not a previous frame for decimation.
* A row cut off by an early frame start does not set the row-length flag, unless it already had more beats than
  ``width_beats``. Any other row with the wrong number of beats sets it, whether or not it is sampled.

Memories
--------

======================= ======================== ========= =====================================================
macro                   role                     count     map
======================= ======================== ========= =====================================================
fakeregfile_128x64      grid banks               8         set ``g`` uses banks ``4g`` to ``4g+3``; a cell's bank
                                                           is ``column mod 4``, its word ``16 x segment + column/4``
fakeram_256x128         point store              4         set ``p`` uses macro ``2p`` for segments 0 to 3 and
                                                           ``2p+1`` for 4 to 7; word ``64 x (segment mod 4) + w``
======================= ======================== ========= =====================================================

Both macros are clocked by ``clk_core``. Read data of every macro is registered at the macro before any logic, since
the macros give it 218 ps after the clock edge in their typical-only view (240 ps with the 10% derate). Figures that
rest on these views are estimates. The project's own behavioural models of both macros are in ``rtl/models``.

Buffer sets and sequencing
--------------------------

Grid set ``g`` and point set ``g`` always belong to the same frame. A set goes from free to filling (binning and
storing), to solving (IRLS), to classifying (read and clear), and back to free. The parser starts a frame only when a
set is free, so two frames can be in flight, and the lower-numbered free set is taken. Each set takes its own copy of
the configuration when its frame starts, and its own copy of the planes when it enters classifying. One set solves at
a time and one classifies at a time, in frame order.

An iteration streams segments 0 to 7 without gaps, so one iteration over a full buffer takes 1,024 / ``LANES``
cycles. A solve takes 106 cycles from its start to the plane write, and it runs while the lanes stream the next
segment. One lane streams a full segment in 128 cycles, so one solver keeps up. Two lanes stream it in 64, so with
``LANES`` = 2 the block has two solvers of the same design. The first solves the even segments and the second the
odd ones, each with its own two-entry queue, and each plane is read from the solver of its segment. The two start
their records strictly in stream order, one at a time, so solves and queue pops end in that order too, never two in
one cycle. Each solver then has 128 cycles for a 106-cycle solve. A segment's next pass waits if its solve has not
ended, and the streamer holds a segment back while two sums records wait to be taken, so lanes never stall inside a
segment. After the last iteration's last solve the set enters classifying once the classifier and the result
stream's column buffer are free.

Size and lane count
-------------------

The first synthesis of the whole design (run S1 in ``runs/``) counted 65,675 cells with one lane, against the plan's
51,000. Back-projection (11,700 cells for a 16-stage radix-4 quotient), the classifier (8,200, two 16 x 8 products a
cell for the box bound) and the point store (7,200, the decimation state and eight pack registers) account for the
difference. One lane is 17,600 cells, so two lanes would give about 83,000. ``LANES`` = 1 comes nearest 50,000, and
one iteration over a full buffer then takes 1,024 cycles (bench figure ``iteration_cycles``). From release 3.5 two
lanes also bring a second solver, which that estimate leaves out; a two-lane build has not been synthesized.

Timing plan
-----------

Release 2.0 runs ``clk_core`` at 800 ps, 109 ps less than releases 1.0 and 1.1. Every other target stays: 27 ps of
setup and 8 ps of hold uncertainty, 5% OCV, the port delays, the SLVT cap and the throughput. The budget of one
register-to-register stage at the slow corner is

=========================================== =========== ===========
item                                        909 ps      800 ps
=========================================== =========== ===========
setup uncertainty                           27 ps       27 ps
scan flop clock to output and setup, +5%    140 ps      140 ps
logic and wire, after the 5% derate         about 705   about 600
placement margin (Stage margins)            28 ps       32 ps
=========================================== =========== ===========

so a stage holds about 570 ps of logic at placement, against about 675 ps before. Multipliers keep their partial
products in carry-save form (radix-4 Booth) and leave the final add to the next stage. A lane forms ``w X``, ``w Z``
and ``w Y`` first and multiplies those by X, Z and Y, which gives the same exact products as the plan's order with
five fewer 16 x 16 multipliers. Dividers take one radix-4 step (two quotient bits) a stage. The accumulate, the grid
update and the FIFO's full and empty flags are the one-cycle loops.

The macros give read data 218 ps after the clock edge in their typical view, 240 ps with the 10% derate, and it is
registered at the macro, which leaves more than 450 ps for the wire and the register's setup. The tree clocks the
SRAMs within about 10 ps of the latest flop at the slow corner (implementation flow, Clock tree), which that
slack absorbs.

Port budgets count from the mean clock arrival at the registers, so the clock's insertion delay (about 200 ps at the
flops at the slow corner) does not eat into them. A result output leaves 800 - 365 - 27 = 408 ps for the port
register's clock to output and the wire to the pin, and ``m_axis_res_tready`` has the same 408 ps to the skid
buffer's registers, which are the only ones it reaches. Every output port comes straight from a flop, since release
2.0 registers the saturation flag with the rest of the status beat (RTL freeze). The disparity stream keeps its
1,250 ps clock and 598 ps on each side.

Read at 800 ps, the routed 1.1 layout had 1,161 endpoints short of the period, worst -81.7 ps: the lane's divisor
and weight products and accumulator inputs (458), back-projection's radix-4 quotient stages (370), the solver's
multiplier and reciprocal (211), the classifier's box-bound products (115), four parse endpoints behind 1.1's
configuration fix, and three more, among them the flag's output ``m_axis_res_tdata[6]`` (+102 ps at 909 ps, so about
-7 ps at 800 ps). That netlist was synthesized and repaired for 909 ps, so these paths had been given small RVT cells
wherever 909 ps allowed. We first tried the plan's cheaper remedy for each unit, synthesis at 800 ps and repair by
cell size and threshold, before any new pipeline stage. It closed every unit, as the table shows (run R11, worst
setup slack at the slow corner, placed with ideal clocks and routed on our own extraction).

=============== =========================================== ============= ============= ===============
unit            paths short at 800 ps on the 1.1 layout     placed        routed        closed by
=============== =========================================== ============= ============= ===============
u_backproj      radix-4 quotient stages                     +50.1 ps      +21.6 ps      cell choice
u_parse         configuration fix of release 1.1            +58.7 ps      +25.8 ps      cell choice
u_solver        multiplier high sum, reciprocal remainder   +51.5 ps      +29.5 ps      cell choice
u_lane[0]       weight products, carry-save sums            +51.6 ps      +29.8 ps      cell choice
u_classify      box-bound products                          +52.6 ps      +31.8 ps      cell choice
u_egress        saturation flag at the output port          +104.5 ps     +87.7 ps      one register
=============== =========================================== ============= ============= ===============

No unit needs another pipeline stage, so every latency stays as in release 1.1. The grid update is still one cycle
and its read-modify-write loop five cycles, back-projection takes one sample a cycle, an iteration over a full buffer
takes 1,024 cycles with one lane, and the solver still finishes a segment while the lanes stream the next one. The
SLVT share is 14.2% of instances on release 2.0's routed design (28% allowed), set by repair on the paths that
need it and measured at placement, clock tree and route. On release 3.0's compact layout the same netlist takes
18.6%, 18.0% and 17.8% at those stages (run R19). Its cause was not traced, but the denser placement leaves repair
less room to buffer and upsize, so it takes the faster threshold more often. The routed worst setup slack is
+21.2 ps (R19), against +28.5 ps in release 2.0. Were a unit to miss again, the next remedy is a stage in the units
that have slack in their latency, such as a fourth stage for a lane's weight product, which leaves the accumulate
loop as it is. Its effect on the sequencing would need the same review as any other change of latency.

Floorplan
---------

Release 3.0 is a compact derivative of release 2.0 for an SoC that gives the block at most 32,000 um2 of die,
against 37,923 um2 before. The RTL, the pins and their order, the macro arrangement and every timing target stay,
and the die shrinks by 15.8%.

Outline
~~~~~~~

The die is a 2:1 rectangle with south as the long edge, and the core sits inside it with a margin of 2.16 um on
every side. The flow sizes the core from a cell area and a utilization target. It takes the cell area from its
settings, the 11,282 um2 of synthesized cells with their scan twins measured at RTL freeze (run R2), adds the
7,865 um2 of macros and divides by the target. It then solves (2H - 2m)(H - 2m) = core area for the die height H
with the margin m, rounds the core height up to whole rows of 0.27 um, and makes the die twice as wide as high.

So the target follows from the area goal. A die of 32,000 um2 is at most 126.49 um high, so the core may be at most
122.17 um high, which is 452 rows or 122.04 um. Targets from 63.2% to 63.4% round to 452 rows, and the flow takes
63.2%. The core is then 248.40 x 122.04 um (30,315 um2) and the die 252.72 x 126.36 um (31,934 um2), 66 um2 under
the goal. Releases 1.0 to 2.0 took 53% on the same cell area, which gave a core of 271.08 x 133.38 um and a die of
275.40 x 137.70 um. An earlier version of this section derived that outline from the placed cell area of run P1
(11,873 um2), but only the synthesized area gives 53%.

Macros and regions
~~~~~~~~~~~~~~~~~~

Every macro has its pins on its left edge (M4), so macros stand in face-to-face pairs (one mirrored) around a shared
pin channel, and pairs stand back to back. Release 2.0's arrangement still fits along the north edge of the smaller
core, and it keeps the data flow short, so it stays:

* The 202 stream pins stand on the south edge on M5 in the interface specification's order, the disparity stream
  under the west half and the result stream in the south-east. Clock, reset and scan pins stand on the west edge on
  M4.
* The point store is two pairs (set 0 and set 1, 95.0 x 84.0 um), flush with the north edge and 19.98 um in from
  the west edge. The FIFO and parser take the rows west of it, and back-projection and point packing the rows under
  it.
* The grid stands in the north-east corner, set 0 in the top row and set 1 under it, each row two pairs, 61.5 x
  69.2 um in all. Binning, the classifier and the egress take the rows under it.
* Between the two clusters the central region takes the lanes and the solver.

Only the rows shrink. The table gives each region's size from the core's edges to the macros' outlines, and the
density that release 2.0's placed cells in that region (run R16) would have in the new one. The rows stop 1 um short
of a macro, so under the store 37.0 um of the 38.0 um hold rows, and R16's cells there would stand at 69%.

================ ==================== ==================== ============================
region           release 2.0          release 3.0          R16's cells in 3.0's region
================ ==================== ==================== ============================
west of store    20.0 x 133.4 um      20.0 x 122.0 um      54%
under the store  95.0 x 49.3 um       95.0 x 38.0 um       67%
central          94.6 x 133.4 um      71.9 x 122.0 um      75%
under the grid   61.5 x 64.2 um       61.5 x 52.8 um       59%
================ ==================== ==================== ============================

The four regions join under the macros, so placement spreads the central region's cells into its neighbours. Global
placement finds 17,585 um2 of free area once the macros, their halos and the channels are taken out, against
11,794 um2 of cells after its own timing repair (run R18), so no region can be placed below 67%. The cap of 65% per
region that releases 1.0 to 2.0 kept therefore cannot hold. The target density is 72%, which leaves five points for
the growth of timing repair (2.4% in R18's global placement) and for legalization. Run R18 placed the regions at
65.9%, 67.3%, 67.3% and 66.0%, and the core at 66.2% with the spares and taps.

Pin channels
~~~~~~~~~~~~

Each channel must take the nets of two macros to its mouth. A point-store macro has 267 signal pins, and a grid bank
145 signal nets and 64 mask pins that tie cells hold at the macro's edge. The point store stands flush with the
north edge, so each of its channels takes 534 nets out of its south end. An upper grid channel has no exit of its own
north or sideways, so its 290 nets run down through the 2 um gap into the channel below, which then carries 580.
Macros block M1 to M4, so these nets run along the channel on the vertical layers M3, M5 and M7, with 27.8, 20.8 and
15.6 tracks a micron, or 64.2 in all. A channel of 14.04 um has 901 vertical tracks, of which the core's M5 and M7
straps take about 30. The lower grid channel then uses 67% of its vertical tracks and a point-store channel 62%,
before the hold buffers that sit in them (about 50 ps at every macro input, DR-10). At 10.8 um the lower grid channel
would use 87%. The channels therefore stay 14.04 um wide, and their soft blockages keep logic out but let buffers in.

A grid bank's signal pins are 24 nm long on M4, and the bank's M4 supply stripes start 24 nm behind them. Where an M5
track crosses such a pin, the router lands its via on the pin, and the via's M4 enclosure breaks the spacing to the
stripes. Release 2.0's grid happened to sit where no M5 track crossed a bank pin. In run R17 the grid stood flush
with the east edge at x = 189.040 um, M5 tracks crossed the pins of three bank columns, and detailed routing ended
with 2,253 violations on those pins. The flow now moves the grid west by the amount under one M5 pitch (48 nm) that
keeps the tracks farthest from every bank pin. That is 20 nm, which leaves 8 nm between each bank pin and the
nearest M5 track, and R18 routed with no violation. The point store's pins are sparser and need no such step.

Congestion is read at global route. The first routes of R18 overflowed by 10,547 tracks on 2,923 gcell edges,
against 4,663 tracks on 2,546 edges in release 2.0 (R16). The router cleared every one, and its tightest gcell
(225.7, 46.7 um, under the grid at the mouth of the east channel) holds 97% of what detailed routing can fill, against
95% in R16.

Power
-----

Rails run on M1 and M2. Straps on M5 (0.12 um wide at a 5.4 um pitch) and M6 (0.288 um at 5.4 um) cover the core,
M7 straps (0.544 um at 20 um) join them to an M8 and M9 mesh that only power uses, and the block's supply pins are
the M9 straps (1.6 um wide at 20 um). The M8 straps are 1.6 um wide at a 10 um pitch. Over every SRAM a macro grid of
M5, M6 and M7 straps reaches the macro's M4 supply pins and the M8 mesh. Signals route on M2 to M7. The IR analysis
takes the workload's power for the cells, and for each macro its Liberty power on the workload plus the
specification's full-activity figure scaled with the clock to 1.25 GHz (3.41 mW for each point-store macro and
2.28 mW for each grid bank). The static drop on each rail must stay within 3%.

Release 3.0 draws the same power as release 2.0 (131.9 mW on the workload in run R18, against 131.3 mW in R16), so
its cells draw 19% more current per unit of core area. The macros keep their size, so the area left for cells
falls from 23,903 to 18,061 um2, and the cells' current per unit of that area rises by about a third. The macros'
currents do not change, and they dominate the drop. In the analysis each grid bank draws 9.14 mW, or 13.1 mA at 0.7 V, through an area of 8.36 x 33.6 um, and each
point-store macro 6.90 mW through 16.72 x 84.0 um, so a bank draws 6.6 times the current per area of a point-store
macro. The point-store macros dropped at most 3.7 mV in R18, and their grid stays as it was.

Grid banks
~~~~~~~~~~

Each bank has a macro grid of its own, with M5 at a 2.0 um pitch, M6 at 2.7 um and M7 at 2.8 um, so that every layer
puts at least two straps of each net across every bank. Release 2.0 kept the point store's M7 pitch over the east
column of banks, because the M8 straps that the east banks' M7 reach were part of the supply pins in its LEF, which
had to stay as release 1.1's. Release 3.0 is not a drop-in, so all eight banks now take the same grid.

A bank's current reaches its M7 straps only where an M8 strap crosses them. In release 2.0 (a 20 um pitch on a core
133.4 um high) two M8 straps of each net crossed every bank. On the lower core of release 3.0 the same pitch puts the
straps at y = 108.96 um and 68.96 um, so each row of banks is crossed by only one of each net, near its middle.
Each bank's three M7 straps of a net then carry 4.4 mA each, half of it up to 17 um along the strap (0.74 ohm a um),
and such a strap drops about 2.2 mA x 12.5 ohm / 2 = 14 mV on its own. Run R18 measured 20.7 mV on VDD (2.96%) and
18.8 mV on VSS (2.69%), both at ``u_grid_ram_g0_b1``, against 11.7 mV and 10.2 mV in R16. That met the limit with
no room for the SoC's own drop.

The M8 pitch is therefore halved to 10 um. Each net's straps then cross the upper row of banks at y = 98.96, 108.96
and 118.96 um and the lower row at 58.96, 68.96 and 78.96 um, so the longest M7 run is the 9.6 um from the lower row's
top edge to its last strap, where it was 18.4 um. By the same estimate as above, each strap's end run drops about
4.5 mV instead of 16 mV. M8 carries no signals, so the only cost is metal that power alone uses. Release 2.0 could
not do this, because the extra M8 straps changed its LEF's supply pins (run R13).

=================== =============== =============== ===============
figure              R16 (2.0)       R18             R19
=================== =============== =============== ===============
M8 pitch            20 um           20 um           10 um
worst VDD drop      11.7 mV, 1.67%  20.7 mV, 2.96%  7.6 mV, 1.08%
worst VSS drop      10.2 mV, 1.46%  18.8 mV, 2.69%  8.1 mV, 1.16%
worst place         bank g1_b1      bank g0_b1      bank g0_b1 (VDD), a cell (VSS)
=================== =============== =============== ===============

The requirements share the 3% between the levels, because their drops add. The block keeps 1.5% (10.5 mV) for
itself, which R19 meets with 0.34% to spare, and leaves the SoC at least 1.5% between its bumps and the block's M9
pins (integration notes, Power). The figures rest on the macros' abstract power and are estimates.

Rows under the macros
~~~~~~~~~~~~~~~~~~~~~

The rows stop 1 um short of each macro, and the point store's macro grid took a 1 um halo too, so the core's M5
straps ended 1 um below the store. The top rail of the rows under the store (y = 39.15 um) then had M2-to-M5 vias
only in the channels and west of the store, 21 along 95 um, and the grid step warned of it (PDN-0257). The point
store's grid now has a halo of only 0.1 um in y, so the core's straps run up past that rail and drop their vias on
it, 60 along the store like every other rail under it. The warning named no grid bank.

Clock gating
------------

Release 3.1 is release 3.0 with its datapath clock-gated, so that the standard cells draw at most 22 mW on the
bench's workload. Die, pins, power grid, clocks and function stay as in release 3.0, cycle for cycle at the ports.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Release 3.0's sign-off power run (R20, the workload run of the bench, 66.2 us) reads 131.99 mW, of which 100.70 mW
is the SRAM estimate and 31.28 mW the standard cells: 21.29 mW in the 15,744 scan flops, 8.57 mW in the clock
network and 1.43 mW in combinational logic. An idle scan flop costs about 1.5 uW, nearly all of it on its clock pin,
and a clock sink costs the tree about 0.5 uW more. Only the configuration registers and the FIFO storage (14 gates)
were gated, and 10,827 flops loaded on every edge.

The workload keeps the front end busy. The parser and back-projection hold a valid sample in 89% of its cycles, the
lane streams in 19%, the solver is busy in 17%, binning in 40% and the classifier in 1.2% (R20's activity, as the
time that each unit's valid or busy register is high). So gating saves most in the lane, the solver, the point store
and the classifier, and little in the front end, which is gated anyway because the SoC also runs at lower input
rates.

Gates
~~~~~

Every register group that loads rarely now sits behind its own gate. The open share is the fraction of the
workload's cycles in which the gate's enable is high, counted in simulation of the RTL.

=============== ===== =========== ========== ===================================================== ============
unit            gates flops gated R20 power  enable                                                open
=============== ===== =========== ========== ===================================================== ============
u_lane[0]           1 3,185       5.17 mW    a slot arriving (``lp_valid``), or 16 edges after one  19%
u_solver           29 3,053       4.58 mW    a push into each queue entry, the start or end of a   0.1 to 8%
                                             solve, each working register's write tag, each stage
                                             of the adder, multiplier and reciprocal
u_backproj         31 2,276       3.65 mW    the valid of the stage before                          89%
u_pstore           16 1,525       2.31 mW    each segment's next point, frame start or end, a      0.05 to 59%
                                             point or word in each stage, the streamer running
u_classify          7 1,265       1.95 mW    the classifier started, each stage's valid             0.04 to 1%
SRAM wrappers      12   904       1.41 mW    a read in the cycle before                             1.5 to 7%
u_parse             4   353       0.52 mW    a beat at the head, a sample in the engine             89%
u_bin               6   343       0.52 mW    the valid of the stage before                          40%
u_egress            4   238       0.36 mW    a status or result event, a beat to send or held       0.04 to 0.2%
=============== ===== =========== ========== ===================================================== ============

With the 14 gates of release 3.0 (configuration and FIFO) that makes about 124 gates and 13,142 gated flops in
``clk_core``. The enables in detail:

- The lane has one gate for its whole pipeline, since every stage is full in nearly every open cycle. A counter
  loaded by each slot keeps it open for the 16 edges that move the slot through the 15 stages and clear ``ls_valid``
  again. The slot strobe counts, not the point's valid, because an empty segment sends one slot with no point that
  still ends the segment. An empty stage carries a zero point and a zero weight, so holding it adds nothing to the
  accumulators, which sit behind the same gate.
- The solver's queue entries load on a push, its planes at the start and end of a solve, and each working register
  when a result carries its tag. The adder and multiplier give their tags as one-hot masks, so a mask bit is itself
  an enable. Each stage of the three arithmetic units loads only when a valid operation enters it.
- Back-projection, binning and the classifier's pipeline gate each stage by the valid of the stage before, and every
  reader of a stage's data qualifies it by that stage's valid.
- The point store opens each segment's state one cycle ahead of a point for that segment, a frame start or a frame
  end, from a flop set in the cycle before, and keeps the original load conditions inside.
- The result stream's data registers open while a beat is being sent or waits, so they stay open through
  back-pressure, and ``m_axis_res_tready`` still drives only the load multiplexers of the port register and the skid
  entry.
- The macros change their read data only on a read, so each read-data register opens one edge after a read and
  holds exactly what it held before.

Rules
~~~~~

Every gate is ``gpe_clock_gate``: the ICG cell with its test enable on ``scan_en``, so every gate is open during
scan shift, and with its enable forced on while the reset of the registers behind it is asserted, so that the
synchronous reset reaches them. The ``clk_core`` gates take ``core_rst``. The FIFO's storage gates take the write
pointer's reset, the core reset's copy in ``clk_disp``, and never the disparity reset, so a disparity reset alone
leaves the stored beats as they are for the drain. The read-data gates of the SRAM wrappers take no reset, because
nothing behind them has one. Their enable is known from the first edge of a core reset, when every read request is
low.

A register that already had a load enable is gated by that enable, with its hold multiplexer dropped where the gate
alone decides. A group loads during reset too, which is harmless because nothing reads it before it is written
again. Each enable holds every load condition of its group, boundary events included (a frame start, the start of
a solve, an empty segment's slot). The grid clears after either reset come from the sequencer's clear engine, which
stays ungated and reaches the banks through the top's owner multiplexer, so no gated register lies on that path.

A gate's clock arrives before its flops' clock, since the gate sits higher in the tree, so its enable has less than
a period. Every enable is a flop output, or one AND or OR of flop outputs (the result stream's data gate ORs four
flops), and where it needs next-cycle knowledge it is registered one cycle ahead. From release 3.5 the point
store's frame gate also opens on an accepted configuration packet, an AND of six flop outputs ORed into its enable. With the gate's clock 60 to 200 ps
early, that still leaves over 400 ps for the wire.

What stays ungated: groups of fewer than about 8 flops, where the ICG costs as much as it saves; the synchronizers
and the reset controller; the registers that make the enables; the sequencer (35 flops); the FIFO's pointers; the
point store's tag pipeline, which the lane reads without its valid; and the result stream's report slot and abort
and drop counts, which load on several events with no early enable. In all about 600 ``clk_core`` flops.

SRAM clocks
~~~~~~~~~~~

The macros' clocks stay ungated. Their abstract Liberty charges 1.345 pJ on every edge of every clock pin, whatever
the enables, so a gate on each macro clock would cut the SRAM estimate by several tens of mW on the workload. That
figure rests on the abstract model, lies outside the goal, and a gate there would sit in the macros' clock branch,
where the 50 ps of hold at their inputs is the tightest in the block. The macros' own enables (``ce_in``,
``ren_in``, ``wen_in``) already stop every access while idle.

Estimate
~~~~~~~~

Weighting each group's R20 flop power by its closed share gives a saving of about 14 mW in the flops. The tree under
the gates saves part of the 8.57 mW network, less the tree above them, which keeps running, and the gates cost about
1.5 uW each (0.2 mW). The standard cells should therefore draw about 13 to 18 mW on the workload. This rests on
R20's activity; the figure that counts is the sign-off's power run on the gated layout. The release's run, R24, reads
11.64 mW, below the estimate, because the tree under the gates saved 4.9 mW of the 8.57 mW network.

Stage margins
-------------

The setup margin at placement, after the clock tree and at global route is each set from the slack lost from that
stage to the next, measured on this block over the 1,000 worst endpoints of the earlier stage
(``scripts/stage_margins.py``). The hold margin is set from the hold slack lost at the fast corner from the
global-route estimate to sign-off. Sign-off applies only the specification's uncertainty.

One rule gives every margin: it is the largest loss measured for its step over the recorded routed runs, rounded up
to a whole picosecond, and zero where every run gained slack. The repair at global route takes its own margin
(``flow/grt_pre.tcl``), since the flow would otherwise reuse the clock tree's. The margins were set from R1 and R2
at 909 ps, and measured again at 800 ps on R10 and R11. At 800 ps the placement loss grew to 31.6 ps (R10), so the
placement margin rose from 28 to 32 ps for R11. The other three stood until release 3.3, which measured all four
again on its own layouts (below). The table holds the runs of releases 1.0 to 3.0 and the margins they set.

=================== ======== ======== ======== ======== ======== ======== ======== ======== ======== =====================
margin              value    R1       R2       R4       R5       R10      R11      R18      R19      flow setting
=================== ======== ======== ======== ======== ======== ======== ======== ======== ======== =====================
placement           32 ps    24.0     27.5     27.2     28.0     31.6     27.0              31.8     PLACE_SETUP_MARGIN_PS
clock tree          13 ps    4.5      -0.6     -1.5     2.5      2.7      2.8               0.5      SETUP_SLACK_MARGIN
global route        1 ps     -12.6    -6.6     -5.6     -12.7    -2.7     -1.2              -4.2     GRT_SETUP_MARGIN_PS
hold (all stages)   8 ps     7.7      2.3      3.6      0.6      0.8      2.2      4.8      0.7      HOLD_SLACK_MARGIN
=================== ======== ======== ======== ======== ======== ======== ======== ======== ======== =====================

Losses are in ps, and a negative loss is a gain. R1 to R5 ran at 909 ps and R10 and R11 at 800 ps. R1 measured the
placement loss from the placed slack (+4.1 ps) to the tree before its repair (-20.0 ps), and the later runs by the
script above. The hold loss is the fast corner's worst hold slack at global route less sign-off's (R1 +10.0 to
+2.3 ps, R2 +10.0 to +7.7 ps, R4 +8.0 to +4.4 ps, R5 +8.1 to +7.5 ps, R10 +8.0 to +7.2 ps, R11 +8.0 to +5.8 ps).
R1 used the platform's RC values, R2 and R4 the table fitted on R1, and R5 to R19 the table refitted on R4 (next
section).

Release 3.0's outline was measured again on R19, its released layout. Placement to the tree lost 31.8 ps, the tree to
global route 0.5 ps, and global route to extraction gained 4.2 ps, although R19's first routes overflowed more than
twice as many tracks as release 2.0's. Each loss lies within its margin, so the four margins stand. R18's setup
losses were not measured, since its grid was replaced before the routed checks ran, but its hold at the fast corner
fell from +8.1 ps at global route to +3.3 ps at sign-off, on the disparity inputs into the FIFO. On
``s_axis_disp_tdata[101]`` the global-route estimate of the input buffer's net, which fans out to all eight FIFO
entries, was 6.9 ps slower at the fast corner than the extracted wire (19.3 ps against 12.4 ps), so the repair saw
+14.3 ps on a path that sign-off reads at +3.3 ps. That loss also lies within the 8 ps hold margin, and R19, with
the same netlist and margin, reads +11.8 ps on the same inputs and +7.3 ps at worst on a scan hop in the multiplier
of the solver, against +7.4 ps in release 2.0. The margin is therefore kept rather than raised.

Release 3.1 puts the datapath behind 123 clock gates, and the tree builder balances each gate's subtree on its own.
R22, the first layout with every gate, lost 26.9 ps from placement to the tree, 12.9 ps from the tree to global
route and 1.0 ps from global route to extraction. The second and third exceed their margins of 5 and 0 ps, so by
the rule they rose to 13 ps and 1 ps (the table's first column; R22's losses are the largest on record for those
two steps). R23, with the new margins, lost 12.5, 3.3 and -0.9 ps, each within its margin. The placement margin
stands at 32 ps. Hold at the fast corner fell from +8.2 to +6.3 ps (R22) and from +8.1 to +7.9 ps (R23) between global
route and sign-off, within the 8 ps hold margin.

Release 3.3 stitches the scan chains by clock gate and lets the tree builder balance the SRAM clocks, which changes
what the tree and the repairs after it do. Its margins were therefore measured again on its own first layouts, and
by the same rule they are the largest loss of R26 and R27: 29 ps at placement (R27 lost 28.5 ps), 4 ps after the
tree (3.7 ps), none at global route (both gained, by 2.8 and 6.7 ps) and 1 ps for hold (R26's fast-corner hold fell
from +8.1 ps at global route to +7.4 ps at sign-off, R27's from +8.0 to +7.8 ps). The released layout, R33, lost
25.6 ps, 1.9 ps and -1.7 ps, and its hold rose from +3.4 ps at global route to +3.5 ps at sign-off, each within its
margin, so the margins stand.

Parasitics before extraction
----------------------------

The estimates before extraction use per-layer resistance and capacitance fitted to OpenRCX on this block
(``flow/rc_table.tcl``, generated by ``scripts/rc_fit.py`` from the routed layout of run R4). The fit covers M2 to M7
and the vias V1 to V6, by least squares over the 44,000 nets of 1 um or more. No signal wire lies on M1 and no
signal via on V7 or V8, so these keep the platform's values, which the estimates never use. The fitted capacitance
is 9% to 27% below the platform's on M2 to M7.

The extraction rules give each metal one resistance per um at its routed width. Neither the rules nor the
technology LEF give a via any resistance, and OpenRCX then writes a via as a short piece of the lower metal, about
0.5 ohm. The sign-off's extraction sets the platform's via values on the cut layers first, so our extraction
(``scripts/rc_extract.tcl``) does the same, and the fit is made against those parasitics. The table below puts the
fitted resistance beside the extraction rules and the platform's ``setRC.tcl``. A fitted via also carries the
half-width wire ends that the estimates' centre-line lengths leave out, about 0.5 ohm.

======== ===================== ============= =============
layer    extraction rules      platform      fitted (R4)
======== ===================== ============= =============
M1       31.3 ohm/um           70.4 ohm/um   70.4 ohm/um
M2       29.7 ohm/um           46.2 ohm/um   29.7 ohm/um
M3       31.3 ohm/um           36.3 ohm/um   31.3 ohm/um
M4       18.0 ohm/um           20.3 ohm/um   18.0 ohm/um
M5       19.0 ohm/um           19.3 ohm/um   19.0 ohm/um
M6       11.9 ohm/um           11.9 ohm/um   11.9 ohm/um
M7       12.5 ohm/um           12.5 ohm/um   12.5 ohm/um
V1       none (0.56 ohm)       17.2 ohm      17.7 ohm
V2       none (0.53 ohm)       17.2 ohm      17.7 ohm
V3       none (0.56 ohm)       17.2 ohm      17.7 ohm
V4       none (0.43 ohm)       11.8 ohm      12.3 ohm
V5       none (0.46 ohm)       11.8 ohm      12.2 ohm
V6       none (0.38 ohm)       8.2 ohm       8.5 ohm
V7       none (0.40 ohm)       8.2 ohm       8.2 ohm
V8       none (0.34 ohm)       6.3 ohm       6.3 ohm
======== ===================== ============= =============

For a via, the rules column gives what OpenRCX writes when the cut layer has no resistance. Runs R1 to R4 fitted
against such an extraction, and their table held vias of 0.7 to 1.1 ohm, a twelfth to a seventeenth of the
platform's. That table still met the correlation target against our extraction of the time, but not the parasitics
that sign-off uses.

On the routed design of run R5, which the fit was not made on, 98.9% of the 1,000 worst setup endpoints agree within
15 ps between the global-route estimate and the extracted parasitics (at least 95% required), with a mean offset of
-3.61 ps (under 5 ps required). In the fit's own run R4 the figures were 98.1% and -3.77 ps. With the platform's
values only 58.6% agreed (mean -14.9 ps, run R1). The remaining offset comes from the capacitance, whose per-net
fit error is 12% at the median and 39% at the 95th percentile.

The table still holds at 800 ps, on layouts it was not fitted on, so it was not refitted for release 2.0. Run R10
agrees at 100% of the 1,000 worst endpoints (mean -3.12 ps, largest offset 12.2 ps), and run R11 at 99.6% (mean
-3.52 ps, largest 15.7 ps), and release 2.0's sign-off run R16 at 100% (mean -3.39 ps, largest 13.8 ps). On the
compact outline of release 3.0, run R19 agrees at 98.4% (mean -2.32 ps,
95th percentile 7.7 ps, largest 19.8 ps), so the table still holds and was not refitted.

RTL freeze
----------

The RTL is frozen at the commit that the README names. The standard-cell area with scan flops measured at the
floorplan is 11,282 um2, which with 7,865 um2 of macros at 53% utilization gives a core of 271.1 x 133.4 um and a
die of 275.4 x 137.7 um, a 2:1 rectangle with south as the long edge. The flow takes the area from its settings from
now on, so the outline stays fixed. Later RTL changes need a reason from a report, a review or a failing test.
Release 3.0 keeps that cell area and changes only the target, to 63.2%, which gives the compact die of 252.72 x
126.36 um (Floorplan). Its RTL, model, bench and cases are release 2.0's, unchanged.

One declaration changed after the freeze. The sign-off's register pairing read the one-bit Huber flag pipeline of
the moment lane (``heavy``, an unpacked array whose element 0 is a wire) with its indices reversed, so 201 lane
registers failed to pair. The flag is now a packed vector, the synthesized netlist is byte-identical, and every
register pairs with no exception.

Release 1.1 (2026-12-23) turns status beat bit 6, reserved until then, into ``saturated``: the beat carries at least
one count at its largest value. A saturating count that reads 255 or 65,535 is only a lower bound, and software had
no way to tell that from the count alone. The change is made as an ECO on the routed 1.0 database (implementation
flow, ECO on the routed database). The 1.0 sources stay as they were released, so that the flow rebuilds the 1.0
layout, and the RTL and test changes are patches in ``eco/`` that the build applies to a copy.

The flag is combinational logic between the result port register and the port, because the floorplan left no spare
flop and every register of 1.0 had to stay as it is. It is formed from the port register's count bits, which are the
counts that the beat carries, so a status beat held under back-pressure keeps its flag. The other place for it, ahead
of the port register's D input, leaves 140 ps (the worst slack at those D pins on the 1.0 layout) for about 300 ps
of added logic. After the port register the flag has the port's budget, 909 ps less 365 ps of output delay and 27 ps
of uncertainty, of which the 1.0 path used about 170 ps. Since no register changes, the sign-off's register pairing
matches every register as in 1.0, and it compares the new logic at the output ``m_axis_res_tdata[6]``. That output is
the one port that no longer comes straight from a flop.

The testbench of release 1.1 found two faults of the 1.0 RTL against the corner cases above, and release 1.1 fixes
both in the same ECO. A zero disparity in a beat beyond the image width was counted in ``dropped_samples``, because
the beat's count summed the sampled lanes without their nonzero flags. A configuration packet of the wrong length was
also flagged out of range when a beat that it carried held a value out of range. Neither fix adds a register.

Release 2.0 (2026-12-23) is the same function at 800 ps, built as a new layout in the same outline, with the same
pins in the same places and order. The saturation flag, the two fixes and the bench of release 1.1 are now the
mainline sources, with no patches. One RTL change was made, in the egress. The flag is set as a status beat enters
the skid buffer, from the counts that the beat carries, and is registered with the rest of the beat. The port shows
the same values in every cycle as in release 1.1, so the bench and its cases stand unchanged. It moves no other
register and adds no latency, and every output port comes straight from a flop again. The four-input AND terms of
the flag now sit ahead of the port register, whose bit 6 has +87.7 ps of setup slack at 800 ps on the routed design
(run R11), where release 1.1 had only the port budget after the register for them. No other unit changed (Timing plan).

Release 3.1 (2026-12-24) changes the RTL for power alone, with the same function, latency and ports. R20's power
run put 18.4 mW of the standard cells' 31.28 mW into 14,076 flops that change on fewer than 2% of the workload's
cycles, nearly all of it clock-pin power, and the SoC gives the block 22 mW (Clock gating). Every unit of ``clk_core``
now puts its rarely loaded registers behind clock gates, and the SRAM wrappers gate their read-data registers. Some
stage arrays became packed vectors, so that synthesis keeps them as flops under several gated clocks, and a few
registers were renamed. The adder and multiplier of the solver now give their result tags one-hot, so that a tag bit
is a gate's enable, and lost their unused valid outputs. About 40 flops were added, which make the enables a cycle
ahead. The bench and its cases are unchanged, and the ports show the same values as in release 3.0 in every cycle in
which they are valid (``make lockstep``).

Release 3.2 (2026-12-24) changes the classifier's rule for cells with one point. A single stray disparity
back-projects to a lone point, and a lone point above the plane was reported as an obstacle. The classifier now
treats a cell with a count of 1 as empty, both for the obstacle test and for the unknown column (Free-space
classifier). In the RTL the cell's points flag is count bit 1 instead of the OR of both bits, since the count saturates at 3. Binning, the 2-bit count, the
point store, the fit, the status beat and the result format are as in release 3.1. The reference model follows, and
the expected columns change in two cases. In ``dr5_far_and_edge`` the two kept points, one per cell with no valid
plane, no longer make columns 32 and 63 unknown. In the stride-12 frame of ``strides`` every segment but segment 2
is invalid, and each cell above segment 2's plane holds one road point, so eleven columns that reported segment 4 or
5 now report none. The new case ``one_point`` covers the rule with one-point, two-point and saturated cells, with
and without a valid plane, and runs in ``test=scenes``. The change was made in metal only on release 3.1's routed
database, as eight input pins moved from count bit 0 to bit 1 in the cones of the classifier's points flags, with no
cell added, removed, moved or resized (flow description, ECO on the routed database).

Release 3.3 (2026-12-25) changes no RTL. Its layout is built again from release 3.2's RTL with the scan chains
stitched by clock gate and the SRAM clocks put on the tree before it is built (Scan, and the implementation flow).
The run record of release 3.1's clock tree proposed splitting the moment lane's single gate into one gate for each
cluster of its registers. On the new layout (run R33) no hold buffer stands on a path between two of the lane's
registers, since they all share one gate's subtree, and the lane takes part in 83 of the 316 buffers on functional
paths between gated trees, all of them paths to or from another unit (39 into the solver's queue entries and 44
from the point store). A split would turn paths inside the lane into paths between gates, and none of those 83
would become a path under one gate. The sign-off's clock skew met release 3.0's 21.6 ps without it. The gate is
therefore kept as it is, and the RTL stays release 3.2's.

Release 3.4 (2026-12-25) keeps the one-point rule of release 3.2 in segments 0 to 3 only. In the far segments a
cell spans several metres of depth over few sampled rows, so a real object there often left a single sampled point
and was lost, and the far-and-edge case of the design review (DR-5) had stopped showing where a far point was
binned. In segments 4 to 7 a cell with a count of 1 or more has points again, for the obstacle test and for the
unknown column, as in release 3.1 (Free-space classifier). In the RTL the cell's points flag is count bit 1 ORed with
count bit 0 gated by bit 2 of the segment index that travels with the read data (``prep_seg``). Binning, the 2-bit
count, the point store, the fit, the status beat and the result format are as in release 3.3. No register is added
or removed, because the layout has no spare flop. The change was made in metal only on release 3.3's routed
database, with spare gates in the cones of the classifier's four points flags (flow description, ECO on the routed
database). The reference model follows, and the record of release 3.4 lists the expected results that changed.

Release 3.5 (2026-12-25) mends two faults. The point store kept its counts under an 8-bit configuration number, so
after 256 accepted packets a frame could take its decimation from a frame of another configuration and lose a
segment's plane. Accepting a packet that takes the counts' number now forgets them (Point store and decimation).
The counts' flag ``prev_known`` is cleared by a compare of the accepted number with ``prev_config``, and the frame
registers' gate opens on every accepted packet so that the flag can load. With ``LANES`` = 2 one solver took 106
cycles a segment against the lanes' 64, so an iteration took 848 cycles, and a second solver now takes the odd
segments (Buffer sets and sequencing). That part changes nothing when ``LANES`` = 1, which is the design laid out:
its start condition and queue input reduce to release 3.4's. No register is added. The change was made in metal only
on release 3.4's routed database, with spare gates (flow description, ECO on the routed database).

Scan
----

Every flop is a scan flop (SDFH, whose output is inverted), swapped in after the floorplan and stitched by placement
after the first global placement. Chain 0 holds the 1,071 ``clk_disp`` flops and chains 1 to 7 the ``clk_core`` flops,
2,104 or 2,105 each. No chain mixes clocks, so no lockup latch is needed, and no chain ends on a synchronizer's first
stage. From release 3.3 on, each domain's flops are stitched one clock source at a time, the registers of one clock
gate (or of the clock port) together and ordered by location inside the group, so that a scan hop crosses between
two gates' subtrees only where one group ends. Of the 15,792 hops, 123 cross between sources, against about 6,250
in release 3.1's layout, where the chains ran by location alone and 37% of the hops crossed. ``scan_en`` has its own buffer tree, and the clock gates open while it is high. Shift runs at 100 MHz.

Spare gates
-----------

Spare gates are left in the layout for metal-only ECOs. At the floorplan, right after the taps, the flow fixes
groups of seven gates in the rows, each group beside a tie-low cell that holds all its inputs low. Every group has
the same cells, all LVT:

=================== ================ ===========================================================================
kind                cell             use
=================== ================ ===========================================================================
``nand2``, ``nor2`` NAND2x1, NOR2x1  small fixes of one or two levels
``inv``             INVx2            polarity and short wires
``and4``, ``or4``   AND4x2, OR4x2    wide detects, and AND or OR of two or three inputs with an input named again
``ao21``            AO21x2           a term gated and joined in one level
``buf``             BUFx4f           long wires and large fanout
=================== ================ ===========================================================================

The groups stand on a regular grid, each at the free spot nearest its grid point, and grid points over a macro or a
channel blockage are skipped. The grid is sized for 1% of the cells at that point. In release 3.0 the 67,772 cells
at the floorplan ask for 97 groups, and the pitch that spreads 97 groups over the free area, 13.55 um across and
13.5 um up, finds room at 102 grid points in rows from y = 8.9 um to y = 116.9 um (run R19). That is 714 gates and
102 ties, 1.05% of the cells, since each grid point with room takes a group. Release 2.0's larger core gave exactly 97
groups at 15.6 x 15.7 um. Being fixed
before global placement, they displace nothing. They are marked dont_touch, so repair keeps them, and their outputs
are left open. The stage reports count the cells with and without them, and each kind.

The mix comes from release 1.1. Its saturation flag, the AND of 48 count bits of the result port register (four
all-ones detects, ORed, gated with ``tuser[1]`` and joined with bit 6), took 50 NAND2 and NOR2 gates in seven levels
on the earlier groups of x1 NAND2, NOR2, inverter and BUFx2, and missed the result port's output budget by 41.6 ps
at 909 ps (run record E1). With four-input gates the same flag takes 18 gates in four levels: 16 AND4 on the port
bits after the port inverters, an OR4 and an AO21. NAND4 and NOR4 exist only in drives below x1, which the don't-use
list bars, so the groups carry AND4 and OR4.

We estimated the flag's port path at SS from the Liberty tables, with the 5% late derate and the wire load of each
net fitted so that the estimate of E1 gives its measured 554 ps from the register's clock pin to the port. The new
groups' wires were taken a third longer for the wider pitch. On those loads the four levels give 470 ps, which would
have met 1.1's 517 ps (909 ps less 365 ps of output delay and 27 ps of uncertainty) by 47 ps.

A trial ECO then put the same 18 gates on the spares of release 2.0's layout at 800 ps, where the port leaves
406 ps after the register's clock edge. The 16 AND4 came from groups in the south-east corner (x = 198 to 260 um, y = 10 to
57 um), the new nets took 12 to 62 um of wire, and detailed routing ended with no violation. On our own extraction
at SS the path misses by 17.5 ps. Delays below are from the register's clock pin to the port.

===================================== ======= ======== ========= ===========
path                                  gates   levels   delay     slack
===================================== ======= ======== ========= ===========
earlier groups at 909 ps (run E1)     50      7        554 ps    -41.6 ps
new groups at 909 ps (estimate)       18      4        470 ps    +47 ps
new groups at 800 ps (trial ECO)      18      4        424 ps    -17.5 ps
===================================== ======= ======== ========= ===========

In the trial the four spare levels take 194 ps. The register's inverted output, the port's inverter (whose net grew
to 71 um with the branch to the first spare) and the output buffer take the other 230 ps. The new groups would
therefore have carried the 1.1 flag as a metal-only change, but at 1.25 GHz a change like it has to go ahead of a
register, as the flag of release 2.0 does in the RTL.

The spares stay at 1% of the cells by count. Because the new cells are wider, their area grows from 56.0 um2 to
70.7 um2, which is 0.57% of the standard-cell area, and the 14.7 um2 more is 0.04% of the core. Both layouts below
are built from the same netlist, and the figures are the flow's final reports (run record G1).

============================== ===================== =====================
figure                         earlier groups        new groups
============================== ===================== =====================
groups, gates                  167, 668              97, 679
area                           56.0 um2              70.7 um2
grid pitch                     11.7 x 11.9 um        15.6 x 15.7 um
setup at SS                    +14.0 ps              +19.2 ps
hold at FF                     +7.6 ps               +7.1 ps
global-route overflow          1 track               none
detailed-route violations      0                     0
============================== ===================== =====================

We add no spare flops. The ASAP7 scan flop (SDFHx1) has only an inverted output, and the sign-off's register pairing
accepts a register that the RTL lacks only as scan, test or isolation logic under ``[[inserted]]``, which a spare is
not. With its clock tied low a spare flop is an unclocked register that the timer reports, and on the clock tree it
could not be dont_touch, because the tree builder stops on a dont_touch flop. A scan flop outside the chains would
also fail the floorplan check. A change that needs a register therefore takes new cells.

Release 1.1 used 20 of the earlier spares (13 NAND2, 5 NOR2 and 2 inverters) for its two fixes, and put the flag and
the sampled lanes in as 24 new cells (run records E1 and E2). In release 2.0 the fixes and the flag are in the RTL,
so every spare is free. Release 3.4's rule took 16 spares of release 3.3's layout, four each of AND4, AO21, NOR2 and
OR4 from eight groups beside the classifier (run record of release 3.4). Release 3.5's counts guard took 28 more, 15
AO21, 8 NOR2, 2 OR4 and one each of AND4, INV and BUF, from 16 groups between the point store's and the
configuration's registers, which leaves 656 (run record of release 3.5).
