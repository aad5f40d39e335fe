source flow/setup.tcl
set eco_build $::env(ECO_BUILD)
set base_db $::env(ECO_BASE)
set reports $eco_build/reports

read_db $base_db
set chip [ord::get_db_block]

# LOOKUP
proc find_inst {name} {
  set inst [$::chip findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name in the base"
  }
  return $inst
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

# The registers in a net's fan-in, back to the first register on each path.
proc fanin_registers {net} {
  set found {}
  set seen [dict create]
  set todo [list $net]
  while {[llength $todo] > 0} {
    set todo [lassign $todo current]
    if {[dict exists $seen [$current getName]]} { continue }
    dict set seen [$current getName] 1
    set inst [[driver $current] getInst]
    if {[is_register $inst]} {
      lappend found [string map {\\ {}} [$inst getName]]
    } else {
      lappend todo {*}[input_nets $inst]
    }
  }
  return [lsort -unique $found]
}

# A decode that synthesis built in the base is reused only if its fan-in is
# exactly the registers that it must decode.
proc decode_net {name registers} {
  set net [find_net $name]
  set found [fanin_registers $net]
  if {$found ne [lsort $registers]} {
    error "ECO: net $name decodes {$found}, expected {[lsort $registers]}"
  }
  return $net
}

# The complement of a net, where the base has an inverter on either side of it.
proc complement {net} {
  set inst [[driver $net] getInst]
  if {[is_inverter $inst]} {
    return [lindex [input_nets $inst] 0]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [is_inverter $inst]} {
      return [[driver_of_inst $inst] getNet]
    }
  }
  error "ECO: no inverter on net [$net getName]"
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

proc gate {name function inputs {extra_points {}}} {
  set nets {}
  set points $extra_points
  foreach item $inputs {
    set net [resolve $item]
    lappend nets $net
    lappend points [centre [driver $net]]
  }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $points]}]
  set y [expr {$sum_y / [llength $points]}]
  lassign [nearest_spare $function $x $y] spare distance
  dict set ::used [$spare getName] $name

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

# TAP: IDCODE BIT 28
# Revision 1 captures 1 in bit 28 of the IDCODE, so that bit's next state
# gains the term CAPTURE_DR and IDCODE selected. The flop's D comes from an
# inverter, whose input is the old next state inverted, and the base has
# the term inverted as the NAND of the state and instruction decodes.
set tap_flop {u_tap.dr_shift[28]$_DFFE_PP_}
set tap_state {}
foreach bit {0 1 2 3} {
  lappend tap_state "u_tap.state\[$bit\]\$_DFF_PN1_"
}
set tap_instruction [list {u_tap.instruction[0]$_DFFE_PN1P_} {u_tap.instruction[1]$_DFFE_PN0P_} \
  {u_tap.instruction[2]$_DFFE_PN0P_} {u_tap.instruction[3]$_DFFE_PN0P_}]
set capture_idcode_n [decode_net _31235_ [concat $tap_state $tap_instruction]]
set tap_next_n [complement [pin_net $tap_flop D]]
set tap_d [gate tap_dr28 NAND2 [list $tap_next_n $capture_idcode_n] [list [centre [find_iterm $tap_flop D]]]]
rewire_d $tap_flop $tap_d

# REGISTER PORT: READ OF 0x8001
# core_rdata takes the IDCODE's set bits in the launch cycle of a read of
# 0x8001, so those bits' next states gain launch & ~hold_we & (hold_addr ==
# 0x8001). The hold registers' QN outputs are the address bits inverted.
proc hold_addr {bit} {
  return "u_cfg_port.hold_addr\[$bit\]\$_DFF_P_"
}
proc qn {register} {
  return [pin_net $register QN]
}
set launch {u_cfg_port.launch$_DFF_P_}
set hold_we {u_cfg_port.hold_we$_DFF_P_}

# Zero decodes of the address bits that synthesis built for DRAIN.
set zero_4_5_8_10 [decode_net _31481_ [list [hold_addr 4] [hold_addr 5] [hold_addr 8] [hold_addr 10]]]
set zero_6_7_9 [decode_net _30221_ [list [hold_addr 6] [hold_addr 7] [hold_addr 9]]]
set zero_11_12_13 [decode_net _30355_ [list [hold_addr 11] [hold_addr 12] [hold_addr 13]]]
set address_0 [complement [qn [hold_addr 0]]]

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
set idcode 0x14C50001
for {set bit 0} {$bit < 32} {incr bit} {
  if {!(($idcode >> $bit) & 1)} { continue }
  set flop "u_cfg_port.core_rdata\[$bit\]\$_DFF_P_"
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

set out [open $reports/eco_spares.txt w]
puts $out [format "%-22s %-6s %-34s %-26s %8s %8s %7s" gate type spare master x_um y_um from_um]
foreach line $spare_report {
  puts $out $line
}
close $out
puts "ECO: [llength $spare_report] spares used, [dict size $changed] nets changed"

write_db $eco_build/6_eco_edit.odb
write_def $eco_build/6_eco_edit.def
