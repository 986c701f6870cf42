# Slack into and out of the SRAMs at one corner by macro and pin class, and the routed wire of the scan inputs

# Libraries of the corner
# SS gives the setup and hold slack and FF the hold slack, each corner in a session of its own, so that the port
# budgets take that corner's mean clock arrival.
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set checks [dict get {SS {setup max hold min} FF {hold min}} $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    # The FF corner has two names for one RVT library file: read it once.
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach view {fakeram_256x128 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$view.lib
}

# Routed layout, as DEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach view {fakeram_256x128 fakeregfile_128x64} {
  read_lef $platform/lef/$view.lef
}
read_def $::env(ROUTED_DEF)
set block [ord::get_db_block]

# Parasitics before the constraints, since the SDC measures the port budgets from the mean clock arrival
read_spef $::env(SPEF)
set clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
set_operating_conditions -analysis_type on_chip_variation

# Pins of each macro by class: the bus or pin name without its bit
# An input driven by a tie cell (a cell without inputs), such as the grid banks' write mask, and an output that
# drives nothing, such as the point store's unused read bits, have no path and are counted apart.
proc unloaded {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      return 0
    }
  }
  expr {[llength [$net getBTerms]] == 0}
}

proc tied {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
      return 0
    }
  }
  return 1
}

set classes {}
set idle_pins {}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet "$name/[[$iterm getMTerm] getName]"]
    if {![llength $pin]} {
      utl::error CHK 80 "the timer has no pin $name/[[$iterm getMTerm] getName]"
    }
    set class [regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] ""]
    set direction [dict get {INPUT into OUTPUT out} [$iterm getIoType]]
    set net [$iterm getNet]
    if {$direction eq "into" ? [tied $net] : [unloaded $net]} {
      dict incr idle_pins [list $name $direction $class]
      continue
    }
    dict lappend classes [list $name $direction $class] {*}$pin
  }
}
if {!$macros} {
  utl::error CHK 81 "no SRAM macro in $::env(ROUTED_DEF)"
}

# Worst path of each class: into an input pin, or from an output pin through to the register that it feeds. Every
# pin of a class must end or start a timed path, or the class fails as untimed.
set out [open $::env(OUT_DIR)/$corner.tsv w]
puts $out "macro\tdirection\tclass\ttimed_pins\tidle_pins\tcheck\tslack_ps\tstartpoint\tendpoint"
foreach key [lsort [dict keys $classes]] {
  lassign $key name direction class
  set pins [dict get $classes $key]
  set idle [expr {[dict exists $idle_pins $key] ? [dict get $idle_pins $key] : 0}]
  set option [expr {$direction eq "into" ? "-to" : "-through"}]
  foreach {check delay} $checks {
    set paths [find_timing_paths $option $pins -path_delay $delay -group_path_count [llength $pins] \
      -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] < [llength $pins]} {
      utl::error CHK 82 "$name $class: [llength $pins] pins, [llength $paths] timed $check paths $direction the macro"
    }
    set path [lindex $paths 0]
    puts $out [format "%s\t%s\t%s\t%d\t%d\t%s\t%.2f\t%s\t%s" $name $direction $class [llength $pins] $idle $check \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
dict for {key count} $idle_pins {
  if {![dict exists $classes $key]} {
    foreach {check delay} $checks {
      puts $out [format "%s\t%s\t%s\t0\t%d\t%s\t-\t-\t-" {*}$key $count $check]
    }
  }
}
close $out
utl::info CHK 83 "$corner: $macros macros, [dict size $classes] pin classes"
if {$corner ne "SS"} {
  exit
}

# Scan wire
# Each chain's SI nets, from the chain list and the routed length that the extraction step wrote for every net. The
# distance between the centres of neighbours in a chain is the measure that the chain order was judged by at
# placement, so it is given beside the routed wire.
set lengths {}
set source [open $::env(WIRES)]
foreach line [split [read $source] "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  if {![llength $fields]} continue
  set length 0.0
  foreach {layer value} [lrange $fields 2 end] {
    if {![string match via_* $layer]} {
      set length [expr {$length + $value}]
    }
  }
  dict set lengths [lindex $fields 0] $length
}
close $source

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set dbu [$block getDbUnitsPerMicron]
set chains {}
set source [open $::env(CHAINS)]
foreach line [split [read $source] "\n"] {
  # Names keep the database's escapes, so the line is split on spaces rather than read as a Tcl list
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 3} continue
  lassign $fields chain index flop
  set inst [$block findInst $flop]
  if {$inst eq "NULL"} {
    utl::error CHK 84 "chain $chain: no flop $flop"
  }
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    utl::error CHK 85 "chain $chain: $flop has no scan input net"
  }
  set net [[$scan_in getNet] getName]
  if {![dict exists $lengths $net] || [[$scan_in getNet] getWire] eq "NULL"} {
    utl::error CHK 86 "chain $chain: scan input net $net of $flop is not routed"
  }
  dict lappend chains $chain [list $inst $net]
}
close $source

# The chain list must hold every scan flop of the layout
set listed 0
dict for {chain flops} $chains {
  incr listed [llength $flops]
}
set scan_inputs 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_inputs
  }
}
if {$scan_inputs != $listed} {
  utl::error CHK 87 "$scan_inputs scan flops in the layout, $listed in $::env(CHAINS)"
}

set out [open $::env(OUT_DIR)/scan_wire.tsv w]
puts $out "chain\tflops\tscan_input_wire_um\thop_distance_um"
foreach chain [lsort -integer [dict keys $chains]] {
  set wire 0.0
  set distance 0
  set previous ""
  foreach item [dict get $chains $chain] {
    lassign $item inst net
    set wire [expr {$wire + [dict get $lengths $net]}]
    if {$previous ne ""} {
      lassign [center $previous] x0 y0
      lassign [center $inst] x1 y1
      incr distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set previous $inst
  }
  puts $out [format "%d\t%d\t%.1f\t%.1f" $chain [llength [dict get $chains $chain]] $wire \
    [expr {double($distance) / $dbu}]]
}
close $out
