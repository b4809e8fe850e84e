source [file join [file dirname [info script]] .. lib scan.tcl]

# four chains along the spine, cut from strips of 10 um
scan_stitch_chains 4 {scan_in[%d]} {scan_out[%d]} 10.0
