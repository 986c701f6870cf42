# Block pins in the order of the pin list

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Pin list, with bus ranges expanded
set edges {south {} west {}}
set list_file [open $::env(PIN_ORDER)]
foreach line [split [read $list_file] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} continue
  lassign $line edge port
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> bus first last]} {
    for {set bit $first} {$bit <= $last} {incr bit} {
      dict lappend edges $edge "$bus\[$bit\]"
    }
  } else {
    dict lappend edges $edge $port
  }
}
close $list_file

# Each port exactly once
set listed [concat {*}[dict values $edges]]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $listed $name] < 0} {
    utl::error FLW 901 "Port $name is missing from $::env(PIN_ORDER)"
  }
}
if {[llength $listed] != [llength [lsort -unique $listed]]} {
  utl::error FLW 902 "A port is listed twice in $::env(PIN_ORDER)"
}

# Spread pins evenly over a span, on the layer's tracks
proc place_row {ports layer axis start end} {
  set pitch 0.048
  set step [expr {($end - $start) / max(1, [llength $ports] - 1)}]
  set position $start
  foreach port $ports {
    set on_track [expr {0.012 + round(($position - 0.012) / $pitch) * $pitch}]
    if {$axis eq "x"} {
      place_pin -pin_name $port -layer $layer -location [list $on_track 0] -pin_size {0.024 0.192} -force_to_die_boundary
    } else {
      place_pin -pin_name $port -layer $layer -location [list 0 $on_track] -pin_size {0.192 0.024} -force_to_die_boundary
    }
    set position [expr {$position + $step}]
  }
}

# Disparity stream under the west half, result stream in the south-east, both on M5
set south [dict get $edges south]
set disparity [lsearch -all -inline -glob $south s_axis_disp_*]
set result [lsearch -all -inline -glob $south m_axis_res_*]
place_row $disparity M5 x [expr {0.03 * $die_width}] [expr {0.47 * $die_width}]
place_row $result M5 x [expr {0.70 * $die_width}] [expr {0.97 * $die_width}]

# Clock, reset and scan pins on the west edge on M4, the clk_disp group at the south end
place_row [dict get $edges west] M4 y [expr {0.10 * $die_height}] [expr {0.60 * $die_height}]
