# Filler cells of every threshold

# The generated fill list holds the first threshold's cells, but the placer fills each gap with cells of the
# threshold around it, so the same cells of the other thresholds are added.
set fill_cells {}
foreach name $::env(FILL_CELLS) {
  foreach vt {L R SL} {
    set twin [regsub {_(L|R|SL)$} $name "_$vt"]
    if {[[ord::get_db] findMaster $twin] ne "NULL"} {
      lappend fill_cells $twin
    }
  }
}
set ::env(FILL_CELLS) [lsort -unique $fill_cells]
