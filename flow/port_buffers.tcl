# Port buffers

# Timing-driven global placement may turn a port's input buffer into an inverter, and the repair after it may then
# wire the port straight into logic (s_axis_disp_tvalid at 800 ps). Sign-off wants a buffer at every switching port,
# so an input that lost its buffer gets one back here, and the nets between the stream and reset ports and their
# buffers are then marked dont_touch, which keeps later repair off them. The scan ports are left to repair, because
# their buffers stand at the chain ends, far from the pins, and their wires need repeaters.

set block [ord::get_db_block]
set vt_suffix [regsub {^TAPCELL} $::env(TAP_CELL_NAME) {}]
set port_buffer_cell BUFx2$vt_suffix
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc buffer_only {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend loads [[$term getInst] getMaster]
    }
  }
  expr {[llength $loads] == 1 && [string match BUF* [[lindex $loads 0] getName]]}
}

set restored {}
set port_nets {}
foreach port [$block getBTerms] {
  set name [$port getName]
  set net [$port getNet]
  if {$net eq "NULL" || [$port getSigType] ne "SIGNAL" || $name in $clock_ports || [string match scan_* $name]} {
    continue
  }
  if {[$port getIoType] eq "INPUT" && [llength [$net getITerms]] > 0 && ![buffer_only $net]} {
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer_cell -buffer_name port_buffer -net_name port_buffer_net
    lappend restored $name
  }
  lappend port_nets [$net getName]
}
set_dont_touch [get_nets $port_nets]

foreach name $restored {
  set net [[$block findBTerm $name] getNet]
  if {![buffer_only $net]} {
    utl::error FLW 990 "Input $name still has no buffer of its own"
  }
}
utl::info FLW 991 "Port buffers: [llength $restored] restored ([join $restored {, }]), [llength $port_nets] port nets kept as they are"
