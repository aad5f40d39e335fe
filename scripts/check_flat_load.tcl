# FLAT DESIGN
# The top's netlist with every slice copy's netlist, or the slice alone,
# each level with its own extracted parasitics at both corners.
set ::env(BLOCK) lpm_slice
if {![info exists ::env(CORNERS)]} {
  set ::env(CORNERS) "slow fast"
}
source flow/setup.tcl

set flat_top $::env(FLAT_TOP)
set inputs [list $::env(SLICE_NETLIST) $::env(SLICE_SPEF)]
if {$flat_top eq "lpm_engine"} {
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
if {$flat_top eq "lpm_engine"} {
  read_verilog $::env(ENGINE_NETLIST)
}
link_design -hier $flat_top

set slice_paths {}
if {$flat_top eq "lpm_engine"} {
  for {set index 0} {$index < 8} {incr index} {
    if {[llength [get_pins -quiet u_slice$index/core_clk]] != 1} {
      puts "FLAT LOAD FAIL: the top has no slice copy u_slice$index"
      exit 1
    }
    lappend slice_paths u_slice$index
  }
}

foreach corner $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  if {$flat_top eq "lpm_engine"} {
    read_spef {*}$scope $::env(ENGINE_SPEF)
    foreach path $slice_paths {
      read_spef {*}$scope -path $path $::env(SLICE_SPEF)
    }
  } else {
    read_spef {*}$scope $::env(SLICE_SPEF)
  }
}

# Each mode is read in turn, as the flow's own reports do.
proc load_mode {mode} {
  global flat_top
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $mode
  read_sdc constraints/$flat_top.sdc
  set_propagated_clock [all_clocks]

  # The slice's SDC gives its typical-only SRAM views twice the cell
  # derate. The top's SDC does not name them, so the flat run repeats it.
  set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_64x28}]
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
