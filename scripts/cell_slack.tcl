# INPUTS
foreach name {STAGE_DB SPEF SLACK_OUT CELL_PATTERN} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}
foreach name {STAGE_DB SPEF} {
  if {![file exists $::env($name)]} { error "no file at $::env($name)" }
}
source flow/setup.tcl
set ::clock_tree_built 1
load_stage $::env(STAGE_DB)
read_spef $::env(SPEF)
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# SLACK AT CELL OUTPUTS
set block [ord::get_db_block]
set out [open $::env(SLACK_OUT) w]
puts $out "# instance master pin setup_ps hold_ps, corners [join $corners {, }], core_clk $::env(CORE_PERIOD_PS) ps"
set written 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match $::env(CELL_PATTERN) $master]} { continue }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} { error "no timing pin for [$inst getName]/[[$iterm getMTerm] getName]" }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts $out "[$inst getName] $master [[$iterm getMTerm] getName] $setup $hold"
    incr written
  }
}
close $out
if {!$written} { error "no output pin of a cell matching $::env(CELL_PATTERN)" }
puts "SLACK $written pins written to $::env(SLACK_OUT)"
