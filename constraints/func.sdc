# Functional mode of hosta_gpe, in ps and fF

# Clocks
create_clock -name clk_core -period 800 [get_ports clk_core]
create_clock -name clk_disp -period 1250 [get_ports clk_disp]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan held off
# scan_en is low in functional mode, which selects D at every scan flop and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so their delays take 10% instead of 5%, and their checks 10% late.
set sram_cells [get_lib_cells -quiet {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Disparity stream on clk_disp
source /opt/signoff/sdc.tcl
set disp_ref [at_mean_arrival clk_disp]
set disp_inputs [get_ports {s_axis_disp_tdata[*] s_axis_disp_tuser[*] s_axis_disp_tlast s_axis_disp_tvalid}]
set_input_delay {*}$disp_ref -max 625 $disp_inputs
set_input_delay {*}$disp_ref -min 0 $disp_inputs
set_output_delay {*}$disp_ref -max 625 [get_ports s_axis_disp_tready]
set_output_delay {*}$disp_ref -min 0 [get_ports s_axis_disp_tready]

# Result stream on clk_core
set core_ref [at_mean_arrival clk_core]
set res_outputs [get_ports {m_axis_res_tdata[*] m_axis_res_tuser[*] m_axis_res_tlast m_axis_res_tvalid}]
set_output_delay {*}$core_ref -max 365 $res_outputs
set_output_delay {*}$core_ref -min 0 $res_outputs
set_input_delay {*}$core_ref -max 365 [get_ports m_axis_res_tready]
set_input_delay {*}$core_ref -min 0 [get_ports m_axis_res_tready]

# Scan ports
# Chain 0 holds the clk_disp flops and chains 1 to 7 the clk_core flops. In functional mode the chain ends are still
# timed against their own clock with a fifth of its period on each side, as in shift.
set_input_delay {*}$disp_ref -max 250 [get_ports {scan_in[0]}]
set_input_delay {*}$disp_ref -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$disp_ref -max 250 [get_ports {scan_out[0]}]
set_output_delay {*}$disp_ref -min 0 [get_ports {scan_out[0]}]
set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_ref -max 160 $core_scan_in
set_input_delay {*}$core_ref -min 0 $core_scan_in
set_output_delay {*}$core_ref -max 160 $core_scan_out
set_output_delay {*}$core_ref -min 0 $core_scan_out

# Resets
# Both resets are asynchronous and enter their domain through a two-flop synchronizer. The input delay only gives
# the timer a start point, since the bound of one clk_core period below replaces the clock relation.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_disp 0 [get_ports rst_disp_n]
set reset_ports [get_ports {rst_core_n rst_disp_n}]
# Asynchronous reset, bounded by one clk_core period
set_max_delay 800 -ignore_clock_latency -from $reset_ports
# Asynchronous reset, no hold relation to either clock
set_false_path -hold -from $reset_ports

# Clock crossings
# The clocks are asynchronous. The crossings are the FIFO's Gray pointers and storage read, the reset copies and
# core_ready, and each ends at a register that the other clock's registers reach directly. Those ends are found by
# fanout here and bounded by one clk_core period without clock latency and without a hold check.
foreach {launch capture} {clk_disp clk_core clk_core clk_disp} {
  set sources [all_registers -clock $launch -cells]
  set capture_pins {}
  foreach pin [get_pins -quiet [all_registers -clock $capture -data_pins]] {
    dict set capture_pins [get_full_name $pin] 1
  }
  set crossing_ends {}
  foreach pin [get_pins -quiet [get_fanout -from [all_registers -clock $launch -output_pins] -endpoints_only -flat]] {
    if {[dict exists $capture_pins [get_full_name $pin]]} {
      lappend crossing_ends $pin
    }
  }
  if {[llength $crossing_ends]} {
    # Asynchronous crossing, bounded by one clk_core period
    set_max_delay 800 -ignore_clock_latency -from $sources -to $crossing_ends
    # Asynchronous crossing, no hold relation between the clocks
    set_false_path -hold -from $sources -to $crossing_ends
  }
}
