# Wire parasitics for estimates before extraction

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets route on M4 to M7 and are estimated at M5's values, under half of the platform's clock resistance
set_wire_rc -clock -layer M5

# The platform leaves M8 and M9 without resistance, which stops the drop analysis. Values from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
