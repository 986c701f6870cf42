# Scan flops: every DFFHQN becomes its SDFH twin, with SE on scan_en

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_.*)$} $name -> suffix]} continue
  set twin [$db findMaster SDFH$suffix]
  if {$twin eq "NULL"} {
    utl::error FLW 910 "No scan twin for [$inst getName] ($name)"
  }

  # The twin has two more pins, so the flop is made anew under its old name
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en
  incr swapped
}
utl::info FLW 911 "$swapped flops swapped to scan flops"

# No plain flop may remain
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [regexp {^(DFF|DHL|DLL)} [$master getName]]} {
    utl::error FLW 912 "[$inst getName] ([$master getName]) has no scan twin"
  }
}

# Constraints on the old flops' pins went with them, so the SDC is read again on the scan netlist
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
