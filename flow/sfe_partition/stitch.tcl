source [file join [file dirname [info script]] .. lib scan.tcl]

# four chains, one to each scan port pair, cut from strips of 10 um
scan_stitch_chains 4 {scan_in[%d]} {scan_out[%d]} 10.0
