# Placed netlist for the equivalence check, without taps and fill, from the layout tool
read_db $::env(LAYOUT_RESULTS)/3_place.odb

# Physical-only masters by their LEF class, since no Liberty is read here
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP.*|COVER.*)$} [$master getType]]} {
      lappend physical_only [$master getName]
    }
  }
}
if {![llength $physical_only]} {
  utl::error FLW 960 "No physical-only master found in 3_place.odb"
}
write_verilog -remove_cells $physical_only $::env(NETLIST_OUT)
