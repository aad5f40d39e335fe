source flow/setup.tcl
set eco_build $::env(ECO_BUILD)
set base_db $::env(ECO_BASE)
set reports $eco_build/reports

read_db $base_db
set chip [ord::get_db_block]

# LOOKUP
# A register is named by its RTL name and the kind of flop that synthesis
# took for it ($_DFF_P_, $_DFFE_PP_ and so on), and the kind follows the
# RTL around it. A register that is not found under the kind given is taken
# under any other kind, if exactly one instance carries its RTL name.
proc find_inst {name} {
  set inst [$::chip findInst $name]
  if {$inst ne "NULL"} {
    return $inst
  }
  set suffix [string first {$_} $name]
  if {$suffix < 0} {
    error "ECO: no instance $name in the base"
  }
  if {![info exists ::registers_by_name]} {
    set ::registers_by_name [dict create]
    foreach candidate [$::chip getInsts] {
      set full [string map {\\ {}} [$candidate getName]]
      set at [string first {$_} $full]
      if {$at > 0} {
        dict lappend ::registers_by_name [string range $full 0 [expr {$at - 1}]] $candidate
      }
    }
  }
  set rtl [string range $name 0 [expr {$suffix - 1}]]
  set found [expr {[dict exists $::registers_by_name $rtl] ? [dict get $::registers_by_name $rtl] : {}}]
  if {[llength $found] != 1} {
    error "ECO: no instance $name in the base, and [llength $found] of register $rtl under another kind"
  }
  return [lindex $found 0]
}

# The name under which a register stands in the base, for the lookups that
# compare names.
proc base_name {name} {
  return [string map {\\ {}} [[find_inst $name] getName]]
}

proc find_iterm {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: $inst_name has no pin $pin"
  }
  return $iterm
}

proc pin_net {inst_name pin} {
  set net [[find_iterm $inst_name $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: $inst_name/$pin is not connected"
  }
  return $net
}

proc find_net {name} {
  set net [$::chip findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name in the base"
  }
  return $net
}

proc is_register {inst} {
  return [[$inst getMaster] isSequential]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  error "ECO: net [$net getName] has no driver"
}

proc is_inverter {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# REUSED TERMS
# A term that the change needs is looked for in the base's logic by what it
# computes, never by the name that synthesis gave its net: a net whose
# fan-in registers are exactly the term's registers and whose truth table
# over those registers equals the term's. Its wiring must lie on the layers
# that the revision may change, M1 to M5, since a branch onto it is routed
# there. Without such a net the term is built from spare gates alone.

# A cell output's Liberty function as a Tcl expression over its input pins.
set function_cache [dict create]
proc cell_function {master pin} {
  set key $master/$pin
  if {[dict exists $::function_cache $key]} { return [dict get $::function_cache $key] }
  set lib_pin [lindex [get_lib_pins -quiet */$master/$pin] 0]
  if {$lib_pin eq ""} { error "ECO: no Liberty pin $master/$pin" }
  set text [get_property $lib_pin function]
  if {$text eq ""} { error "ECO: $master/$pin has no function" }
  set tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[!*+^()01]|\S} $text]
  set body ""
  foreach token $tokens {
    switch -regexp -- $token {
      {^[A-Za-z_]} { append body "\$v($token)" }
      {^[*]$} { append body "&" }
      {^[+]$} { append body "|" }
      {^[!^()01]$} { append body $token }
      default { error "ECO: $master/$pin has a function that this script does not read: $text" }
    }
  }
  dict set ::function_cache $key $body
  return $body
}

# The net's value with the registers at the given values (a dict from
# register name to 0 or 1), the other inputs of its cone being none.
proc net_value {net values memo_name} {
  upvar 1 $memo_name memo
  set name [$net getName]
  if {[dict exists $memo $name]} { return [dict get $memo $name] }
  set out [driver $net]
  set inst [$out getInst]
  set master [[$inst getMaster] getName]
  set inst_name [string map {\\ {}} [$inst getName]]
  if {[is_register $inst]} {
    if {![dict exists $values $inst_name]} { error "ECO: register $inst_name is outside the term" }
    set bit [dict get $values $inst_name]
    set pin [[$out getMTerm] getName]
    set value [dict get {Q 0 QN 1} $pin]
    set value [expr {$value ? !$bit : $bit}]
  } else {
    set body [cell_function $master [[$out getMTerm] getName]]
    array set v {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} { continue }
      if {[$iterm getNet] eq "NULL"} { error "ECO: $inst_name/[$mterm getName] is open" }
      set v([$mterm getName]) [net_value [$iterm getNet] $values memo]
    }
    set value [expr [subst -nocommands -nobackslashes $body]]
    set value [expr {$value ? 1 : 0}]
  }
  dict set memo $name $value
  return $value
}

# The truth table of a net over registers, as a list of 0 and 1 in the
# order of the registers' binary count, the first register the lowest bit.
proc truth_table {net registers} {
  set table {}
  set count [llength $registers]
  for {set row 0} {$row < (1 << $count)} {incr row} {
    set values [dict create]
    for {set bit 0} {$bit < $count} {incr bit} {
      dict set values [lindex $registers $bit] [expr {($row >> $bit) & 1}]
    }
    set memo [dict create]
    lappend table [net_value $net $values memo]
  }
  return $table
}

# The registers in a net's fan-in, or "" as soon as one lies outside the
# allowed set, so that wide cones are left early.
proc fanin_within {net allowed} {
  set found {}
  set seen [dict create]
  set todo [list $net]
  while {[llength $todo] > 0} {
    set todo [lassign $todo current]
    if {[dict exists $seen [$current getName]]} { continue }
    dict set seen [$current getName] 1
    set out ""
    foreach iterm [$current getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set out $iterm }
    }
    # A net driven by a port or by nothing lies outside every term.
    if {$out eq ""} { return "" }
    set inst [$out getInst]
    if {[is_register $inst]} {
      set name [string map {\\ {}} [$inst getName]]
      if {$name ni $allowed} { return "" }
      lappend found $name
    } else {
      set inputs [input_nets $inst]
      if {![llength $inputs]} { return "" }
      lappend todo {*}$inputs
    }
  }
  return [lsort -unique $found]
}

# The highest routing level of a net's wiring, 0 without wiring.
proc wire_top_level {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set top 0
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layer [expr {$via ne "NULL" ? [$via getTopLayer] : [[$shape getVia] getTopLayer]}]
    } else {
      set layer [$shape getTechLayer]
    }
    set top [expr {max($top, [$layer getRoutingLevel])}]
  }
  return $top
}
set reuse_top_level 5
set reuse_report {}

# Nets within a few cells downstream of the registers whose fan-in and truth
# table are the term's. The expected table is a list as truth_table gives.
proc find_term {label registers expected} {
  set registers [lsort $registers]
  set frontier {}
  foreach register $registers {
    foreach iterm [[find_inst $register] getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        lappend frontier [$iterm getNet]
      }
    }
  }
  set seen [dict create]
  set matches {}
  for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} { continue }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getIoType] ne "INPUT" || [is_register $inst]} { continue }
        if {[string match "${::spare_prefix}*" [$inst getName]]} { continue }
        foreach out [$inst getITerms] {
          if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    foreach net $next {
      if {[dict exists $seen [$net getName]]} { continue }
      if {[fanin_within $net $registers] ne $registers} { continue }
      if {[truth_table $net $registers] ne $expected} { continue }
      lappend matches $net
    }
    set frontier $next
  }
  set usable {}
  foreach net [lsort -unique $matches] {
    set top [wire_top_level $net]
    if {$top <= $::reuse_top_level} {
      lappend usable [list [$net getName] $net $top]
    } else {
      lappend ::reuse_report [format "%-18s %-24s skipped: wiring up to routing level %d" $label [$net getName] $top]
    }
  }
  if {![llength $usable]} {
    lappend ::reuse_report [format "%-18s %-24s none in the base: built from spares" $label -]
    return ""
  }
  lassign [lindex [lsort -index 0 $usable] 0] name net top
  lappend ::reuse_report [format "%-18s %-24s reused, fan-in and truth table match, wiring up to routing level %d" $label $name $top]
  puts "ECO: term $label reused as net $name"
  return $net
}

# The truth table of an AND of literals, each {register value}: 1 where
# every register has its value.
proc and_table {registers literals {invert 0}} {
  set registers [lsort $registers]
  set table {}
  for {set row 0} {$row < (1 << [llength $registers])} {incr row} {
    set value 1
    foreach {register wanted} $literals {
      set bit [expr {($row >> [lsearch -exact $registers $register]) & 1}]
      if {$bit != $wanted} { set value 0 }
    }
    lappend table [expr {$invert ? !$value : $value}]
  }
  return $table
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  error "ECO: [$inst getName] has no output"
}

proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SPARE CELLS
# Spares carry the prefix spare_ and sit in islands with their inputs on tie
# nets. Tie cells are spares too, so they are not offered as gates.
set spares {}
foreach inst [$chip getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]] && ![string match TIE* [[$inst getMaster] getName]]} {
    lappend spares $inst
  }
}
puts "ECO: [llength $spares] spare gates in the base"
set used [dict create]

proc nearest_spare {function x y} {
  set best ""
  set best_distance 0
  foreach inst $::spares {
    if {[dict exists $::used [$inst getName]]} { continue }
    if {![string match ${function}x* [[$inst getMaster] getName]]} { continue }
    lassign [centre [driver_of_inst $inst]] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: no spare $function left"
  }
  return [list $best $best_distance]
}

# NETS THAT CHANGE
# A net that loses a pin is routed anew, because its old wiring still runs
# to that pin. A net that only gains pins keeps its wiring, and the router
# adds the branches.
set changed [dict create]

proc mark {net how} {
  set name [$net getName]
  if {[dict exists $::changed $name] && [dict get $::changed $name] eq "anew"} { return }
  dict set ::changed $name $how
}

# The spares' tie nets are dont_touch, so each is released for the
# disconnection and kept again after it.
proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
    mark $old anew
  }
  $iterm connect $net
  mark $net branch
}

# Each gate takes the nearest free spare of its function to the pins it
# joins, in the order given, so later gates see where earlier ones went.
set gates {}
set gate_out [dict create]
set spare_report {}

proc resolve {item} {
  if {[dict exists $::gate_out $item]} {
    return [dict get $::gate_out $item]
  }
  return $item
}

proc centroid {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# A gate on a critical path can take its spare before the gates that feed
# it exist, from the points it must reach.
set reserved [dict create]

proc reserve {name function points} {
  lassign [centroid $points] x y
  lassign [nearest_spare $function $x $y] spare distance
  dict set ::used [$spare getName] $name
  dict set ::reserved $name [list $spare $distance]
  return $spare
}

proc gate {name function inputs {extra_points {}}} {
  set nets {}
  set points $extra_points
  foreach item $inputs {
    set net [resolve $item]
    lappend nets $net
    lappend points [centre [driver $net]]
  }
  if {[dict exists $::reserved $name]} {
    lassign [dict get $::reserved $name] spare distance
  } else {
    lassign [centroid $points] x y
    lassign [nearest_spare $function $x $y] spare distance
    dict set ::used [$spare getName] $name
  }

  $spare setDoNotTouch 0
  set pins {}
  foreach iterm [$spare getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] != [llength $nets]} {
    error "ECO: spare [$spare getName] has [llength $pins] inputs, gate $name needs [llength $nets]"
  }
  foreach iterm $pins net $nets {
    reconnect $iterm $net
  }
  set output [driver_of_inst $spare]
  if {[$output getNet] ne "NULL"} {
    error "ECO: spare [$spare getName] already drives [[$output getNet] getName]"
  }
  set out_net [odb::dbNet_create $::chip eco_$name]
  $output connect $out_net
  mark $out_net anew
  $spare setDoNotTouch 1

  dict set ::gate_out $name $out_net
  lassign [$spare getLocation] sx sy
  lappend ::spare_report [format "%-22s %-6s %-34s %-26s %8.3f %8.3f %7.2f" $name $function [$spare getName] \
    [[$spare getMaster] getName] [expr {$sx / 1000.0}] [expr {$sy / 1000.0}] [expr {$distance / 1000.0}]]
  return $out_net
}

proc rewire_d {register net} {
  reconnect [find_iterm $register D] $net
}

# The complement of a net: the other side of an inverter that the base has
# on it, or else a spare inverter.
proc complement {net name} {
  set inst [[driver $net] getInst]
  if {[is_inverter $inst]} {
    return [lindex [input_nets $inst] 0]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [is_inverter $inst]
        && ![string match "${::spare_prefix}*" [$inst getName]]} {
      return [[driver_of_inst $inst] getNet]
    }
  }
  lappend ::reuse_report [format "%-18s %-24s no inverter in the base: a spare inverter" $name [$net getName]]
  return [gate $name INV [list $net]]
}

# TERMS FROM SPARES
# A literal is a register at a value, as {net polarity}: polarity 1 where the
# net is high when the literal holds. The flops have QN outputs, some Q.
#
# A pin added to a net wired above M5 would have the router route that net
# anew, upper layers included, so such an output is tapped behind a base
# buffer or inverter that it drives and whose own net stays within M5.
proc literal {register wanted} {
  foreach pin {Q QN} {
    set iterm [[find_inst $register] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
    set net [$iterm getNet]
    set polarity [expr {$wanted ? $pin eq "Q" : $pin ne "Q"}]
    if {[wire_top_level $net] <= $::reuse_top_level} {
      return [list $net $polarity]
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[[$load getMTerm] getIoType] ne "INPUT" || [string match "${::spare_prefix}*" [$inst getName]]} { continue }
      set master [[$inst getMaster] getName]
      if {![regexp {^(INV|BUF)} $master]} { continue }
      set output [[driver_of_inst $inst] getNet]
      if {[wire_top_level $output] > $::reuse_top_level} { continue }
      lappend ::reuse_report [format "%-18s %-24s wired above M%d: tapped at %s" $register [$net getName] \
        $::reuse_top_level [$output getName]]
      return [list $output [expr {[string match INV* $master] ? !$polarity : $polarity}]]
    }
    error "ECO: $register/$pin is wired above M$::reuse_top_level and drives no buffer or inverter wired lower"
  }
  error "ECO: register $register has no connected Q or QN"
}

# The AND of literals as a tree of NAND2 and NOR2 spares, with a spare
# inverter where two halves differ in polarity.
proc and_tree {name terms} {
  if {[llength $terms] == 1} { return [lindex $terms 0] }
  set half [expr {[llength $terms] / 2}]
  lassign [and_tree ${name}_a [lrange $terms 0 $half-1]] left left_polarity
  lassign [and_tree ${name}_b [lrange $terms $half end]] right right_polarity
  if {$left_polarity != $right_polarity} {
    if {!$left_polarity} {
      set left [gate ${name}_ia INV [list $left]]
    } else {
      set right [gate ${name}_ib INV [list $right]]
    }
    set left_polarity 1
  }
  if {$left_polarity} {
    return [list [gate $name NAND2 [list $left $right]] 0]
  }
  return [list [gate $name NOR2 [list $left $right]] 1]
}

# A term as a net of the wanted polarity: reused from the base, or built.
# literals are {register value ...}; polarity 0 asks for the term inverted.
proc term {name literals polarity} {
  set registers [lsort [dict keys $literals]]
  set net [find_term $name $registers [and_table $registers $literals [expr {!$polarity}]]]
  if {$net ne ""} { return $net }
  set terms {}
  foreach {register wanted} $literals {
    lappend terms [literal $register $wanted]
  }
  lassign [and_tree $name $terms] net built
  if {$built != $polarity} {
    set net [gate ${name}_inv INV [list $net]]
  }
  return $net
}

# TAP: IDCODE BIT 28
# Revision 1 captures 1 in bit 28 of the IDCODE, so that bit's next state
# gains the term CAPTURE_DR and IDCODE selected. The flop's D comes from an
# inverter, whose input is the old next state inverted, and the base has
# the term inverted as the NAND of the state and instruction decodes.
set tap_flop [base_name {u_tap.dr_shift[28]$_DFFE_PP_}]
set tap_state {}
foreach bit {0 1 2 3} {
  lappend tap_state [base_name "u_tap.state\[$bit\]\$_DFF_PN1_"]
}
set tap_instruction {}
foreach name {{u_tap.instruction[0]$_DFFE_PN1P_} {u_tap.instruction[1]$_DFFE_PN0P_}
  {u_tap.instruction[2]$_DFFE_PN0P_} {u_tap.instruction[3]$_DFFE_PN0P_}} {
  lappend tap_instruction [base_name $name]
}
# CAPTURE_DR is state 6 and IDCODE instruction 1; the term is wanted inverted.
set capture_idcode [list]
foreach register $tap_state bit {0 1 1 0} { lappend capture_idcode $register $bit }
foreach register $tap_instruction bit {1 0 0 0} { lappend capture_idcode $register $bit }
set capture_idcode_n [term capture_idcode_n $capture_idcode 0]
set tap_next_n [complement [pin_net $tap_flop D] tap_next_n]
set tap_d [gate tap_dr28 NAND2 [list $tap_next_n $capture_idcode_n] [list [centre [find_iterm $tap_flop D]]]]
rewire_d $tap_flop $tap_d

# REGISTER PORT: READ OF 0x8001
# core_rdata takes the IDCODE's set bits in the launch cycle of a read of
# 0x8001, so those bits' next states gain launch & ~hold_we & (hold_addr ==
# 0x8001). The hold registers' QN outputs are the address bits inverted.
proc hold_addr {bit} {
  return [base_name "u_cfg_port.hold_addr\[$bit\]\$_DFF_P_"]
}
proc qn {register} {
  lassign [literal $register 0] net polarity
  if {$polarity} { return $net }
  set name [regsub -all {[^A-Za-z0-9_]} $register _]_n
  set inverse [complement $net $name]
  if {[wire_top_level $inverse] <= $::reuse_top_level} { return $inverse }
  return [gate $name INV [list $net]]
}
set launch [base_name {u_cfg_port.launch$_DFF_P_}]
set hold_we [base_name {u_cfg_port.hold_we$_DFF_P_}]

# The gates that join the IDCODE into core_rdata end the read path, whose
# slack the base leaves small, so they take the spares nearest their
# registers and the read data's drivers before the address decode takes any.
set idcode 0x14C50001
for {set bit 0} {$bit < 32} {incr bit} {
  if {!(($idcode >> $bit) & 1)} { continue }
  set flop [base_name "u_cfg_port.core_rdata\[$bit\]\$_DFF_P_"]
  set d_point [centre [find_iterm $flop D]]
  set nor [reserve rdata${bit}_n NOR2 [list [centre [driver [pin_net $flop D]]] $d_point]]
  reserve rdata$bit INV [list [centre [driver_of_inst $nor]] $d_point]
}

# Zero decodes of address bits, which the base builds for DRAIN.
proc zero_term {name bits} {
  set literals {}
  foreach bit $bits { lappend literals [hold_addr $bit] 0 }
  return [term $name $literals 1]
}
set zero_4_5_8_10 [zero_term zero_4_5_8_10 {4 5 8 10}]
set zero_6_7_9 [zero_term zero_6_7_9 {6 7 9}]
set zero_11_12_13 [zero_term zero_11_12_13 {11 12 13}]
set address_0 [complement [qn [hold_addr 0]] address_0]

# AND of ten terms as NAND and NOR levels.
gate launch_a15 NOR2 [list [qn $launch] [qn [hold_addr 15]]]
gate addr_0_1 NAND2 [list $address_0 [qn [hold_addr 1]]]
gate addr_2_3 NAND2 [list [qn [hold_addr 2]] [qn [hold_addr 3]]]
gate addr_14_we NAND2 [list [qn [hold_addr 14]] [qn $hold_we]]
gate addr_4_to_10 NAND2 [list $zero_4_5_8_10 $zero_6_7_9]
gate addr_11_to_13 NAND2 [list $zero_11_12_13 launch_a15]
gate addr_0_to_3 NOR2 [list addr_0_1 addr_2_3]
gate addr_4_to_14 NOR2 [list addr_14_we addr_4_to_10]
gate addr_0_to_14_n NAND2 [list addr_0_to_3 addr_4_to_14]
set revision_read [gate revision_read NOR2 [list addr_0_to_14_n addr_11_to_13]]

# Each set bit of the IDCODE: D = old next state | revision_read.
for {set bit 0} {$bit < 32} {incr bit} {
  if {!(($idcode >> $bit) & 1)} { continue }
  set flop [base_name "u_cfg_port.core_rdata\[$bit\]\$_DFF_P_"]
  set old_next [pin_net $flop D]
  set anchor [list [centre [find_iterm $flop D]]]
  gate rdata${bit}_n NOR2 [list $old_next $revision_read] $anchor
  rewire_d $flop [gate rdata$bit INV [list rdata${bit}_n] $anchor]
}

# WIRING
# Nets routed anew lose their wiring here. The router then sees only these
# nets and the branches of the others as open.
set out [open $eco_build/eco_nets.txt w]
set listing [open $reports/eco_nets.txt w]
dict for {name how} $changed {
  set net [find_net $name]
  if {$how eq "anew" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $out $name
  puts $listing [format "%-40s %-7s %d pins" $name $how [llength [$net getITerms]]]
}
close $out
close $listing

set out [open $reports/eco_terms.txt w]
foreach line $reuse_report {
  puts $out $line
}
close $out
foreach line $reuse_report {
  puts "ECO: term $line"
}

set out [open $reports/eco_spares.txt w]
puts $out [format "%-22s %-6s %-34s %-26s %8s %8s %7s" gate type spare master x_um y_um from_um]
foreach line $spare_report {
  puts $out $line
}
close $out
puts "ECO: [llength $spare_report] spares used, [dict size $changed] nets changed"

write_db $eco_build/6_eco_edit.odb
write_def $eco_build/6_eco_edit.def
