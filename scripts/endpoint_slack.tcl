# Setup slack of every endpoint of a saved layout stage

source [file dirname [info script]]/load_stage.tcl

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
if {![llength $paths]} {
  utl::error CHK 21 "$stage: no setup paths"
}
set out [open $::env(SLACK_OUT) w]
puts $out "# $stage, $parasitics parasitics, [expr {$clock_tree_built ? "propagated" : "ideal"}] clocks"
foreach path $paths {
  set clock [get_property $path endpoint_clock]
  puts $out [format "%s %s %.2f" [get_full_name [get_property $path endpoint]] \
    [expr {$clock eq "NULL" ? "none" : [get_full_name $clock]}] [get_property $path slack]]
}
close $out
utl::info CHK 22 "$stage: [llength $paths] endpoints written to $::env(SLACK_OUT)"
