# Synthesis of hosta_gpe with gatesyn, at the slow corner
# Inputs come from the environment that tools/flow.mk sets.

set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# Libraries
# Standard cells first, since the first file gives the time unit (ps); the SRAM views are in ns.
set dont_use_file [open $::env(SYNTH_DONT_USE)]
set dont_use [lsearch -all -inline -not -glob [split [string trim [read $dont_use_file]] "\n"] "#*"]
close $dont_use_file
read_liberty -dont_use $dont_use {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

# Registers as written
# Sign-off compares registers by name with the RTL, and the scan swap needs each flop to hold the true value.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# Design
set parameters {}
foreach parameter $::env(SYNTH_PARAMS) {
  lappend parameters -G $parameter
}
read_slang -top $::env(SYNTH_TOP) {*}$parameters {*}$::env(SYNTH_FILES)
link_design $::env(SYNTH_TOP)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock crossings
# The SDC finds the crossing registers by fanout, which gatesyn does not trace through array reads such as the FIFO
# storage. Here every path between the two clocks gets the crossing bound instead, so that none is timed as synchronous.
foreach {launch capture} {clk_disp clk_core clk_core clk_disp} {
  set_max_delay 800 -ignore_clock_latency -from [all_registers -clock $launch -cells] -to [all_registers -clock $capture -data_pins]
}

# Clock gates are instantiated in the RTL and stay even where always enabled
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -effort high -stages $out/stages
write_netlist $out/hosta_gpe.v

# Reports
report_results
report_cell_usage -flat
report_checks -path_count 5
