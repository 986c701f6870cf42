# Clock gates of the routed design: where each sits against its registers, the tree under it, and insertion delay
# of the gated registers against the ungated ones, at the slow corner with extracted parasitics and no derates

source [file dirname [info script]]/load_stage.tcl
unset_timing_derate

proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  regexp {^(BUF|INV)} [[$inst getMaster] getName]
}

proc center_um {box} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc arrival_ps {pin_name} {
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    utl::error CHK 50 "no clock arrival at $pin_name"
  }
  return $arrival
}

# Registers and macros under a gate, through the buffers of its subtree
proc gate_sinks {gate} {
  set sinks {}
  set buffers 0
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        incr buffers
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[is_gate $inst]} {
        utl::error CHK 51 "[$gate getName] drives another clock gate, [$inst getName]"
      } else {
        lappend sinks $iterm
      }
    }
  }
  list $sinks $buffers
}

set block [ord::get_db_block]
set out [open $::env(GATE_OUT) w]
puts $out "# $stage, $parasitics parasitics, slow corner without derates; positions in um, delays in ps"
puts $out [format "%-44s %7s %7s %5s %4s %6s %6s %6s %6s %6s" gate x y sinks bufs dist_mean dist_max \
  gate_clk ins_min ins_max]

set gated_pins {}
set gate_count 0
set sink_total 0
set buffer_total 0
set distances {}
foreach inst [$block getInsts] {
  if {![is_gate $inst]} continue
  incr gate_count
  lassign [gate_sinks $inst] sinks buffers
  if {![llength $sinks]} {
    utl::error CHK 52 "[$inst getName] clocks no register"
  }
  lassign [center_um [$inst getBBox]] gate_x gate_y
  set arrivals {}
  set distance_sum 0.0
  set distance_max 0.0
  foreach iterm $sinks {
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    dict set gated_pins [get_full_name [get_pins $pin_name]] 1
    lappend arrivals [arrival_ps $pin_name]
    lassign [center_um [[$iterm getInst] getBBox]] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    set distance_sum [expr {$distance_sum + $distance}]
    set distance_max [expr {max($distance_max, $distance)}]
  }
  set distance_mean [expr {$distance_sum / [llength $sinks]}]
  lappend distances $distance_mean
  incr sink_total [llength $sinks]
  incr buffer_total $buffers
  puts $out [format "%-44s %7.2f %7.2f %5d %4d %6.1f %6.1f %6.1f %6.1f %6.1f" [$inst getName] $gate_x $gate_y \
    [llength $sinks] $buffers $distance_mean $distance_max [arrival_ps "[$inst getName]/CLK"] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
if {!$gate_count} {
  utl::error CHK 53 "no clock gate in $stage"
}

# Ungated registers of each clock, for comparison
foreach clock {clk_core clk_disp} {
  set gated {}
  set ungated {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $gated_pins $name]} {
      lappend gated [arrival_ps $name]
    } else {
      lappend ungated [arrival_ps $name]
    }
  }
  foreach {kind list} [list gated $gated ungated $ungated] {
    if {![llength $list]} {
      puts $out [format "# %s %s registers 0" $clock $kind]
      continue
    }
    puts $out [format "# %s %s registers %d insertion_min %.1f insertion_mean %.1f insertion_max %.1f" $clock $kind \
      [llength $list] [tcl::mathfunc::min {*}$list] [expr {[tcl::mathop::+ {*}$list] / [llength $list]}] \
      [tcl::mathfunc::max {*}$list]]
  }
}
puts $out [format "# gates %d sinks %d buffers_under_gates %d gate_to_sink_mean_um %.1f" $gate_count $sink_total \
  $buffer_total [expr {[tcl::mathop::+ {*}$distances] / $gate_count}]]
close $out
puts [exec tail -5 $::env(GATE_OUT)]
