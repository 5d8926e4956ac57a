source flow/spares.tcl
source flow/scan_stitch.tcl
