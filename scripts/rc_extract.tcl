# OpenRCX extraction of the routed design with the platform's rules, and each signal net's routed length by layer

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach view {fakeram_256x128 fakeregfile_128x64} {
  read_lef $platform/lef/$view.lef
}
read_def $::env(ROUTED_DEF)

# Via resistance
# Neither the extraction rules nor the technology LEF give a via any resistance, and OpenRCX then writes a via as a
# short piece of the lower metal. The cut layers take the platform's via values, as in the sign-off's extraction.
set cuts 0
set rc_file [open $platform/setRC.tcl]
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohm * 1000.0}]
    incr cuts
  }
}
close $rc_file
if {$cuts == 0} {
  error "no via resistance in $platform/setRC.tcl"
}
puts "via resistance set on $cuts cut layers"

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT_DIR)/routed.spef

# Lengths in um between the points of each wire path, and vias by the lower routing layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set out [open $::env(OUT_DIR)/wires.txt w]
foreach net [$block getNets] {
  set kind [string tolower [$net getSigType]]
  if {$kind ni {signal clock}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set lengths {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    set point [$path cget -point]
    set x [$point getX]
    set y [$point getY]
    set layer [[$path cget -layer] getName]
    while {[$paths getNextShape $shape]} {
      set point [$shape cget -point]
      set next_layer [[$shape cget -layer] getName]
      if {[[$shape cget -shape] isVia]} {
        set lower [lindex [lsort -dictionary [list $layer $next_layer]] 0]
        dict incr lengths via_$lower
      } else {
        set length [expr {(abs([$point getX] - $x) + abs([$point getY] - $y)) / double($dbu)}]
        dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0) + $length}]
      }
      set x [$point getX]
      set y [$point getY]
      set layer $next_layer
    }
  }
  puts $out "[$net getName] $kind $lengths"
}
close $out
