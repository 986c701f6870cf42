# Summary of a stage: slack by corner and clock, clock latency and skew, cells, thresholds and utilization

proc write_stage_summary {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report [open $::env(REPORTS_DIR)/${stage}_summary.txt w]

  # Slack by corner and clock
  foreach corner [sta::corners] {
    set name [$corner name]
    puts $report [format "corner %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $name \
      [worst_slack -max -corner $name] [total_negative_slack -max -corner $name] \
      [worst_slack -min -corner $name] [total_negative_slack -min -corner $name]]
    foreach clock {clk_core clk_disp} {
      set setup [find_timing_paths -path_delay max -path_group $clock -corner $name -group_path_count 1]
      set hold [find_timing_paths -path_delay min -path_group $clock -corner $name -group_path_count 1]
      puts $report [format "  clock %s setup_wns_ps %.1f hold_wns_ps %.1f" $clock \
        [get_property [lindex $setup 0] slack] [get_property [lindex $hold 0] slack]]
    }
  }

  # Clock latency and skew at the register clock pins
  foreach corner [sta::corners] {
    foreach clock {clk_core clk_disp} {
      with_output_to_variable latency { report_clock_latency -clock $clock -corner [$corner name] -digits 1 }
      with_output_to_variable skew { report_clock_skew -clock $clock -corner [$corner name] -digits 1 }
      puts $report "== $clock [$corner name]\n[string trim $latency]\n[string trim $skew]"
    }
  }

  # Cells, hold buffers, thresholds and utilization
  set counts {L 0 R 0 SL 0}
  set cell_area 0.0
  set macro_area 0.0
  set hold_buffers 0
  set spares {gates 0 ties 0}
  set spare_kinds {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
    if {[string match hold* [$inst getName]]} {
      incr hold_buffers
    }
    if {[regexp {^spare_\d+_\d+_(\w+)$} [$inst getName] -> kind]} {
      dict incr spares [expr {$kind eq "tie" ? "ties" : "gates"}]
      dict incr spare_kinds $kind
    }
  }
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  puts $report [format "cells %d lvt %d rvt %d slvt %d slvt_pct %.1f hold_buffers %d" $cells [dict get $counts L] \
    [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}] $hold_buffers]
  puts $report [format "spares gates %d ties %d cells_without_spares %d" [dict get $spares gates] [dict get $spares ties] \
    [expr {$cells - [dict get $spares gates] - [dict get $spares ties]}]]
  puts $report "spare_kinds [lsort -stride 2 $spare_kinds]"
  puts $report [format "area_um2 cells %.0f macros %.0f core %.0f utilization_pct %.1f" $cell_area $macro_area $core_area \
    [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  close $report

  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/${stage}_paths.txt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $::env(REPORTS_DIR)/${stage}_paths.txt
  puts [exec cat $::env(REPORTS_DIR)/${stage}_summary.txt]
}
