source flow/lpm_slice/finish.tcl
