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
# 50 um pitch centred on the die, VDD and VSS alternating in a
# checkerboard, VDD at the south-west corner.
set bump_pitch 50.0
set bump_columns [expr {int(round($die_width / $bump_pitch))}]
set bump_rows [expr {int(round($die_height / $bump_pitch))}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2.0}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2.0}]

# SLICE COLUMNS
# The slices are found as the placed hard blocks, whatever their master.
set slice_masters {}
set slice_centres {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  lappend slice_masters [[$inst getMaster] getName]
  set box [$inst getBBox]
  lappend slice_centres [expr {double([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set slice_masters [lsort -unique $slice_masters]
if {[llength $slice_masters] != 1} { error "expected one slice master, found: $slice_masters" }
set slice_master [lindex $slice_masters 0]
set slice_centres [lsort -real -unique $slice_centres]
if {[llength $slice_centres] != 4} { error "expected four slice columns, found [llength $slice_centres]" }

# CORE GRID
# Followpins on M1 and M2 and straps on M5 and M6 feed the band's cells.
# M7 pairs come down on the band's M6 straps and on the slices' M6 supply
# pins, nine to a slice column with the middle one on the slice's centre
# line, where sign-off draws the slice's current, and one on the centre
# channel's centre line. Their pitch is a tenth of the centre pitch of the
# two middle columns. M8 and M9 are a mesh of 2 um straps, eight pairs to
# a bump pitch, each bump's centre between a VDD and a VSS strap so that
# every 16 um pad covers two straps of its own net.
set m7_width 0.544
set m7_spacing 0.16
set m7_lead [expr {($m7_width + $m7_spacing) / 2.0}]
set m7_pitch [expr {round(([lindex $slice_centres 2] - [lindex $slice_centres 1]) * 100.0) / 1000.0}]
set m7_pairs {}
foreach centre $slice_centres {
  lappend m7_pairs [list [expr {$centre - 4 * $m7_pitch}] 9]
}
lappend m7_pairs [list [expr {([lindex $slice_centres 1] + [lindex $slice_centres 2]) / 2.0}] 1]

set mesh_width 2.0
set mesh_spacing 1.124
set mesh_pitch [expr {$bump_pitch / 8.0}]
set mesh_lead [expr {($mesh_width + $mesh_spacing) / 2.0}]
set m8_offset [expr {fmod($bump_y0 - $mesh_lead - $core_bottom, $mesh_pitch)}]
set m9_offset [expr {fmod($bump_x0 - $mesh_lead - $core_left, $mesh_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
foreach pairs $m7_pairs {
  lassign $pairs first count
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
    -offset [expr {$first - $m7_lead - $core_left}] -number_of_straps $count
}
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m9_offset

# The generator's default cut pitch breaks the kit's via spacing from M6
# to M7 and from M8 to M9, so those two get a wider one.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICES
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master -halo 0.54
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.08

pdngen

# CENTRE LINE CHECK
# Every slice column's centre line must carry a VDD and VSS pair on M7.
proc m7_straps {} {
  set edges {}
  foreach net_name {VDD VSS} {
    foreach swire [[$::block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} { continue }
        lappend edges [list $net_name [expr {double([$box xMin]) / $::dbu}] [expr {double([$box xMax]) / $::dbu}]]
      }
    }
  }
  return $edges
}
set m7_strap_list [m7_straps]
foreach centre $slice_centres {
  set found {}
  foreach strap $m7_strap_list {
    lassign $strap net_name left right
    set middle [expr {($left + $right) / 2.0}]
    if {abs(abs($middle - $centre) - $m7_lead) < 0.01} { lappend found $net_name }
  }
  if {[lsort -unique $found] ne {VDD VSS}} {
    error "no M7 pair centred on the slice column at x = $centre um (found: $found)"
  }
}
puts [format "M7 pairs at a pitch of %.3f um, centred on slice columns at %s um" $m7_pitch \
  [join [lmap centre $slice_centres { format %.3f $centre }] {, }]]

# BUMP FEED POINTS
# A bump's pad contacts every M9 strap of its net that lies wholly under
# the 16 um pad. Sign-off gets points 2 um apart along each such strap,
# never outside the pad.
set pad_half 8.0
proc m9_straps {net_name} {
  set straps {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} { continue }
      lappend straps [list [expr {double([$box xMin]) / $::dbu}] [expr {double([$box xMax]) / $::dbu}] \
        [expr {double([$box yMin]) / $::dbu}] [expr {double([$box yMax]) / $::dbu}]]
    }
  }
  return $straps
}
set straps(VDD) [m9_straps VDD]
set straps(VSS) [m9_straps VSS]

set feed(VDD) {}
set feed(VSS) {}
set bump_count(VDD) 0
set bump_count(VSS) 0
for {set column 0} {$column < $bump_columns} {incr column} {
  for {set row 0} {$row < $bump_rows} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {$bump_x0 + $column * $bump_pitch}]
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    set covered 0
    foreach strap $straps($net) {
      lassign $strap left right low high
      if {$left < $x - $pad_half || $right > $x + $pad_half} { continue }
      set strap_x [expr {($left + $right) / 2.0}]
      for {set step -3} {$step <= 3} {incr step} {
        set point_y [expr {$y + 2.0 * $step}]
        if {$point_y < $low || $point_y > $high} { error "$net strap at $strap_x ends under the bump at ($x, $y)" }
        lappend feed($net) [format {["M9", %.3f, %.3f]} $strap_x $point_y]
      }
      incr covered
    }
    if {$covered < 2} { error "only $covered $net straps on M9 under the bump at ($x, $y)" }
    incr bump_count($net)
  }
}

set design [$block getName]
set file [open $build/power_sources.toml w]
puts $file "# Bump feed points of $design, written by flow/$design/pdn.tcl"
puts $file "\[power.sources\]"
foreach net {VDD VSS} {
  puts $file "$net = \[\n  [join $feed($net) ",\n  "],\n\]"
}
close $file
puts "Bumps: $bump_columns x $bump_rows at $bump_pitch um, $bump_count(VDD) VDD and $bump_count(VSS) VSS,\
  [llength $feed(VDD)] VDD and [llength $feed(VSS)] VSS feed points"

save_stage 3_pdn
