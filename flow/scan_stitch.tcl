# Scan chains by placement: chain 0 the clk_disp flops, chains 1 to 7 the clk_core flops

set block [ord::get_db_block]
set vt_suffix [regsub {^TAPCELL} $::env(TAP_CELL_NAME) {}]
set chain_count $::env(SCAN_CHAINS)

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc names_of {objects} {
  set names {}
  foreach object $objects {
    dict set names [get_full_name $object] 1
  }
  return $names
}

# Database names of timing instances, which escape brackets differently
proc db_names_of {cells} {
  set names {}
  foreach cell $cells {
    dict set names [[sta::sta_to_db_inst $cell] getName] 1
  }
  return $names
}

# Scan flops by clock
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] $inst
  }
}
set domains {}
foreach clock {clk_disp clk_core} {
  dict set domains $clock {}
  foreach name [dict keys [db_names_of [all_registers -clock $clock -cells]]] {
    if {[dict exists $scan_flops $name]} {
      dict lappend domains $clock [dict get $scan_flops $name]
    }
  }
}
set counted [expr {[llength [dict get $domains clk_disp]] + [llength [dict get $domains clk_core]]}]
if {$counted != [dict size $scan_flops]} {
  utl::error FLW 930 "[dict size $scan_flops] scan flops, but $counted of them on clk_disp or clk_core"
}

# Synchronizer first stages: a chain must not end on one
set first_stages {}
foreach {launch capture} {clk_disp clk_core clk_core clk_disp} {
  set capture_pins [names_of [all_registers -clock $capture -data_pins]]
  foreach pin [get_fanout -from [all_registers -clock $launch -output_pins] -endpoints_only -flat] {
    if {[dict exists $capture_pins [get_full_name $pin]]} {
      dict set first_stages [[sta::sta_to_db_inst [$pin instance]] getName] 1
    }
  }
}
foreach pin [get_fanout -from [get_ports {rst_core_n rst_disp_n}] -endpoints_only -flat] {
  if {![$pin is_top_level_port]} {
    dict set first_stages [[sta::sta_to_db_inst [$pin instance]] getName] 1
  }
}

# Clock source of a flop: the clock gate whose output reaches its clock pin, or the clock port itself
# Before the tree a gate's output net drives its registers directly, but buffers are followed in case repair put one
# there.
proc clock_source {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return "port:[[lindex [$net getBTerms] 0] getName]"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV)} $master]} break
    set net [[$inst findITerm A] getNet]
  }
  utl::error FLW 934 "No clock gate or clock port drives [$flop getName]"
}

# Order by location: bands of 5 um, each run in the opposite direction of the one before
proc snake {insts} {
  set band [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc distance {a b} {
  lassign [center $a] xa ya
  lassign [center $b] xb yb
  expr {abs($xa - $xb) + abs($ya - $yb)}
}

# One clock domain in gate order: the flops of each clock gate (or of the clock port) stay together, snaked by
# location inside their group, so that a scan hop crosses from one gate's subtree to another only where one group
# ends. The groups follow each other from west to east by their centre, and each group runs from whichever of its
# ends lies nearer the last flop of the group before it.
proc gate_order {flops} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [clock_source $flop] $flop
  }
  set keyed {}
  dict for {source members} $groups {
    set x 0
    foreach flop $members {
      incr x [lindex [center $flop] 0]
    }
    lappend keyed [list [expr {$x / [llength $members]}] $source]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -index 1 $keyed]] {
    set members [snake [dict get $groups [lindex $item 1]]]
    if {[llength $order] && [distance [lindex $order end] [lindex $members end]] < [distance [lindex $order end] [lindex $members 0]]} {
      set members [lreverse $members]
    }
    lappend order {*}$members
  }
  return [list $order [dict size $groups]]
}

# Chain 0 on clk_disp; the clk_core flops in gate order, cut into chains of equal count
lassign [gate_order [dict get $domains clk_disp]] disp_order disp_groups
set chains [list $disp_order]
lassign [gate_order [dict get $domains clk_core]] core_flops core_groups
set core_chains [expr {$chain_count - 1}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $core_flops] / $core_chains}]
  set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
  lappend chains [lrange $core_flops $first $last]
}

# The last flop of a chain is never a synchronizer's first stage
set chains [lmap chain $chains {
  set end [expr {[llength $chain] - 1}]
  while {$end > 0 && [dict exists $first_stages [[lindex $chain $end] getName]]} {
    incr end -1
  }
  if {$end < 0} {
    utl::error FLW 931 "A chain holds only synchronizer first stages"
  }
  concat [lreplace $chain $end $end] [list [lindex $chain $end]]
}]

proc new_buffer {name master location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign $location x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

# Stitch: scan_in through a buffer to the first SI, QN to the next SI, the last QN to scan_out
set order_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [new_net "scan_in\[$chain\]"]
    $port connect $port_net
  }
  set buffer [new_buffer scan_in_buffer_$chain BUFx2$vt_suffix [center [lindex $flops 0]]]
  [$buffer findITerm A] connect $port_net
  set previous [new_net scan_in_buffered_$chain]
  [$buffer findITerm Y] connect $previous

  set index 0
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    puts $order_file "$chain $index [$flop getName]"
    incr index
  }

  # scan_out was tied low in the RTL: the tie's loads move to the last QN, and the tie goes
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set load_net $out_net
  set driver [$out_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set load_net [[[$driver getInst] findITerm A] getNet]
    set driver [$load_net getFirstOutput]
  }
  if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 932 "scan_out\[$chain\] is not tied low"
  }
  set tie [$driver getInst]
  foreach load [$load_net getITerms] {
    if {[$load isInputSignal]} {
      $load connect $previous
    }
  }
  # A port that the tie drove directly gets a buffer of its own, since sign-off wants one at every port and the
  # last flop may stand near the pin, where repair adds none (scan_out[2] in run R27)
  foreach load [$load_net getBTerms] {
    set out_buffer [new_buffer scan_out_buffer_$chain BUFx2$vt_suffix [center [lindex $flops end]]]
    [$out_buffer findITerm A] connect $previous
    set out_net [new_net scan_out_buffered_$chain]
    [$out_buffer findITerm Y] connect $out_net
    $load connect $out_net
  }
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $load_net
}
close $order_file

# scan_en buffer tree: a root at the port, a buffer a chain, and a leaf buffer for every 32 flops
# Each net is named after its buffer with _net added: a Verilog netlist can't hold an instance and a net of one name.
set scan_port [$block findBTerm scan_en]
set port_net [$scan_port getNet]
set other_loads [lmap iterm [$port_net getITerms] {
  if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
  set iterm
}]
set pin_box [$scan_port getBBox]
set root [new_buffer scan_en_root BUFx12f$vt_suffix [list [$pin_box xMax] [$pin_box yMin]]]
[$root findITerm A] connect $port_net
set root_net [new_net scan_en_root_net]
[$root findITerm Y] connect $root_net
foreach iterm $other_loads {
  $iterm connect $root_net
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  set chain_buffer [new_buffer scan_en_chain_$chain BUFx8$vt_suffix [center [lindex $flops [expr {[llength $flops] / 2}]]]]
  [$chain_buffer findITerm A] connect $root_net
  set chain_net [new_net scan_en_chain_${chain}_net]
  [$chain_buffer findITerm Y] connect $chain_net
  set leaf 0
  for {set first 0} {$first < [llength $flops]} {incr first 32} {
    set group [lrange $flops $first [expr {$first + 31}]]
    set leaf_buffer [new_buffer scan_en_chain_${chain}_leaf_$leaf BUFx4$vt_suffix [center [lindex $group [expr {[llength $group] / 2}]]]]
    [$leaf_buffer findITerm A] connect $chain_net
    set leaf_net [new_net scan_en_chain_${chain}_leaf_${leaf}_net]
    [$leaf_buffer findITerm Y] connect $leaf_net
    foreach flop $group {
      [$flop findITerm SE] connect $leaf_net
    }
    incr leaf
  }
}
global_connect

set lengths [lmap chain $chains { llength $chain }]
set crossings 0
foreach chain $chains {
  for {set index 1} {$index < [llength $chain]} {incr index} {
    if {[clock_source [lindex $chain $index]] ne [clock_source [lindex $chain [expr {$index - 1}]]]} {
      incr crossings
    }
  }
}
utl::info FLW 933 "Scan chains stitched, lengths $lengths, [dict size $first_stages] crossing registers kept off the chain ends"
utl::info FLW 935 "Clock sources: $disp_groups on clk_disp, $core_groups on clk_core; $crossings hops between sources"
