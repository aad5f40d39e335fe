# INPUTS
foreach name {ROUTE_DB GUIDES_OUT} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}
set route_db $::env(ROUTE_DB)
set out_file $::env(GUIDES_OUT)
if {![file exists $route_db]} { error "no database at $route_db" }

read_db $route_db
set block [ord::get_db_block]
if {$block eq "NULL"} { error "$route_db holds no block" }
set tech [ord::get_db_tech]

set out [open $out_file w]
puts $out "DESIGN [$block getName] DBU [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $out "DIE [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# GCELLS
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { error "$route_db has no gcell grid" }
puts $out "GCELLX [$grid getGridX]"
puts $out "GCELLY [$grid getGridY]"

# TRACKS
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} { continue }
  set tracks [$block findTrackGrid $layer]
  if {$tracks eq "NULL"} { continue }
  set name [$layer getName]
  lappend routing_layers $name
  set direction [$layer getDirection]
  set coordinates [expr {$direction eq "HORIZONTAL" ? [$tracks getGridY] : [$tracks getGridX]}]
  if {![llength $coordinates]} { error "layer $name has no $direction tracks" }
  puts $out "LAYER $name $direction [$layer getWidth] [$layer getSpacing] [$layer getPitch]"
  puts $out "TRACKS $name $coordinates"
}
foreach name {M4 M5 M6 M7} {
  if {$name ni $routing_layers} { error "no tracks on $name in $route_db" }
}

# SUPPLY STRAPS
set straps 0
foreach net [$block getNets] {
  if {![$net isSpecial]} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} { continue }
      puts $out "STRAP [$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      incr straps
    }
  }
}
if {!$straps} { error "no special wires in $route_db" }

# GUIDES
set guided 0
set guides 0
foreach net [$block getNets] {
  set list [$net getGuides]
  if {![llength $list]} { continue }
  incr guided
  set name [$net getName]
  foreach guide $list {
    set box [$guide getBox]
    puts $out "GUIDE $name [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    incr guides
  }
}
if {!$guides} { error "$route_db holds no global route guides" }
puts $out "END GUIDES $guides NETS $guided STRAPS $straps"
close $out
puts "GUIDES $guides of $guided nets and $straps strap shapes written to $out_file"
