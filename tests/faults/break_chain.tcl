# deliberate test bug: scan chain 3 skips one flop, so the scan shift check must fail

read_db $::env(LAYOUT_RESULTS)/6_final.odb
set block [ord::get_db_block]

# Flops 100 and 101 of chain 3 in the layout's chain list
set chain_file [open $::env(LAYOUT_RESULTS)/scan_chains.txt]
set names {}
foreach line [split [read $chain_file] "\n"] {
  lassign [regexp -inline -all {\S+} $line] chain index name
  if {$chain eq "3" && $index in {100 101}} {
    lappend names $name
  }
}
close $chain_file
lassign $names skipped next
set skipped_inst [$block findInst $skipped]
set next_inst [$block findInst $next]
if {$skipped_inst eq "NULL" || $next_inst eq "NULL"} {
  utl::error CHK 30 "chain 3 flops not found: $names"
}

# The next flop takes the skipped flop's scan input
set source [[$skipped_inst findITerm SI] getNet]
set input [$next_inst findITerm SI]
$input disconnect
$input connect $source
write_db $::env(LAYOUT_RESULTS)/6_final.odb
puts "chain 3: [$next_inst getName] now takes [$source getName]"
