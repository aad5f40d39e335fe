source flow/lpm_slice/eco.tcl
