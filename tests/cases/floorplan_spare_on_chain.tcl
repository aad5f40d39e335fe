# Slice placement whose spare flop spare_intake_0_dff_0 is a scan flop
# stitched into a chain ahead of a flop of the intake.
read_db build/lpm_slice/4_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir build/checks/bad

# The spares are dont_touch, which the edits must clear first.
set spare [$block findInst spare_intake_0_dff_0]
$spare setDoNotTouch 0
set clock_net [[$spare findITerm CLK] getNet]
set tie_net [[$spare findITerm D] getNet]
$tie_net setDoNotTouch 0
set location [$spare getLocation]
set scan [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] spare_intake_0_dff_0_scan]
odb::dbInst_destroy $spare
$scan rename spare_intake_0_dff_0
[$scan findITerm CLK] connect $clock_net
[$scan findITerm D] connect $tie_net
[$scan findITerm SE] connect [[$block findBTerm scan_en] getNet]
foreach supply {VDD VSS} { [$scan findITerm $supply] connect [$block findNet $supply] }
$scan setLocation {*}$location
$scan setPlacementStatus PLACED

foreach inst [$block getInsts] {
  if {[string match u_intake.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set victim $inst
    break
  }
}
set si [$victim findITerm SI]
set chain_net [$si getNet]
$si disconnect
set new_net [odb::dbNet_create $block spare_on_chain_net]
[$scan findITerm SI] connect $chain_net
[$scan findITerm QN] connect $new_net
$si connect $new_net
puts "spare_intake_0_dff_0 put ahead of [$victim getName]"
write_def build/checks/bad/lpm_slice_spare_on_chain.def
