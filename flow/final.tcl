# Final summary on extracted parasitics

# The stock report reads the extracted parasitics for one corner only: read them for each
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $::env(RESULTS_DIR)/6_final.spef
}
source $::env(FLOW_SCRIPTS)/stage_report.tcl
write_stage_summary 6_final
