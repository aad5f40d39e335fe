source flow/lpm_slice/cts.tcl
