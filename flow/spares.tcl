# SPARE CELL PLAN

# Master of each spare type
set spare_masters {
  inv   INVx1_ASAP7_75t_R
  buf   BUFx2_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  xor2  XOR2x1_ASAP7_75t_R
  dff   DFFHQNx1_ASAP7_75t_L
  tiehi TIEHIx1_ASAP7_75t_R
  tielo TIELOx1_ASAP7_75t_R
}
set spare_tie_master TIELOx1_ASAP7_75t_R

# Island mixes
# The rich islands stand where the first metal-only changes land, beside
# the register port and the TAP. Two of them give each place about 30
# two-input gates and a dozen inverters.
set spare_mixes {
  base {inv 3 buf 1 nand2 2 nor2 2 aoi21 1 oai21 1 xor2 1 dff 1 tiehi 1 tielo 1}
  rich {inv 6 buf 1 nand2 8 nor2 8 aoi21 2 oai21 2 xor2 1 dff 2 tiehi 1 tielo 1}
}

# Regions by level: name, register patterns, islands and mix
set spare_plan {
  lpm_slice {
    bank0_arb     {{g_bank\[0\].u_arb.*}}            1 base
    bank1_arb     {{g_bank\[1\].u_arb.*}}            1 base
    bank2_arb     {{g_bank\[2\].u_arb.*}}            1 base
    bank3_arb     {{g_bank\[3\].u_arb.*}}            1 base
    bank0_step    {{g_bank\[0\].u_step.*}}           1 base
    bank1_step    {{g_bank\[1\].u_step.*}}           1 base
    bank2_step    {{g_bank\[2\].u_step.*}}           1 base
    bank3_step    {{g_bank\[3\].u_step.*}}           1 base
    intake        {u_intake.*}                       2 base
    table_port    {u_table_port.*}                   1 base
    bank0_collar  {{g_bank\[0\].u_sram.u_collar.*}}  1 base
    bank1_collar  {{g_bank\[1\].u_sram.u_collar.*}}  1 base
    bank2_collar  {{g_bank\[2\].u_sram.u_collar.*}}  1 base
    bank3_collar  {{g_bank\[3\].u_sram.u_collar.*}}  1 base
    result_collar {u_result_sram.u_collar.*}         1 base
    desc_collar   {u_desc_sram.u_collar.*}           1 base
  }
  lpm_engine {
    req_xbar      {u_req_xbar.*}                     4 base
    redirect      {u_redirect.*}                     4 base
    rsp_merge     {u_rsp_merge.*}                    4 base
    pkt_stage1    {u_pkt_bus.stage1_*}               2 base
    pkt_stage2    {u_pkt_bus.stage2_*}               2 base
    cfg_port      {u_cfg_port.hold_addr* u_cfg_port.hold_we* u_cfg_port.launch* u_cfg_port.core_rdata*} 2 rich
    drain         {u_drain.*}                        2 base
    tap           {u_tap.*}                          2 rich
    mbist_seq     {u_mbist_seq.*}                    2 base
  }
}

proc spare_is_spare {name} {
  return [string match "${::spare_prefix}*" $name]
}

# Planned instances of one level as {name region island type master}
proc spares_planned {level} {
  set planned {}
  foreach {region patterns islands mix} [dict get $::spare_plan $level] {
    for {set island 0} {$island < $islands} {incr island} {
      foreach {type count} [dict get $::spare_mixes $mix] {
        for {set k 0} {$k < $count} {incr k} {
          lappend planned [list "${::spare_prefix}${region}_${island}_${type}_$k" $region $island $type \
            [dict get $::spare_masters $type]]
        }
      }
    }
  }
  return $planned
}

# A netlist names cells and nets in one space, so the tie cell and its net
# need names of their own.
proc spare_tie_name {region island} {
  return "${::spare_prefix}${region}_${island}_tie"
}

proc spare_tie_net_name {region island} {
  return "${::spare_prefix}${region}_${island}_tie_net"
}

# PLACEMENT

# Registers of a region with their places, spares left out. The database
# keeps the netlist's escapes in names (g_bank\[0\]), which are dropped
# before matching.
proc spares_region_registers {block patterns} {
  set found {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [spare_is_spare [$inst getName]]} { continue }
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lassign [$inst getLocation] x y
        lappend found [list $inst $x $y]
        break
      }
    }
  }
  return $found
}

# Island centres: the registers are cut into equal shares along their
# longer spread, and a few rounds of nearest-centre assignment then move
# each centre to the centroid of the registers closest to it.
proc spares_island_centres {registers islands} {
  set xs [lmap item $registers { lindex $item 1 }]
  set ys [lmap item $registers { lindex $item 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $registers]
  set count [llength $sorted]
  set groups {}
  for {set island 0} {$island < $islands} {incr island} {
    lappend groups [lrange $sorted [expr {$island * $count / $islands}] [expr {($island + 1) * $count / $islands - 1}]]
  }
  for {set round 0} {$round < 8} {incr round} {
    set centres {}
    foreach group $groups {
      if {[llength $group] == 0} { continue }
      set sum_x 0.0
      set sum_y 0.0
      foreach item $group {
        set sum_x [expr {$sum_x + [lindex $item 1]}]
        set sum_y [expr {$sum_y + [lindex $item 2]}]
      }
      lappend centres [list [expr {int($sum_x / [llength $group])}] [expr {int($sum_y / [llength $group])}]]
    }
    if {$islands == 1 || [llength $centres] < $islands} { break }
    array unset members
    for {set island 0} {$island < $islands} {incr island} { set members($island) {} }
    foreach item $registers {
      set best 0
      set best_distance 1e30
      for {set island 0} {$island < $islands} {incr island} {
        lassign [lindex $centres $island] centre_x centre_y
        set distance [expr {hypot([lindex $item 1] - $centre_x, [lindex $item 2] - $centre_y)}]
        if {$distance < $best_distance} {
          set best $island
          set best_distance $distance
        }
      }
      lappend members($best) $item
    }
    set groups [lmap island [lsort -integer [array names members]] { set members($island) }]
  }
  return $centres
}

# Cell area in square bins over the core, from the global placement. Bins
# whose centre lies in a macro or a placement blockage (the slice's hold
# buffer channels) are left out.
proc spares_density_bins {block bin} {
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
  }
  foreach blockage [$block getBlockages] { lappend macros [$blockage getBBox] }
  set columns [expr {[$core dx] / $bin}]
  set rows [expr {[$core dy] / $bin}]
  set area [dict create]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {[$core xMin] + $column * $bin + $bin / 2}]
      set y [expr {[$core yMin] + $row * $bin + $bin / 2}]
      set free 1
      foreach box $macros {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { set free 0; break }
      }
      if {$free} { dict set area "$column $row" 0.0 }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} { continue }
    lassign [$inst getLocation] x y
    set key "[expr {($x - [$core xMin]) / $bin}] [expr {($y - [$core yMin]) / $bin}]"
    if {[dict exists $area $key]} {
      dict set area $key [expr {[dict get $area $key] + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return $area
}

# The emptiest bin within reach of a centre, the nearest among equals, so
# that an island does not crowd the logic that it serves. Returns the
# bin's lower left corner.
proc spares_free_spot {block area bin reach centre} {
  lassign $centre centre_x centre_y
  set core [$block getCoreArea]
  set best ""
  foreach key [dict keys $area] {
    lassign $key column row
    set x [expr {[$core xMin] + $column * $bin + $bin / 2}]
    set y [expr {[$core yMin] + $row * $bin + $bin / 2}]
    set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
    if {$distance > $reach} { continue }
    set score [list [dict get $area $key] $distance]
    if {$best eq "" || [lindex $score 0] < [lindex $best 0] ||
        ([lindex $score 0] == [lindex $best 0] && $distance < [lindex $best 1])} {
      set best [list {*}$score [expr {$x - $bin / 2}] [expr {$y - $bin / 2}]]
    }
  }
  if {$best eq ""} { return $centre }
  return [lrange $best 2 3]
}

# The clock port that most of the region's registers hang on
proc spares_region_clock {registers} {
  array set votes {}
  foreach item $registers {
    set clock_pin [[lindex $item 0] findITerm CLK]
    if {$clock_pin eq "NULL"} { continue }
    set root [scan_clock_root $clock_pin]
    if {$root ne ""} { incr votes($root) }
  }
  set best ""
  set best_votes 0
  foreach root [lsort [array names votes]] {
    if {$votes($root) > $best_votes} {
      set best $root
      set best_votes $votes($root)
    }
  }
  return $best
}

proc spares_connect_supplies {block inst} {
  foreach supply {VDD VSS} {
    set pin [$inst findITerm $supply]
    set net [$block findNet $supply]
    if {$pin ne "NULL" && $net ne "NULL"} { $pin connect $net }
  }
}

# Creates every island of the level after global placement. Each island
# has a tie-low cell of its own that holds all its inputs, and its flops
# hang on the root clock net of the region's domain, so the tree builder
# takes them as sinks. An island goes to the emptiest 3 um bin within
# 8 um of its registers' centroid rather than onto the centroid, where it
# would push apart the region's densest logic. Detailed placement
# legalizes the islands later.
proc spares_place {level} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site_width [expr {int(round(0.054 * $dbu))}]
  set row_height [expr {int(round(0.270 * $dbu))}]
  set bin [expr {int(round(3.0 * $dbu))}]
  set reach [expr {8.0 * $dbu}]
  set area [spares_density_bins $block $bin]
  set planned [spares_planned $level]

  foreach {region patterns islands mix} [dict get $::spare_plan $level] {
    set registers [spares_region_registers $block $patterns]
    if {[llength $registers] == 0} {
      error "spare region $region: no register matches $patterns"
    }
    set clock_port [spares_region_clock $registers]
    if {$clock_port eq ""} {
      error "spare region $region: no register has a traceable clock"
    }
    set clock_net [[$block findBTerm $clock_port] getNet]
    set centres [spares_island_centres $registers $islands]
    set spots {}

    for {set island 0} {$island < $islands} {incr island} {
      set spot [spares_free_spot $block $area $bin $reach [lindex $centres $island]]
      lappend spots $spot
      lassign $spot centre_x centre_y
      set key "[expr {($centre_x - [[$block getCoreArea] xMin]) / $bin}] [expr {($centre_y - [[$block getCoreArea] yMin]) / $bin}]"
      if {[dict exists $area $key]} { dict set area $key 1e18 }
      set tie_name [spare_tie_name $region $island]
      set tie [odb::dbInst_create $block [$db findMaster $::spare_tie_master] $tie_name]
      set tie_net [odb::dbNet_create $block [spare_tie_net_name $region $island]]
      [$tie findITerm L] connect $tie_net
      set members [list $tie]
      foreach item $planned {
        lassign $item name item_region item_island type master_name
        if {$item_region ne $region || $item_island != $island} { continue }
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spare master $master_name is not in the libraries" }
        set inst [odb::dbInst_create $block $master $name]
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} { continue }
          if {$type eq "dff" && [$mterm getName] eq "CLK"} {
            [$inst findITerm CLK] connect $clock_net
          } else {
            [$inst findITerm [$mterm getName]] connect $tie_net
          }
        }
        lappend members $inst
      }

      # Rows of eight cells, close enough for the legalizer to keep them together
      set index 0
      foreach inst $members {
        spares_connect_supplies $block $inst
        set x [expr {$centre_x + ($index % 8) * 6 * $site_width}]
        set y [expr {$centre_y + ($index / 8) * $row_height}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        incr index
      }
      $tie_net setDoNotTouch 1
    }
    puts "Spares: $region, $islands islands of the $mix mix on $clock_port, centroids [join $centres {, }], placed at [join $spots {, }]"
  }
  puts "Spares: [llength $planned] cells in [spares_island_count $level] islands"
}

proc spares_island_count {level} {
  set total 0
  foreach {region patterns islands mix} [dict get $::spare_plan $level] { incr total $islands }
  return $total
}

# A dont_touch flop stops the tree builder (ODB-0370), so the spare flops
# are released just before it runs and kept again once the tree stands.
# Left free through placement, repair swapped them to another threshold
# flavour.
proc spares_keep_flops {keep} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[spare_is_spare [$inst getName]] && [[$inst getMaster] isSequential]} {
      $inst setDoNotTouch $keep
      incr count
    }
  }
  puts "Spares: $count flops [expr {$keep ? "kept" : "released for the tree"}]"
}
