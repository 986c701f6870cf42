# deliberate test bug: every SRAM input of the routed design that a hold buffer feeds is moved onto the net in front
# of its buffers, so the SRAM path check must fail on hold

read_db $::env(LAYOUT_RESULTS)/6_final.odb
set block [ord::get_db_block]

proc is_hold {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}

set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_hold [$driver getInst]]} continue

    # Back through the chain of hold buffers to the net that feeds the first one
    while {$driver ne "NULL" && [is_hold [$driver getInst]]} {
      set net [[[$driver getInst] findITerm A] getNet]
      set driver [$net getFirstOutput]
    }
    $iterm disconnect
    $iterm connect $net
    incr moved
  }
}
write_db $::env(LAYOUT_RESULTS)/6_final.odb
puts "$moved SRAM input pins moved in front of their hold buffers"
