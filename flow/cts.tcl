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

# Constraints for the built tree
# scan_en is left free here, so that the flow also repairs hold on the shift paths. Sign-off holds it in each mode.
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# SRAM clocks on the register tree
# Each SRAM's clock pins should land with the latest register at the slow corner: earlier would cost setup into the
# macro, later costs hold buffers on every macro input and setup out of it. A buffer placed at the pins is fed from
# the net at the input of the leaf buffer nearest them, or from the net one or two levels above, and every clock
# buffer size is timed on every feed. Each SRAM keeps the pair whose arrival comes nearest the aim.
set latest 0.0
foreach pin [all_registers -clock_pins] {
  if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival > $latest} {
    set latest $arrival
  }
}
set aim $latest

set macro_pins {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend macro_pins $inst_name [list $pin_name $net_name]
}

proc driver_buffer {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
    return ""
  }
  return [$driver getInst]
}

set leaves_by_net {}
set buffers {}
set feeds {}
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

  # Feeds from the leaf's input upwards, as far as the tree has buffers
  set feed_nets [list [[$nearest findITerm A] getNet]]
  for {set level 1} {$level < 3} {incr level} {
    set upper [driver_buffer [lindex $feed_nets end]]
    if {$upper eq ""} break
    lappend feed_nets [[$upper findITerm A] getNet]
  }
  dict set feeds $inst_name $feed_nets

  set buffer [odb::dbInst_create $block [$nearest getMaster] sram_clock_buffer_$index]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [lindex $feed_nets 0]
  set sram_net [odb::dbNet_create $block sram_clock_$index]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  foreach pin $pins {
    [$macro findITerm [lindex $pin 0]] connect $sram_net
  }
  dict set buffers $inst_name $buffer
  incr index
}

proc sram_arrival {macro pins} {
  set arrival 0.0
  foreach pin $pins {
    set value [get_property [get_pins "[$macro getName]/[lindex $pin 0]"] arrival_max_rise]
    set arrival [expr {max($arrival, $value)}]
  }
  return $arrival
}

# One timing of all SRAMs for each feed level and size; an SRAM whose tree is shallower keeps its top feed
set sizes [lmap name $::env(CTS_BUF_LIST) { [ord::get_db] findMaster $name }]
set tries {}
for {set level 0} {$level < 3} {incr level} {
  foreach size $sizes {
    dict for {inst_name buffer} $buffers {
      set feed_nets [dict get $feeds $inst_name]
      set feed [lindex $feed_nets [expr {min($level, [llength $feed_nets] - 1)}]]
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $feed
      $buffer swapMaster $size
    }
    estimate_parasitics -placement
    dict for {inst_name buffer} $buffers {
      set arrival [sram_arrival [$block findInst $inst_name] [dict get $macro_pins $inst_name]]
      dict lappend tries $inst_name [list [expr {abs($arrival - $aim)}] $level [$size getName] $arrival]
    }
  }
}

dict for {inst_name buffer} $buffers {
  lassign [lindex [lsort -real -index 0 [dict get $tries $inst_name]] 0] miss level size arrival
  set feed_nets [dict get $feeds $inst_name]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [lindex $feed_nets [expr {min($level, [llength $feed_nets] - 1)}]]
  $buffer swapMaster [[ord::get_db] findMaster $size]
  utl::info FLW 954 [format "%s: %s on the net %d levels above its leaf's input, clock pins at %.1f ps, latest register %.1f ps" \
    $inst_name $size $level $arrival $aim]
}
global_connect
detailed_placement
estimate_parasitics -placement
utl::info FLW 952 "[dict size $macro_pins] SRAMs hung on the register tree"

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
