# Placed netlist for the equivalence check, without taps and fill, from the layout tool
read_db $::env(LAYOUT_RESULTS)/3_place.odb
write_verilog -remove_cells [get_lib_cells {TAPCELL* FILLER* DECAP*}] $::env(NETLIST_OUT)
