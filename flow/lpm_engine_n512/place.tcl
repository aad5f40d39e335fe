source flow/setup.tcl
source flow/scan.tcl
source flow/spares.tcl
load_stage $build/3_pdn.odb

set reports $build/reports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]

proc dbu {value} { return [expr {int(round($value * $::dbu))}] }

proc cells_matching {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} { lappend found $inst }
  }
  return $found
}

# BAND
# The band is the gap between the two rows of slices, which are the
# placed hard blocks.
set band_bottom 0.0
set band_top [expr {double([$die yMax]) / $dbu}]
set slice_masters {}
set slice_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  dict set slice_masters [[$inst getMaster] getName] [$inst getMaster]
  incr slice_count
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set band_top [expr {min($band_top, double([$box yMin]) / $dbu)}]
  } else {
    set band_bottom [expr {max($band_bottom, double([$box yMax]) / $dbu)}]
  }
}
if {[dict size $slice_masters] != 1 || $slice_count != 8} {
  error "expected 8 slices of one master, found $slice_count of [dict keys $slice_masters]"
}
set slice_master [lindex [dict values $slice_masters] 0]
puts [format "Band: y %.3f to %.3f um, %.3f um" $band_bottom $band_top [expr {$band_top - $band_bottom}]]

# PACKET BUS STAGES
# Stage 1 stands a quarter of the die width from the west edge and stage 2
# at three quarters, so that the three segments of the bus get time in
# proportion to their length. Each stage is held to a strip of the band.
set stage_width 8.0
set stage_margin 1.0
foreach {stage pattern fraction} {1 *pkt_bus*stage1_* 0.25 2 *pkt_bus*stage2_* 0.75} {
  set flops [cells_matching $pattern]
  if {[llength $flops] != 513} {
    error "packet bus stage $stage: [llength $flops] cells match $pattern, 513 flops expected"
  }
  set centre [expr {$die_width * $fraction}]
  set region [odb::dbRegion_create $block packet_stage$stage]
  odb::dbBox_create $region [dbu [expr {$centre - $stage_width / 2.0}]] [dbu [expr {$band_bottom + $stage_margin}]] \
    [dbu [expr {$centre + $stage_width / 2.0}]] [dbu [expr {$band_top - $stage_margin}]]
  set group [odb::dbGroup_create $region packet_stage$stage]
  foreach inst $flops { $group addInst $inst }
  puts "Packet bus stage $stage: [llength $flops] cells at x = [format %.1f $centre] um"
}

# GLOBAL PLACEMENT
# The base's density over the band. A first pass without timing places the
# pins again for the cells' positions, and the timing-driven pass starts
# from there.
set density 0.42

# Trials set PLACE_SEED to see how far a result rests on the draw, and
# the flow never sets it.
set seed 1
if {[info exists ::env(PLACE_SEED)]} { set seed $::env(PLACE_SEED) }
global_placement -skip_io -density $density -random_seed $seed
place_pins -hor_layers {M4 M6} -ver_layers M7
global_placement -timing_driven -density $density -random_seed $seed

# SPARE CELLS
# The top's units are the base's, so the base top's islands apply.
spares_place lpm_engine

# SCAN CHAINS
# The top's own chains take the scan bits above the slices', at most 300
# flops each, and never end on a synchronizer's first stage.
set scan_bits 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} { incr scan_bits }
}
set slice_bits 0
foreach mterm [$slice_master getMTerms] {
  if {[string match {scan_in\[*\]} [$mterm getName]]} { incr slice_bits }
}
set first_chain [expr {$slice_count * $slice_bits}]
set chain_count [expr {$scan_bits - $first_chain}]
set chains [scan_stitch_chains $chain_count 300 scan_in scan_out {*sync.stage1*} $first_chain]
foreach chain $chains {
  puts "Scan chain: $chain"
}

# PORT BUFFERS
buffer_ports

# REPAIR
# scan_en and test_mode are constants under case analysis, and the
# estimates give such nets no wire, so repair would leave them unbuffered
# with a slew near 900 ps at the slices once routed. They are repaired with
# the case analysis lifted, and the constraints are then read again.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
read_sdc $sdc_file
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold.txt
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

save_stage 4_place

# TRIAL ROUTE
# A global route of the placed design, reported and not kept, tells
# whether the band's tracks hold its buses.
global_route -congestion_report_file $reports/place_congestion.rpt -allow_congestion -verbose
