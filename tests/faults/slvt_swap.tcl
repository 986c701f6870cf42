# deliberate test bug: every RVT cell of the routed design becomes SLVT, so the SLVT share check must fail

read_db $::env(LAYOUT_RESULTS)/6_final.odb
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} slvt_name]} {
    set master [$db findMaster $slvt_name]
    if {$master ne "NULL"} {
      $inst swapMaster $master
      incr swapped
    }
  }
}
write_db $::env(LAYOUT_RESULTS)/6_final.odb
puts "$swapped cells swapped to SLVT"
