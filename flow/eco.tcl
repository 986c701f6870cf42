# ECO on the routed database: the change list's gates go onto unused spare gates, or in as new cells where the list
# names a cell, and only the touched nets are routed again

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Change list
# A gate line is: name, kind, output net, input nets. The kind is a spare kind (nand2, nor2, inv, and4, or4, ao21,
# buf) or the name of a library cell. An input may be written PIN=NET, and is otherwise taken in the cell's pin order.
# A four-input spare that needs fewer inputs names one of its nets again on the others. A drive line (drive, port,
# net) gives a port's output buffer a new input net, and a connect line (connect, instance, pin, net) moves an input
# pin of a cell onto another net.
set spare_kinds {nand2 NAND2 nor2 NOR2 inv INV and4 AND4 or4 OR4 ao21 AO21 buf BUF}
set spare_inputs {nand2 2 nor2 2 inv 1 and4 4 or4 4 ao21 3 buf 1}
set gates {}
set drives {}
set changes [open $::env(ECO_CHANGES)]
foreach line [split [read $changes] "\n"] {
  set words [regexp -inline -all {\S+} [regsub {#.*} $line {}]]
  if {[llength $words] == 0} continue
  if {[lindex $words 0] eq "drive"} {
    if {[llength $words] != 3} {
      utl::error FLW 960 "Bad drive line in the change list: $line"
    }
    lappend drives [list drive {*}[lrange $words 1 2]]
    continue
  }
  if {[lindex $words 0] eq "connect"} {
    if {[llength $words] != 4} {
      utl::error FLW 978 "Bad connect line in the change list: $line"
    }
    lappend drives [list connect {*}[lrange $words 1 3]]
    continue
  }
  lassign $words name kind output
  if {[llength $words] < 4} {
    utl::error FLW 961 "Bad gate line in the change list: $line"
  }
  if {![dict exists $spare_kinds $kind] && [[ord::get_db] findMaster $kind] eq "NULL"} {
    utl::error FLW 972 "$name: $kind is neither a spare kind nor a library cell"
  }
  set pins {}
  set inputs {}
  foreach word [lrange $words 3 end] {
    if {[regexp {^([^=]+)=(.+)$} $word -> pin net_name]} {
      lappend pins $pin
      lappend inputs $net_name
    } else {
      lappend pins {}
      lappend inputs $word
    }
  }
  dict set gates $name [dict create kind $kind output $output inputs $inputs pins $pins]
}
close $changes

# Nets by change-list name
# A port name stands for the net into the port's output buffer, and ~ before it for the input of the inverter that
# drives that net. Other names are nets of the design, or new nets that a gate of the list drives.
proc port_buffer {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 962 "No port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 963 "Port $port has no driver"
}

proc input_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc resolve_net {name} {
  set block [ord::get_db_block]
  set inverted [string match ~* $name]
  set port [string trimleft $name ~]
  if {[$block findBTerm $port] ne "NULL"} {
    set net [[lindex [input_iterms [port_buffer $port]] 0] getNet]
    if {!$inverted} {
      return $net
    }
    set inverter [driver_inst $net]
    if {$inverter eq "NULL" || ![string match INV* [[$inverter getMaster] getName]]} {
      utl::error FLW 964 "$name: the net into the output buffer of $port is not driven by an inverter"
    }
    return [[lindex [input_iterms $inverter] 0] getNet]
  }
  if {$inverted} {
    utl::error FLW 965 "$name: ~ is only for ports"
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco_* $name]} {
      utl::error FLW 966 "No net $name, and new nets must start with eco_"
    }
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

set nets {}
dict for {name gate} $gates {
  foreach net_name [list [dict get $gate output] {*}[dict get $gate inputs]] {
    if {![dict exists $nets $net_name]} {
      dict set nets $net_name [resolve_net $net_name]
    }
  }
}
# Input pins that the drive and connect lines move
proc moved_pin {drive} {
  if {[lindex $drive 0] eq "drive"} {
    return [lindex [input_iterms [port_buffer [lindex $drive 1]]] 0]
  }
  lassign $drive kind instance pin
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || ![[$inst findITerm $pin] isInputSignal]} {
    utl::error FLW 979 "connect: no input $pin on $instance"
  }
  return [$inst findITerm $pin]
}

# A drive or connect line names a net that a gate of the list drives, or a net of the design. A reconnection onto
# an existing net needs no gate at all.
foreach drive $drives {
  set net_name [lindex $drive end]
  if {[dict exists $nets $net_name]} continue
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 967 "[lrange $drive 0 end-1]: $net_name is neither driven by a gate of the list nor a net of the design"
  }
  dict set nets $net_name $net
}

# Unused spares of each kind
# A spare has every input on a net that a tie-low cell drives, and its output open.
proc is_tie_net {net} {
  set driver [driver_inst $net]
  return [expr {$driver ne "NULL" && [[$driver getMaster] getType] eq "CORE_TIELOW"}]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set free {}
foreach inst [$block getInsts] {
  set output [output_iterm $inst]
  if {$output eq "NULL" || [$output getNet] ne "NULL"} continue
  set inputs [input_iterms $inst]
  if {[llength $inputs] == 0} continue
  set tied 1
  foreach iterm $inputs {
    if {[$iterm getNet] eq "NULL" || ![is_tie_net [$iterm getNet]]} {
      set tied 0
    }
  }
  if {!$tied} continue
  dict for {kind prefix} $spare_kinds {
    if {[regexp "^${prefix}x" [[$inst getMaster] getName]] && [llength $inputs] == [dict get $spare_inputs $kind]} {
      dict lappend free $kind $inst
    }
  }
}
set spares_before {}
dict for {kind prefix} $spare_kinds {
  set count [expr {[dict exists $free $kind] ? [llength [dict get $free $kind]] : 0}]
  dict set spares_before $kind $count
  utl::info FLW 968 "Unused $kind spares: $count"
}

# Where each gate goes
# A gate goes to the mean of the pins that it will connect: the drivers of its inputs and the loads of its output.
# Spares are taken nearest that point, first in list order and then again, with every gate placed, until nothing
# moves. New cells first settle at their means among themselves and are then put in the nearest room in the rows.
set output_of {}
set loads_of {}
dict for {name gate} $gates {
  dict set output_of [dict get $gate output] $name
  foreach net_name [dict get $gate inputs] {
    dict lappend loads_of $net_name $name
  }
}
foreach drive $drives {
  dict lappend loads_of [lindex $drive end] [list buffer [[moved_pin $drive] getInst]]
}

set position {}

proc pin_points {gate} {
  global output_of loads_of position nets
  set points {}
  foreach net_name [dict get $gate inputs] {
    if {[dict exists $output_of $net_name]} {
      set driver [dict get $output_of $net_name]
      if {[dict exists $position $driver]} {
        lappend points [dict get $position $driver]
      }
    } else {
      set driver [driver_inst [dict get $nets $net_name]]
      if {$driver ne "NULL"} {
        lappend points [inst_center $driver]
      }
    }
  }
  set output [dict get $gate output]
  if {[dict exists $loads_of $output]} {
    foreach load [dict get $loads_of $output] {
      if {[lindex $load 0] eq "buffer"} {
        lappend points [inst_center [lindex $load 1]]
      } elseif {[dict exists $position $load]} {
        lappend points [dict get $position $load]
      }
    }
  }
  return $points
}

proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set count [expr {max(1, [llength $points])}]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc nearest_free {kind point} {
  global free
  if {![dict exists $free $kind] || [llength [dict get $free $kind]] == 0} {
    utl::error FLW 969 "No unused $kind spare is left"
  }
  lassign $point x y
  set best {}
  set best_distance {}
  foreach inst [dict get $free $kind] {
    lassign [inst_center $inst] u v
    set distance [expr {abs($u - $x) + abs($v - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set assigned {}

proc take {name kind inst} {
  global free assigned position
  dict set assigned $name $inst
  dict set position $name [inst_center $inst]
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $inst]
}

proc release {name kind} {
  global free assigned position
  dict lappend free $kind [dict get $assigned $name]
  dict unset assigned $name
  dict unset position $name
}

set spare_gates {}
set new_gates {}
dict for {name gate} $gates {
  if {[dict exists $spare_kinds [dict get $gate kind]]} {
    lappend spare_gates $name
  } else {
    lappend new_gates $name
  }
}

for {set pass 1} {$pass <= 20} {incr pass} {
  foreach name $new_gates {
    set points [pin_points [dict get $gates $name]]
    if {[llength $points]} {
      dict set position $name [mean_point $points]
    }
  }
}
foreach name $spare_gates {
  set kind [dict get $gates $name kind]
  take $name $kind [nearest_free $kind [mean_point [pin_points [dict get $gates $name]]]]
}
for {set pass 1} {$pass <= 10} {incr pass} {
  set moved 0
  foreach name $spare_gates {
    set kind [dict get $gates $name kind]
    set before [dict get $assigned $name]
    release $name $kind
    take $name $kind [nearest_free $kind [mean_point [pin_points [dict get $gates $name]]]]
    if {[dict get $assigned $name] ne $before} {
      incr moved
    }
  }
  foreach name $new_gates {
    dict set position $name [mean_point [pin_points [dict get $gates $name]]]
  }
  if {!$moved} break
}

# Room for new cells
# A new cell replaces the filler and decap cells where it stands, in the run of abutting ones nearest its point.
# Every other cell keeps its place, and the filler step afterwards fills what is left of the freed sites.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spacers_at {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    set box [$inst getBBox]
    dict lappend spacers_at [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}

proc spacer_runs {y} {
  global spacers_at
  set runs {}
  set run {}
  foreach spacer [lsort -integer -index 0 [dict get $spacers_at $y]] {
    if {[llength $run] && [lindex $spacer 0] == [lindex $run 1]} {
      lset run 1 [lindex $spacer 1]
      lset run 2 [concat [lindex $run 2] [list [lindex $spacer 2]]]
    } else {
      if {[llength $run]} {
        lappend runs $run
      }
      set run [list [lindex $spacer 0] [lindex $spacer 1] [list [lindex $spacer 2]]]
    }
  }
  if {[llength $run]} {
    lappend runs $run
  }
  return $runs
}

set new_insts {}
set removed_spacers 0
foreach name $new_gates {
  set master [[ord::get_db] findMaster [dict get $gates $name kind]]
  set width [$master getWidth]
  lassign [dict get $position $name] x y
  set best {}
  set best_cost {}
  foreach row [$block getRows] {
    set row_y [[$row getBBox] yMin]
    if {abs($row_y + $row_height / 2 - $y) > 20 * $row_height || ![dict exists $spacers_at $row_y]} continue
    set origin [[$row getBBox] xMin]
    foreach run [spacer_runs $row_y] {
      lassign $run x0 x1
      if {$x1 - $x0 < $width} continue
      set left [expr {$origin + $site_width * round(($x - $width / 2 - $origin) / double($site_width))}]
      set left [expr {min(max($left, $x0), $x1 - $width)}]
      set cost [expr {abs($left + $width / 2 - $x) + abs($row_y + $row_height / 2 - $y)}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $row $left [lindex $run 2]]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 973 "$name: no room for [$master getName] near its pins"
  }
  lassign $best row left spacers
  set row_y [[$row getBBox] yMin]
  set kept {}
  foreach spacer [dict get $spacers_at $row_y] {
    lassign $spacer u0 u1 inst
    if {$u0 < $left + $width && $left < $u1} {
      odb::dbInst_destroy $inst
      incr removed_spacers
    } else {
      lappend kept $spacer
    }
  }
  dict set spacers_at $row_y $kept
  set inst [odb::dbInst_create $block $master u_eco_$name]
  $inst setOrient [$row getOrient]
  $inst setLocation $left $row_y
  $inst setPlacementStatus FIRM
  dict set assigned $name $inst
  dict set position $name [inst_center $inst]
  lappend new_insts $inst
}
if {[llength $new_insts]} {
  global_connect
  filler_placement $::env(FILL_CELLS)
  check_placement
  utl::info FLW 974 "[llength $new_insts] new cells in place of $removed_spacers filler and decap cells"
}

# Connections
# The routes of the nets touched here are brought up to date when the incremental session ends. Spares and their
# tie nets are dont_touch, which the database enforces, so each is released for its edit and marked again after it.
global_route -start_incremental
set touched {}
dict for {name gate} $gates {
  set inst [dict get $assigned $name]
  set spare [dict exists $spare_kinds [dict get $gate kind]]
  $inst setDoNotTouch 0
  set positional [input_iterms $inst]
  foreach pin [dict get $gate pins] net_name [dict get $gate inputs] {
    if {$pin eq ""} {
      set iterm [lindex $positional 0]
    } else {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
        utl::error FLW 975 "$name: [[$inst getMaster] getName] has no input $pin"
      }
    }
    set positional [lsearch -all -inline -not -exact $positional $iterm]
    if {$spare} {
      set tie [$iterm getNet]
      dict set touched [$tie getName] 1
      $tie setDoNotTouch 0
      $iterm disconnect
      $tie setDoNotTouch 1
    }
    $iterm connect [dict get $nets $net_name]
    dict set touched [[dict get $nets $net_name] getName] 1
  }
  if {[llength $positional]} {
    utl::error FLW 976 "$name: [llength $positional] inputs of [[$inst getMaster] getName] left open"
  }
  [output_iterm $inst] connect [dict get $nets [dict get $gate output]]
  dict set touched [[dict get $nets [dict get $gate output]] getName] 1
  $inst setDoNotTouch $spare
}
set moves {}
foreach drive $drives {
  set input [moved_pin $drive]
  set target [dict get $nets [lindex $drive end]]
  lappend moves [list [[$input getInst] getName] [$input getMTerm] [[$input getNet] getName] [$target getName]]
  dict set touched [[$input getNet] getName] 1
  dict set touched [$target getName] 1
  $input disconnect
  $input connect $target
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1

# Mapping and wire lengths
set record [open $::env(RESULTS_DIR)/eco_map.txt w]
puts $record [format "%-22s %-22s %-26s %10s %10s" gate kind instance x_um y_um]
dict for {name gate} $gates {
  set inst [dict get $assigned $name]
  set location [$inst getLocation]
  puts $record [format "%-22s %-22s %-26s %10.3f %10.3f" $name [dict get $gate kind] [$inst getName] \
    [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
}
if {[llength $moves]} {
  puts $record ""
  puts $record [format "%-22s %-6s %-22s %-22s %10s %10s" instance pin from_net to_net x_um y_um]
  foreach move $moves {
    lassign $move instance mterm from_net to_net
    set location [[$block findInst $instance] getLocation]
    puts $record [format "%-22s %-6s %-22s %-22s %10.3f %10.3f" $instance [$mterm getName] $from_net $to_net \
      [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
  }
}
puts $record ""
puts $record [format "%-32s %10s" net wire_um]
set unrouted 0
foreach net_name [lsort [dict keys $touched]] {
  set net [$block findNet $net_name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    # A net left with its driver alone, whose load moved to a new net, has nothing to route
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
    set length 0.0
  } else {
    set length [expr {[$wire getLength] / double($dbu)}]
  }
  puts $record [format "%-32s %10.3f" $net_name $length]
}
puts $record ""
dict for {kind prefix} $spare_kinds {
  set left [expr {[dict exists $free $kind] ? [llength [dict get $free $kind]] : 0}]
  puts $record "unused $kind spares: [dict get $spares_before $kind] before, $left after"
}
puts $record "new cells: [llength $new_insts], in place of $removed_spacers filler and decap cells"
close $record
if {$unrouted} {
  utl::error FLW 977 "$unrouted touched nets have no wires after routing"
}
utl::info FLW 971 "[llength $spare_gates] gates on spares, [llength $new_gates] new cells, [llength $moves] pins moved, [dict size $touched] nets routed again"

orfs_write_db $::env(RESULTS_DIR)/6_1_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_eco.sdc
