# Slice placement in a die ten rows taller, with the rows to fill it, so
# that the same cells stand in a larger core.
read_db build/lpm_slice/4_place.odb
set block [ord::get_db_block]
file mkdir build/checks/bad

set dbu [$block getDbUnitsPerMicron]
set extra [expr {int(round(2.7 * $dbu))}]
set row_height [expr {int(round(0.27 * $dbu))}]
set die [$block getDieArea]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $extra}]]

set top_row {}
foreach row [$block getRows] {
  if {$top_row eq "" || [lindex [$row getOrigin] 1] > [lindex [$top_row getOrigin] 1]} { set top_row $row }
}
lassign [$top_row getOrigin] x y
set flipped [expr {[$top_row getOrient] eq "R0" ? "MX" : "R0"}]
for {set index 1} {$index <= 10} {incr index} {
  set orient [expr {$index % 2 ? $flipped : [$top_row getOrient]}]
  odb::dbRow_create $block extra_row_$index [$top_row getSite] $x [expr {$y + $index * $row_height}] $orient \
    HORIZONTAL [$top_row getSiteCount] [$top_row getSpacing]
}
write_def build/checks/bad/lpm_slice_outline_tall.def
