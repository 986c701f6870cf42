# SLVT share of the standard-cell instances of a saved layout stage, at most 28%

set limit_pct 28.0
set stage $::env(STAGE)
read_db $::env(LAYOUT_RESULTS)/$stage.odb

# Macros and physical-only cells (taps, fill, decaps) are not counted
set counts {L 0 R 0 SL 0}
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    dict incr counts $vt
  } else {
    lappend unknown $name
  }
}
if {[llength $unknown]} {
  utl::error CHK 10 "$stage: [llength $unknown] instances of unknown threshold, such as [lindex $unknown 0]"
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
  utl::error CHK 11 "$stage: no standard cells"
}

set share [expr {100.0 * [dict get $counts SL] / $cells}]
set line [format "%s cells %d lvt %d rvt %d slvt %d slvt_pct %.1f" $stage $cells \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share]
if {$share > $limit_pct} {
  puts "FAIL: $line, over $limit_pct"
  exit 1
}
puts "ok: $line"
