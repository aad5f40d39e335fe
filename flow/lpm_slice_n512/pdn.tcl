source flow/setup.tcl
load_stage $build/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Followpins on M1 and M2, straps on M5 and M6, block pins on the M6 straps,
# which the top joins from M7. At the 5.4 um pitch a strap pair takes 8 of
# 112 M5 tracks and 12 of 84 M6 tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# HOT SPOT STRAPS
# The node banks, their node-step decoders and the clock buffers beside them
# are the drop hot spots. M5 straps come at half the core pitch over each
# node bank column and its pin channel, and M6 straps at half pitch across
# the height of the columns. The middle of the slice keeps the core pitch
# on M5, which leaves the arbiter buses their vertical tracks.
set chip [ord::get_db_block]
set dbu [$chip getDbUnitsPerMicron]
set core [$chip getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set pitch 5.4
set channel 5.4
set m5_offset 0.3
set m6_offset 0.513

set spans {}
set bank_top $core_bottom
foreach inst [$chip getInsts] {
  if {[[$inst getMaster] getName] ne $node_sram} { continue }
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set bank_top [expr {max($bank_top, double([$box yMax]) / $dbu)}]
  if {[$inst getOrient] eq "MY"} {
    lappend spans [list $x0 [expr {$x1 + $channel}]]
  } else {
    lappend spans [list [expr {$x0 - $channel}] $x1]
  }
}

set merged {}
foreach span [lsort -real -index 0 $spans] {
  lassign $span low high
  if {[llength $merged] > 0 && $low <= [lindex $merged end 1]} {
    lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
  } else {
    lappend merged [list $low $high]
  }
}

foreach span $merged {
  lassign $span low high
  set first [expr {int(ceil(($low - $core_left - $m5_offset - $pitch / 2.0) / $pitch))}]
  set last [expr {int(floor(($high - $core_left - $m5_offset - $pitch / 2.0) / $pitch))}]
  set first [expr {max($first, 0)}]
  if {$last < $first} { continue }
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch \
    -offset [expr {$m5_offset + $pitch / 2.0 + $first * $pitch}] -number_of_straps [expr {$last - $first + 1}]
}
set m6_count [expr {int(floor(($bank_top + $channel - $core_bottom - $m6_offset - $pitch / 2.0) / $pitch)) + 1}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch \
  -offset [expr {$m6_offset + $pitch / 2.0}] -number_of_straps $m6_count

# MACRO GRIDS
# The core's M5 straps cross every SRAM and land on its M4 supply pins.
define_pdn_grid -name srams -voltage_domains CORE -macro \
  -cells [list $node_sram fakeram7_256x32 fakeram7_64x28]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 3_pdn
