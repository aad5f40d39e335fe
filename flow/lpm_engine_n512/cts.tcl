source flow/lpm_engine/cts.tcl
