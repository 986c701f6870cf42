Hosta-GPE interface specification
=================================

Hosta-GPE sits between the stereo matcher and object fusion. It takes disparities and configuration packets on a
128-bit AXI4-Stream in the matcher's clock, and sends status, planes and free-space results on a 64-bit AXI4-Stream
in its own clock. Everything seen at the ports is defined here, fully enough to verify from.

Ports
-----

=================== === ===== ========== ===========================================================================
port                dir width clock      use
=================== === ===== ========== ===========================================================================
clk_core            in  1                800 ps (1.25 GHz)
clk_disp            in  1                1,250 ps (800 MHz), asynchronous to clk_core
rst_core_n          in  1     async      resets the clk_core domain, low active
rst_disp_n          in  1     async      resets the clk_disp domain, low active
s_axis_disp_tdata   in  128   clk_disp   eight unsigned 12.4 disparities, bits 16i+15:16i for image column 8b+i
s_axis_disp_tuser   in  2     clk_disp   bit 0 first beat of a frame, bit 1 configuration beat
s_axis_disp_tlast   in  1     clk_disp   last beat of an image row or of a configuration packet
s_axis_disp_tvalid  in  1     clk_disp
s_axis_disp_tready  out 1     clk_disp
m_axis_res_tdata    out 64    clk_core
m_axis_res_tuser    out 2     clk_core   bit 0 first beat of a packet, bit 1 status beat
m_axis_res_tlast    out 1     clk_core   last beat of a packet
m_axis_res_tvalid   out 1     clk_core
m_axis_res_tready   in  1     clk_core
scan_en             in  1                shift enable, also the clock gates' test enable; 0 in operation
scan_in             in  8                chain 0 holds the clk_disp flops, chains 1 to 7 the clk_core flops
scan_out            out 8                chain outputs; 0 in the RTL, where the chains are not yet stitched
=================== === ===== ========== ===========================================================================

Both streams follow AXI4-Stream: a beat moves on a rising edge with ``tvalid`` and ``tready`` both high. The block
never lowers ``m_axis_res_tvalid`` or changes the beat before it has moved, except in a core reset. Resets are
described under Resets below.

Disparity stream
----------------

A beat with ``tuser`` bit 1 clear is an image beat. A beat with ``tuser`` bit 0 set starts a frame, and a frame's
rows end on ``tlast``. Image row ``v`` (from 0) is made of beats ``b`` = 0, 1, ... and carries the disparities of
columns ``u = 8b + i``.

* A frame ends after the ``tlast`` of row ``height_rows - 1``. Image beats outside a frame are consumed and dropped,
  and each run of them up to its ``tlast`` counts once as a dropped packet.
* A row with more beats than ``width_beats`` sets the frame's row-length flag, and its extra samples are dropped and
  counted. A shorter row sets the same flag and simply ends.
* A frame start before the frame's end ends that frame, sets its early-start flag, and begins the new frame. The
  block waits (holds ``tready`` low once the FIFO is full) until a buffer set is free before it takes a frame start.
* Until the first valid configuration after a core reset, each frame (from its start beat to the next start beat or
  configuration beat) is consumed and dropped, and is answered by an unconfigured report.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

A configuration packet is three beats with ``tuser`` bit 1 set, ``tlast`` on the third. ``tuser`` bit 0 is ignored on
configuration beats. Each 128-bit beat holds eight 16-bit fields, field ``n`` in bits ``16n+15:16n``.

==== ===== ================ ========================== ================================================
beat field name             format                     valid range
==== ===== ================ ========================== ================================================
0    0     focal            unsigned 12.4 pixels       not 0
0    1     cx               unsigned 12.4 pixels       any
0    2     cy               unsigned 12.4 pixels       any
0    3     width_beats      unsigned                   1 to 512 (image width is 8 x width_beats)
0    4     height_rows      unsigned                   1 to 4,096
0    5     col_scale        unsigned Q0.16             any; column = (u x col_scale) >> 16
0    6     baseline         unsigned Q1.15 metres      not 0
0    7     stride, iters    bits 4:0 stride,           stride 1 to 16, iterations 1 to 8;
                            bits 11:8 iterations       other bits ignored
1    0     huber_k          signed, 1/256 m            1 or more
1    1-7   bound[0..6]      signed, 1/256 m            bound[0] >= 0, strictly increasing
2    0-1   bound[7..8]      signed, 1/256 m            strictly increasing
2    2-7   reserved         ignored
==== ===== ================ ========================== ================================================

The bounds must satisfy ``0 <= bound[0] < bound[1] < ... < bound[8]``. A packet is taken only between frames and
applies from the next frame. A packet ends at its first ``tlast`` or just before its first image beat, whichever
comes first. It has the wrong length unless it ends with ``tlast`` on its third beat. Configuration beats after the
third are consumed up to the packet's end, and an image beat that ends a packet is then handled as any image beat
(it may start a frame). A packet of the wrong length, with a value out of range, or arriving inside a frame, is
dropped and reported. Every packet is
answered by a configuration report, except one that a disparity reset cuts off or finds in the FIFO, which is
discarded without a report. An accepted packet increments the configuration number (8 bits, wrapping, 0
after a core reset, so the first accepted configuration is 1).

Result stream
-------------

Three kinds of packet leave the block.

.. list-table::
   :header-rows: 1

   * - packet
     - beats
     - contents
   * - frame result
     - 25
     - one status beat, eight plane beats (segments 0 to 7), sixteen column beats
   * - configuration report
     - 1
     - one status beat
   * - unconfigured report
     - 1
     - one status beat

The first beat of every packet is its status beat, with ``tuser`` = 2'b11. Other beats have ``tuser`` = 2'b00.
``tlast`` marks the last beat.

Status beat
~~~~~~~~~~~

===== ================= ===============================================================================
bits  field             meaning
===== ================= ===============================================================================
1:0   kind              0 frame result, 1 configuration report, 2 unconfigured report
2     flag 0            frame: a row had the wrong length; configuration: accepted
3     flag 1            frame: the frame was ended early by a new frame start; configuration: wrong length
4     flag 2            configuration: a value out of range
5     flag 3            configuration: arrived inside a frame
\                       flags without a meaning for the packet's kind are 0
6     saturated         at least one count of this beat stands at its largest value (release 1.1)
7     reserved          0
15:8  config_id         frame: its set's configuration number; report: the number after this packet
23:16 aborted_frames    frames aborted by a disparity reset since the last status beat, saturating
31:24 dropped_packets   configuration packets rejected, unconfigured frames and runs of beats outside
                        a frame, since the last status beat, saturating
47:32 dropped_samples   frame: samples dropped outside the image, with a saturated coordinate, or with
                        a column of 64 or more, saturating; 0 in reports
63:48 unstored_points   frame: points that found their segment's slice closed, saturating; 0 in reports
===== ================= ===============================================================================

``aborted_frames`` and ``dropped_packets`` are sticky. They count from zero after a core reset. Every status beat
carries them, copied when the beat is built (at the latest in the cycle in which it is first offered), and they
restart from zero in that cycle. An event in that same cycle
or later, while the beat waits under back-pressure, counts toward the next status beat, so back-pressure loses no
report. A rejected configuration packet's own report already counts that packet in ``dropped_packets``.

``saturated`` is set when ``aborted_frames`` or ``dropped_packets`` reads 255, or ``dropped_samples`` or
``unstored_points`` reads 65,535, in this status beat. Software then knows that the count it reads is a lower bound.
The flag is formed from the counts that the beat carries, so a status beat held under back-pressure keeps its own
flag, and events that count toward the next beat do not change it. It is set on frame results, configuration reports
and unconfigured reports alike. Release 1.0 sent bit 6 as 0, and plane and column beats are the same in both releases.
Release 1.0 also counted zero disparities in beats beyond the image width in ``dropped_samples``, and flagged a
configuration packet of the wrong length out of range as well when a beat that it carried held a value out of range.
Release 1.1 does neither, as the block specification's corner cases require.

Plane and column beats
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
   * - plane
     - 15:0
     - a, signed Q2.13
   * - plane
     - 31:16
     - b, signed Q2.13
   * - plane
     - 47:32
     - c, signed 1/256 m
   * - plane
     - 48
     - valid
   * - plane
     - 51:49
     - segment number
   * - plane
     - 63:52
     - 0
   * - column j
     - 16i+3:16i
     - code of column 4j+i (0 to 7 obstacle segment, 8 none, 9 unknown)
   * - column j
     - 16i+15:16i+4
     - 0

The plane for segment ``s`` is ``Y = a X + b Z + c`` in the camera frame, with ``Y`` up, in 1/256 m.

The column codes follow the free-space rule of the block specification (Free-space classifier). A grid cell has
points when its count is 2 or more in segments 0 to 3 and when its count is 1 or more in segments 4 to 7. Code 9
(unknown) means that the column holds a cell with points, ahead of any obstacle, while no plane of the frame is
valid. Release 3.2 counted a cell that holds a single point as empty in every segment, and from release 3.4 that
holds in segments 0 to 3 only:

==================================================== ==================== ====================
cell, alone in its column                            segments 0 to 3      segments 4 to 7
==================================================== ==================== ====================
one point above the plane's bound                    8 (none)             its segment
two points or more above the plane's bound           its segment          its segment
one point, no valid plane in the frame               8 (none)             9 (unknown)
two points or more, no valid plane in the frame      9 (unknown)          9 (unknown)
==================================================== ==================== ====================

Three consequences matter to fusion:

* A stray disparity that is alone in its cell in segments 0 to 3 gives its column neither an obstacle code nor code
  9, so it never hides an object behind it. A column with a near one-point stray in front of a far one-point object
  reports the far segment.
* In segments 0 to 3 an object is found only where its cell gets two sampled points or more. With a stride larger
  than half the width of a grid column in pixels, that needs two sampled rows on the object. In segments 4 to 7 a
  single sampled point is enough, so a lone far stray above the plane reads as an obstacle there. So does a lone
  road point in a far segment that has no valid plane of its own and is judged against a nearer segment's plane
  that runs below the road out there.
* When all eight plane beats are invalid, code 8 says only that no near cell holds two points or more and no far
  cell holds any, not that the road is clear, and should be read as no information.

The column beats are laid out as in release 3.1.

Order where requests meet
-------------------------

Frame results leave in frame order. Configuration and unconfigured reports leave as soon as the result stream is
between packets, and may overtake the results of frames still in flight. With the FIFO and the result stream
otherwise idle, a report is first offered 6 to 8 ``clk_core`` cycles after the packet's last beat is accepted. Fusion matches a frame result to its
configuration by ``config_id``. A report waits while a frame result is being sent, and when a report and a frame
result are ready together the report goes first. The disparity stream waits while a report cannot be queued (one
report is held at a time).

Same-cell grid updates in flight
    Points that hit one cell in consecutive cycles are all counted, in order. The outcome equals updating the cell
    one point at a time.
Classifier read-and-clear against binning
    They never meet. The classifier reads and clears only its own set's banks, and binning writes only the filling
    set's banks. A set is not filled again until it has been cleared.
Point-store slices and pack registers
    Each segment owns its slice and pack register, so segments never share a word. The order of stored points within
    a slice follows the decimation rule in the specification.
Configuration packet against the frames in flight
    A packet that arrives between frames changes only the frames that start after it. Frames in flight keep their
    set's copy, and their results carry the earlier ``config_id``.
Resets against a transfer between the clocks
    No beat is accepted on the disparity stream while the logic behind it is in reset, and every accepted beat is
    either processed or belongs to a frame that is reported as aborted (disparity reset) or discarded with the whole
    core state (core reset), or is a configuration packet or run of image beats that a disparity reset's flush
    discards.

Resets
------

========== ============================================================================================
reset      effect seen at the ports
========== ============================================================================================
rst_core_n ``s_axis_disp_tready`` low from the 5th ``clk_disp`` edge after the 3rd ``clk_core`` edge that
           follows the fall; 8 ``clk_core`` cycles after the synchronized reset, ``m_axis_res_tvalid`` low
           and a packet in progress cut off without ``tlast``; configuration, counts and frames lost;
           after release ``tready`` stays low for the 128-cycle grid clear and rises 133 to 139
           ``clk_core`` cycles after the release
rst_disp_n ``s_axis_disp_tready`` low within 3 ``clk_disp`` edges; the frame being received and every
           frame start in the FIFO, configured or not, are aborted and counted once each in
           ``aborted_frames``, but an unconfigured frame being received, already counted at its start,
           is not counted again; frames already filled are sent; the configuration is kept; ``tready``
           rises 7 to 13 ``clk_core`` cycles after the release, or, when a frame was aborted and its set
           is cleared, 136 to 143 cycles after the assertion if that is later
========== ============================================================================================

Each reset must be held low for at least 16 ``clk_disp`` cycles with both clocks running. Both may be asserted
together, in either order.

South-edge pin order
--------------------

The stream pins stand on the south edge on M5 in this order, west to east. The machine-readable copy is
``flow/pin_order.txt``, which the floorplan check holds to this table.

========== ===================================================
order      pins
========== ===================================================
1          s_axis_disp_tvalid
2          s_axis_disp_tready
3          s_axis_disp_tlast
4 to 5     s_axis_disp_tuser[0], s_axis_disp_tuser[1]
6 to 133   s_axis_disp_tdata[0] to s_axis_disp_tdata[127]
134        m_axis_res_tvalid
135        m_axis_res_tready
136        m_axis_res_tlast
137 to 138 m_axis_res_tuser[0], m_axis_res_tuser[1]
139 to 202 m_axis_res_tdata[0] to m_axis_res_tdata[63]
========== ===================================================

The disparity pins lie under the west half and the result pins in the south-east. The clock, reset and scan pins
stand on the west edge.
