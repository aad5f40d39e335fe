source flow/lpm_slice/place.tcl
