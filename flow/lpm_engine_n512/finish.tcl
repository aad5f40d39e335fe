source flow/lpm_engine/finish.tcl
