# Netlist of a saved layout stage without taps, fill and decaps, for gate-level simulation

read_db $::env(LAYOUT_RESULTS)/$::env(STAGE).odb

# Physical-only cells have no Liberty view, so they are deleted from the database read here instead
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [[$inst getMaster] getType]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {!$removed} {
  utl::error CHK 1 "No tap, fill or decap cells found in $::env(STAGE).odb"
}
write_verilog $::env(NETLIST_OUT)
