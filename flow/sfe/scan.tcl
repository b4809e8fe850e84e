source [file join [file dirname [info script]] .. lib top.tcl]

# the TAP runs on tck and stays out of the chains, which shift on clk alone
scan_swap_clock_flops scan_en clk
