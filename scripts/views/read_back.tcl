# Read-back of the hand-off views: the LEF and both timing models must load without a warning, and the models' arcs
# at a few ports are printed beside the routed block's own timing at the same corner

set platform $::env(PLATFORM_DIR)
set corners {slow fast}
set ports {
  s_axis_disp_tdata[0] clk_disp
  s_axis_disp_tvalid   clk_disp
  s_axis_disp_tready   clk_disp
  m_axis_res_tdata[0]  clk_core
  m_axis_res_tvalid    clk_core
  m_axis_res_tready    clk_core
}

# Views
define_corners {*}$corners
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach view {fakeram_256x128 fakeregfile_128x64} {
  read_lef $platform/lef/$view.lef
}
tee -quiet -variable loaded [list read_lef $::env(VIEW_LEF)]
foreach corner $corners {
  tee -quiet -append -variable loaded [list read_liberty -corner $corner $::env(VIEW_LIB_[string toupper $corner])]
}
puts $loaded
set warnings [regexp -all -inline -line {^\[WARNING.*$} $loaded]
if {[llength $warnings]} {
  utl::error VIEW 40 "[llength $warnings] warnings while loading the views"
}

# Arcs of a port at one corner, the worst over the port's endpoints: setup and hold constraints of an input at the
# clock port, or the late and early clock-to-output delay of an output. Clock latency inside the design counts,
# clock uncertainty and reconvergence pessimism do not.
proc port_arcs {port corner} {
  set input [expr {[get_property [get_ports $port] direction] eq "input"}]
  set arcs {}
  foreach side {max min} {
    set paths [find_timing_paths -corner $corner -path_delay $side [expr {$input ? "-from" : "-to"}] [get_ports $port] \
      -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $paths]} {
      utl::error VIEW 41 "No $side path through $port at the $corner corner"
    }
    set worst {}
    foreach path $paths {
      set arrival [sta::time_sta_ui [$path data_arrival_time]]
      if {$input} {
        set data [expr {$arrival - [get_property [lindex [get_property $path points] 0] arrival]}]
        set latency [sta::time_sta_ui [$path target_clk_delay]]
        set margin [sta::time_sta_ui [$path margin]]
        set arc [expr {$side eq "max" ? $data - $latency + $margin : $latency + $margin - $data}]
      } else {
        set arc $arrival
      }
      if {$worst eq "" || ($side eq "max" || $input ? $arc > $worst : $arc < $worst)} {
        set worst $arc
      }
    }
    lappend arcs $worst
  }
  return $arcs
}

# Clock tree path of a model at zero clock slew, the first entry of its table. No timing path takes it while the
# clock is propagated, so it is read from the file.
proc clock_tree_path {file clock kind} {
  set source [open $file]
  set text [read $source]
  close $source
  set start [string first "pin(\"$clock\")" $text]
  set end [string first "pin(" $text [expr {$start + 1}]]
  set at [string first "timing_type : ${kind}_clock_tree_path;" $text $start]
  if {$start < 0 || $at < 0 || ($end >= 0 && $at > $end) || ![regexp -start $at {values\("([-\d.]+)} $text -> value]} {
    utl::error VIEW 42 "No $kind clock tree path of $clock in $file"
  }
  return $value
}

# Models
# A wrapper instantiates the model with every port brought out. Its clocks must be propagated: with ideal clocks the
# timer takes the model's clock tree path off the arcs, and with two corners loaded it took the slow model's value at
# the fast corner as well.
set master [[ord::get_db] findMaster hosta_gpe]
set widths {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set width 0
  if {[regexp {^(.*)\[(\d+)\]$} $name -> name bit]} {
    set width [expr {$bit + 1}]
  }
  if {![dict exists $widths $name] || [dict get $widths $name] < $width} {
    dict set widths $name $width
  }
  dict set directions $name [string tolower [$mterm getIoType]]
}
set wrapper $::env(OUT_DIR)/read_back_wrapper.v
set out [open $wrapper w]
puts $out "module views_top ([join [dict keys $widths] {, }]);"
dict for {name width} $widths {
  puts $out "  [dict get $directions $name] [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
}
puts $out "  hosta_gpe u_block ([join [lmap name [dict keys $widths] {string cat . $name ( $name )}] {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design views_top

# Clocks of a long period, so that each arc fits in one cycle
foreach clock [lsort -unique [dict values $ports]] {
  create_clock -name $clock -period 10000 [get_ports $clock]
}
set_propagated_clock [all_clocks]
dict for {port clock} $ports {
  if {[get_property [get_ports $port] direction] eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
}

# Output loads and global cell derates of the mode's SDC, which a top applies to the models' clock-to-output arcs too
set source [open $::env(SDC)]
foreach line [split [read $source] \n] {
  if {[regexp {^\s*set_load\s} $line] || [regexp {^\s*set_timing_derate\s+-(early|late)\s+\S+\s+-cell_delay\s*$} $line]} {
    eval $line
  }
}
close $source

foreach corner $corners {
  dict for {port clock} $ports {
    dict set model $corner $port [port_arcs $port $corner]
  }
  foreach clock [lsort -unique [dict values $ports]] {
    dict set model $corner $clock [lmap kind {max min} {
      clock_tree_path $::env(VIEW_LIB_[string toupper $corner]) $clock $kind
    }]
  }
}

# Routed block
# The wrapper and its constraints are cleared, and the block is timed as the models were written: extracted
# parasitics and the mode's SDC without input drivers.
sta::clear_sta
odb::dbChip_destroy [[ord::get_db] getChip]
set lib_dir $platform/lib/NLDM
foreach {corner process} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach {kind date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SEQ 220123 .lib SIMPLE 211120 .lib.gz} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${kind}_${vt}_${process}_nldm_$date$suffix
    }
  }
  foreach view {fakeram_256x128 fakeregfile_128x64} {
    read_liberty -corner $corner $lib_dir/$view.lib
  }
}
read_def $::env(ROUTED_DEF)
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_[string toupper $corner])
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

foreach corner $corners {
  dict for {port clock} $ports {
    dict set block $corner $port [port_arcs $port $corner]
  }
}

# Insertion delay at the register and macro clock pins, without derates like the models' clock tree paths
unset_timing_derate
foreach corner $corners {
  foreach clock [lsort -unique [dict values $ports]] {
    with_output_to_variable report [list report_clock_latency -scenes $corner -clocks [get_clocks $clock] -digits 3]
    if {![regexp -line {^\s*(\S+)\s+(\S+)\s+latency$} $report -> earliest latest]} {
      utl::error VIEW 43 "No latency of $clock at the $corner corner"
    }
    dict set block $corner $clock [list $latest $earliest]
  }
}

# Table
set table [open $::env(OUT_DIR)/read_back.txt w]
set header [format "%-7s %-22s %-26s %9s %9s %7s" corner port arc "model ps" "block ps" diff]
puts $table $header
foreach corner $corners {
  dict for {name figures} [dict get $model $corner] {
    if {[dict exists $ports $name]} {
      set clock [dict get $ports $name]
      set kinds [expr {[get_property [get_ports $name] direction] eq "input" ?
        [list "setup to $clock" "hold to $clock"] : [list "late from $clock" "early from $clock"]}]
    } else {
      set kinds {"latest clock tree path" "earliest clock tree path"}
    }
    foreach kind $kinds value $figures own [dict get $block $corner $name] {
      set difference [expr {round(($value - $own) * 100) / 100.0}]
      puts $table [format "%-7s %-22s %-26s %9.2f %9.2f %7.2f" $corner $name $kind $value $own $difference]
    }
  }
}
close $table
puts [exec cat $::env(OUT_DIR)/read_back.txt]
