Hosta-GPE implementation flow
=============================

Hosta-GPE is built by one Makefile from the RTL to a signed-off GDS and the hand-off views. Synthesis runs first,
then OpenROAD-flow-scripts takes the netlist through floorplan, placement, clock tree, routing and the GDS merge,
with our own Tcl hooks at each stage. This note walks through the flow in the order that make runs it. The tool
commands and versions are in ``tools/README.rst``; the design and its floorplan are in the block specification.

Running it
----------

``make final`` builds release 3.5's routed layout and its GDS under ``build/eco/final``: it rebuilds release 3.4's
layout from that release's commit and applies the change list on it (ECO on the routed database, below). ``make
flow-final`` lays this checkout's RTL out from synthesis under ``build/flow/final``, and CI runs that flow through
placement. ``make views`` writes the hand-off views into ``build/views``, and ``make signoff`` runs the sign-off
command and the project's own checks on the result. A stage runs again only when the content of its inputs changes (the stamps under
``build/flow/stamps`` hold their hashes), so a fresh checkout with an old build folder redoes just what changed. The
layout repeats exactly at a fixed thread count, and every run in ``runs/`` used 8 threads (``THREADS=8``, the
default).

This is release 3.5, a metal-only change of the point store on release 3.4's routed layout, made with spare gates.
Release 3.4 is a metal-only change of the classifier on release 3.3's layout, and release 3.3 is the new layout of
release 3.2's RTL with the scan chains stitched by clock gate and the SRAM clocks balanced by the tree builder (Clock
tree and scan, below). Releases 1.0 and 1.1, at 909 ps, release 2.0, at 800 ps in the larger die, and releases 3.0 to
3.4 are built from their own commits (``d45dc35``, ``7fed808``, ``f27e473``, ``c54274f``, ``f3fdf4e``, ``a04ae53``,
``9fa9153`` and ``12eb561``) with the same commands. Releases 1.1, 3.2, 3.4 and 3.5 are ECOs on the routed databases
of 1.0, 3.1, 3.3 and 3.4, and the first three builds are described in the flow descriptions of their commits.

Technology set-up
-----------------

``flow/tech_setup.py`` reads the installed ASAP7 platform (Liberty at the slow corner and the cell LEFs of the
LVT, RVT and SLVT libraries) and writes the cell lists into ``build/flow/tech``. It only ever removes cells from
what the platform offers. Each list starts with a comment line that names the script.

======================== ================================================================================
list                     contents
======================== ================================================================================
dont_use.txt             cells barred in layout: barred in their own Liberty, drives below x1 (the
                         platform bars them for pin access), latches, clock gates without a test enable,
                         flops with an asynchronous set or reset, falling-edge flops, and flops without a
                         scan twin
dont_use_synthesis.txt   the same, plus the scan flops (swapped in after synthesis) and the clock gates
                         (instantiated in the RTL, never inferred)
dont_use_reasons.txt     the reason for every barred cell
clock_cells.txt          buffers of drive 4 and up in the first threshold, for the clock tree
tap_cells.txt            the first threshold's tap cell, also used as end cap
tie_cells.txt            the tie-high and tie-low cells with their output pins
fill_cells.txt           the filler and decap cells of every threshold, decaps first
======================== ================================================================================

Constraints by mode
-------------------

``constraints/func.sdc`` and ``constraints/shift.sdc`` are in ps and fF, and are arranged by clock and by
interface. Both give each clock its period, 27 ps of setup and 8 ps of hold uncertainty, the 5% derate (10% on the
typical-only SRAM views), the BUFx2 driver and 4 fF load on every port, and port budgets that count from the mean
clock arrival at the port registers. The functional mode holds ``scan_en`` at 0, and times the stream ports with
the specification's budgets (625 ps on the disparity stream, 365 ps on the result stream). The shift mode holds
``scan_en`` at 1, runs both clocks at 10 ns and gives every port 2 ns. In both modes the crossings between the two
clocks and the reset inputs are bounded by one ``clk_core`` period, without a hold check. The layout flow reads
the functional SDC, with ``scan_en`` left free in the repair steps so that shift paths get hold repair too.

Stages and hooks
----------------

The hooks run in this order. Each is a plain OpenROAD script that finds its objects by query.

=================== ============================ ==============================================================
stage               hook                         what it does
=================== ============================ ==============================================================
synthesis           ``tools/synth.tcl``          maps the RTL at the slow corner on all three thresholds, keeps
                                                 register names and polarity, and keeps the clock gates
floorplan           ``flow/floorplan.tcl``       sizes the core from the frozen cell area at 63.2%, the target
                                                 that the 32,000 um2 goal gives, and the 2:1 die around it
                    ``flow/pins.tcl``            places the stream pins on M5 south in ``flow/pin_order.txt``
                                                 order, and the clock, reset and scan pins on M4 west
                    ``flow/scan_swap.tcl``       swaps every DFFHQN for its SDFH twin, with SE on ``scan_en``
                    ``flow/macros.tcl``          places the point store in the north-west and the grid in the
                                                 north-east, in face-to-face pairs around 14 um pin channels,
                                                 the grid stepped west so that no M5 track crosses a bank pin
                    ``flow/tapcell.tcl``         taps and end caps every 25 um, then the spare gates
                                                 (``flow/spare_cells.tcl``), fixed in the rows, and a band
                                                 under each macro cluster kept free of global placement
                    ``flow/pdn.tcl``             M1 and M2 rails, M5 and M6 straps, M7 to an M8 (10 um) and M9
                                                 (20 um) mesh, supply pins on M9, and macro grids over the SRAMs
placement           ``flow/scan_stitch.tcl``     after the first global placement: eight chains stitched one
                                                 clock gate's registers at a time, a buffer on every scan port,
                                                 and the ``scan_en`` buffer tree
                    ``flow/port_buffers.tcl``    puts back an input buffer that timing-driven placement took
                                                 away, and keeps repair off the stream and reset port nets
                    ``flow/place_repair.tcl``    setup repair with the placement margin, and the placement
                                                 reports (slack, thresholds, density by region)
clock tree          ``flow/cts_pre.tcl``         puts a buffer at each SRAM's clock pins, ahead of the tree
                    ``flow/cts.tcl``             reads the SDC again for the built tree, reports the SRAM clock
                                                 arrivals, and repairs setup and hold
global route        ``flow/grt_pre.tcl``         gives the repair at global route its own setup margin
                    ``flow/route.tcl``           stage summary after repair
final               ``flow/final.tcl``           reads the extracted parasitics for each corner and writes the
                                                 final summary
=================== ============================ ==============================================================

``flow/layer_rc.tcl`` gives every stage the wire parasitics for its estimates: it sources the fitted table
``flow/rc_table.tcl`` and adds resistance for M8 and M9, which the platform leaves out.

Clock tree and scan
-------------------

Release 3.1 put the datapath behind 123 clock gates, and the tree builder balances each gate's subtree on its own.
A path between two gates' registers then shares only the trunk above the gates, so it keeps the on-chip variation
of everything below, and release 3.1's repair padded such paths with hold buffers (run record of release 3.1's
clock tree). Release 3.3 arranges the scan chains and the SRAM clocks for that tree.

The chains are stitched after the first global placement, when each gate's output still drives its registers'
clock net directly. ``flow/scan_stitch.tcl`` finds each flop's clock source by walking from its clock pin up to the
nearest clock gate, or to the clock port for an ungated flop, and groups the flops by source. Inside a group the
flops are ordered by location in bands 5 um tall, each band run in the opposite direction of the one before. The
groups follow each other from west to east by their centre, and each one starts from whichever of its ends lies
nearer the last flop of the group before. The ``clk_core`` order is then cut into seven chains of equal count, and
the ``clk_disp`` flops (the FIFO, under 8 gates and the clock port) form chain 0 in the same way. A hop crosses
between two sources only where a group ends: 123 of the 15,792 hops, against about 6,250 in release 3.1. The price
is wire. A gate's registers are spread over its unit, so its snake takes longer steps than one over all flops, and
the scan wiring at placement grew from 30.6 to 43.7 mm (run R26, measured from the chain order and the placed
cells). Every ``scan_out`` port gets a buffer of its own at the chain's last flop.

Each SRAM's clock pins get a ``BUFx12f`` at the macro before the tree is built (``flow/cts_pre.tcl``). The tree
builder takes that buffer's input as a sink and counts the time behind it, so it lands the macro pins with the
registers: after the tree they read 0.5 to 11 ps before the latest register at SS, where release 3.1 hung a buffer
of its nearest leaf's size on the built tree and its pins came 25 to 36 ps after the latest register at FF. Hanging
sized buffers on the built tree's upper nets was tried first (runs R26 to R30). It landed the pins within 7 ps, but
the buffers and their wires loaded those nets, and the registers beneath them spread so far that the sign-off's clock
skew read 27.1 ps. The tree is built with ``-max_skew`` 16 ps (``CTS_MAX_SKEW_PS``), since without a bound the
tree builder's own skew reached 23.7 ps (R26).

Two figures of the sign-off's clock check follow from this. The clock skew between registers is 21.43 ps, against
21.6 ps in release 3.0 and 38.3 ps in release 3.1. The mean insertion at SS rose from 244 to 269 ps, because the
tree now delays the near branches to meet the far ones in the grid's corner, so the SoC's tree must take the new
timing models' insertion (integration notes, Clocks).

``make check-hold-buffers`` counts the hold buffers of the routed design by the class of the path behind them, and
the scan hops by clock relation, on our own extraction at FF, and lists each SRAM clock pin against the registers'
arrival at SS and FF (``scripts/hold_buffers.tcl`` and ``scripts/hold_buffers.py``). It fails at 1,660 buffers or
more, release 3.0's count. The release's figures are in its run record.

``make check-sram-paths`` gives the worst slack of each SRAM pin class (the bus or pin name without its bit), into
the macro and from its outputs to the read-data registers, with setup and hold at SS and hold at FF, and the routed
wire of each chain's SI nets beside the distance between neighbouring flops in the chain (``scripts/sram_paths.tcl``
and ``scripts/sram_paths.py``). OpenROAD's own timer reads the routed DEF and our own extraction, one corner a
session, as for ``make check-timing``. The grid banks' write mask is tied high and 30 read bits of each point-store
macro drive nothing, so those pins are listed as idle. The check fails when a slack is below zero
(``SRAM_SLACK_LIMIT_PS``), the specification's bar for setup and hold, and when a pin of a class is not timed, a
flop of the chain list is missing or an SI net is not routed. The scan wire has no bar, since the specification sets
it no target. On R37 it reads +167.9 ps of setup into the SRAMs and +4.3 ps of hold at FF, as the run record of
release 3.3 gave, and +453.0 ps of setup out of them. Out of them the hold is +149.9 ps at SS and +165.6 ps at FF,
so the record's +149.9 ps at FF is the figure at SS. An SI net is the whole net of the flop before it, functional
loads included, so the 106.3 mm of routed SI wire is more than the scan hops take, and neighbouring flops lie
45.5 mm apart in all (43.7 mm at placement in R26). ``tests/faults/sram_hold_bypass.tcl`` moves every SRAM input that a
hold buffer feeds onto the net in front of its buffers, and the check then fails with 14 of 204 slacks below zero.

RC table
--------

The estimates before extraction use per-layer resistance and capacitance fitted to OpenRCX on this block.
``make rc-extract`` extracts the routed layout with the platform's extraction rules, after giving the cut layers
the platform's via resistance as the sign-off's extraction does (the kit gives vias none). ``make rc-fit`` then
fits each metal's R and C per um and each via's R by least squares over every routed net of 1 um or more, and
writes ``flow/rc_table.tcl`` with the fit's errors in its header. A layer with too little wire keeps the platform's
value. The committed table was fitted on run R4's layout. The block specification (Parasitics before extraction)
puts each value beside the extraction rules and the platform's. ``make check-rc`` measures the correlation on a
routed layout: the global-route estimate against the extracted parasitics at the 1,000 worst setup endpoints. Run
it without refitting first, so that it judges a layout the table was not fitted on (R5: 98.9% within 15 ps, mean
offset -3.61 ps).

Margins
-------

Each setup margin is the largest slack loss measured for its step over the routed runs of this flow, rounded up to a
whole picosecond, and zero where every run gained. The hold margin follows the same rule with the fast corner's
hold slack lost from global route to sign-off. ``make check-margins`` measures the setup losses on a routed build.
Release 3.3 changed what the tree and the repairs do, so its margins were measured again from its first layouts
(R26 and R27) rather than carried over from releases 1.0 to 3.2, and the released layout (R33) lost less than each
of them. The block specification (Stage margins) holds the figures of every run.

=================== ======== ===================================== ================= ========================
margin              value    largest measured loss (run)           R33               flow setting
=================== ======== ===================================== ================= ========================
placement           29 ps    28.5 ps (R27), 25.1 ps (R26)          25.6 ps           PLACE_SETUP_MARGIN_PS
clock tree          4 ps     3.7 ps (R27), 2.5 ps (R26)            1.9 ps            SETUP_SLACK_MARGIN
global route        0 ps     every run gained (2.8 and 6.7 ps)     gained 1.7 ps     GRT_SETUP_MARGIN_PS
hold                1 ps     0.7 ps (R26), 0.2 ps (R27)            gained 0.1 ps     HOLD_SLACK_MARGIN
=================== ======== ===================================== ================= ========================

Releases 3.1 and 3.2 ran with 32, 13, 1 and 8 ps, set from R1 to R23. With those margins and this release's tree
and stitching, R34 took 1,457 hold buffers where R33 took 918, and read +17.3 ps of setup and +6.4 ps of hold at
sign-off against R33's +19.0 and +3.5 ps.

Timing of the routed design
---------------------------

``make check-timing`` times the routed layout, passed as DEF, on our own extraction (``make rc-extract``). It runs
``scripts/routed_timing.tcl`` in OpenROAD once for SS and once for FF, each session with that corner's Liberty
alone, and prints the worst and total negative setup and hold slack of each corner with the five worst paths of
each. ``TIMING_SDC`` selects the mode (``constraints/func.sdc`` by default). We use it to judge ECOs on the routed
database. On the 1.0 layout every endpoint's slack equalled the sign-off command's within 0.001 ps, in both modes
at both corners (func: +33.26 ps setup and +20.31 ps hold at SS, +327.82 ps and +7.48 ps at FF).

The flow's own final summary (``6_final_summary.txt``) read +17.2 ps at SS on the same layout, for two reasons:

* The layout tool extracts the final design with its own engine. Its SPEF holds 10% more capacitance in total than
  OpenRCX with the platform's rules (17% more on the median net), at the same resistance. Read by one timer, the
  worst setup slack moves from +25.4 ps on its SPEF to +33.3 ps on ours.
* The layout tool's timer takes the inputs of a gate that carry one signal as switching together, and OpenSTA takes
  them one by one. On the summary's worst path (``u_solver.u_multiplier.b_q[4]`` to ``low_sum_q[27]``) the signal
  reaches two inputs of one AO32 gate, which adds 13.2 ps (13.9 ps derated). That path has +45.9 ps in sign-off.

The final summary therefore compares stages of the flow with each other, and its slack is not a sign-off figure.
``make check-paths`` lists the five worst setup paths at SS and hold paths at FF, with their logic depth and the
worst slack of each stream's ports, in the same way: OpenROAD, the routed DEF, the sign-off run's SPEF read before
the SDC, and OCV analysis. On release 2.0's layout (R16) it read the sign-off command's slack to 0.1 ps, where the
layout tool's timer had read +26.1 ps against +28.47 ps.

ECO on the routed database
--------------------------

A change after hand-off is made on the routed database, so that every other cell keeps its master and its place and
only the nets that the change touches are routed again. The change list is a text file of gates, each with its kind,
output net and input nets, and ``drive`` and ``connect`` lines that move an existing input pin onto another net.
``make eco`` runs the change list that ``ECO_GATES`` names (``eco/counts_renamed.txt`` by default) on the frozen
base, release 3.4's routed layout:

1. ``make base-final`` extracts release 3.4's commit (``12eb561``) into ``build/release_3.4`` and runs ``make final``
   there with its own build folder, so that the frozen sources stay exactly as released. That commit's own
   ``make final`` extracts release 3.3's commit in turn, checks its DEF against run R37's and applies release 3.4's
   change list (``eco/far_one_point.txt``, which runs only there), so the sub-make gets this repository's git folder.
   The stage stops unless the rebuilt DEF has the sha256 of run R38's (``2e008e69...``). ``make eco-start`` then copies the routed database into
   ``build/flow/results/asap7/hosta_gpe/eco`` and hard-links the placement, clock tree, global route and scan chains
   beside it, so that the routed checks read the ECO layout as they read the base's.
2. ``make eco`` runs ``flow/eco.tcl``. A gate whose kind is a spare kind (``nand2``, ``nor2``, ``inv``, ``and4``,
   ``or4``, ``ao21`` or ``buf``) goes onto the nearest unused spare of that kind, found by query (every input on a
   tie-low net and the output open), and the inputs are moved off the tie net. A four-input spare that needs fewer
   inputs gets one of its nets again on the others. A gate whose kind is a cell name is a new cell, put in the nearest
   run of filler and decap cells that fits it, and the filler step fills what is left. Each gate goes to the mean of the
   pins that it connects. A ``connect`` line moves an input pin onto a net that a gate of the list drives, or onto any
   net of the design, which is how a change made by reconnection alone is written. The edits are made inside an
   incremental global-route session, so that only the touched nets (the moved pins' old and new nets, and every net of
   a gate) get new guides, and detailed routing then wires those nets and leaves the others as they are. The stage
   writes ``eco_map.txt``: each gate's spare or new instance and place, each moved pin with its old and new net, each
   touched net's wire length, and the spares left.
3. ``make eco-final`` runs ``flow/eco_final.tcl``, which writes the database, DEF and netlist, and the flow's merge
   step streams the GDS into ``build/eco/final``, which ``make final``, ``make views`` and the sign-off read.
4. ``make eco-timing`` extracts the ECO layout with our own extraction and times it at SS and FF (Timing of the
   routed design, above), with each endpoint that ``TIMING_ENDPOINTS`` names listed with its setup and hold slack,
   and the worst path through each input of the change list's gates that a net of the design drives
   (``scripts/eco_inputs.awk`` finds them from ``eco_map.txt``). A hold or slew miss that the change causes is fixed
   by more lines in the change list, with spare buffers, never with new cells.
   ``make eco-diff`` lists the nets whose wiring the change altered and XORs the two GDS files, each with the DRC
   windows that it touches.

A release made this way points its sign-off configuration at ``build/eco/final`` and adds a ``[frozen]`` table that
holds the layout to the base's ports, pins, pin order, outline, placement, clock tree and, for a metal-only change,
base layers. The nets of a change are named as the routed netlist names them. A port name in the change list stands
for the register bit that drives it, and ``~`` for that register's inverted output. ``scripts/route_diff.py`` lists
the nets whose wiring differs between two routed DEFs, compared element by element whatever their order, and the DRC
windows that the changed wires cross.

Releases 1.1, 3.2, 3.4 and 3.5 were made with this stage. Release 1.1 put its saturation flag and two fixes on spares and
new cells of the 1.0 layout, and its run records keep what it found: the flag on x1 two-input spares alone missed the
result port's budget by 42 ps, which set the spare mix of release 2.0 (block specification, Spare gates). Release 3.2
moved eight input pins of the classifier from count bit 0 to count bit 1 on release 3.1's layout, with no cell added.
Release 3.3 laid that RTL out again, so its change list stays in commit ``a04ae53``.

Release 3.4 is the first change that the spares carry. Its rule needs count bit 0 again in the far segments, ANDed
with bit 2 of ``prep_seg``, the segment index that travels with the read data, and ORed into each of the four points
flags. There is no spare flop, and the flag's D input is the last place where count bit 0 and the segment index meet,
so the new logic goes into the four flags' input cones. Release 3.3's routed timing left at least 421 ps of setup
at those D pins at SS, and the four gate levels with their wires took 110 to 144 ps of it. Each bank takes one gate of four
spare kinds (``eco/far_one_point.txt``): an AND4 and an AO21 select count bit 0 of the set that ``sweep_set`` picks,
from the read-data flops' inverted outputs, a NOR2 gates it with ``prep_seg[2]``, and an OR4 joins it to the old flag
ahead of the flop. One ``connect`` line per bank moves the flop's D pin onto the OR4. The stage put the 16 gates on
the spares of eight groups west and north of the classifier's flops, and the router wired 39 nets (the 16 new ones,
the old flags, the eight count bit 0 nets, the segment and set nets, and the eight spare groups' tie nets). No cell
was added, removed, moved or resized. The mapping, the wire lengths and the timing of every changed path are in the
run record of release 3.4.

Release 3.5 clears the point store's ``prev_known`` when an accepted packet's number (``config_id`` + 1) equals
``prev_config``. The number comes out of the configuration unit's increment, whose carry chain ends at about 750 ps
at SS, and ``prev_known`` sits behind the frame registers' clock gate, whose clock arrives 124 ps before the flops'.
The first change list put the 8-bit compare on the gate's enable and missed setup by 132 ps there. The RTL now opens
that gate on every accepted packet, an AND of flop outputs, and the compare goes into ``prev_known``'s AND-OR term
(``eco/counts_renamed.txt``): a NOR2 and an AO21 per bit make the eight mismatches, bit 0 joins the inverted accept in
an OR4 and an AND4 with ``prev_known``, and bits 1 to 7 follow one AO21 each in the order of their slack, the latest
nearest the flop. A spare buffer drives ``prev_known`` to those gates, since its INVx1 alone left a slew of 349 ps.
An OR4 adds the accept to the gate's enable. The mapping and the timing are in the run record of release 3.5.

Own checks
----------

The sign-off command judges the layout. Our own scripts cover only what it does not measure: ``make
check-floorplan`` (utilization, keep-outs, pin sides, macro orientation, chains and routing layers on the placed
design), ``make reset-x`` (no control output unknown after reset, four-state), ``make bench-lanes`` (every run of
the testbench with ``LANES`` = 2, below), ``make check-lef`` (the built LEF
against release 3.0's, below), ``make lockstep`` (the ports cycle for cycle against release 3.4, below) and ``make
checks-routed`` (scan shift through every chain of the routed netlist, the SLVT share at each stage, the stage
margins, the RC correlation, the clock report, the worst-path report, the clock gates, the hold buffers and the
SRAM paths). ``make ci`` runs what CI runs on every landing.

The sign-off builds the testbench with the design's default of one lane and refuses a parameter on the bench's
instance of the design. ``make bench-lanes`` builds the same bench with a configuration as its top, which sets
``LANES`` = 2 in the design and in the bench, and runs all twelve runs of ``design.json`` on it, four at a time. The
workload fails when an iteration over a full buffer takes more than 1,024 / ``LANES`` cycles. The RTL before the
second solver (commit ``12eb561``) takes 848 cycles with two lanes and fails there, and the current RTL takes 512.
The target takes about 2.5 minutes, most of it the saturation run, and ``RTL_FILES`` on the command line points it
at other RTL.

Every release since 3.1 must be a drop-in for release 3.0, so ``make check-lef`` holds ``build/views/hosta_gpe.lef`` to
release 3.0's abstract, kept in ``views/release_3.0``. The macro must keep its SIZE and ORIGIN, and every pin its
name, direction, use and exact shapes (layer and rectangle), the supply pins' straps included. The check also
reports the edge of each signal pin, found from the macro's size, and the order along each edge, so that a pin
that moves far is named by what it broke. Obstructions are not compared, because the view script already blocks
the whole die on M1 to M7 and fails on any other set of layers. The check prints what it compared, then up to ten ``FAIL:`` lines with the first differences (for
example ``FAIL: pin m_axis_res_tdata[5] moved: built RECT ..., reference RECT ...``) and a final ``FAIL:`` line
with their count, or ``ok:`` lines with the pin counts per edge and layer and a final ``PASS:`` line. A file that
cannot be read, has no macro or holds a statement that the script does not read is a failure. Without
``--positions`` the script compares names, layers, edges and order only, as release 3.0 was held to release 2.0's
abstract in ``views/release_2.0``.

Release 3.5 must leave the ports of release 3.4 unchanged in every case that release 3.4's bench reaches: its
configuration number comes round only after 256 accepted packets, which none of those cases sends, and with one lane
its solver is release 3.4's. ``make lockstep`` takes release 3.4's RTL, testbench, cases and list of runs from commit
``12eb561`` and builds that testbench twice, once on release 3.4's RTL and once on the RTL that ``design.json``
names now, as the sign-off builds it. Both builds run release 3.4's bench and cases, so they see the same stimulus
cycle for cycle, whatever our own bench and cases become. Two traces from ``tests/lockstep`` are bound into both
builds. The port trace writes one line for each ``clk_core`` cycle with ``m_axis_res_tvalid`` and
``m_axis_res_tready``, plus tdata, tuser and tlast while tvalid is high, and one line for each ``clk_disp`` cycle
with ``s_axis_disp_tready``. Each line also carries its domain's reset input and cycle number. The classifier trace
is bound into ``gpe_freespace``. For every word that the classifier reads it writes the segment, the column group
and whether a plane is usable, and for each of the word's four cells the count, the points flag and the outcome of
the obstacle test. It also writes the codes of every finished sweep, and each reset and sweep start, all with the
``clk_core`` cycle. Every run of the bench in release 3.4's ``design.json`` and the long ``unstored`` run go on both
builds, four simulations at a time (``LOCKSTEP_JOBS``), and the port traces are compared line by line for each
clock domain. The two runs that start from a random state are compared from the first cycle after each domain's
reset was released, since the builds may differ before that.

Every port trace line must be equal, but for the column codes in the tdata of a frame result's column beats, which
the script judges from the classifier trace. The classifier traces must be equal except for the points flags and
the sweeps' codes, so both builds read the same cells in the same cycles. The script then works every column out
again from the cells. Each build's points flags and sweep codes, and every column beat of a frame result, must follow
release 3.4's rule (a cell with one point is empty in segments 0 to 3 only), so a column that differs between the
builds fails the run. The reference build must end in ``BENCH PASS``, and so must the current one. A bench that stops
at its error limit of 20 fails the run, because the rest of the run went unchecked. A crash, a run past ten minutes,
a missing trace or a trace line that cannot be read fails as well. The check prints a ``PASS`` or ``FAIL`` line for
each run, with the number of frame results held to the rule, and ``LOCKSTEP PASS`` or ``LOCKSTEP FAIL``. On this
checkout all 13 runs pass and no column differs, in 372 s on four cores (``LOCKSTEP_JOBS=4``), most of it the
``unstored`` and ``saturation`` runs.

The fault ``near_one_point`` in ``tests/faults`` lets a cell with one point have points in every segment. The
lockstep then fails in the ``scenes`` run on a column at the port:

.. code-block:: text

   FAIL: run test=scenes: column 10 of the frame result at line 440163 (sweep ended at cycle 268375) reads 0 on the
   current build and 8 on the reference, but its cells give 8 under the current rule (a cell with one point is empty
   in segments 0 to 3 only)

Against release 3.3 (``9fa9153``) the column codes could move only where a far cell with one point settled them,
which release 3.4's run record describes. Against release 3.2 (``a04ae53``) every trace line had to be equal, and
against release 3.1 the column codes could move as release 3.2's rule allows, judged from the port codes alone.

Note that the port trace holds only the ports and the classifier trace only the cells that the classifier reads, so
a difference elsewhere inside the block that never reaches a port goes unseen, and so does a difference that no
bench run provokes. Data on the result stream is compared only while tvalid is high. Our own bench and cases are
not run here, because the sign-off's bench check already runs them on the current RTL.

Each of these checks is made to fail once in every sign-off run. The run's ``faults`` group plants a bad input in
a copy of the project and its build, and the check must then fail and say why:

=============================== ========================================= =================================
fault                           bad input (``tests/faults``)              check that must fail
=============================== ========================================= =================================
south_pin_order                 two south pins swapped in the interface   floorplan check
                                document's pin order
control_register_without_reset  a result-stream control register without  four-state reset check
                                its reset
broken_scan_chain               chain 3 of the routed database skips one  scan shift
                                flop
slvt_over_share                 every RVT cell of the routed database     SLVT share
                                swapped to SLVT
wrong_rc_table                  four times the fitted resistance and 1.5  RC correlation
                                times the capacitance on M2 to M7
moved_lef_pin                   m_axis_res_tdata[5] moved 0.144 um east   LEF pin check
                                in release 3.0's abstract
drc_clip_off_grid               one clip of a synthetic draw half a       DRC window reader (below)
                                window off the grid
lane_gate_closes_early          the moment lane's gate closes one edge    lockstep against release 3.4
                                early, before the edge that clears
                                ls_valid
near_one_point                  a cell with one point has points in       lockstep against release 3.4
                                every segment, as in release 3.1
extra_hold_buffers              a buffer named as the repair names hold   hold-buffer check
                                buffers in front of every scan flop's D
                                input of the routed database
sram_hold_bypassed              every SRAM input that a hold buffer       SRAM path check
                                feeds moved onto the net in front of its
                                buffers in the routed database
=============================== ========================================= =================================

The stage margins, the clock report and the worst-path report print figures and have no bar of their own, so they
have no fault. With the lane fault, every run of the lockstep fails on a trace line that differs, and
twelve of the thirteen also fail in the bench itself, but the corners case of ``config_errors`` passes there and only
the lockstep sees it. In release 3.0 the registers behind the six gates (the configuration's holding registers and
copies, and the FIFO words) had no reset of their own, so the reset check could not see the gates' reset forcing,
and a trial without it passed. In release 3.1 most gated groups hold
reset registers, but no trial without the forcing was made.

DRC windows
-----------

On ASAP7 the sign-off command runs the flow's KLayout deck on a draw of 68 of the die's 338 windows, a 26 x 13 grid
of 9.72 um squares, and ``--seed N`` draws others. Each run leaves one clip per window in its ``drc`` folder. A clip
holds the shapes that touch its window and a margin round it, so we take as its window the grid square that holds
the most of its shapes smaller than 1 um2, counted by the half-micron squares that they occupy. Inside its own
window a clip holds cells and fill in every row, while outside it holds only the nets and cells that reach in, so a
dense neighbour cannot outweigh it. That square must hold at least 1.5 times as many as the next. ``make drc-windows DRC_RUNS="dir1 dir2 ..."`` reads the runs' output folders in the order given and
prints, for each run, its windows, how many are new and the cumulative count. It then lists the windows that no run
drew, as column,row with columns counted from the west and rows from the south, in two kinds. A window over an SRAM
alone holds no standard cell, only the macro and its keep-out or the core margin, and a window with standard cells
holds at least one. The kinds come from the placements in the routed DEF (``DRC_DEF``, by default this build's) and
the cell and macro sizes in the platform's LEF files. ``build/checks/drc_windows.csv`` lists every window with its
kind, its share over an SRAM, the first run that drew it and how many runs did. The reader fails on a run folder
without clips, a clip that cannot be read or holds no small shape, a clip whose small shapes do not clearly fall in
one window, two clips of one run on the same window, and a die that does not match the grid.

Release 3.1's draws are counted in its run record. A first count of the windows by the most small shapes alone
failed on a clip of seed 13 whose own window held 47% of them and a denser neighbour 40%. The sign-off's faults run the reader on a
synthetic draw of four clips (``make drc-windows-trial``), in which the fault moves one clip half a window off the
grid.
