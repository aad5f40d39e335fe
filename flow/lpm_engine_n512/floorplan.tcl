source flow/setup.tcl
source flow/scan.tcl

# The settings need routing tracks, so they are applied once the floorplan
# has made them.
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] { read_lef $file }
read_verilog $build/1_synth.v
link_design $block

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { return [expr {double($value) / $::dbu}] }

proc snap_down {value step} { return [expr {floor($value / $step + 1e-6) * $step}] }

proc snap_up {value step} { return [expr {ceil($value / $step - 1e-6) * $step}] }

proc ports_of {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend names $name; break }
    }
  }
  return [lsort -dictionary $names]
}

# SLICES
# The slice is the one hard block that the netlist places, and its size
# comes from its abstract. Instances are ordered by the index in their name.
set block_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict lappend block_masters [[$inst getMaster] getName] [$inst getName] }
}
if {[dict size $block_masters] != 1} {
  error "expected one slice master among the hard blocks, found: [dict keys $block_masters]"
}
set slice_master [[ord::get_db] findMaster [lindex [dict keys $block_masters] 0]]
if {[$slice_master getName] ne $slice_block} {
  error "the netlist places [$slice_master getName], the flow expects $slice_block"
}
set slices {}
foreach name [dict get $block_masters [$slice_master getName]] {
  if {![regexp {(\d+)$} $name -> index]} { error "slice instance $name has no index in its name" }
  lappend slices [list $index $name]
}
set slices [lmap item [lsort -integer -index 0 $slices] { lindex $item 1 }]
if {[llength $slices] != 8} { error "expected 8 slice instances, found [llength $slices]" }
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]

# OUTLINE
# Two rows of four slices around the central band, with the base's
# channels and strips, since the same nets run in them. Slice origins
# sit on 0.432 um so that the slices' M5 pins land on the top's M5 tracks.
# The band carries the base's nets on a narrower die. Trial global routes
# of this outline put its busiest column at 67 to 68% of the free M4 and M6
# tracks at the base's height, below the 73.3% that release 1.5 routed, so
# the band keeps the base's 75.06 um, which is also its floor.
set site_width 0.054
set row_height 0.27
set slice_grid 0.432
set margin 1.08
set side_west 4.32
set side_east 4.32
set end 3.24
set band 75.06
set max_channel 12.0
set outer_channel 6.048

set centre_channel [expr {[snap_down [expr {$slice_width + $max_channel}] $slice_grid] - $slice_width}]
set west_x [snap_up [expr {$margin + $side_west}] $slice_grid]
set column_x [list $west_x]
foreach channel [list $outer_channel $centre_channel $outer_channel] {
  lappend column_x [expr {[lindex $column_x end] + $slice_width + $channel}]
}
foreach x $column_x {
  if {abs($x / $slice_grid - round($x / $slice_grid)) > 1e-6} { error "slice column at x = $x um is off the $slice_grid um grid" }
}
set row_west $west_x
set row_east [expr {[lindex $column_x end] + $slice_width}]
set core_width [snap_up [expr {$row_east - $margin + $side_east}] $site_width]
set south_y [expr {$margin + $end}]
set north_y [expr {$south_y + [snap_up [expr {$slice_height + $band}] $row_height]}]
set core_height [snap_up [expr {$north_y + $slice_height + $end - $margin}] $row_height]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set band_bottom [expr {$south_y + $slice_height}]
set band_top $north_y
puts [format "Outline: die %.3f x %.3f um (%.0f um2), slice %.3f x %.3f um, channels %.3f, %.3f and %.3f um, band %.3f um (y %.3f to %.3f)" \
  $die_width $die_height [expr {$die_width * $die_height}] $slice_width $slice_height $outer_channel $centre_channel $outer_channel \
  [expr {$band_top - $band_bottom}] $band_bottom $band_top]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
apply_settings

# The south row stands as drawn with its pins north, and the north row is
# mirrored about the x axis so that its pins face south into the band.
set column 0
foreach name $slices {
  set x [lindex $column_x [expr {$column % 4}]]
  if {$column < 4} {
    place_macro -macro_name $name -location [list $x $north_y] -orientation MX -exact
  } else {
    place_macro -macro_name $name -location [list $x $south_y] -orientation R0 -exact
  }
  [$block findInst $name] setPlacementStatus FIRM
  incr column
}

# KEEP-OUTS AND TAPS
set halo 0.54
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# PINS
# Pins keep the base's edges and regions, each measured from the die's
# centre line. Requests, responses and the core clock enter at the north
# edge centre on M7, the packet bus crosses from the west edge to the east
# edge over the band on M4 and M6, and the register port, TAP, test
# controls and scan ports stand on the south edge on M7.
set middle [expr {$die_width / 2.0}]
set north_span 48.0
set south_span 64.0
set north_pins [ports_of {req* rsp* core_clk core_rst_n}]
set west_pins [ports_of {pkt_in_*}]
set east_pins [ports_of {pkt_out_*}]
set port_pins [ports_of {cfg_* tck tms tdi tdo trst_n scan_en test_mode}]
set band_pins [format "%.3f-%.3f" [expr {$band_bottom + 1.0}] [expr {$band_top - 1.0}]]

# Scan ports that reach a slice spread along the slice row, so that each
# column's ports stand below that column's scan pins and its chains climb
# the channel beside them.
set slice_scan_pins {}
set chain_pins {}
foreach name [ports_of {scan_in* scan_out*}] {
  set net [[$block findBTerm $name] getNet]
  set on_slice 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getMaster] eq $slice_master} { set on_slice 1 }
    }
  }
  if {$on_slice} { lappend slice_scan_pins $name } else { lappend chain_pins $name }
}
set slice_scan_bits 0
foreach mterm [$slice_master getMTerms] {
  if {[string match {scan_in\[*\]} [$mterm getName]]} { incr slice_scan_bits }
}
if {[llength $slice_scan_pins] != 2 * [llength $slices] * $slice_scan_bits} {
  error "[llength $slice_scan_pins] scan ports reach a slice, [expr {2 * [llength $slices] * $slice_scan_bits}] expected"
}

# The top's own chains are stitched after placement, so their ports have
# no load when they are placed. A narrow region keeps them by the centre
# channel, because chain 160 starts at the register port's synchronizer.
set chain_span 24.0
set south_pins [concat $port_pins $chain_pins $slice_scan_pins]

set_io_pin_constraint -pin_names $north_pins \
  -region [format "top:%.3f-%.3f" [expr {$middle - $north_span}] [expr {$middle + $north_span}]]
set_io_pin_constraint -pin_names $port_pins \
  -region [format "bottom:%.3f-%.3f" [expr {$middle - $south_span}] [expr {$middle + $south_span}]]
set_io_pin_constraint -pin_names $chain_pins \
  -region [format "bottom:%.3f-%.3f" [expr {$middle - $chain_span}] [expr {$middle + $chain_span}]]
set_io_pin_constraint -pin_names $slice_scan_pins -region [format "bottom:%.3f-%.3f" $row_west $row_east]
set_io_pin_constraint -pin_names $west_pins -region left:$band_pins
set_io_pin_constraint -pin_names $east_pins -region right:$band_pins

set grouped [expr {[llength $north_pins] + [llength $south_pins] + [llength $west_pins] + [llength $east_pins]}]
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_ports }
}
if {$grouped != $signal_ports} {
  error "$grouped of $signal_ports ports are in a pin group"
}
place_pins -hor_layers {M4 M6} -ver_layers M7

# SCAN FLOPS
# The TAP controller's flops stay unscanned, since it controls the test.
set swapped [scan_swap_flops scan_en {u_tap.*}]
puts "Scan flops swapped: $swapped"

save_stage 2_floorplan
