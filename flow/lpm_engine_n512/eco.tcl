source flow/lpm_engine/eco.tcl
