# BLOCK AND MODE
set block $::env(BLOCK)
set build $::env(BUILD)
if {$block ni {lpm_slice lpm_engine lpm_slice_n512 lpm_engine_n512}} {
  error "BLOCK is '$block': use lpm_slice, lpm_engine, lpm_slice_n512 or lpm_engine_n512"
}

# LEVEL AND PART
# The half-depth part's blocks take their level's rules and its top's constraints.
set level [dict get {lpm_slice slice lpm_engine engine lpm_slice_n512 slice lpm_engine_n512 engine} $block]
set slice_block [dict get {lpm_slice lpm_slice lpm_engine lpm_slice lpm_slice_n512 lpm_slice_n512 lpm_engine_n512 lpm_slice_n512} $block]
file mkdir $build/logs $build/reports

# The SDC picks its mode from this variable, as sign-off sets it.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) func
}
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
set sdc_file constraints/[dict get {lpm_slice lpm_slice lpm_engine lpm_engine lpm_slice_n512 lpm_slice_n512 lpm_engine_n512 lpm_engine} $block].sdc

# The flow's core_clk period in ps comes from make, which counts it among
# each stage's inputs. The SDC reads it from the environment, and without
# it would fall back to its own default, so a session without it stops.
if {![info exists ::env(CORE_PERIOD_PS)] || ![string is double -strict $::env(CORE_PERIOD_PS)]} {
  error "CORE_PERIOD_PS is not set: the flow takes the core_clk period in ps from make"
}
puts "core_clk period in function mode: $::env(CORE_PERIOD_PS) ps"
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
}

# KIT
set platform $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
}
set kit_lib $platform/lib/NLDM
set kit_lef $platform/lef
set run_lib build/lib

# Flops and clock buffers come from the first threshold flavour.
set flavours {LVT RVT SLVT}
set lef_suffix {LVT L RVT R SLVT SL}

set tech_lef $kit_lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour $flavours {
  lappend cell_lefs $kit_lef/asap7sc7p5t_28_[dict get $lef_suffix $flavour]_1x_220121a.lef
}

# MACROS
# The run-time copies carry no power groups, so that sign-off counts the planned SRAM power alone.
set node_sram [dict get {lpm_slice fakeram_256x64 lpm_slice_n512 fakeram7_128x64} $slice_block]
set srams [list $node_sram fakeram7_256x32 fakeram7_64x28]
set macro_lefs {}
set macro_libs {}
foreach sram $srams {
  lappend macro_lefs $kit_lef/$sram.lef
  lappend macro_libs $run_lib/$sram.lib
}

# The top reads the hardened slice through its abstract.
set slice_views build/$slice_block/views
if {[info exists ::env(SLICE_VIEW_DIR)]} {
  set slice_views $::env(SLICE_VIEW_DIR)
}
if {$level eq "engine"} {
  lappend macro_lefs $slice_views/$slice_block.lef
}

# CORNERS
# Repair sees setup at the slow corner and hold at both.
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
set corner_code {slow SS fast FF typical TT}

proc corner_libs {corner} {
  global flavours kit_lib macro_libs level slice_block slice_views corner_code
  set code [dict get $corner_code $corner]
  set libs {}
  foreach flavour $flavours {
    foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
      lappend libs $kit_lib/asap7sc7p5t_[format $group $flavour $code].lib.gz
    }
    lappend libs $kit_lib/asap7sc7p5t_SEQ_${flavour}_${code}_nldm_220123.lib
  }
  lappend libs {*}$macro_libs
  if {$level eq "engine"} {
    lappend libs $slice_views/${slice_block}_$corner.lib
  }
  return $libs
}

foreach file [concat $tech_lef $cell_lefs $macro_lefs] {
  if {![file exists $file]} {
    error "missing LEF $file"
  }
}
foreach corner $corners {
  foreach file [corner_libs $corner] {
    if {![file exists $file]} {
      error "missing Liberty $file (make lib writes the run-time copies)"
    }
  }
}

# LIBERTY
suppress_message STA 1212
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_libs $corner] {
      read_liberty -corner $corner $file
    }
  }
} else {
  foreach file [corner_libs [lindex $corners 0]] {
    read_liberty $file
  }
}

# CELLS KEPT OUT
# DFFHQx4 has no scan twin, and scan and clock-gate cells come only from the netlist or the scan swap.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG*}

# The kit's delay cells fall under the *xp* bar, and hold repair alone may use them.
set delay_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}

# SPARE CELLS
# Spare cells and the nets that tie their inputs carry this prefix, by which
# scan leaves them out and a metal-only ECO finds them.
set spare_prefix spare_

# ROUTING LAYERS
set signal_layers [dict get {slice M2-M6 engine M2-M7} $level]
set clock_layers [dict get {slice M4-M6 engine M4-M7} $level]

proc apply_settings {} {
  global platform dont_use_cells signal_layers clock_layers sdc_file
  set_dont_use $dont_use_cells
  source $platform/setRC.tcl

  # The platform leaves M8 and M9 without resistance, which stops the drop analysis of the top grid.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers 0.25
  read_sdc $sdc_file
}

# MODES
# The SDC holds scan_en at 1 in shift mode, as sign-off does. OpenSTA passes
# no edge through a clock gate whose test enable is held at 1, and the
# flops behind it then get no hold repair on their scan paths. The flow's
# shift-mode sessions free scan_en so that the repair does not rest on the
# timer's reading of the gate, and their shift reports cover a superset of
# sign-off's paths. test_mode stays held.
proc read_mode {mode} {
  global sdc_file
  set ::SIGNOFF_MODE $mode
  read_sdc $sdc_file
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# HOLD REPAIR
# The delay cells are let in for the hold repair and barred again right
# after it, so that no setup, slew or sizing repair can pick them. The cells
# that it adds are counted by master in the log.
proc repair_hold {margin {setup_margin ""}} {
  global delay_cells
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} { dict set before [$inst getName] 1 }
  }

  unset_dont_use $delay_cells
  if {$setup_margin eq ""} {
    repair_timing -hold -hold_margin $margin
  } else {
    repair_timing -hold -hold_margin $margin -setup_margin $setup_margin
  }
  set_dont_use $delay_cells

  set added [dict create]
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]] && ![dict exists $before [$inst getName]]} {
      dict incr added [[$inst getMaster] getName]
    }
  }
  set total [tcl::mathop::+ 0 {*}[dict values $added]]
  puts "Hold repair in $::SIGNOFF_MODE mode: $total cells added ([join [lsort [dict keys $added]] {, }])"
  dict for {master count} $added { puts [format "  %-24s %5d" $master $count] }
}

# LOADING
# The first stage reads the netlist, every later one the database of the stage before.
# Layers need tracks, so the floorplan calls apply_settings once it has made them.
proc load_netlist {netlist} {
  global tech_lef cell_lefs macro_lefs block
  read_lef $tech_lef
  foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
  }
  read_verilog $netlist
  link_design $block
}

proc load_stage {odb} {
  read_db $odb
  apply_settings
}

# PORT BUFFERS
# Every switching port drives, or is driven by, a buffer of its own, which
# sign-off requires. Setup repair removes buffers that it finds of no use,
# a port's among them, so each stage that repairs puts a buffer back on any
# port that meets other logic directly. Clock ports and ports under case
# analysis are left to the tree and to repair; loads inside a macro and
# spare cells do not count as logic. Hold repair sizes some port buffers
# into delay cells, and those still count as the port's buffer.
proc buffer_bare_ports {{buffer_cell BUFx4_ASAP7_75t_R}} {
  global spare_prefix delay_cells
  set block [ord::get_db_block]
  set skip {core_clk cfg_clk tck scan_en test_mode}
  set added {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$name in $skip || $net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} { continue }
    set bare 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [string match "${spare_prefix}*" [[$iterm getInst] getName]]} { continue }
      set buffer [string match BUF* [$master getName]]
      foreach pattern $delay_cells {
        if {[string match $pattern [$master getName]]} { set buffer 1 }
      }
      if {[$bterm getIoType] eq "INPUT" && !$buffer} { set bare 1 }
      if {[$bterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getIoType] eq "OUTPUT" && !$buffer} { set bare 1 }
    }
    if {!$bare} { continue }
    insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects [get_ports $name]] -buffer_name port_buffer
    lappend added $name
  }
  puts "Port buffers put back: [llength $added] ([join $added {, }])"
  return [llength $added]
}

# Each stage leaves its database and a DEF of it.
proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
}
