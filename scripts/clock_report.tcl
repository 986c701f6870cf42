# Insertion delay and skew of each clock at its register and macro clock pins, without derates

source [file dirname [info script]]/load_stage.tcl
unset_timing_derate

set out [open $::env(CLOCK_OUT) w]
puts $out "# $stage, $parasitics parasitics, rising edge, in ps"
foreach clock {clk_core clk_disp} {
  set latencies {}
  set port_net [get_full_name [get_nets -of_objects [get_ports $clock]]]
  set unbuffered 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_full_name [get_nets -of_objects $pin]] eq $port_net} {
      incr unbuffered
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      utl::error CHK 30 "$stage: no clock arrival at [get_full_name $pin]"
    }
    lappend latencies $arrival
  }
  if {![llength $latencies]} {
    utl::error CHK 31 "$stage: $clock reaches no register"
  }
  if {$unbuffered} {
    utl::error CHK 32 "$stage: $unbuffered clock pins of $clock hang on the clock port's net, with no tree"
  }
  set earliest [tcl::mathfunc::min {*}$latencies]
  set latest [tcl::mathfunc::max {*}$latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  puts $out [format "%s %s sinks %d insertion_min %.1f insertion_mean %.1f insertion_max %.1f skew %.1f" \
    $stage $clock [llength $latencies] $earliest $mean $latest [expr {$latest - $earliest}]]
}
close $out
puts [exec cat $::env(CLOCK_OUT)]
