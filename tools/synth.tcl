set block $::env(BLOCK)
set build $::env(BUILD)
set_thread_count $::env(THREADS_SYN)
file mkdir $build/reports $build/logs

# LIBRARIES
# SS corner, flavours in the order given. Macros come last, since the first file sets the units.
read_liberty {*}$::env(SYNTH_LIBS)
foreach file $::env(SYNTH_LEFS) {
  read_lef $file
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# CELLS KEPT OUT
# DFFHQx4 has no scan twin. Scan flops arrive with the scan swap in layout.
# Registers, latches and clock gates come from the first flavour only.
set first [lindex $::env(VT_SUFFIXES) 0]
set barred {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF*}
foreach suffix [lrange $::env(VT_SUFFIXES) 1 end] {
  foreach kind {DFF* DHL* DLL*} {
    lappend barred ${kind}_ASAP7_75t_$suffix
  }
}
set_dont_use $barred
set_tie_cells -high [list TIEHIx1_ASAP7_75t_$first H] -low [list TIELOx1_ASAP7_75t_$first L]

# REGISTERS
# Sign-off pairs registers by name with the RTL, so none is joined, dropped as constant or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off
set_reset_inputs $::env(SYNTH_RESETS)

# Where a choice would show x in a four-state run of the gates while the RTL knows the value, the
# choice is built again as gates, so the netlist simulates from an unknown start like the RTL.
if {$::env(SYNTH_NEEDED_ARMS)} {
  set_design_rules -needed_arms
}

# RTL
set options [list -top $block]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $module
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)
link_design

# The clock gates of the RTL stay, also one whose enable is constant.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# CONSTRAINTS
set SIGNOFF_MODE func
set sdc_file constraints/$block.sdc
if {[info exists ::env(SYNTH_SDC)]} {
  set sdc_file $::env(SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort $::env(SYNTH_EFFORT) -stages $build/synth_stages
report_results > $build/reports/synth_results.txt
report_cell_usage -flat > $build/reports/synth_cells.txt
report_checks -path_count 5 > $build/reports/synth_paths.txt
write_netlist $build/1_synth.v
