source flow/setup.tcl
source flow/scan.tcl
source flow/spares.tcl
load_stage $build/3_pdn.odb

set chip [ord::get_db_block]
set reports $build/reports

# GLOBAL PLACEMENT
# A low target density spreads the cells over the whole free area, so the
# node-step decoders settle beside their banks and the contexts above them.
# Denser targets clumped the logic in the middle and left the bank edges
# empty, with longer wires to the SRAM pins. The target stays a little above
# the cells' share of the free area.
set dbu [$chip getDbUnitsPerMicron]
set core [$chip getCoreArea]
set free_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
foreach inst [$chip getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$inst isFixed] || [$master isBlock]} {
    set free_area [expr {$free_area - $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set density [expr {max(0.40, $cell_area / $free_area + 0.03)}]
global_placement -timing_driven -routability_driven -density $density

# SPARE CELLS
spares_place lpm_slice

# The half-density pin channels have done their work once the cells are
# spread. Legalization and the hold repair after the tree may fill them.
foreach blockage [$chip getBlockages] { odb::dbBlockage_destroy $blockage }

# SCAN CHAINS
# One chain for each scan_in bit, stitched in placement order.
set chain_count 0
foreach bterm [$chip getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} { incr chain_count }
}
set chains [scan_stitch_chains $chain_count 300 scan_in scan_out]
set chain_report [open $reports/scan_chains.txt w]
puts $chain_report "chain clock flops"
foreach chain $chains { puts $chain_report [join $chain " "] }
close $chain_report

# PORT BUFFERS
# Each switching port drives or is driven by a buffer of its own, so the
# top sees one pin load and one driver whatever the logic behind it.
buffer_ports

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area > $reports/place_area.txt
report_worst_slack -max > $reports/place_timing.txt
report_tns >> $reports/place_timing.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $reports/place_timing.txt
report_checks -path_delay min -group_path_count 1 >> $reports/place_timing.txt

save_stage 4_place

# A trial global route judges congestion only. Its wires are not kept.
tee -file $reports/place_global_route.txt {global_route -allow_congestion -verbose}
