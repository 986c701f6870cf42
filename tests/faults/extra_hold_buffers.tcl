# deliberate test bug: a hold buffer in front of the D input of every scan flop of the routed design, so the
# hold-buffer check must fail

read_db $::env(LAYOUT_RESULTS)/6_final.odb
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# New buffers take the repair's names, numbered on from the highest one in the design
set number 0
foreach inst [$block getInsts] {
  if {[regexp {^hold([0-9]+)$} [$inst getName] -> index]} {
    set number [expr {max($number, $index)}]
  }
}

set added 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} continue
  set data [$inst findITerm D]
  set net [$data getNet]
  if {$net eq "NULL"} continue
  incr number
  set buffer [odb::dbInst_create $block $master hold$number]
  set output [odb::dbNet_create $block net_hold$number]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $data disconnect
  $data connect $output
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  incr added
}
write_db $::env(LAYOUT_RESULTS)/6_final.odb
puts "$added hold buffers added in front of scan flop D inputs"
