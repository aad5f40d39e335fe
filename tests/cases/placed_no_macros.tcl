# Half-depth slice placement with every SRAM taken out, as a flow that lost
# its macros would leave it.
read_db build/lpm_slice_n512/4_place.odb
set block [ord::get_db_block]
file mkdir build/checks/bad/lpm_slice_n512/logs

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { odb::dbInst_destroy $inst }
}
write_db build/checks/bad/lpm_slice_n512/4_place.odb
