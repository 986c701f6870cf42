# SRAM clock pins off the tree

# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the registers. Their clock
# pins are taken off here and hung on the register tree once it is built (cts.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 950 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock nets"
