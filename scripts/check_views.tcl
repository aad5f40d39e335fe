set block $::env(BLOCK)
set view_dir $::env(VIEWS_DIR)
set work $::env(WORK)
set clock_pins $::env(CLOCK_PINS)
set static_pins $::env(STATIC_PINS)
set period $::env(CHECK_PERIOD)
set tech_lef $::env(TECH_LEF)
set corners {slow typical fast}
file mkdir $work

set faults 0
proc verdict {name problems detail} {
  global faults
  if {[llength $problems] == 0} {
    puts "PASS $name: $detail"
  } else {
    set count [llength $problems]
    puts "FAIL $name: $detail; $count [expr {$count == 1 ? {fault} : {faults}}]: [join [lrange $problems 0 4] {, }]"
    incr faults
  }
}

proc need_file {path} {
  if {![file exists $path] || [file size $path] == 0} {
    puts "VIEWS FAIL: missing or empty $path"
    exit 1
  }
}

set lef $view_dir/$block.lef
set netlist $view_dir/$block.v
need_file $tech_lef
need_file $lef
need_file $netlist
foreach corner $corners { need_file $view_dir/${block}_$corner.lib }

# NETLIST PORTS
# The declarations stand between the module header and the first wire.
set ports {}
set declarations {}
set input [open $netlist]
set inside 0
while {[gets $input line] >= 0} {
  if {[regexp "^module $block\\M" $line]} { set inside 1; continue }
  if {!$inside} continue
  if {[regexp {^\s*(wire|endmodule)\M} $line] || [regexp {^\s*[A-Za-z_]\w*\s+\S+\s*\(} $line]} break
  if {[regexp {^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_]\w*)\s*;} $line -> direction high low name]} {
    lappend declarations [list $direction $high $low $name]
    if {$high eq ""} {
      dict set ports $name $direction
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  }
}
close $input
if {[dict size $ports] == 0} {
  puts "VIEWS FAIL: no port declarations of $block in $netlist"
  exit 1
}
puts "netlist $netlist: [dict size $ports] port bits"

# LEF
read_lef $tech_lef
read_lef $lef
set master [[ord::get_db] findMaster $block]
if {$master eq "NULL" || $master eq ""} {
  puts "VIEWS FAIL: $lef has no macro $block"
  exit 1
}
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
}
set problems {}
dict for {name direction} $ports {
  if {![dict exists $lef_pins $name]} {
    lappend problems "$name missing"
  } elseif {[dict get $lef_pins $name] ne $direction} {
    lappend problems "$name [dict get $lef_pins $name] against $direction"
  }
}
foreach name [dict keys $lef_pins] {
  if {![dict exists $ports $name]} { lappend problems "$name not in the netlist" }
}
verdict lef_pins $problems "[dict size $lef_pins] LEF pins against [dict size $ports] netlist port bits"

# LIBERTY
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $view_dir/${block}_$corner.lib
}

set arc_lists {}
set roles_at {}
foreach corner $corners {
  set cell [get_lib_cells -quiet ${block}_$corner/$block]
  if {[llength $cell] != 1} {
    puts "VIEWS FAIL: ${block}_$corner.lib has no cell $block in a library ${block}_$corner"
    exit 1
  }

  set lib_pins {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set direction [sta::liberty_port_direction $port]
    if {$direction in {power ground}} continue
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set lib_pins [$member name] [sta::liberty_port_direction $member]
      }
      $members finish
    } else {
      dict set lib_pins [$port name] $direction
    }
  }
  $iterator finish

  set problems {}
  dict for {name direction} $ports {
    if {![dict exists $lib_pins $name]} {
      lappend problems "$name missing"
    } elseif {[dict get $lib_pins $name] ne $direction} {
      lappend problems "$name [dict get $lib_pins $name] against $direction"
    }
  }
  foreach name [dict keys $lib_pins] {
    if {![dict exists $ports $name]} { lappend problems "$name not in the netlist" }
  }
  verdict "lib_pins $corner" $problems "[dict size $lib_pins] Liberty pins against the netlist's port bits"

  # Arcs each pin needs: setup and hold at a data input, clock to output at
  # an output, and the tree's insertion at a clock pin. The static test
  # controls are held by case analysis in both modes and have none.
  set arcs {}
  foreach arc_set [$cell timing_arc_sets] {
    set from [[$arc_set from] name]
    set to [[$arc_set to] name]
    set role [$arc_set role]
    lappend arcs "$from>$to>$role"
    dict lappend roles_at $corner,$to $role
  }
  set arcs [lsort -unique $arcs]
  dict set arc_lists $corner $arcs

  set problems {}
  dict for {name direction} $ports {
    set roles [expr {[dict exists $roles_at $corner,$name] ? [dict get $roles_at $corner,$name] : {}}]
    if {$name in $static_pins} continue
    if {$name in $clock_pins} {
      set need {{max clock tree path} {min clock tree path}}
    } elseif {$direction eq "input"} {
      set need {setup hold}
    } else {
      set need {{Reg Clk to Q}}
    }
    foreach role $need {
      if {$role ni $roles} { lappend problems "$name $role" }
    }
  }
  verdict "arcs $corner" $problems "[llength $arcs] arcs, every pin but $static_pins"
}

set problems {}
foreach corner [lrange $corners 1 end] {
  foreach arc [dict get $arc_lists slow] {
    if {$arc ni [dict get $arc_lists $corner]} { lappend problems "$arc not at $corner" }
  }
  foreach arc [dict get $arc_lists $corner] {
    if {$arc ni [dict get $arc_lists slow]} { lappend problems "$arc only at $corner" }
  }
}
verdict same_arcs $problems "the arcs of the three corners"

# WRAPPER
# One instance with every port brought out, linked to the Liberty cell.
set wrapper $work/${block}_wrapper.v
set output [open $wrapper w]
puts $output "module ${block}_wrapper ([join [lmap declaration $declarations {lindex $declaration 3}] {, }]);"
foreach declaration $declarations {
  lassign $declaration direction high low name
  if {$high eq ""} {
    puts $output "  $direction $name;"
  } else {
    puts $output "  $direction \[$high:$low\] $name;"
  }
}
puts $output "  $block u_$block ([join [lmap declaration $declarations {format {.%s(%s)} [lindex $declaration 3] [lindex $declaration 3]}] {, }]);"
puts $output "endmodule"
close $output

read_verilog $wrapper
link_design ${block}_wrapper
set instance [get_cells u_$block]
set linked [get_property $instance ref_name]
if {[llength $instance] != 1 || $linked ne $block || [$instance liberty_cell] eq "NULL"} {
  puts "VIEWS FAIL: u_$block of the wrapper is not linked to the Liberty cell $block"
  exit 1
}
puts "PASS link: ${block}_wrapper links u_$block to the Liberty cell"

# TIMING THROUGH THE WRAPPER
# Clock to output must fall from slow to typical to fast. A view written
# with several corners loaded carries the slow figure at every corner.
foreach clock $clock_pins {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set first_clock [lindex $clock_pins 0]
set data_inputs {}
dict for {name direction} $ports {
  if {$direction eq "input" && $name ni $clock_pins && $name ni $static_pins} { lappend data_inputs $name }
}
set_input_delay 0.0 -clock $first_clock [get_ports $data_inputs]
set_output_delay 0.0 -clock $first_clock [all_outputs]

set arrivals {}
set problems {}
foreach corner $corners {
  set late [find_timing_paths -path_delay max -to [all_outputs] -corner $corner -group_path_count 1]
  set early [find_timing_paths -path_delay min -from [get_ports $data_inputs] -corner $corner -group_path_count 1]
  if {[llength $late] == 0 || [llength $early] == 0} {
    lappend problems "no timed path at $corner"
    continue
  }
  set arrival [expr {[[lindex $late 0] data_arrival_time] * 1e12}]
  dict set arrivals $corner $arrival
  puts [format "%-8s worst clock to output %.1f ps, hold from inputs timed" $corner $arrival]
}
if {[llength $problems] == 0} {
  lassign [lmap corner $corners {dict get $arrivals $corner}] slow typical fast
  if {!($slow > $typical && $typical > $fast)} {
    lappend problems [format "clock to output %.1f, %.1f, %.1f ps at slow, typical, fast" $slow $typical $fast]
  }
}
verdict corner_order $problems "clock to output falling from slow to typical to fast"

if {$faults} {
  puts "VIEWS FAIL: $faults checks failed on the views of $block in $view_dir"
  exit 1
}
puts "VIEWS PASS: $block views in $view_dir read, link and carry every arc at all three corners"
