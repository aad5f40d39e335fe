# FLAT DESIGN
# The top's netlist with every slice copy's netlist, or the slice alone,
# each level with its own extracted parasitics at both corners. The slice
# netlist's module is the block whose macros the flow's set-up reads, and
# its copies are the top's instances of that module.
foreach file [list $::env(SLICE_NETLIST) $::env(SLICE_SPEF)] {
  if {![file exists $file] || [file size $file] == 0} {
    puts "FLAT LOAD FAIL: missing input $file"
    exit 1
  }
}
set slice_modules {}
set handle [open $::env(SLICE_NETLIST)]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*module\s+\\?([^\s(]+)} $line -> name]} { lappend slice_modules $name }
}
close $handle
if {[llength $slice_modules] != 1} {
  puts "FLAT LOAD FAIL: the slice netlist $::env(SLICE_NETLIST) holds the modules {$slice_modules}, not one"
  exit 1
}
set slice_block [lindex $slice_modules 0]
set ::env(BLOCK) $slice_block
if {![info exists ::env(CORNERS)]} {
  set ::env(CORNERS) "slow fast"
}
source flow/setup.tcl

set flat_top $::env(FLAT_TOP)
set alone [expr {$flat_top eq $slice_block}]
set flat_sdc constraints/$flat_top.sdc
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
  set flat_sdc $::env(FLAT_SDC)
}
set inputs [list $flat_sdc]
if {!$alone} {
  lappend inputs $::env(ENGINE_NETLIST) $::env(ENGINE_SPEF)
}
foreach file $inputs {
  if {![file exists $file] || [file size $file] == 0} {
    puts "FLAT LOAD FAIL: missing input $file"
    exit 1
  }
}

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] { read_lef $file }
read_verilog $::env(SLICE_NETLIST)
if {!$alone} {
  read_verilog $::env(ENGINE_NETLIST)
}
link_design -hier $flat_top

# SLICE COPIES
# The top's netlist is read as text, because the linked design gives each
# copy a module of its own name.
set slice_paths {}
if {!$alone} {
  set handle [open $::env(ENGINE_NETLIST)]
  while {[gets $handle line] >= 0} {
    if {[regexp "^\\s*\\\\?$slice_block\\s+\\\\?(\\S+)\\s*\\(" $line -> copy]} { lappend slice_paths $copy }
  }
  close $handle
  set slice_paths [lsort -dictionary $slice_paths]
  if {![llength $slice_paths]} {
    puts "FLAT LOAD FAIL: the top $flat_top has no copy of $slice_block"
    exit 1
  }
  foreach path $slice_paths {
    if {[llength [get_pins -quiet $path/core_clk]] != 1} {
      puts "FLAT LOAD FAIL: the slice copy $path is not linked in $flat_top"
      exit 1
    }
  }
}

foreach corner $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  if {!$alone} {
    read_spef {*}$scope $::env(ENGINE_SPEF)
    foreach path $slice_paths {
      read_spef {*}$scope -path $path $::env(SLICE_SPEF)
    }
  } else {
    read_spef {*}$scope $::env(SLICE_SPEF)
  }
}

# SRAM VIEWS
# Every macro master of the LEFs that the set-up read, with its Liberty cell.
set sram_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock]} { continue }
    if {![llength [get_lib_cells -quiet */[$master getName]]]} {
      puts "FLAT LOAD FAIL: the SRAM master [$master getName] of $slice_block has no timing view"
      exit 1
    }
    lappend sram_cells */[$master getName]
  }
}
if {![llength $sram_cells]} {
  puts "FLAT LOAD FAIL: no SRAM master among the LEFs of $slice_block"
  exit 1
}

# Each mode is read in turn, as the flow's own reports do.
proc load_mode {mode} {
  global flat_sdc sram_cells
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $mode
  read_sdc $flat_sdc
  set_propagated_clock [all_clocks]

  # The slice's SDC gives its typical-only SRAM views twice the cell
  # derate. The top's SDC does not name them, so the flat run repeats it.
  set srams [get_lib_cells $sram_cells]
  set_timing_derate -early -cell_delay 0.90 $srams
  set_timing_derate -late -cell_delay 1.10 $srams
}

# A driver without parasitics is timed on an ideal wire. Only drivers of
# nets without loads, such as a spare adder carry, may go unannotated.
proc check_annotation {} {
  with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
  set loaded {}
  foreach line [split $listing "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} { continue }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} { lappend loaded $name; continue }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend loaded $name
    }
  }
  if {[llength $loaded]} {
    puts "FLAT LOAD FAIL: [llength $loaded] drivers of loaded nets have no parasitics, first [lrange $loaded 0 4]"
    exit 1
  }
}
