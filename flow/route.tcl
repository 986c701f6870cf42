# Global route summary, on the global routes' parasitics after repair
source $::env(FLOW_SCRIPTS)/stage_report.tcl
write_stage_summary 5_1_grt
