# The plan that a block was built with: its own, or else its level's in the
# base part, whose islands the half-depth part's blocks take.
proc spares_plan_level {block} {
  if {[dict exists $::spare_plan $block]} { return $block }
  return [dict get {slice lpm_slice engine lpm_engine} $::level]
}

# Compares the design with the level's plan. Returns the problems, and the
# cells found in each region as a dict. Each planned cell must stand with
# its master, placed, every input on its island's tie net (a flop's clock
# on a clock net instead) and every output open. Kept names the cells that
# must be dont_touch: all, or none for a DEF, which has no such mark.
proc spares_audit {level {kept all}} {
  set block [ord::get_db_block]
  set problems {}
  set found [dict create]
  set planned_names [dict create]
  foreach {region patterns islands mix} [dict get $::spare_plan $level] { dict set found $region 0 }

  foreach {region patterns islands mix} [dict get $::spare_plan $level] {
    for {set island 0} {$island < $islands} {incr island} {
      set tie_name [spare_tie_name $region $island]
      set tie_net_name [spare_tie_net_name $region $island]
      dict set planned_names $tie_name 1
      set tie [$block findInst $tie_name]
      set tie_net [$block findNet $tie_net_name]
      if {$tie eq "NULL" || [[$tie getMaster] getName] ne $::spare_tie_master} {
        lappend problems "tie cell $tie_name is missing or not $::spare_tie_master"
      } elseif {$tie_net eq "NULL" || [[$tie findITerm L] getNet] ne $tie_net} {
        lappend problems "tie cell $tie_name does not drive net $tie_net_name"
      } elseif {$kept ne "none" && !([$tie isDoNotTouch] && [$tie_net isDoNotTouch])} {
        lappend problems "tie cell $tie_name or its net is not dont_touch"
      }
    }
  }

  foreach item [spares_planned $level] {
    lassign $item name region island type master_name
    dict set planned_names $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend problems "$name is missing"
      continue
    }
    if {[[$inst getMaster] getName] ne $master_name} {
      lappend problems "$name is [[$inst getMaster] getName], not $master_name"
      continue
    }
    if {![$inst isPlaced]} { lappend problems "$name is not placed" }
    if {$kept eq "all" && ![$inst isDoNotTouch]} {
      lappend problems "$name is not dont_touch"
    }
    set tie_net_name [spare_tie_net_name $region $island]
    set fault ""
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} { continue }
      set net [$iterm getNet]
      set pin [$mterm getName]
      if {[$mterm getIoType] eq "INPUT"} {
        if {$type eq "dff" && $pin eq "CLK"} {
          if {$net eq "NULL" || [spare_is_spare [$net getName]] || [scan_clock_root $iterm] eq ""} {
            set fault "clock pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
          }
        } elseif {$net eq "NULL" || [$net getName] ne $tie_net_name} {
          set fault "input $pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not $tie_net_name"
        }
      } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set fault "output $pin drives net [$net getName]"
      }
    }
    if {$fault ne ""} {
      lappend problems "$name: $fault"
      continue
    }
    dict incr found $region
  }

  foreach inst [$block getInsts] {
    if {[spare_is_spare [$inst getName]] && ![dict exists $planned_names [$inst getName]]} {
      lappend problems "[$inst getName] is not in the plan"
    }
  }
  return [list $problems $found]
}

# How far the registers of each region lie from the nearest of its
# islands, taken at the island's tie cell: the 90th percentile and the
# farthest, in um
proc spares_reach {level} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [dict create]
  foreach {region patterns islands mix} [dict get $::spare_plan $level] {
    set spots {}
    for {set island 0} {$island < $islands} {incr island} {
      set tie [$block findInst [spare_tie_name $region $island]]
      if {$tie ne "NULL"} { lappend spots [$tie getLocation] }
    }
    if {[llength $spots] == 0} { continue }
    set distances {}
    foreach item [spares_region_registers $block $patterns] {
      lassign $item inst x y
      set nearest 1e30
      foreach spot $spots {
        lassign $spot spot_x spot_y
        set nearest [expr {min($nearest, hypot($x - $spot_x, $y - $spot_y))}]
      }
      lappend distances [expr {$nearest / $dbu}]
    }
    set distances [lsort -real $distances]
    set count [llength $distances]
    dict set reach $region [list [lindex $distances [expr {int(0.9 * ($count - 1))}]] [lindex $distances end]]
  }
  return $reach
}
