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

# Nets named like an instance
# The scan stitching gives its scan_en buffers and their output nets the same names, which a Verilog netlist can't
# hold. Such nets are renamed here, ahead of every netlist that the later stages write.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
utl::info FLW 954 "$renamed nets renamed apart from the instances of the same name"
