source flow/lpm_slice/route.tcl
