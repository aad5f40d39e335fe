# Final slice database in which one spare NAND2 takes an input from logic,
# one spare inverter drives a net, and one spare XOR2 is gone.
read_db build/lpm_slice/7_finish.odb
set block [ord::get_db_block]
file mkdir build/checks/bad

# The spares are dont_touch, which the edits must clear first.
foreach name {nand2_0 inv_0 buf_0 xor2_0} { [$block findInst spare_bank0_arb_0_$name] setDoNotTouch 0 }
[$block findNet spare_bank0_arb_0_tie_net] setDoNotTouch 0

set nand [$block findInst spare_bank0_arb_0_nand2_0]
set input [$nand findITerm A]
$input disconnect
$input connect [[[$block findInst spare_bank0_arb_0_dff_0] findITerm CLK] getNet]

set inverter [$block findInst spare_bank0_arb_0_inv_0]
set net [odb::dbNet_create $block eco_inverted]
[$inverter findITerm Y] connect $net
[[$block findInst spare_bank0_arb_0_buf_0] findITerm A] disconnect
[[$block findInst spare_bank0_arb_0_buf_0] findITerm A] connect $net

odb::dbInst_destroy [$block findInst spare_bank0_arb_0_xor2_0]
write_db build/checks/bad/lpm_slice_spares.odb
