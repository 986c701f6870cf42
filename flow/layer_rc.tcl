# Wire parasitics for estimates before extraction

# Per-layer values fitted to the extraction of this block (generated, see its first lines)
source [file join [file dirname [info script]] rc_table.tcl]

# The platform leaves M8 and M9 without resistance, which stops the drop analysis. Values from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
