# After the tree: constraints for the built tree, SRAM clock arrivals, setup and hold repair

set block [ord::get_db_block]

# Constraints for the built tree
# scan_en is left free here, so that the flow also repairs hold on the shift paths. Sign-off holds it in each mode.
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# SRAM clock pins against the latest register at the slow corner
set latest 0.0
foreach pin [all_registers -clock_pins] {
  if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set arrival [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    utl::info FLW 954 [format "%s/%s at %.1f ps, latest register %.1f ps" [$inst getName] [[$iterm getMTerm] getName] \
      $arrival $latest]
  }
}

source $::env(FLOW_SCRIPTS)/stage_report.tcl
write_stage_summary 4_cts_before_repair

# Setup and hold repair in both corners
set cells_before [llength [$block getInsts]]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
utl::info FLW 953 "Repair after the tree added [expr {[llength [$block getInsts]] - $cells_before}] cells"
write_stage_summary 4_cts
