source flow/setup.tcl
load_stage $build/2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMPS
# Bumps stand on a 50 um pitch centred on the die, VDD and VSS alternating
# in a checkerboard, with VDD at the south-west corner.
set bump_pitch 50.0
set bump_columns [expr {int(round($die_width / $bump_pitch))}]
set bump_rows [expr {int(round($die_height / $bump_pitch))}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2.0}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2.0}]

# CORE GRID
# Followpins on M1 and M2 and straps on M5 and M6 feed the band's cells, as
# in the slice. M7 straps come down on the band's M6 straps and on the
# slices' M6 supply pins. M8 and M9 carry a mesh of strap pairs, one pair
# under each row and each column of bumps, so that every bump pad (16 um)
# covers a VDD and a VSS strap.
set pair_width 1.6
set pair_spacing 4.8
set pair_half [expr {$pair_width + $pair_spacing / 2.0}]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $pair_width -spacing $pair_spacing -pitch $bump_pitch \
  -offset [expr {$bump_y0 - $pair_half - $core_bottom}]
add_pdn_stripe -grid core -layer M9 -width $pair_width -spacing $pair_spacing -pitch $bump_pitch \
  -offset [expr {$bump_x0 - $pair_half - $core_left}]

# Vias from M6 to M7 and from M8 to M9 get a wider cut pitch than the
# generator's default, whose cuts break the kit's via spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICES
# The core's M7 straps cross every slice and land on its M6 supply pins.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells lpm_slice -halo 0.54
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.08

pdngen

# BUMP FEED POINTS
# Sign-off feeds each net at its bumps: one point a bump, on the M9 strap of
# the bump's net that lies under the pad.
set pad_half 8.0
proc m9_straps {net_name} {
  set straps {}
  set net [$::block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} { continue }
      lappend straps [list [expr {double([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
        [expr {double([$box yMin]) / $::dbu}] [expr {double([$box yMax]) / $::dbu}]]
    }
  }
  return $straps
}
set straps(VDD) [m9_straps VDD]
set straps(VSS) [m9_straps VSS]

set feed(VDD) {}
set feed(VSS) {}
for {set column 0} {$column < $bump_columns} {incr column} {
  for {set row 0} {$row < $bump_rows} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {$bump_x0 + $column * $bump_pitch}]
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    set found ""
    foreach strap $straps($net) {
      lassign $strap strap_x low high
      if {abs($strap_x - $x) <= $pad_half && $low <= $y && $y <= $high} { set found $strap_x }
    }
    if {$found eq ""} { error "no $net strap on M9 under the bump at ($x, $y)" }
    lappend feed($net) [format {["M9", %.3f, %.3f]} $found $y]
  }
}

set file [open $build/power_sources.toml w]
puts $file "# Bump feed points of lpm_engine, written by flow/lpm_engine/pdn.tcl"
puts $file "\[power.sources\]"
foreach net {VDD VSS} {
  puts $file "$net = \[\n  [join $feed($net) ",\n  "],\n\]"
}
close $file
puts "Bumps: $bump_columns x $bump_rows at $bump_pitch um, [llength $feed(VDD)] VDD and [llength $feed(VSS)] VSS feed points"

save_stage 3_pdn
