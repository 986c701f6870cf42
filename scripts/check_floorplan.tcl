# Holds the placed design and the layout settings to the floorplan and scan targets

set project $::env(PROJECT_DIR)
set results $::env(LAYOUT_RESULTS)
set pin_list [expr {[info exists ::env(PIN_ORDER)] ? $::env(PIN_ORDER) : "$project/flow/pin_order.txt"}]
set failures {}

proc fail {text} {
  puts "FAIL: $text"
  lappend ::failures $text
}

proc pass {text} {
  puts "ok: $text"
}

proc expand {port} {
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> bus first last]} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} {
      lappend bits "$bus\[$bit\]"
    }
    return $bits
  }
  return [list $port]
}

# Settings of the flow
set settings {}
set config [open $project/flow/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config
foreach {name expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 CORE_UTILIZATION_TARGET 63.2 SCAN_CHAINS 8} {
  if {[dict get $settings $name] ne $expected} {
    fail "$name is [dict get $settings $name], not $expected"
  }
}

# Pin list against the interface document's south-edge table
set edges {south {} west {}}
set list_file [open $pin_list]
foreach line [split [read $list_file] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} continue
  lassign $line edge port
  dict lappend edges $edge {*}[expand $port]
}
close $list_file
set documented {}
set document [open $project/doc/interface.rst]
set in_table 0
foreach line [split [read $document] "\n"] {
  if {[regexp {^South-edge pin order} $line]} {
    set in_table 1
    continue
  }
  if {$in_table && [llength $documented] && [regexp {^=+} $line]} break
  if {$in_table && [regexp {^(\d+)(?: to (\d+))?\s+(\S.*)$} $line -> first last pins]} {
    if {[regexp {^(\w+)\[(\d+)\] to (\w+)\[(\d+)\]$} $pins -> bus low same high]} {
      lappend documented {*}[expand "$bus\[$low:$high\]"]
    } else {
      lappend documented {*}[split [string map {", " " "} $pins]]
    }
  }
}
close $document
if {![llength $documented]} {
  fail "no south-edge pin order found in the interface document"
} elseif {$documented ne [dict get $edges south]} {
  fail "the south pins of $pin_list differ from the interface document"
} else {
  pass "south pin order matches the interface document ([llength $documented] pins)"
}

# Placed design
foreach lib [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_*.lib*] {
  read_liberty $lib
}
foreach view {fakeram_256x128 fakeregfile_128x64} {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$view.lib
}
read_db $results/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline: a 2:1 die, south the long edge, the same margin on every side
set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
  [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
if {[$die dx] != 2 * [$die dy]} {
  fail "die is [expr {[$die dx] / double($dbu)}] x [expr {[$die dy] / double($dbu)}] um, not 2:1"
} elseif {[llength [lsort -unique $margins]] != 1} {
  fail "core margins differ: $margins"
} else {
  pass "die [expr {[$die dx] / double($dbu)}] x [expr {[$die dy] / double($dbu)}] um, margin [expr {[lindex $margins 0] / double($dbu)}] um"
}

# Utilization: cells, taps and macros over the core, the target at the floorplan plus what repair adds
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {100 * $used / ([$core dx] * double([$core dy]))}]
set target [dict get $settings CORE_UTILIZATION_TARGET]
set lowest [expr {$target - 2}]
set highest [expr {$target + 7}]
if {$utilization < $lowest || $utilization > $highest} {
  fail [format "utilization %.1f%% is outside %.1f to %.1f%%" $utilization $lowest $highest]
} else {
  pass [format "utilization %.1f%%" $utilization]
}

# Pins: side, layer and order
proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { return {} }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {}
}
foreach {edge layer axis} {south M5 1 west M4 2} {
  set previous -1
  set wrong {}
  foreach port [dict get $edges $edge] {
    set place [pin_place $port]
    if {![llength $place]} {
      lappend wrong "$port unplaced"
      continue
    }
    lassign $place pin_layer x y
    set on_edge [expr {$edge eq "south" ? $y < [$core yMin] : $x < [$core xMin]}]
    if {$pin_layer ne $layer || !$on_edge} {
      lappend wrong "$port on $pin_layer at ($x, $y)"
    }
    set position [lindex $place $axis]
    if {$position <= $previous} {
      lappend wrong "$port out of order"
    }
    set previous $position
  }
  if {[llength $wrong]} {
    fail "$edge pins: [lrange $wrong 0 4]"
  } else {
    pass "[llength [dict get $edges $edge]] pins on the $edge edge on $layer in order"
  }
}

# Macros: face-to-face pairs flush with the north edge, channels of 14 um or more with soft blockages
set channel_blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend channel_blockages [$blockage getBBox]
  }
}
foreach master {fakeram_256x128 fakeregfile_128x64} {
  set row {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set box [$inst getBBox]
      lappend row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient] [$inst getName]]
    }
  }
  foreach top [lsort -unique -integer [lmap macro $row { lindex $macro 3 }]] {
    set line [lsort -integer -index 0 [lsearch -all -inline -index 3 $row $top]]
    foreach {west east} $line {
      lassign $west x0 y0 x1 y1 west_orient west_name
      lassign $east u0 v0 u1 v1 east_orient east_name
      set gap [expr {($u0 - $x1) / double($dbu)}]
      if {$west_orient ne "MY" || $east_orient ne "R0"} {
        fail "$west_name and $east_name are $west_orient and $east_orient, not a face-to-face pair (MY, R0)"
      } elseif {$gap < 14.0} {
        fail "pin channel between $west_name and $east_name is $gap um"
      } elseif {![llength [lsearch -all -inline -exact [lmap box $channel_blockages { list [$box xMin] [$box xMax] }] [list $x1 $u0]]]} {
        fail "no soft blockage over the channel between $west_name and $east_name"
      }
    }
  }
  set highest [tcl::mathfunc::max {*}[lmap macro $row { lindex $macro 3 }]]
  if {[$core yMax] - $highest > 0.1 * $dbu} {
    fail "$master macros stand [expr {([$core yMax] - $highest) / double($dbu)}] um below the north edge"
  }
}
set store_left [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  [$inst getBBox] xMin
}]]
set grid_right [tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  [$inst getBBox] xMax
}]]
set store_offset [expr {($store_left - [$core xMin]) / double($dbu)}]
if {$store_offset < 15 || $store_offset > 25} {
  fail "point store stands $store_offset um from the west edge"
}
if {[$core xMax] - $grid_right > 0.1 * $dbu} {
  fail "grid stands [expr {([$core xMax] - $grid_right) / double($dbu)}] um from the east edge"
}
pass "macro pairs, channels and edges checked"

# Power grid pins on M9 only, no signal wire layer above M7 in the settings
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          fail "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}

# Scan chains: eight, chain 0 on clk_disp and 1 to 7 on clk_core, balanced, stitched QN to SI
read_sdc $results/3_place.sdc
set domain {}
foreach clock {clk_disp clk_core} {
  foreach cell [all_registers -clock $clock -cells] {
    dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
  }
}
set chains {}
set order [open $results/scan_chains.txt]
foreach line [split [read $order] "\n"] {
  if {$line eq ""} continue
  regexp {^(\d+) (\d+) (.*)$} $line -> chain index name
  dict lappend chains $chain $name
}
close $order
set core_lengths {}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
# Repair may buffer a chain net, with buffers or pairs of inverters: follow them back to the driving flop's net
proc source_net {net} {
  set inversions 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set master [[[$driver getInst] getMaster] getName]
    if {[string match BUF* $master]} {
    } elseif {[string match INV* $master]} {
      incr inversions
    } else {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$inversions % 2} { return "inverted" }
  return $net
}
set stitched 0
dict for {chain names} $chains {
  set clock [expr {$chain == 0 ? "clk_disp" : "clk_core"}]
  set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach name $names {
    set flop [$block findInst $name]
    if {![dict exists $domain $name] || [dict get $domain $name] ne $clock} {
      fail "chain $chain holds $name, which is not on $clock"
      break
    }
    if {[source_net [[$flop findITerm SI] getNet]] ne $previous_net} {
      fail "chain $chain is broken before $name"
      break
    }
    set previous_net [[$flop findITerm QN] getNet]
    incr stitched
  }
  if {[source_net [[$block findBTerm "scan_out\[$chain\]"] getNet]] ne $previous_net} {
    fail "chain $chain does not end at scan_out\[$chain\]"
  }
  if {$chain > 0} {
    lappend core_lengths [llength $names]
  }
}
if {[dict size $chains] != 8} {
  fail "[dict size $chains] scan chains, not 8"
}
if {$stitched != $scan_flops} {
  fail "$stitched of $scan_flops scan flops are on a chain"
}
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  fail "clk_core chains are not balanced: $core_lengths"
}
pass "scan chains: [lmap {chain names} $chains { llength $names }]"

# Failures again at the end, where a short log tail shows them
if {[llength $failures]} {
  foreach text $failures {
    puts "FAIL: $text"
  }
  puts "check_floorplan: [llength $failures] failed"
  exit 1
}
puts "check_floorplan: all passed"
