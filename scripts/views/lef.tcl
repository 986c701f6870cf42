# LEF abstract of the routed block

read_db $::env(ROUTED_ODB)

# Supply pins
# The block pins of VDD and VSS are the M9 straps. The M8 straps under them belong to the same mesh and must be
# seen by the top, so they are added to those pins in this session only. Nothing is saved.
set block [ord::get_db_block]
set m8 [[ord::get_db_tech] findLayer M8]
foreach name {VDD VSS} {
  set pin [lindex [[$block findBTerm $name] getBPins] 0]
  set straps 0
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m8} {
        odb::dbBox_create $pin $m8 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr straps
      }
    }
  }
  if {!$straps} {
    utl::error VIEW 10 "$name has no M8 straps"
  }
}

set raw $::env(LEF_OUT).raw
write_abstract_lef -bloat_occupied_layers $raw

# Obstructions
# The writer blocks the whole die on every layer in use, the implant layers and the power-only M8 and M9 included.
# Only the signal layers M1 to M7 stay blocked, so that the top's mesh can reach the supply pins on M8 and M9.
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set source [open $raw]
set lines [split [string trimright [read $source] \n] \n]
close $source
set out [open $::env(LEF_OUT) w]
puts $out "# hosta_gpe abstract written by scripts/views/lef.tcl from the routed layout"
set in_obstruction 0
set keep 1
set blocked {}
foreach line $lines {
  if {[string match "#*" $line]} continue
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set keep 1
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set keep [expr {$layer in $signal_layers}]
    if {$keep} {
      lappend blocked $layer
    }
  }
  if {$keep} {
    puts $out $line
  }
}
close $out
file delete $raw
if {$blocked ne $signal_layers} {
  utl::error VIEW 11 "Obstructions on {$blocked}, expected {$signal_layers}"
}
