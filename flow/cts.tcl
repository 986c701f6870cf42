# After the tree: SRAM clocks on the register tree, constraints for the built tree, setup and hold repair

set block [ord::get_db_block]

proc center_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_clock_buffer {inst} {
  regexp {^(BUF|INV)} [[$inst getMaster] getName]
}

# Leaf buffers of a tree: the buffers under a net that drive register clock pins directly
proc leaf_buffers {root_net} {
  set leaves {}
  set queue [list $root_net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {![is_clock_buffer $inst]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} continue
      set drives_registers 0
      foreach load [$out getITerms] {
        if {[string match SDFH* [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "CLK"} {
          set drives_registers 1
          break
        }
      }
      if {$drives_registers} {
        lappend leaves $inst
      }
      lappend queue $out
    }
  }
  return $leaves
}

# SRAM clocks on the register tree
# Each SRAM gets a buffer of its nearest leaf buffer's size, fed by that leaf's own input net, so that it sits at
# the same depth of the tree as the registers around it.
set macro_pins {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend macro_pins $inst_name [list $pin_name $net_name]
}
set leaves_by_net {}
set index 0
dict for {inst_name pins} $macro_pins {
  set macro [$block findInst $inst_name]
  set net_name [lindex $pins 0 1]
  if {![dict exists $leaves_by_net $net_name]} {
    dict set leaves_by_net $net_name [leaf_buffers [$block findNet $net_name]]
  }
  set leaves [dict get $leaves_by_net $net_name]
  if {[llength $leaves] == 0} {
    utl::error FLW 951 "No leaf buffer under $net_name for $inst_name"
  }
  lassign [center_of [[$macro findITerm [lindex $pins 0 0]] getBBox]] pin_x pin_y
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [center_of [$leaf getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] sram_clock_buffer_$index]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set sram_net [odb::dbNet_create $block sram_clock_$index]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  foreach pin $pins {
    [$macro findITerm [lindex $pin 0]] connect $sram_net
  }
  incr index
}
global_connect
detailed_placement
utl::info FLW 952 "[dict size $macro_pins] SRAMs hung on the register tree"

# Constraints for the built tree
# scan_en is left free here, so that the flow also repairs hold on the shift paths. Sign-off holds it in each mode.
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

source $::env(FLOW_SCRIPTS)/stage_report.tcl
write_stage_summary 4_cts_before_repair

# Setup and hold repair in both corners
set cells_before [llength [$block getInsts]]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
utl::info FLW 953 "Repair after the tree added [expr {[llength [$block getInsts]] - $cells_before}] cells"
write_stage_summary 4_cts
