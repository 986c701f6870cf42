Hosta-GPE design review
=======================

The plan was reviewed before design work by reviewers who had no part in it and worked only from the requirements
and the plan. A second review of the plan followed, and a third looked at the parts of the specification that those
fixes changed. Each finding below has its fix and the testbench run or flow run that covers it. Bench runs are named
by their plusargs (``test=scenes``), cases by their folder under ``tests/cases``, and flow runs by their record
under ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - 2,048 x 1,024 image at stride 16: raster-order storage leaves segments 0 and 1 with no points
     - high
     - each segment owns a 128-point slice with decimation fitted to the previous frame's count
     - test=scenes, case dr1_near_segments
   * - DR-2
     - empty road on a 5% grade reported as obstacles at 12 to 17 m
     - high
     - compare with the plane's highest value over the cell (box of the cell's points, see R2-4)
     - test=scenes, case dr2_grade
   * - DR-3
     - frame N+1's configuration and planes used by frame N
     - high
     - per-set copies of configuration and planes
     - test=inflight, case dr3_inflight
   * - DR-4
     - beats accepted while the core is in reset, and a frame start written while the read side is emptied
     - high
     - core_ready gates tready, the core enters reset only after CORE_HOLD, 16-cycle minimum resets
     - test=reset_core, test=reset_disp, test=reset_min
   * - DR-5
     - d = 1.0 px gives Z = 300 m, whose low bits fall inside the bounds
     - medium
     - saturate X, Y, Z, drop and count the point
     - test=scenes, case dr5_far_and_edge
   * - DR-6
     - a 1,920-wide image fails every row, a long row writes outside the grid
     - medium
     - width in beats, column scale, drop and count samples outside the image
     - test=scenes, case dr6_width
   * - DR-7
     - the logic budget per stage was 60 ps too generous
     - high
     - 690 ps less margins, multipliers cut in the carry-save tree, three stages for weighted products
     - placement run P1 (clk_core +4.1 ps placed), routed runs R1 and R2 (+25.3 ps at sign-off)
   * - DR-8
     - the rows under the macros could not hold their logic
     - high
     - point store 20 um from the west edge, grid in the north-east corner, central region for the lanes and solver, regions at most 65% dense
     - placement run P1 (densities 45% to 50% per region), global-route overflow of 2 tracks in R2, layout pictures
   * - DR-9
     - the lane was underestimated and SLVT had no allowance
     - medium
     - segment-ordered store, nine accumulators a lane, SLVT chosen by slack
     - first synthesis (cell count), SLVT share at each stage (runs/)
   * - DR-10
     - hold into the macros had no budget
     - medium
     - hold buffers counted in the channel rows
     - routed runs R1 and R2 (1,509 hold buffers in R2, hold +7.7 ps at FF at sign-off)
   * - DR-11
     - clock gates blocked the synchronous reset
     - medium
     - each gate's enable forced on in reset
     - four-state reset check (make reset-x, in CI)
   * - DR-12
     - frames before any configuration
     - low
     - dropped and reported as unconfigured
     - test=config_errors, case config_errors
   * - DR-13
     - zero threshold, unordered bounds, zero stride or iterations, packet inside a frame
     - low
     - each rejected and reported
     - test=config_errors, case config_errors
   * - DR-14
     - abort and drop counts lost under back-pressure
     - low
     - sticky until a status beat carries them
     - test=reset_disp
   * - DR-15
     - a result packet cut by rst_core_n
     - low
     - no tlast, fusion finds tuser bit 0
     - test=reset_core
   * - DR-16
     - a first point below zero height in a cleared cell
     - low
     - count zero means empty, first point sets both
     - test=scenes, case dr16_dr17
   * - DR-17
     - a segment from one image row is singular
     - low
     - marked invalid, stride rule in the integration notes
     - test=scenes, case dr16_dr17
   * - DR-18
     - the throughput figure with two lanes
     - low
     - held as iteration_cycles x lanes, counted from one iteration's first point to the next's
     - test=workload
   * - DR-19
     - die against core aspect, clk_disp uncertainty
     - low
     - the die is 2:1; clk_disp takes clk_core's uncertainty as an assumption
     - floorplan check (make check-floorplan, in CI), constraints

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - a wall at 10 m fills segment 3, whose plane is then invalid, and every column reports none
     - high
     - classify an invalid segment's cells against the nearest valid plane in front; with none, a cell with points makes the column unknown (code 9)
     - test=scenes, case review2 (wall)
   * - R2-2
     - decimation by N = one row length stores a single image column, so X and Z are proportional and the plane is lost in every frame
     - high
     - store a pseudo-random point of each group of 2^e points, with a defined LFSR
     - test=scenes, case review2 (one column)
   * - R2-3
     - with N = 1 the first frame fills each slice from the segment's top row, a plane through the camera passes as valid
     - high
     - when a slice fills, N doubles and later words overwrite every second word in fill order
     - test=scenes, case review2 (first frame)
   * - R2-4
     - the cell-centre bound misses a slanted cell's far outer corner, so a banked road is an obstacle
     - medium
     - bound over the box of the cell's own points (x_min, x_max stored in the grid word) and the segment's two bounds
     - test=scenes, case review2 (banked road)
   * - R2-5
     - a configuration report overtakes older frames' results, which fusion then reads with the new bounds
     - medium
     - config_id in every status beat; reports may overtake, as the interface specification says
     - test=inflight, case dr3_inflight

Review of the changed plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - first frame after a configuration, stride 1, a segment of 153,600 points: rounds 0 to 6 take only its first 8,192 points (6 of 120 rows)
     - medium
     - rounds go on cyclically after round 6 while N doubles up to 2^15
     - test=scenes, case review2 (first frame)
   * - R3-2
     - a 0.3 m box at 18 m in a 17 to 25 m segment on a 5% grade: the bound over the segment's whole depth hides it
     - high
     - the grid word keeps z_min and z_max (whole metres), the count shrinks to 2 bits, and the bound uses the cell's own Z range
     - test=scenes, case dr2_grade
   * - R3-3
     - an abort while a status beat waits under back-pressure is cleared unreported when the beat moves
     - medium
     - counts are copied when the beat is built and restart then
     - test=reset_disp
   * - R3-4
     - tready, from a flop, falls one edge after the write logic enters reset, so one beat is accepted and lost
     - medium
     - three-stage disparity reset synchronizer, tready cleared from the second stage, write logic reset from the third
     - test=reset_min
   * - R3-5
     - a disparity reset discards a frame start or configuration packet waiting in the FIFO with no report
     - medium
     - the core drains the FIFO through the parser in flush mode, counting each frame start as an abort
     - test=reset_disp, test=reset_min
   * - R3-6
     - segment 0 invalid, segments 1 to 7 valid: every column with points in segment 0 reports unknown
     - medium
     - fall back to the nearest valid plane in front, else behind; unknown only with no valid plane at all
     - test=scenes, case review2 (wall)
   * - R3-7
     - points of one image row are not singular (Z varies with the disparity), so a plane through the camera passes as valid
     - medium
     - the point store flags segments whose points came from one image row, and the solver marks them invalid
     - test=scenes, case dr16_dr17
   * - R3-8
     - CORE_HOLD of 6 cycles counted from the synchronized reset misses the crossing bound by 114 ps
     - low
     - CORE_HOLD of 8 cycles, derivation with the crossing bound
     - test=reset_min
   * - R3-9
     - after an aborted frame, the previous-count rule could compare the wrong configuration number
     - low
     - the counts are kept with the configuration number of the frame that made them
     - test=reset_disp

Review of release 2.0
---------------------

Release 2.0 takes ``clk_core`` from 909 ps to 800 ps in the same outline and with the same pins. One reviewer who
had no part in the change got the requirements, the changed specification and interface specification, and a
description of the change. The reviewer recomputed the stage budget (603 ps of logic before the placement margin),
the port budgets from the mean clock arrival (408 ps on the result stream, 598 ps on the disparity stream), the
macro read path (443 ps for wire and setup), ``CORE_HOLD`` against both periods (4,550 ps < 4,800 ps at 800 ps, and
five stages would fail at either period), the three reset chains (8.8, 15.8 and 12.3 ns inside 20 ns), the crossing
bounds, the saturation flag's values under back-pressure and at saturation, and the throughput and sequencing, and
found that they hold. The findings:

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R4-1
     - the Power section still stated 3 mW and 2 mW a macro, 28.0 mW in all against 31.9 mW at 1.25 GHz, with the
       logic's power up by 1,250/1,100, so a rail at 2.7% at 1.1 GHz would read about 3.07%
     - medium
     - the specification's Power section states 3.41 mW and 2.28 mW, the activity comes from the workload at
       800 ps, and the grid was redesigned for it
     - sign-off's power and ir checks on the final run
   * - R4-2
     - the interface specification still gave ``clk_core`` as 909 ps, so a bench written from it would prove the
       reset ordering with 795 ps of margin instead of the 250 ps it has at 800 ps
     - medium
     - the interface specification gives 800 ps; the bench takes its period from the sign-off command, which runs
       every bench run at 800 ps
     - test=reset_min (three seeds and phases) and the other bench runs, at 800 ps
   * - R4-3
     - the Timing plan budgeted a 32 ps placement margin while Stage margins still gave 28 ps from the 909 ps runs
       alone
     - low
     - Stage margins adds the 800 ps runs R10 and R11 and re-derives all four margins by its rule
     - make check-margins on the final run
   * - R4-4
     - the short endpoints listed by unit add up to 1,158, not the 1,161 stated, so three are not shown to close
     - low
     - the Timing plan names the remaining three, among them the flag's output ``m_axis_res_tdata[6]``, which now
       comes from a flop
     - sign-off's slack check on the final run

Review of release 3.0
---------------------

Release 3.0 puts release 2.0 into a die of at most 32,000 um2. One reviewer who had no part in the change got the
requirements, the changed specification and interface specification, and a description of the change. The reviewer
recomputed the outline (452 rows for any target from 63.17% to 63.44%, a die of 31,934 um2), the heights of the
regions, the free area against the cells (67.1% placed, 70.2% at release 2.0's routed area, under the 72% target),
the south-edge pins (about 0.93 um apart on the disparity stream) and the wiring under the store, each channel's nets
against its 901 vertical tracks (61% and 67%), the 8 nm between bank pins and M5 tracks after the grid's 20 nm step,
a bank's 13.06 mA and 4.35 mA per M7 strap, the feed of the rows under the store, the port and stage budgets, the
reset chains and the scan chains, and found that they hold. The findings:

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R5-1
     - the only measured drop was R18's 20.7 mV against 21.0 mV (3% of 0.7 V), which leaves the SoC 0.04%, and the
       plan gave no share of the 3% to either level
     - medium
     - M8 at 10 um (R19: 7.6 mV on VDD, 8.1 mV on VSS), the block keeps 1.5% and the SoC at least 1.5%, in the
       specification's Power section and the integration notes
     - sign-off's ir check on the final run
   * - R5-2
     - the M7 runs were given as 17 um at a 20 um M8 pitch and about 5 um at 10 um, but the rows of banks put the
       straps 18.4 um and 9.6 um from a bank's edge, so the estimates were 16 mV and 4.5 mV
     - low
     - the specification gives the straps' positions and the corrected runs and drops; 9.6 um is accepted, since
       R19 measures 7.6 mV at the worst bank
     - sign-off's ir check on the final run
   * - R5-3
     - the cells' current per unit of area rises by about a third, not 19%, since the macros keep their area and the
       cells' area falls from 23,903 to 18,061 um2
     - low
     - corrected in the Power section; the worst cell drops 5.8 mV on VDD and 8.1 mV on VSS in R19
     - sign-off's ir check on the final run
   * - R5-4
     - the Spare gates section still gave release 2.0's grid (97 groups at 15.6 x 15.7 um, rows up to y = 135.3 um,
       above the new core), which on the smaller core would hold about 70 groups, 0.73% of the cells
     - medium
     - the grid is sized from the core by the flow; the section now gives release 3.0's 102 groups (714 gates,
       1.05%) at 13.55 x 13.5 um from y = 8.9 to 116.9 um, and marks the trial ECO as release 2.0's. Its 406 ps
       is measured from that register's own clock edge, where the Timing plan's 408 ps counts from the mean arrival
     - the floorplan step's spare count on the final run
   * - R5-5
     - the stage margins and the unit slacks rest on runs at release 2.0's outline, while R18's first routes
       overflowed 2.3 times as many tracks, so the 0 ps margin at global route was not shown to hold
     - medium
     - the losses are measured again on release 3.0's final run and added to Stage margins, and the margins are
       set again by their rule; the routed WNS, hold and SLVT share of release 3.0 are stated
     - make check-margins and sign-off's slack check on the final run
   * - R5-6
     - the regions added up to 248.6 um across a 248.4 um core (the store is 95.0 um wide, not 95.2 um), and the rows
       under the store are 37.0 um high, not 38.0 um, so R16's cells would stand at 69% and 75% there and centrally
     - low
     - the table and its densities are corrected
     - the placement summary's region densities on the final run

Review of release 3.1
---------------------

Release 3.1 clock-gates the datapath of release 3.0. One reviewer who had no part in the change got the requirements,
the specification with its new Clock gating section, the interface specification and a description of the change,
and worked through the last item before a unit idles and the first after it wakes, back-pressure on the result
stream, both resets in mid-frame and mid-iteration, a configuration packet between frames, scan shift, and the
enable timing at 800 ps. The reviewer found the enable budget ample (530 to 570 ps for a flop-driven enable with the
gate's clock 60 to 100 ps early) and scan shift and its return through a core reset sound. The findings:

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R6-1
     - the wrapper forces a gate open in reset, and the FIFO storage has no reset, so a disparity reset would
       overwrite all eight entries with the beat on the bus and the drain would miss a frame start
     - high
     - no fault in the design: the storage gates take the write pointer's reset, the copy of the core reset in
       ``clk_disp``, and never the disparity reset, so a disparity reset alone leaves the entries as they are. The
       Clock gating section now names the reset that each gate takes
     - test=reset_disp and the three test=reset_min runs; make lockstep
   * - R6-2
     - the grid clears after either reset run with ``core_rst`` low, and no tabled enable covers them, so gated
       write-port registers would freeze and the banks stay uncleared
     - medium
     - no fault in the design: the clear engine is in the sequencer, which stays ungated, and reaches the banks'
       write ports through the top's owner multiplexer with no gated register on the way. The section says so
     - test=reset_core, test=reset_disp; make lockstep
   * - R6-3
     - frame and set boundaries load registers with no item in flight (the point store's group size and LFSR at a
       frame start, the solver's planes at the start of solving), which an item-only enable misses
     - medium
     - every gate's enable holds all of its group's load conditions, boundaries included: the point store's segment
       and frame gates open one cycle ahead on a frame start or end token, and the solver's planes open on the
       start of a solve (a flop of the sequencer) as well as on its end
     - test=inflight, test=config_errors, test=scenes; make lockstep
   * - R6-4
     - an empty segment sends one slot with no point; gated on the point's valid, the lane would lose the segment's
       end and the solver would hang or mix segments
     - medium
     - the lane's one gate opens on the streamer's slot strobe (``lp_valid``), not on the point's valid, and stays
       open for the 16 edges that flush the pipeline and clear ``ls_valid``; the accumulators are behind the same
       gate and the zero weight of an empty half is kept
     - test=scenes (empty segments), test=inflight; make lockstep
   * - R6-5
     - the port register's load depends on ``m_axis_res_tready``, an input, so a flop-only enable would repeat a beat
       after back-pressure, and a tready-driven enable breaks the enable rule
     - medium
     - the egress data gate opens on flops only (a beat being sent, a report or a result waiting, or the skid entry
       full), so it stays open through back-pressure, and ``m_axis_res_tready`` still drives only the load
       multiplexers of the port register and the skid entry
     - test=backpressure; make lockstep
   * - R6-6
     - an enable tied to 1 changes no port, so such mutants cannot be killed, and nothing compared 3.1 with 3.0 at
       the ports
     - medium
     - ``make lockstep`` runs the locked bench's twelve runs and the long run on the RTL of release 3.0 and of 3.1 and
       compares every port cycle by cycle; it is one of the own checks of ``make signoff`` and fails on a gate that
       closes one edge early. The sign-off's mutant check replaces a mutant that it proves changes no output, and
       any survivor is listed. A bench count of gated edges was not added, because the bench is locked for this
       release; the enabled shares come from the power run's activity
     - make lockstep; sign-off's mutants check
   * - R6-7
     - the estimate charged nothing for the gates and counted 4.6 mW of tree that runs above the gates, so the range
       is about 12.7 to 17.6 mW, not 12 to 16
     - low
     - the section charges each gate and quotes about 13 to 18 mW until the sign-off's power run; the goal holds
       unless the saving falls under 9.3 mW
     - sign-off's power check and goals on the final run

Review of release 3.2
---------------------

Release 3.2 changes the classifier's rule for a cell with one point, in metal only on release 3.1's routed layout.
One reviewer who had no part in the change got the requirements, the specification and interface specification with
the new rule, the RTL line and the change list, and worked through columns with one-point cells in front of
obstacles, two frames in flight, the nearest-valid-plane fallback, saturating counts, the clear behind the read,
strides that leave one sampled point per cell, the unknown rule and the ports. The reviewer traced the four changed
cones in release 3.1's routed netlist and found them equal to the new rule in every two-valued state, with no
scan-in, scan-enable, reset or clock-gate pin touched, and found the ports other than the column codes unchanged.
The findings:

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R7-1
     - at stride 16 with 16-pixel grid columns, a 0.4 m object at 30 m covers one sampled row and leaves a count of
       1 in its cell, so release 3.2 reports none or a farther segment where release 3.1 reported the object
     - high
     - no change to the design: ignoring one-point cells is the function asked of release 3.2, and the loss is its
       stated price. The specification and the interface specification now state the detection limit (an object
       needs two sampled points in its cell) and the interface tells fusion to set the stride with it in mind. A
       programmable threshold would need a configuration field and flops, which a metal-only change does not have
     - case strides, stride-12 frame (11 columns go from an obstacle to none); make lockstep
   * - R7-2
     - with no valid plane and one point in every cell with points, every column reports 8, which reads like a
       clear road, where code 9 was defined as points without a usable plane
     - medium
     - no change to the design: the rule asked for excludes a one-point cell from the unknown rule as well. Code 9
       is now defined as a cell with two points or more and no usable plane, and the interface specification tells
       fusion to read code 8 as no information when all eight plane beats are invalid
     - case one_point, frame 1; case dr5_far_and_edge
   * - R7-3
     - a cell that holds a road point and a stray point 1 m above it has a count of 2 and is still an obstacle, so
       the documents overstated what the rule filters
     - medium
     - the specification, the interface specification and the RTL's comment now say that only a stray point alone
       in its cell is filtered
     - case threshold (cells of two points and more judged as before)
   * - R7-4
     - ``cells[b][1:0] >= 2'd2`` gives an unknown result for a count of ``1x`` in four-state simulation, where the
       changed netlist, which no longer reads bit 0, gives 1
     - low
     - the RTL now reads count bit 1 alone, which is the netlist's function in every state
     - sign-off's equiv and rtl checks; make reset-x
   * - R7-5
     - the rewired gates keep redundant inputs (the bank 0 NAND2 now takes one net on both inputs, and the AO221's
       A and B terms repeat its C term), whose stuck-at faults no pattern can detect
     - low
     - accepted: the block has no scan-test coverage target, and removing the redundancy would need cell changes.
       A fault list for the tester must class these faults as redundant
     - not covered; listed in the run record of release 3.2
   * - R7-6
     - the specification's opening listed releases up to 3.1 and did not say how release 3.2 was built
     - low
     - the opening now names release 3.2 and the metal-only change
     - none needed

Review of release 3.4
---------------------

Release 3.4 keeps the one-point rule in segments 0 to 3 only, in metal only with spare gates on release 3.3's routed
layout. One reviewer who had no part in the change got the requirements, the specification and interface
specification with the new rule, the RTL line, the change list and its mapping onto spares, and release 3.3's and
the ECO's routed netlists. The reviewer worked through columns with near and far one-point cells in every order, the
unknown rule with and without a valid plane, the nearest-valid-plane fallback, saturating counts, the segment index
in step with the read data at the first and last word of a sweep, both buffer sets and the clear behind the read. The
reviewer traced every net of the change list to its register in release 3.3's netlist and evaluated the four cones
against the RTL line in all 64 two-valued states of their inputs (equal) and in all 729 states over 0, 1 and X (the
netlist is never unknown where the RTL is known). Only the 16 spare gates and the four flops' D pins differ from
release 3.3's netlist, and no scan, clock or clock-gate pin was touched. The findings:

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R8-1
     - the reference model and the generated cases still held release 3.2's rule, so the RTL of release 3.4 failed
       the bench on ``dr5_far_and_edge`` (columns 32 and 63 read 9, not 8) and on the stride-12 frame of
       ``strides`` (eleven columns read 4 or 5, not 8), and the lockstep against release 3.3 required equal column
       codes
     - high
     - the model takes the new rule, every case is generated again and the record of release 3.4 lists the changed
       expectations. The bench and cases are not frozen for this release, since its function changes, so they
       change in the tree, and release 3.3's stay in its commit. ``make lockstep`` allows a column code to differ
       only where the lockstep itself finds a far one-point cell deciding it
     - sign-off's bench check; make lockstep
   * - R8-2
     - a far segment with no valid plane of its own is judged against a nearer segment's plane, which can run below
       the far road. In the stride-12 frame of ``strides`` only segment 2's plane is valid (b = -1.058), and a lone
       road point in segment 4, column 0 (y_max -1.2 m) lies 0.75 m above that plane's threshold, so nine columns
       report segment 4 and two report segment 5 where release 3.3 reported none
     - medium
     - no change to the design: a far cell with one point counts as a cell with points, as in release 3.1, which
       is the function asked of this release, and a rule that also looked at the plane's own validity would lose far
       objects in segments without a plane. The interface specification and the integration notes now state this
       case with the example, and tell the SoC to give the far segments planes of their own by stride and bounds
     - case strides, stride-12 frame; make lockstep
   * - R8-3
     - the integration notes still described release 3.3, said that unknown needs two points or more in a cell and
       advised a stride that gives every object two points, and the README said that the far-and-edge case reads
       every column as none
     - medium
     - the integration notes describe release 3.4, with a section on moving from release 3.3, the unknown rule by
       segment half and the stride advice for the near segments only; the README is rewritten for release 3.4
     - none needed
   * - R8-4
     - the cases tested the boundary only between segments 0 and 4, so a flag that took one point from segment 1,
       2 or 3 on would have passed every case
     - medium
     - the new case puts one-point cells on both sides of the boundary between segments 3 and 4, with and without a
       valid plane
     - case one_point_halves (function record, M6)
   * - R8-5
     - the AND4 and OR4 spares take one net on three inputs (B, C and D), so each of those pins' stuck-at faults
       toward the repeated net's value (AND4 stuck at 1, OR4 stuck at 0, 24 faults in all) cannot be detected
     - low
     - accepted, as for release 3.2 (R7-5): the block has no scan-test coverage target, and the spare mix has no
       two-input AND or OR. A fault list for the tester must class these faults as redundant
     - not covered; listed in the run record of release 3.4

Review of release 3.5
---------------------

Release 3.5 makes the point store forget its counts when a configuration number comes round, and gives ``LANES`` = 2
a second solver, in metal only with spare gates on release 3.4's routed layout. One reviewer who had no part in the
change got the requirements, the specification and interface specification, the RTL and model changes, the change
list and release 3.4's and the ECO's routed netlists. The reviewer worked the window between a frame's start and its
commit against 256 packets of three beats, a commit, a frame start and an accept in one cycle, frames in flight in
both sets, early starts, aborts, unconfigured frames and rejected packets, and found the RTL equal to the model in
each. For ``LANES`` = 2 the reviewer built the bench with two lanes and a checker of start order, same-cycle pops and
ends, queue overflow and plane reads before their solve, and ran eight of its runs and a case of 1 to 8 iterations
with empty and one-word segments: no checker error, every result equal to one lane's, 512 cycles per iteration. The
first change list was evaluated gate by gate against the RTL in 4,000 random states with no mismatch, and the final
one is proved equal to the RTL by the sign-off's equivalence check. The findings:

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R9-1
     - the first change list put the 8-bit compare of the accepted number (``config_id`` + 1, out of the
       increment's carry chain) on the frame gate's enable, whose clock arrives 124 ps before the flops': at SS it
       missed setup by 132 ps at the gate and 35 ps at ``prev_known``, so at the slow corner the 256th packet could
       fail to forget the counts
     - high
     - the gate opens on every accepted packet, an AND of flop outputs (RTL and specification, Clock gating), and
       the compare goes into ``prev_known``'s AND-OR term, each bit one AND-OR deep in the order of its slack, with
       a spare buffer on ``prev_known`` for the slew. The touched endpoints then read +49.45 ps setup at SS and
       +103.24 ps hold at FF on our own extraction
     - make checks-eco (routed timing of the touched endpoints); sign-off's slack and equiv checks
   * - R9-2
     - no case reached 256 accepted packets, so release 3.4's RTL passed every bench run and the lockstep
     - medium
     - the case ``config_wrap`` sends 255 packets after a frame of configuration 1 and then configuration 1 again,
       in the scenes run. Release 3.4's RTL fails it
     - case config_wrap (function record, M7)
   * - R9-3
     - no bench run had ever built ``LANES`` = 2, so its iteration length and results were never measured
     - medium
     - ``make bench-lanes`` builds the bench with two lanes and runs all twelve runs, in CI; the workload fails
       when an iteration takes more than 1,024 / ``LANES`` cycles
     - make bench-lanes (function record, M7)
   * - R9-4
     - ``prev_config`` has no reset, so after a core reset the compare is unknown until the first commit
     - low
     - none needed: ``prev_known`` is 0 after reset and the compare only ANDs into its term, and the gate's enable
       no longer takes the compare
     - make reset-x
