# Slice placement without the table port's island: its 14 spares and its
# tie cell are removed.
read_db build/lpm_slice/4_place.odb
set block [ord::get_db_block]
file mkdir build/checks/bad

# The spares are dont_touch, which the edits must clear first.
set tie_net [$block findNet spare_table_port_0_tie_net]
$tie_net setDoNotTouch 0
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_table_port_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
odb::dbNet_destroy $tie_net
puts "$removed cells removed"
write_def build/checks/bad/lpm_slice_spares_short.def
