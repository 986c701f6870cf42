# Hold buffers of a saved layout stage, and on the routed stage their paths, the scan hops and the clock pins

set stage $::env(STAGE)
set out_dir $::env(OUT_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]

# Libraries of the corner
if {$corner ne ""} {
  set platform $::env(PLATFORM_DIR)
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      # The fast corner has a second, later RVT library of simple cells. The flow reads the first, and so do we.
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  foreach view {fakeram_256x128 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$view.lib
  }
}
read_db $::env(LAYOUT_RESULTS)/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The database escapes brackets in names, the timer does not. Tables take the timer's names.
proc plain {name} {
  string map {\\ ""} $name
}

proc is_hold {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}

proc is_buffer {inst} {
  regexp {^(BUF|INV)} [[$inst getMaster] getName]
}

proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The repair inserts hold buffers in chains. A chain is read back to the first other driver, and on to every pin
# that it feeds.
proc chain_head {inst} {
  set net [[$inst findITerm A] getNet]
  set driver [driver_of $net]
  if {$driver eq ""} {
    set ports [$net getBTerms]
    return [expr {[llength $ports] ? [[lindex $ports 0] getName] : "-"}]
  }
  if {[is_hold [$driver getInst]]} {
    return [chain_head [$driver getInst]]
  }
  return [pin_name $driver]
}

proc chain_ends {inst} {
  set net [[$inst findITerm Y] getNet]
  set ends {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    if {[is_hold [$iterm getInst]]} {
      lappend ends {*}[chain_ends [$iterm getInst]]
    } else {
      lappend ends [pin_name $iterm]
    }
  }
  foreach port [$net getBTerms] {
    lappend ends [$port getName]
  }
  return $ends
}

# Hold buffers
set out [open $out_dir/buffers_$stage.tsv w]
puts $out "buffer\tmaster\tarea_um2\thead\tends"
set end_pins {}
set buffers 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr buffers
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set ends [chain_ends $inst]
  if {![llength $ends]} {
    utl::error CHK 70 "$stage: hold buffer [$inst getName] drives nothing"
  }
  foreach end $ends {
    dict set end_pins $end 1
  }
  puts $out [format "%s\t%s\t%.5f\t%s\t%s" [$inst getName] [$master getName] $area [plain [chain_head $inst]] \
    [plain [join $ends ,]]]
}
close $out
utl::info CHK 71 "$stage: $buffers hold buffers"
if {$corner eq ""} {
  exit
}

# Timing of the routed design
# Parasitics go in before the constraints, which measure the port budgets from the mean clock arrival. scan_en is
# left free, as the flow's hold repair leaves it.
read_spef $::env(SPEF)
set clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
unset_case_analysis [get_ports scan_en]

# Clock source of a net: the nearest clock gate above it, or the clock port
set net_sources {}
proc clock_source {net} {
  set name [$net getName]
  if {[dict exists $::net_sources $name]} {
    return [dict get $::net_sources $name]
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    set ports [$net getBTerms]
    if {![llength $ports]} {
      utl::error CHK 72 "clock net $name has no driver"
    }
    set source port:[[lindex $ports 0] getName]
  } elseif {[is_gate [$driver getInst]]} {
    set source [plain [[$driver getInst] getName]]
  } elseif {[is_buffer [$driver getInst]]} {
    set source [clock_source [[[$driver getInst] findITerm A] getNet]]
  } else {
    utl::error CHK 73 "clock net $name is driven by [[$driver getInst] getName], no buffer or gate"
  }
  dict set ::net_sources $name $source
  return $source
}

# Instances by the timer's names
set insts {}
foreach inst [$block getInsts] {
  dict set insts [plain [$inst getName]] $inst
}

proc clock_root {source} {
  if {[string match port:* $source]} {
    return [string range $source 5 end]
  }
  set gate [dict get $::insts $source]
  return [clock_root [clock_source [[$gate findITerm CLK] getNet]]]
}

# Registers, clock gates and SRAM clock pins
set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [dict get $insts [get_full_name [$pin instance]]]
  if {[[$inst getMaster] isBlock]} continue
  lappend clock_pins register [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
}
foreach inst [$block getInsts] {
  if {[is_gate $inst]} {
    lappend clock_pins gate [$inst findITerm CLK]
  } elseif {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
        lappend clock_pins sram $iterm
      }
    }
  }
}

# Hold paths and scan hops, at the fast corner only
if {$corner eq "FF"} {
  # Worst hold path into each pin at the end of a chain. A pin that ends no path, such as a gate input, is timed
  # through. A path found is freed by the next search, so each is read at once.
  set out [open $out_dir/ends.tsv w]
  puts $out "pin\tendpoint\tstartpoint\tslack_ps"
  foreach end [dict keys $end_pins] {
    set object [expr {[string first / $end] >= 0 ? [get_pins $end] : [get_ports $end]}]
    set path [lindex [find_timing_paths -to $object -path_delay min -sort_by_slack] 0]
    if {$path eq ""} {
      set path [lindex [find_timing_paths -through $object -path_delay min -sort_by_slack] 0]
    }
    if {$path eq ""} {
      puts $out "[plain $end]\t-\t-\t-"
      continue
    }
    puts $out [format "%s\t%s\t%s\t%.2f" [plain $end] [get_full_name [get_property $path endpoint]] \
      [get_full_name [get_property $path startpoint]] [get_property $path slack]]
  }
  close $out

  # Scan hops, each read back from the scan input through every buffer to the flop that launches it
  set out [open $out_dir/hops.tsv w]
  puts $out "capture\tlaunch\thold_buffers\tother_buffers"
  foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SI]
    if {$scan_in eq "NULL"} continue
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      utl::error CHK 74 "scan input of [$inst getName] is not connected"
    }
    set holds 0
    set others 0
    set driver [driver_of $net]
    while {$driver ne "" && [is_buffer [$driver getInst]]} {
      if {[is_hold [$driver getInst]]} {
        incr holds
      } else {
        incr others
      }
      set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    # The first flop of a chain takes a scan input port
    if {$driver eq ""} continue
    puts $out [format "%s\t%s\t%d\t%d" [plain [$inst getName]] [plain [[$driver getInst] getName]] $holds $others]
  }
  close $out
}

# Clock arrivals, late and rising, without derates
unset_timing_derate
set out [open $out_dir/clocks_$corner.tsv w]
puts $out "pin\tkind\tsource\troot\tarrival_ps"
foreach {kind iterm} $clock_pins {
  set name [pin_name $iterm]
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    utl::error CHK 75 "$stage: no clock arrival at $name"
  }
  set source [clock_source [$iterm getNet]]
  puts $out [format "%s\t%s\t%s\t%s\t%.2f" [plain $name] $kind $source [clock_root $source] $arrival]
}
close $out
utl::info CHK 76 "$stage at $corner: [expr {[llength $clock_pins] / 2}] clock pins"
