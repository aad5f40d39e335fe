# Half-depth slice placement without node bank 3, so that three SRAMs with
# 64-bit words stand in the columns.
read_db build/lpm_slice_n512/4_place.odb
set block [ord::get_db_block]
file mkdir build/checks/bad

odb::dbInst_destroy [$block findInst {g_bank\[3\].u_sram.u_sram}]
write_def build/checks/bad/lpm_slice_n512_bank_missing.def
