# ECO database, DEF and netlist, written as the flow's final step writes them

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_eco.odb 6_1_eco.sdc

orfs_write_db $::env(RESULTS_DIR)/6_final.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc

source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
