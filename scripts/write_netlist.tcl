source flow/setup.tcl
set stage $::env(STAGE)
read_db $build/$stage.odb

# Taps carry no logic, so the netlist for the equivalence check leaves them out.
write_verilog -remove_cells {TAPCELL*} $build/$stage.v
