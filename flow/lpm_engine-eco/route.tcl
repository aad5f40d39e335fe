source flow/setup.tcl
set eco_build $::env(ECO_BUILD)
set top_layer $::env(ECO_TOP_LAYER)
source $::env(ECO_HOOKS)

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
read_def $eco_build/6_eco_edit.def
set chip [ord::get_db_block]

set changed [dict create]
set in [open $eco_build/eco_nets.txt]
foreach name [split [string trim [read $in]] "\n"] {
  dict set changed $name 1
}
close $in

# HELD WIRING
# An ordinary incremental route moves neighbouring wires and clock trunks,
# so every net outside the change is made special here, with its wiring
# copied into special shapes that the router takes as fixed. Only this
# scratch session sees the copies: its routes of the changed nets are
# spliced into the edited DEF afterwards.
proc hold_net {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

set held 0
set open 0
foreach net [$chip getNets] {
  if {[$net isSpecial]} { continue }
  if {[dict exists $changed [$net getName]]} {
    incr open
    continue
  }
  hold_net $net
  incr held
}
if {$open != [dict size $changed]} {
  error "[dict size $changed] changed nets listed, $open found in the DEF"
}
puts "held $held nets, routing $open"

# ROUTE
# The router routes anew every net whose wiring lies above its top layer, so
# the design keeps the base's layers, and only the changed nets are kept to
# the lowest layers that route them. Nets that only gain pins keep their
# wiring, and their new branches may still reach a trunk on a higher layer.
set_routing_layers -signal M2-M7 -clock M2-M7
eco_limit_layers [dict keys $changed] $top_layer
global_route -critical_nets_percentage 0 -verbose
detailed_route -output_drc $eco_build/reports/route_drc.rpt

# BLOCKING BASE NETS
# Where held base wires leave a changed net no legal way in, the router
# cannot clear the fault, and further calls end the same. On release 1.5's
# outline three end-of-line faults on M2 stood between two changed nets on
# a spare NAND in the cfg_port island at the centre channel's south mouth,
# hemmed in by held wires. The revision may change M1 to M5, so the held
# signal nets within a micron of each fault whose wiring stays on M1 to M4
# are released to the changed nets' layers, every changed wire is taken
# up again, and the route runs once more. Clock nets and nets with wiring
# higher up stay held. Released nets are spliced with the changed ones.
proc fault_boxes {file} {
  set boxes {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  close $in
  if {![llength $boxes]} { error "ECO route: no fault box read from $file" }
  return $boxes
}

proc held_nets_near {boxes reach} {
  set dbu [$::chip getDbUnitsPerMicron]
  set windows [lmap box $boxes {
    lassign $box x0 y0 x1 y1
    list [expr {round(($x0 - $reach) * $dbu)}] [expr {round(($y0 - $reach) * $dbu)}] \
      [expr {round(($x1 + $reach) * $dbu)}] [expr {round(($y1 + $reach) * $dbu)}]
  }]
  set found {}
  foreach net [$::chip getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {SIGNAL}} { continue }
    if {[dict exists $::changed [$net getName]]} { continue }
    set near 0
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        foreach window $windows {
          lassign $window x0 y0 x1 y1
          if {[$sbox xMax] >= $x0 && [$sbox xMin] <= $x1 && [$sbox yMax] >= $y0 && [$sbox yMin] <= $y1} {
            set near 1
            break
          }
        }
        if {$near} { break }
      }
      if {$near} { break }
    }
    if {$near && [held_top_level $net] <= 4} { lappend found $net }
  }
  return $found
}

proc held_top_level {net} {
  set top 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        set layer [$via getTopLayer]
      } else {
        set layer [$sbox getTechLayer]
      }
      set top [expr {max($top, [$layer getRoutingLevel])}]
    }
  }
  return $top
}

set released {}
if {[file size $eco_build/reports/route_drc.rpt] > 0} {
  file copy -force $eco_build/reports/route_drc.rpt $eco_build/reports/route_drc_first.rpt
  foreach net [held_nets_near [fault_boxes $eco_build/reports/route_drc.rpt] 1.0] {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
    lappend released [$net getName]
  }
  if {![llength $released]} { error "ECO route: no held net near the faults in $eco_build/reports/route_drc.rpt" }
  foreach name [dict keys $changed] {
    set wire [[$chip findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  foreach name $released { dict set changed $name 1 }
  puts "ECO route: released [llength $released] held nets near the faults: [join $released {, }]"
  eco_limit_layers [dict keys $changed] $top_layer
  global_route -critical_nets_percentage 0 -verbose
  detailed_route -output_drc $eco_build/reports/route_drc.rpt
}
if {[file size $eco_build/reports/route_drc.rpt] > 0} {
  error "ECO route: violations left, see $eco_build/reports/route_drc.rpt"
}
set out [open $eco_build/eco_routed_nets.txt w]
puts $out [join [dict keys $changed] "\n"]
close $out

# LAYERS OF THE CHANGED NETS
# The revision may change M1 to M5 and V1 to V4 only. The per-net range is
# what the router aims at, not a bound: where the base leaves no track it
# climbs. So the changed nets' wiring is read back, and the step stops if
# any of it reaches above M5.
set max_level 5
set high {}
foreach name [dict keys $changed] {
  set wire [[[ord::get_db_block] findNet $name] getWire]
  if {$wire eq "NULL"} { continue }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  set top 0
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layer [expr {$via ne "NULL" ? [$via getTopLayer] : [[$shape getVia] getTopLayer]}]
    } else {
      set layer [$shape getTechLayer]
    }
    set top [expr {max($top, [$layer getRoutingLevel])}]
  }
  if {$top > $max_level} { lappend high "$name (M$top)" }
}
if {[llength $high]} {
  error "ECO route: [llength $high] changed nets reach above M$max_level, which the revision may not change: [join $high {, }]"
}
puts "ECO route: every changed net within M$max_level"

write_def $eco_build/6_eco_routed.def
