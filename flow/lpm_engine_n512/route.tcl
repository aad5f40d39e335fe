source flow/lpm_engine/route.tcl
