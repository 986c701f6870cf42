# SRAM clock buffers ahead of the tree

# Each SRAM's clock pins get a buffer of their own at the macro before the tree is built, so that the tree builder
# balances the buffer's input as a sink and counts the time behind it, and the macro pins land with the registers.
# Hung on the built tree instead, the buffers loaded its upper nets and spread the registers by 27 to 30 ps at
# sign-off (runs R27 to R30).
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  if {![llength $pins]} continue
  set clock_net [[lindex $pins 0] getNet]
  set box [[lindex $pins 0] getBBox]
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $clock_net
  set sram_net [odb::dbNet_create $block sram_clock_$index]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  foreach iterm $pins {
    $iterm connect $sram_net
  }
  incr index
}
detailed_placement
utl::info FLW 950 "$index SRAM clock buffers ($::env(SRAM_CLOCK_BUFFER)) put ahead of the tree"
