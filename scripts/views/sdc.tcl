# Stand-alone constraints of one mode, written from the routed design with both corners loaded

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach view {fakeram_256x128 fakeregfile_128x64} {
  read_lef $platform/lef/$view.lef
}

define_corners slow fast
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
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_[string toupper $corner])
}

# Constraints
# The mode's SDC finds the mean clock arrival at the port registers with the sign-off command's helper. With both
# corners loaded, the helper takes the register nearest that mean at both, which write_sdc names as -reference_pin,
# so the written file sources nothing.
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp $::env(SDC_OUT)

