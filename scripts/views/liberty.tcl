# Timing model of the routed block at one corner, written in a session that loads that corner alone

set corner $::env(CORNER)
set process [dict get {slow SS fast FF} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {kind date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SEQ 220123 .lib SIMPLE 211120 .lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_${kind}_${vt}_${process}_nldm_$date$suffix
  }
}
foreach view {fakeram_256x128 fakeregfile_128x64} {
  read_liberty $lib_dir/$view.lib
}
read_db $::env(ROUTED_ODB)
read_spef $::env(SPEF)

# Functional constraints without input drivers, with propagated clocks so that the model holds the clock insertion
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set raw $::env(LIBERTY_OUT).raw
write_timing_model -library_name hosta_gpe_$corner -cell_name hosta_gpe $raw

# First line: the writing script in place of the writer's comment
set source [open $raw]
set text [read $source]
close $source
regsub {^/\*[^\n]*\*/\n} $text {} text
set out [open $::env(LIBERTY_OUT) w]
puts -nonewline $out "/* hosta_gpe timing model at the $corner corner, written by scripts/views/liberty.tcl */\n$text"
close $out
file delete $raw
