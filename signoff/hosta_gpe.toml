# Sign-off configuration of hosta_gpe, the flat block
include = "signoff/hosta_gpe.limits.toml"

design = "design.json"

# The saturation run streams a 4.2-million-point frame, which takes about 10 to 13 minutes on a netlist
patience = 3

[files]
synth = "build/flow/synth/hosta_gpe.v"
def = "build/eco/final/hosta_gpe.def"
gds = "build/eco/final/hosta_gpe.gds"

# Release 3.5 is a metal-only change on release 3.4's routed database, rebuilt from 3.4's commit
[frozen]
start = "build/release_3.4/build/eco/final/hosta_gpe.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]

# Macros: the kit's views, our own behavioural models
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

# Long bench run
# Two frames of 4.2 million samples close a point-store slice in each buffer set and saturate unstored_points.
# The run takes 31 s on the RTL and about 25 minutes on each netlist, so it is an extra bench, not a main one.
[[extra_bench]]
top = "hosta_gpe_tb"
files = ["tb/hosta_gpe_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=unstored"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Ports that the locked limits leave out in func: clocks, resets and the scan chain ends, which keep the
# shift budget of a fifth of the period, taken here of clk_core's period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.16]
output_ns = [0.0, 0.16]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Scan is added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after placement"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset.u_sync_core_port.stage1"]
reason = "asynchronous reset port, synchronized by two flops on clk_core before any use"

[[crossing]]
scheme = "reset"
from = ["rst_disp_n"]
to = ["u_reset.u_sync_disp_port.stage1"]
reason = "asynchronous reset port, synchronized by two flops on clk_disp before any use"

[[crossing]]
scheme = "reset"
from = ["u_reset.core_rst", "u_reset.u_sync_disp_port.stage2"]
reason = "each domain's synchronized reset is synchronized again into the other domain, so that the FIFO is emptied on both sides together"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.rd_gray", "u_fifo.wr_gray", "u_seq.core_ready"]
reason = "the FIFO's Gray pointers and the core_ready level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry[*].word"]
to = ["u_parse.head_data"]
reason = "FIFO storage read on clk_core; an entry is read only once the synchronized write pointer shows it written"

# Hand-off views that are committed, as make views builds them
[[rebuilt]]
committed = "views/hosta_gpe.lef"
built = "build/views/hosta_gpe.lef"

[[rebuilt]]
committed = "views/hosta_gpe_slow.lib"
built = "build/views/hosta_gpe_slow.lib"

[[rebuilt]]
committed = "views/hosta_gpe_fast.lib"
built = "build/views/hosta_gpe_fast.lib"

# Cell lists of the technology set-up, as flow/tech_setup.py generates them
[[rebuilt]]
committed = "flow/cells/*.txt"
built = "build/flow/tech/*.txt"

# The project's own checks, each made to fail on a bad input
[[fault]]
name = "south_pin_order"
patch = "tests/faults/pin_order.patch"
# The floorplan check reads the placement that the ECO keeps, hard-linked beside the ECO database
command = "make -o build/flow/results/asap7/hosta_gpe/eco/3_place.odb check-floorplan LAYOUT_RESULTS=build/flow/results/asap7/hosta_gpe/eco"
says = "FAIL: the south pins"
needs = ["build/flow/results/asap7/hosta_gpe/eco/3_place.odb", "build/flow/results/asap7/hosta_gpe/eco/3_place.sdc"]

[[fault]]
name = "control_register_without_reset"
patch = "tests/faults/reset_unknown.patch"
command = "make reset-x"
says = "RESET-X FAIL"

[[fault]]
name = "lane_gate_closes_early"
patch = "tests/faults/lane_gate_early.patch"
command = "make lockstep"
says = "FAIL: run test=config_errors,case=corners differs at line 10045: reference 'core 6124 rst_n 1 tvalid 0 tready 1', current 'core 6124 rst_n 1 tvalid 1 tdata 0000000600000104 tuser 11 tlast 0 tready 1'"

[[fault]]
name = "near_one_point"
patch = "tests/faults/near_one_point.patch"
command = "make lockstep"
says = "FAIL: run test=scenes: column 10 of the frame result at line 440163 (sweep ended at cycle 268375) reads 0 on the current build and 8 on the reference, but its cells give 8 under the current rule (a cell with one point is empty in segments 0 to 3 only)"

[[fault]]
name = "broken_scan_chain"
build = "make fault-edit FAULT_SCRIPT=tests/faults/break_chain.tcl LAYOUT_RESULTS=build/flow/results/asap7/hosta_gpe/eco"
command = "make check-scan-routed LAYOUT_RESULTS=build/flow/results/asap7/hosta_gpe/eco"
says = "flops in"
needs = ["build/flow/results/asap7/hosta_gpe/eco/6_final.odb"]

[[fault]]
name = "slvt_over_share"
build = "make fault-edit FAULT_SCRIPT=tests/faults/slvt_swap.tcl LAYOUT_RESULTS=build/flow/results/asap7/hosta_gpe/eco"
command = "make check-slvt LAYOUT_RESULTS=build/flow/results/asap7/hosta_gpe/eco"
says = "FAIL: 6_final"
needs = ["build/flow/results/asap7/hosta_gpe/eco/3_place.odb", "build/flow/results/asap7/hosta_gpe/eco/4_cts.odb",
  "build/flow/results/asap7/hosta_gpe/eco/6_final.odb"]

[[fault]]
name = "wrong_rc_table"
patch = "tests/faults/rc_table.patch"
command = "make -o build/flow/results/asap7/hosta_gpe/eco/6_final.odb check-rc LAYOUT_RESULTS=build/flow/results/asap7/hosta_gpe/eco"
says = "FAIL:"
needs = ["build/flow/results/asap7/hosta_gpe/eco/5_1_grt.odb", "build/flow/results/asap7/hosta_gpe/eco/6_final.odb",
  "build/checks/rc/routed.spef", "build/checks/rc/routed.def"]

[[fault]]
name = "moved_lef_pin"
patch = "tests/faults/moved_pin.patch"
command = "make check-lef"
says = "FAIL: pin m_axis_res_tdata[5] moved: built RECT 186.912 0 186.936 0.192 on M5, reference RECT 187.056 0 187.08 0.192 on M5"
needs = ["build/views/hosta_gpe.lef"]

[[fault]]
name = "drc_clip_off_grid"
patch = "tests/faults/drc_clip_off_grid.patch"
command = "make drc-windows-trial"
says = "FAIL: build/checks/drc_trial/draw/drc/window2.gds: no window clearly holds the most of its 324 small shapes (81 occupied squares in one, 81 in the next)"
needs = ["build/eco/final/hosta_gpe.def"]

[[fault]]
name = "extra_hold_buffers"
build = "make fault-edit FAULT_SCRIPT=tests/faults/extra_hold_buffers.tcl LAYOUT_RESULTS=build/flow/results/asap7/hosta_gpe/eco"
command = "make check-hold-buffers LAYOUT_RESULTS=build/flow/results/asap7/hosta_gpe/eco"
says = "hold buffers, not below the limit of 1660"
needs = ["build/flow/results/asap7/hosta_gpe/eco/4_cts.odb", "build/flow/results/asap7/hosta_gpe/eco/5_1_grt.odb",
  "build/flow/results/asap7/hosta_gpe/eco/6_final.odb"]

[[fault]]
name = "sram_hold_bypassed"
build = "make fault-edit FAULT_SCRIPT=tests/faults/sram_hold_bypass.tcl LAYOUT_RESULTS=build/flow/results/asap7/hosta_gpe/eco"
command = "make check-sram-paths LAYOUT_RESULTS=build/flow/results/asap7/hosta_gpe/eco"
says = "SRAM slacks of 12 macros below 0 ps"
needs = ["build/flow/results/asap7/hosta_gpe/eco/6_final.odb"]
