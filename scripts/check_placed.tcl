source flow/setup.tcl
set stage 4_place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
set faults 0

proc verdict {name count detail} {
  global faults
  if {$count == 0} {
    puts "CHECK $name: pass"
  } else {
    puts "CHECK $name: FAIL, $count $detail"
    incr faults
  }
}

# CONSTRAINTS
# The SDC is read with the logger captured, so that a name that matches nothing counts as a fault.
read_db $build/$stage.odb
utl::redirectStringBegin
apply_settings
set sdc_log [utl::redirectStringEnd]
puts $sdc_log
set unmatched 0
foreach line [split $sdc_log \n] {
  if {[regexp -nocase {not found|matches nothing|matched no|no .* matched} $line]} {
    incr unmatched
  }
}
verdict sdc_names $unmatched "SDC names match nothing"

with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops }
puts $setup_report
set gaps [regexp -all -line {^\s*Warning} $setup_report]
if {$gaps == 0 && [regexp -line {^\s*[^\[\s]} $setup_report]} {
  set gaps 1
}
verdict constrained $gaps "check_setup warnings"

# PLACEMENT
set placement_faults 0
if {[catch {check_placement -verbose -report_file_name $build/reports/check_placement.rpt} message]} {
  puts $message
  incr placement_faults
}
verdict placement $placement_faults "placement faults"

# MACROS
# Every macro is fixed, inside the core, on the manufacturing grid, turned only by mirroring or 180 degrees, and apart from the others.
set chip_block [ord::get_db_block]
set core [$chip_block getCoreArea]
set grid 1
set tech [ord::get_db_tech]
if {[$tech hasManufacturingGrid]} {
  set grid [$tech getManufacturingGrid]
}
set macros {}
foreach inst [$chip_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "macro $name is [$inst getPlacementStatus], not fixed"
    incr illegal
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "macro $name lies outside the core"
    incr illegal
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    puts "macro $name is turned [$inst getOrient]"
    incr illegal
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    puts "macro $name is off the manufacturing grid"
    incr illegal
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] <= $name} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "macros $name and [$other getName] overlap"
      incr illegal
    }
  }
}
if {[llength $macros] == 0 && $level eq "slice"} {
  puts "no macro found in $block"
  incr illegal
}
verdict macros $illegal "macro faults in [llength $macros] macros"

# SUPPLIES
set unconnected 0
# A part that hangs on only through a macro's own pins counts as unconnected, as at sign-off.
foreach net {VDD VSS} {
  utl::redirectStringBegin
  set failed [catch {check_power_grid -net $net -error_file $build/reports/check_grid_$net.rpt} message]
  set grid_log [utl::redirectStringEnd]
  puts $grid_log
  if {$failed} {
    puts "$net: $message"
    incr unconnected
  }
  incr unconnected [regexp -all {PSM-9097} $grid_log]
}
foreach inst [$chip_block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$unconnected < 10} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
      incr unconnected
    }
  }
}
verdict supplies $unconnected "supply faults"

if {$faults > 0} {
  puts "CHECK placed $block: FAIL in $faults checks"
  exit 1
}
puts "CHECK placed $block: pass"
