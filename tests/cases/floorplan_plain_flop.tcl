# Slice placement with one plain flop that has no spare prefix and no scan
# twin, clocked by core_clk beside the first intake island.
read_db build/lpm_slice/4_place.odb
set block [ord::get_db_block]
file mkdir build/checks/bad

set spare [$block findInst spare_intake_0_dff_0]
[[$spare findITerm D] getNet] setDoNotTouch 0
set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] u_intake.extra_flop]
[$flop findITerm CLK] connect [[$spare findITerm CLK] getNet]
[$flop findITerm D] connect [[$spare findITerm D] getNet]
foreach supply {VDD VSS} { [$flop findITerm $supply] connect [$block findNet $supply] }
$flop setLocation {*}[$spare getLocation]
$flop setPlacementStatus PLACED
write_def build/checks/bad/lpm_slice_plain_flop.def
