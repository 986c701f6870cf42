# Five worst setup or hold paths of the routed design at one corner, with extracted parasitics

# One corner a session: the slow corner's libraries for setup, the fast corner's for hold
set corner $::env(CORNER)
set check $::env(CHECK)
set count 5
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    # The FF corner has two names for one RVT library file: read it once.
    read_liberty [lindex [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach view {fakeram_256x128 fakeregfile_128x64} {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$view.lib
}

# Routed layout, as DEF
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach view {fakeram_256x128 fakeregfile_128x64} {
  read_lef $::env(PLATFORM_DIR)/lef/$view.lef
}
read_def $::env(ROUTED_DEF)

# Parasitics before the constraints, in sign-off's order: the SDC measures the port budgets from the mean clock
# arrival, which the wires change.
read_spef $::env(SPEF)
set clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
set_operating_conditions -analysis_type on_chip_variation

# Logic depth counts the cells from the launching register or port to the endpoint. The path's pins run from the
# endpoint back through the launch clock's tree.
proc logic_depth {path_end} {
  set start [get_property $path_end startpoint]
  set depth 0
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port] || [$pin instance] eq [$start instance]} {
      break
    }
    if {[sta::pin_direction $pin] eq "output"} {
      incr depth
    }
  }
  return $depth
}

set delay_type [dict get {setup max hold min} $check]
set out [open $::env(PATHS_OUT) w]
puts $out "# [file tail $::env(ROUTED_DEF)], $check at $corner, [file tail $::env(SPEF)], ps"
puts $out [format "%-3s %8s %5s  %-44s %s" rank slack depth startpoint endpoint]
set rank 0
foreach path_end [sta::find_timing_paths -path_delay $delay_type -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack] {
  if {[incr rank] > $count} break
  set start [get_property $path_end startpoint]
  if {![$start is_top_level_port]} {
    set start [$start instance]
  }
  set end [get_full_name [$path_end pin]]
  puts $out [format "%-3d %8.1f %5d  %-44s %s" $rank [expr {[$path_end slack] * 1e12}] \
    [logic_depth $path_end] [get_full_name $start] $end]
}

# Worst slack of each stream's ports, for the integration notes
puts $out "# worst $check slack of each stream's ports"
foreach {label direction pattern} {
  disparity_inputs from {s_axis_disp_tdata[*] s_axis_disp_tuser[*] s_axis_disp_tlast s_axis_disp_tvalid}
  disparity_tready to {s_axis_disp_tready}
  result_outputs to {m_axis_res_tdata[*] m_axis_res_tuser[*] m_axis_res_tlast m_axis_res_tvalid}
  result_tready from {m_axis_res_tready}
} {
  set port_paths [sta::find_timing_paths -$direction [get_ports $pattern] -path_delay $delay_type -group_path_count 1 \
    -sort_by_slack]
  if {![llength $port_paths]} {
    utl::error CHK 41 "no $check path $direction $label"
  }
  set path_end [lindex $port_paths 0]
  puts $out [format "%-18s %8.1f  %s" $label [expr {[$path_end slack] * 1e12}] [get_full_name [$path_end pin]]]
}
close $out
puts [exec cat $::env(PATHS_OUT)]
if {$rank == 0} {
  utl::error CHK 40 "no $check path found at $corner"
}
