# Routed netlist, with and without the physical-only cells

read_db $::env(ROUTED_ODB)
write_verilog $::env(PHYSICAL_NETLIST_OUT)

# Taps, fill and decaps
# Physical-only cells are found by their LEF class (CORE WELLTAP and CORE SPACER) and deleted from this session's
# copy of the layout. Nothing is saved.
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {!$removed} {
  utl::error VIEW 20 "No tap, fill or decap cells in the routed layout"
}
utl::info VIEW 21 "$removed physical-only cells left out of $::env(NETLIST_OUT)"
write_verilog $::env(NETLIST_OUT)
