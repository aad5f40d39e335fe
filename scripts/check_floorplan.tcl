source flow/setup.tcl
source flow/scan.tcl
source flow/spares.tcl
source scripts/spares_audit.tcl

set def_file $build/4_place.def
if {[info exists ::env(CHECK_DEF)]} {
  set def_file $::env(CHECK_DEF)
}
if {![file exists $def_file]} {
  puts "FLOORPLAN CHECK FAIL: no placed design at $def_file"
  exit 1
}

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] { read_lef $file }
read_def $def_file

set db [ord::get_db]
set chip_block [ord::get_db_block]
set tech [$db getTech]
set dbu [$chip_block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# TARGETS
set utilization_target 53.0
set utilization_window 0.5
set aspect_target 1.6
set aspect_window 0.02
set halo 0.54
set top_layer M6
set supply_pin_layer M6
set max_chain_length 300
set edge_tolerance 0.06

set failures 0
set checks 0
proc verdict {name ok detail} {
  incr ::checks
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    incr ::failures
    puts [format "FAIL  %-22s %s" $name $detail]
  }
}

# A check that raises an error counts as failed.
proc run_check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    verdict $name 0 "could not run: $message"
  }
}

set die [$chip_block getDieArea]
set core [$chip_block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

set macros {}
set cells {}
foreach inst [$chip_block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}

# MACRO KINDS
# A hardened block is a macro with scan ports, and a level that holds
# copies of one is a top. An SRAM's kind follows from its word width.
proc word_bits {master} {
  set bits 0
  foreach mterm [$master getMTerms] {
    if {[regexp {^wd_in\[\d+\]$} [$mterm getName]]} { incr bits }
  }
  return $bits
}
set sram_kinds {64 node 32 result 28 descriptor}
set block_copies {}
foreach inst $macros {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[string match {scan_in\[*\]} [$mterm getName]]} {
      lappend block_copies $inst
      break
    }
  }
}
set top_level [expr {[llength $block_copies] > 0}]
set plan_level [spares_plan_level $block]

# OUTLINE AND UTILIZATION
# Cells, taps and macros over the core, as sign-off counts it. The target
# holds on the figure without spares. Fill and decap are not there before
# the finish stage. The top has no utilization target, so its figure is
# only reported.
run_check utilization {
  set area 0.0
  set spare_area 0.0
  foreach inst [$chip_block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set area [expr {$area + $cell_area}]
    if {[spare_is_spare [$inst getName]]} { set spare_area [expr {$spare_area + $cell_area}] }
  }
  set utilization [expr {100.0 * $area / $core_area}]
  set without [expr {100.0 * ($area - $spare_area) / $core_area}]
  if {!$top_level} {
    verdict utilization [expr {abs($without - $utilization_target) <= $utilization_window}] \
      [format "%.2f %% without spares (target %.1f +- %.1f), %.2f %% with them" $without \
        $utilization_target $utilization_window $utilization]
  } else {
    puts [format "NOTE  %-22s %.2f %% with spares, %.2f %% without, not judged at the top" utilization $utilization $without]
  }
}

# SPARE CELLS
# Every planned island with its full mix, inputs tied and outputs open. A
# DEF holds no dont_touch mark, which the final spare check reads from the
# database instead.
run_check spares {
  lassign [spares_audit $plan_level none] problems found
  set planned [llength [spares_planned $plan_level]]
  set total 0
  set counts {}
  dict for {region count} $found {
    incr total $count
    lappend counts "$region $count"
  }
  set share [expr {100.0 * $total / [llength $cells]}]
  set reach [spares_reach $plan_level]
  verdict spares [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? "[llength $problems] faults, first [join [lrange $problems 0 2] {; }]" : \
      [format "%d of %d planned in %d islands of %s, %.2f %% of %d cells: %s" $total $planned \
        [spares_island_count $plan_level] $plan_level $share [llength $cells] [join $counts {, }]]}]
  puts [format "NOTE  %-22s register to its region's nearest island, 90th percentile and farthest: %s" spare_reach \
    [join [lmap {region distance} $reach { format "%s %.0f/%.0f um" $region {*}$distance }] {, }]]
}

# The outline, macro, keep-out, pin and layer rules hold for the slice
# only. The top is not checked against them here.
if {!$top_level} {
  run_check outline {
    set aspect [expr {$die_height / $die_width}]
    verdict outline [expr {abs($aspect - $aspect_target) <= $aspect_window}] \
      [format "%.3f x %.3f um, height %.3f times the width" $die_width $die_height $aspect]
  }

  # MACROS
  # Node banks in two columns flush with the west and east core edges, pins
  # facing in (MY on the west, R0 on the east). Result bank R0 and descriptor
  # bank MY on the south edge between the columns. No macro is turned by 90
  # or 180 degrees, which would put its pins off the logic. The node banks
  # share one master.
  run_check macros {
    set problems {}
    set counts [dict create node 0 result 0 descriptor 0]
    set node_masters {}
    set middle [expr {($core_left + $core_right) / 2.0}]
    set west_edge $core_left
    set east_edge $core_right
    foreach inst $macros {
      set master [[$inst getMaster] getName]
      set name [$inst getName]
      set orient [$inst getOrient]
      set box [$inst getBBox]
      set x0 [um [$box xMin]]
      set x1 [um [$box xMax]]
      set y0 [um [$box yMin]]
      set bits [word_bits [$inst getMaster]]
      if {![dict exists $sram_kinds $bits]} {
        lappend problems "$name is an unexpected macro $master"
        continue
      }
      set kind [dict get $sram_kinds $bits]
      dict incr counts $kind
      switch $kind {
        node {
          if {$master ni $node_masters} { lappend node_masters $master }
          if {$x0 + $x1 < 2.0 * $middle} {
            if {$orient ne "MY"} { lappend problems "$name stands in the west column as $orient, not MY" }
            if {abs($x0 - $core_left) > $edge_tolerance} { lappend problems "$name is not flush with the west edge" }
            set west_edge [expr {max($west_edge, $x1)}]
          } else {
            if {$orient ne "R0"} { lappend problems "$name stands in the east column as $orient, not R0" }
            if {abs($x1 - $core_right) > $edge_tolerance} { lappend problems "$name is not flush with the east edge" }
            set east_edge [expr {min($east_edge, $x0)}]
          }
        }
        result {
          if {$orient ne "R0"} { lappend problems "$name is $orient, not R0" }
          if {abs($y0 - $core_bottom) > $edge_tolerance} { lappend problems "$name is off the south edge" }
        }
        descriptor {
          if {$orient ne "MY"} { lappend problems "$name is $orient, not MY" }
          if {abs($y0 - $core_bottom) > $edge_tolerance} { lappend problems "$name is off the south edge" }
        }
      }
    }
    foreach {kind wanted} {node 4 result 1 descriptor 1} {
      if {[dict get $counts $kind] != $wanted} {
        lappend problems "[dict get $counts $kind] $kind banks, not $wanted"
      }
    }
    if {[llength $node_masters] > 1} {
      lappend problems "the node banks are of [llength $node_masters] masters: [join $node_masters {, }]"
    }
    foreach inst $macros {
      set bits [word_bits [$inst getMaster]]
      if {![dict exists $sram_kinds $bits] || [dict get $sram_kinds $bits] eq "node"} { continue }
      set box [$inst getBBox]
      if {[um [$box xMin]] < $west_edge || [um [$box xMax]] > $east_edge} {
        lappend problems "[$inst getName] is not between the node bank columns"
      }
    }
    verdict macros [expr {[llength $problems] == 0}] \
      [expr {[llength $problems] ? [join $problems "; "] : "[llength $macros] macros placed and turned as planned"}]
  }

  # KEEP-OUTS
  run_check keep_outs {
    set intruders {}
    foreach macro $macros {
      set box [$macro getBBox]
      set x0 [expr {[um [$box xMin]] - $halo + 0.001}]
      set y0 [expr {[um [$box yMin]] - $halo + 0.001}]
      set x1 [expr {[um [$box xMax]] + $halo - 0.001}]
      set y1 [expr {[um [$box yMax]] + $halo - 0.001}]
      foreach inst $cells {
        if {![$inst isPlaced]} { continue }
        set cell_box [$inst getBBox]
        if {[um [$cell_box xMax]] > $x0 && [um [$cell_box xMin]] < $x1 &&
            [um [$cell_box yMax]] > $y0 && [um [$cell_box yMin]] < $y1} {
          lappend intruders "[$inst getName] in the halo of [$macro getName]"
        }
      }
    }
    set unplaced 0
    foreach inst $cells {
      if {![$inst isPlaced]} { incr unplaced }
    }
    verdict keep_outs [expr {[llength $intruders] == 0 && $unplaced == 0}] \
      "[llength $intruders] cells within $halo um of a macro[expr {[llength $intruders] ? ", first [lindex $intruders 0]" : ""}], $unplaced unplaced"
  }

  # PINS
  run_check pin_sides {
    set wrong {}
    set signal_pins 0
    set supply_pins 0
    set die_top [um [$die yMax]]
    foreach bterm [$chip_block getBTerms] {
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      set shapes 0
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          incr shapes
          set layer [[$box getTechLayer] getName]
          if {$supply} {
            if {$layer ne $supply_pin_layer} { lappend wrong "[$bterm getName] on $layer" }
          } elseif {abs([um [$box yMax]] - $die_top) > $edge_tolerance} {
            lappend wrong "[$bterm getName] off the north edge"
          }
        }
      }
      if {$shapes == 0} { lappend wrong "[$bterm getName] has no pin" }
      if {$supply} { incr supply_pins } else { incr signal_pins }
    }
    verdict pin_sides [expr {[llength $wrong] == 0 && $supply_pins == 2}] \
      "$signal_pins signal pins on the north edge, $supply_pins supply pins on $supply_pin_layer[expr {[llength $wrong] ? "; [llength $wrong] wrong, first [lindex $wrong 0]" : ""}]"
  }

  # PIN ORDER AND PITCH
  # West to east: the request, redirect-in and redirect-out groups, then the
  # reset and clock, then the response lanes, table, MBIST and scan groups,
  # each group in dictionary order. Every pin stands on an M5 track, and
  # neighbours keep at least two tracks apart, so that each can be reached
  # on its own track on the narrowest slice.
  run_check pin_order {
    set track 0.048
    set track_offset 0.012
    set min_gap [expr {2 * $track}]
    set groups {req_* rdi_* rdo_* core_rst_n core_clk rsp0_* rsp1_* tbl_* bist_* {scan_* test_mode}}
    set pins {}
    foreach bterm [$chip_block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} { continue }
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      lappend pins [list [$bterm getName] [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]]
    }
    set expected {}
    foreach group $groups {
      set members {}
      foreach pin $pins {
        foreach pattern $group {
          if {[string match $pattern [lindex $pin 0]]} { lappend members [lindex $pin 0]; break }
        }
      }
      lappend expected {*}[lsort -dictionary $members]
    }
    set placed {}
    set problems {}
    set smallest 1e9
    set previous ""
    foreach pin [lsort -real -index 1 $pins] {
      lassign $pin name x
      lappend placed $name
      set steps [expr {($x - $track_offset) / $track}]
      if {abs($steps - round($steps)) > 0.01} { lappend problems "$name off the M5 tracks at $x um" }
      if {$previous ne ""} { set smallest [expr {min($smallest, $x - $previous)}] }
      set previous $x
    }
    if {[llength $expected] != [llength $pins]} {
      lappend problems "[expr {[llength $pins] - [llength $expected]}] pins in no group"
    } elseif {$placed ne $expected} {
      for {set index 0} {[lindex $placed $index] eq [lindex $expected $index]} {incr index} {}
      lappend problems "pin $index from the west is [lindex $placed $index], [lindex $expected $index] expected"
    }
    if {$smallest < $min_gap - 1e-6} { lappend problems [format "neighbours %.3f um apart" $smallest] }
    verdict pin_order [expr {[llength $problems] == 0}] \
      [format "%d signal pins west to east in the group order, on M5 tracks, at least %.3f um apart%s" [llength $pins] $smallest \
        [expr {[llength $problems] ? "; [llength $problems] faults, first [lindex $problems 0]" : ""}]]
  }

  # ROUTING LAYERS
  # The flow's own settings, and every pin and supply wire of the design.
  run_check routing_layers {
    set top_number [[$tech findLayer $top_layer] getRoutingLevel]
    set problems {}
    foreach {kind range} [list signal $signal_layers clock $clock_layers] {
      set highest [lindex [split $range -] end]
      if {[[$tech findLayer $highest] getRoutingLevel] > $top_number} {
        lappend problems "the flow routes $kind nets up to $highest"
      }
    }
    foreach bterm [$chip_block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getRoutingLevel] > $top_number} {
            lappend problems "pin [$bterm getName] on [[$box getTechLayer] getName]"
          }
        }
      }
    }
    foreach net [$chip_block getNets] {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_number} {
            lappend problems "supply wire of [$net getName] on [$layer getName]"
            break
          }
        }
      }
    }
    verdict routing_layers [expr {[llength $problems] == 0}] \
      [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "signals $signal_layers, clocks $clock_layers, nothing above $top_layer"}]
  }
}

# SCAN CHAINS
# Each chain is traced from its scan_in port through the SI pins, across
# buffers and inverters that repair may have put in, to its scan_out port.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {[dict exists $seen [$current getName]]} { continue }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[string match {scan_out\[*\]} [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[scan_is_scan_flop $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $found
}

# At the top, the chains below the slices' scan bits pass through the slice
# copies, and only the top's own chains are traced.
run_check scan_chains {
  set problems {}
  set lengths {}
  set on_chain [dict create]
  set chain_count 0
  foreach bterm [$chip_block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} { incr chain_count }
  }
  set first_chain 0
  foreach inst $block_copies {
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[string match {scan_in\[*\]} [$mterm getName]]} { incr first_chain }
    }
  }
  for {set index $first_chain} {$index < $chain_count} {incr index} {
    set bterm [$chip_block findBTerm "scan_in\[$index\]"]
    set net [$bterm getNet]
    set length 0
    set domains {}
    set end ""
    while {$net ne "NULL" && $length <= $max_chain_length + 1} {
      set next [scan_loads $net]
      set flops [lsearch -all -inline -index 0 $next flop]
      set ports [lsearch -all -inline -index 0 $next port]
      if {[llength $flops] + [llength $ports] != 1} {
        lappend problems "chain $index splits or stops after $length flops"
        break
      }
      if {[llength $ports]} {
        set end [lindex $ports 0 1]
        break
      }
      set inst [lindex $flops 0 1]
      if {[dict exists $on_chain [$inst getName]]} {
        lappend problems "chain $index loops at [$inst getName]"
        break
      }
      dict set on_chain [$inst getName] $index
      incr length
      set domain [scan_clock_root [$inst findITerm CLK]]
      if {$domain ni $domains} { lappend domains $domain }
      set net [[$inst findITerm QN] getNet]
    }
    lappend lengths $length
    if {$end ne "scan_out\[$index\]"} {
      lappend problems "chain $index ends at '$end', not scan_out\[$index\]"
    }
    if {$length > $max_chain_length} { lappend problems "chain $index holds $length flops" }
    if {[llength $domains] != 1 || [lindex $domains 0] eq ""} {
      lappend problems "chain $index has clock domains {$domains}"
    }
  }

  # Every flop but the spares and the top's TAP controller is a scan flop
  # on a chain, with SE on the scan enable. The others are counted apart,
  # and spare flops stay off every chain.
  set unscanned [expr {$top_level ? {u_tap.*} : {}}]
  set enable_net [[$chip_block findBTerm scan_en] getNet]
  set plain 0
  set off_chain 0
  set bad_enable 0
  set spare_flops 0
  set spares_on_chain {}
  set unscanned_flops 0
  foreach inst $cells {
    set master [$inst getMaster]
    if {[spare_is_spare [$inst getName]]} {
      if {[scan_is_flop $master] || [scan_is_scan_flop $master]} { incr spare_flops }
      if {[dict exists $on_chain [$inst getName]]} {
        lappend spares_on_chain "[$inst getName] on chain [dict get $on_chain [$inst getName]]"
      }
      continue
    }
    set kept_out 0
    foreach pattern $unscanned {
      if {[string match $pattern [$inst getName]]} { set kept_out 1 }
    }
    if {$kept_out} {
      if {[scan_is_flop $master]} { incr unscanned_flops }
      continue
    }
    if {[scan_is_flop $master]} { incr plain }
    if {![scan_is_scan_flop $master]} { continue }
    if {![dict exists $on_chain [$inst getName]]} { incr off_chain }
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL"} { incr bad_enable; continue }
    set source $enable
    set inverted 0
    for {set depth 0} {$depth < 32 && $source ne $enable_net} {incr depth} {
      set driver ""
      foreach iterm [$source getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} { break }
      if {[regexp {^INV} [[$driver getMaster] getName]]} { set inverted [expr {!$inverted}] }
      set source [[$driver findITerm A] getNet]
    }
    if {$source ne $enable_net || $inverted} { incr bad_enable }
  }
  if {$chain_count == 0} { lappend problems "no scan_in ports" }
  if {[llength $spares_on_chain]} {
    lappend problems "[llength $spares_on_chain] spare flops are on chains, first [lindex $spares_on_chain 0]"
  }
  if {$plain} { lappend problems "$plain flops without the spare prefix have no scan twin" }
  if {$off_chain} { lappend problems "$off_chain scan flops are on no chain" }
  if {$bad_enable} { lappend problems "$bad_enable scan flops have SE off scan_en or inverted" }
  set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
  verdict scan_chains [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "[expr {$chain_count - $first_chain}] chains of [tcl::mathfunc::min {*}$lengths] to $longest flops, each in one clock domain, [dict size $on_chain] flops, $spare_flops spare flops off the chains[expr {$unscanned_flops ? ", $unscanned_flops TAP flops unscanned" : ""}]"}]
}

# VERDICT
if {$failures} {
  puts "FLOORPLAN CHECK FAIL: $failures of $checks checks failed on $def_file"
  exit 1
}
puts "FLOORPLAN CHECK PASS: $checks checks on $def_file"
exit 0
