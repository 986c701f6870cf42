# After global placement: scan chains stitched, then every port's buffer checked and kept
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/port_buffers.tcl
