source flow/setup.tcl
source flow/scan.tcl

# The settings need routing tracks, so they are applied once the floorplan
# has made them.
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] { read_lef $file }
read_verilog $build/1_synth.v
link_design $block

set chip [ord::get_db_block]
set dbu [$chip getDbUnitsPerMicron]

proc um {value} { return [expr {double($value) / $::dbu}] }

proc snap_down {value step} { return [expr {floor($value / $step + 1e-6) * $step}] }

proc snap_up {value step} { return [expr {ceil($value / $step - 1e-6) * $step}] }

proc macros_of {master_name} {
  set found {}
  foreach inst [$::chip getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
  }
  return [lsort -dictionary $found]
}

# MEASURED AREA
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [$chip getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  foreach {pattern replacement} $scan_flop_map {
    if {[regsub $pattern [$master getName] $replacement scan_name]} {
      set scan_master [[ord::get_db] findMaster $scan_name]
      set scan_area [expr {$scan_area + [um [$scan_master getWidth]] * [um [$scan_master getHeight]] - $area}]
    }
  }
}

# OUTLINE
# The core width holds the two node bank columns, the result and descriptor
# pair and four pin channels, on the 0.432 um grid. The height is sized from
# the placed area without spares at 53% utilization, near aspect 1.6.
set margin 1.08
set core_width 76.896
set core_height 123.39
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]
set utilization [expr {($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Outline: cells %.1f um2, scan %.1f um2, macros %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $scan_area $macro_area $die_width $die_height $core_width $core_height [expr {100.0 * $utilization}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
apply_settings

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

# MACROS
# Node banks stand in two columns flush with the west and east edges, pins
# facing in. The macros' bottom edges sit on the 0.048 um M4 track pitch,
# and so does every macro pin.
set track 0.048
set site_width 0.054
set node_banks [macros_of $node_sram]
set result_banks [macros_of fakeram7_256x32]
set descriptor_banks [macros_of fakeram7_64x28]
if {[llength $node_banks] != 4 || [llength $result_banks] != 1 || [llength $descriptor_banks] != 1} {
  error "expected 4 node banks, 1 result bank and 1 descriptor bank, found\
    [llength $node_banks], [llength $result_banks] and [llength $descriptor_banks]"
}
set node_master [[$chip findInst [lindex $node_banks 0]] getMaster]
set node_width [um [$node_master getWidth]]
set node_height [um [$node_master getHeight]]
set result_width [um [[[$chip findInst [lindex $result_banks 0]] getMaster] getWidth]]
set descriptor_width [um [[[$chip findInst [lindex $descriptor_banks 0]] getMaster] getWidth]]
set bottom [snap_up $core_bottom $track]
set west_x $core_left
set east_x [snap_down [expr {$core_right - $node_width}] $site_width]

# The upper bank of a column stands five tracks above the lower one. Abutted,
# the M4 stub into the upper bank's lowest pin came 0.048 um from the lower
# bank's obstruction, which the router could not clear.
set stack_gap [expr {5 * $track}]
set upper [expr {$bottom + $node_height + $stack_gap}]
lassign $node_banks bank0 bank1 bank2 bank3
place_macro -macro_name $bank0 -location [list $west_x $bottom] -orientation MY -exact
place_macro -macro_name $bank1 -location [list $west_x $upper] -orientation MY -exact
place_macro -macro_name $bank2 -location [list $east_x $bottom] -orientation R0 -exact
place_macro -macro_name $bank3 -location [list $east_x $upper] -orientation R0 -exact

# Result and descriptor banks stand back to back in the middle of the south
# edge, the result bank's pins facing west and the descriptor bank's east.
# They keep a gap of a few tracks, since snapping both to the site grid left
# their obstructions 0.01 um apart, a spacing fault on M1 to M4.
set pair_gap 0.2
set gap_left [expr {$west_x + $node_width}]
set pair_width [expr {$result_width + $pair_gap + $descriptor_width}]
set pair_x [snap_down [expr {($gap_left + $east_x - $pair_width) / 2.0}] $site_width]
set descriptor_x [snap_up [expr {$pair_x + $result_width + $pair_gap}] $site_width]
place_macro -macro_name [lindex $result_banks 0] -location [list $pair_x $bottom] -orientation R0 -exact
place_macro -macro_name [lindex $descriptor_banks 0] -location [list $descriptor_x $bottom] -orientation MY -exact

foreach inst [$chip getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# KEEP-OUTS AND TAPS
# Rows within the halo are cut, which keeps cells off the macro edges. Taps
# go every 25 um in staggered rows, so no cell is more than 30 um from one.
set halo 0.54
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Each pin edge gets a channel held at half density during global placement,
# which leaves room for the hold buffers that every SRAM input needs.
set channel 4.32
foreach inst [$chip getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { continue }
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  if {[$inst getOrient] eq "MY"} {
    set region [list [expr {$x1 + $halo}] $y0 [expr {$x1 + $halo + $channel}] $y1]
  } else {
    set region [list [expr {$x0 - $halo - $channel}] $y0 [expr {$x0 - $halo}] $y1]
  }
  create_blockage -region $region -max_density 50
}

# PINS
# Every signal pin is on the north edge on M5, grouped by interface, with
# the clock and reset in the middle. Each side's groups spread evenly.
set pin_layer M5
set pin_pitch 0.048
set pin_offset 0.012
set pin_depth 0.384
set west_groups {req_* rdi_* rdo_*}
set centre_pins {core_rst_n core_clk}
set east_groups {rsp0_* rsp1_* tbl_* bist_* {scan_* test_mode}}

proc ports_of {patterns} {
  set names {}
  foreach bterm [$::chip getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend names $name; break }
    }
  }
  return [lsort -dictionary $names]
}

proc place_north {names x_start x_end} {
  set count [llength $names]
  if {$count == 0} { return }
  set step [expr {($x_end - $x_start) / max($count - 1, 1)}]
  set index 0
  foreach name $names {
    set x [expr {$x_start + $index * $step}]
    set x [expr {$::pin_offset + round(($x - $::pin_offset) / $::pin_pitch) * $::pin_pitch}]
    place_pin -pin_name $name -layer $::pin_layer -location [list $x [expr {$::die_height - $::pin_depth / 2.0}]] \
      -pin_size [list 0.024 $::pin_depth] -placed_status
    incr index
  }
}

set west_pins {}
foreach group $west_groups { lappend west_pins {*}[ports_of $group] }
set east_pins {}
foreach group $east_groups { lappend east_pins {*}[ports_of $group] }
set middle [expr {$die_width / 2.0}]
set pin_edge 2.0
set centre_room 1.0
place_north $west_pins $pin_edge [expr {$middle - $centre_room}]
place_north $centre_pins [expr {$middle - 0.25}] [expr {$middle + 0.25}]
place_north $east_pins [expr {$middle + $centre_room}] [expr {$die_width - $pin_edge}]

set placed [expr {[llength $west_pins] + [llength $east_pins] + [llength $centre_pins]}]
set signal_ports 0
foreach bterm [$chip getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_ports }
}
if {$placed != $signal_ports} {
  error "$placed of $signal_ports ports are in a pin group"
}

# SCAN FLOPS
set swapped [scan_swap_flops scan_en]
puts "Scan flops swapped: $swapped"

save_stage 2_floorplan
