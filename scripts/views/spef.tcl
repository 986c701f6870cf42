# Parasitics of the routed design at one corner, extracted from the final DEF with the platform's rules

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
# The extraction rules hold none, and neither does the technology LEF. Each cut layer takes the platform's resistance
# per via from its estimates (given there in kilohms), the values that sign-off extracts with.
set tech [ord::get_db_tech]
set estimates [open $platform/setRC.tcl]
set vias 0
foreach line [split [read $estimates] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr vias
  }
}
close $estimates
if {$vias == 0} {
  utl::error VIEW 1 "No via resistance in $platform/setRC.tcl"
}

# Corner model
# The rules file holds a single model, so maximum RC (slow corner) and minimum RC (fast corner) both take it, as they
# do in sign-off.
set rules $platform/rcx_patterns.rules
set source [open $rules]
set models [regexp -all -line {^DensityModel\s+\d+} [read $source]]
close $source
if {$models != 1} {
  utl::error VIEW 2 "$rules holds $models models; choose the one for each corner"
}
define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $rules
write_spef $::env(SPEF_OUT)
