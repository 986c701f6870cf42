# Setup and hold of a routed DEF at one corner (SS, TT or FF), on our own extracted parasitics

# Libraries of the corner
# Each session loads one corner only, so that the port budgets take that corner's mean clock arrival.
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir/liberty
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    # The FF corner has two names for one RVT library file: read it once.
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }

  # Where SE is held at 1 (shift), the condition on the clock gates' GCLK arc stops the clock in OpenSTA and leaves
  # the gated registers untimed. The sequential library is read from a copy without that condition.
  set library [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
  set source [open $library]
  set text [string map {{when : "(ENA) + (!ENA * SE)";} {}} [read $source]]
  close $source
  set copy [open $out_dir/liberty/[file tail $library] w]
  puts -nonewline $copy $text
  close $copy
  read_liberty $out_dir/liberty/[file tail $library]
}
foreach view {fakeregfile_128x64 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$view.lib
}

# Routed layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach view {fakeram_256x128 fakeregfile_128x64} {
  read_lef $platform/lef/$view.lef
}
read_def $::env(ROUTED_DEF)

# Parasitics, then constraints
# The SDC measures the port budgets from the mean clock arrival, so the wires must be annotated before it is read.
read_spef $::env(SPEF)
set clock_tree_built 1
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$::env(PROJECT_DIR)/constraints/func.sdc"}]
source $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Summary
set table [open $out_dir/$corner.txt w]
puts $table "# [file tail $::env(ROUTED_DEF)] at $corner, [file tail $::env(SPEF)], [file tail $sdc], ps"
puts $table [format "corner %s setup_wns_ps %.2f setup_tns_ps %.2f hold_wns_ps %.2f hold_tns_ps %.2f" $corner \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# Worst paths
puts $table [format "%-5s %-4s %8s  %-46s %s" check rank slack startpoint endpoint]
foreach {check delay} {setup max hold min} {
  set rank 0
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    if {[incr rank] > 5} break
    puts $table [format "%-5s %-4d %8.2f  %-46s %s" $check $rank [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}
close $table
puts [exec cat $out_dir/$corner.txt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 2 \
  > $out_dir/${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 2 \
  > $out_dir/${corner}_hold.rpt

# Chosen endpoints, for the paths that an ECO changed
# ENDPOINTS is a pin pattern such as u_classify.prod_points*/D.
if {[info exists ::env(ENDPOINTS)] && $::env(ENDPOINTS) ne ""} {
  set pins [get_pins -quiet $::env(ENDPOINTS)]
  if {![llength $pins]} {
    utl::error CHK 60 "No pin matches $::env(ENDPOINTS)"
  }
  set table [open $out_dir/${corner}_endpoints.txt w]
  puts $table [format "%-48s %10s %10s  %s" endpoint setup_ps hold_ps "setup startpoint"]
  # A path found is freed by the next search, so each is read before the next one.
  foreach pin $pins {
    set row {}
    foreach delay {max min} {
      set path_end [lindex [find_timing_paths -to $pin -path_delay $delay] 0]
      if {$path_end eq ""} {
        utl::error CHK 61 "[get_full_name $pin] is not timed"
      }
      lappend row [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]]
    }
    lassign $row setup setup_start hold
    puts $table [format "%-48s %10.2f %10.2f  %s" [get_full_name $pin] $setup $hold $setup_start]
  }
  close $table
  puts [exec cat $out_dir/${corner}_endpoints.txt]
}

# Worst paths through chosen pins, such as the input pins that an ECO moved
if {[info exists ::env(THROUGH)] && [string trim $::env(THROUGH)] ne ""} {
  set table [open $out_dir/${corner}_through.txt w]
  puts $table [format "%-16s %10s %10s  %-44s %s" pin setup_ps hold_ps "setup startpoint" "setup endpoint"]
  foreach name $::env(THROUGH) {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      utl::error CHK 62 "No pin $name"
    }
    set row {}
    foreach delay {max min} {
      set path_end [lindex [find_timing_paths -through $pin -path_delay $delay] 0]
      if {$path_end eq ""} {
        utl::error CHK 63 "No timed path through $name"
      }
      lappend row [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]
    }
    lassign $row setup start end hold
    puts $table [format "%-16s %10.2f %10.2f  %-44s %s" $name $setup $hold $start $end]
  }
  close $table
  puts [exec cat $out_dir/${corner}_through.txt]
}
