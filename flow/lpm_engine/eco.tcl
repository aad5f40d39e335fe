source flow/setup.tcl
set ::clock_tree_built 1
load_stage $build/6_route.odb

set reports $build/reports
set chip [ord::get_db_block]
set_propagated_clock [all_clocks]

proc extract {name} {
  global platform build
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$name.spef
  read_spef $build/$name.spef
}

# Worst setup in function mode, worst hold of both modes at both corners,
# and the count of slew, load and fanout misses.
proc misses {} {
  set found [dict create]
  read_mode func
  dict set found setup_ps [worst_slack -max]
  dict set found hold_func_ps [worst_slack -min]
  dict set found electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  read_mode shift
  dict set found hold_shift_ps [worst_slack -min]
  read_mode func
  return $found
}

proc report_misses {file found} {
  set out [open $file a]
  dict for {key value} $found { puts $out [format "%-14s %.1f" $key $value] }
  close $out
}

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract 6_eco_in
file delete $reports/eco.txt
set before [misses]
report_misses $reports/eco.txt $before

# Sign-off's extraction reads hold about 1 ps worse than this one, and the
# detailed routes of the packet bus inputs come out shorter than their
# global routes. Hold under 7 ps at either corner or mode is repaired to 7 ps.
set hold_reserve 7.0

# The packet bus's first stage is clocked about 50 ps ahead of the tree's
# mean arrival, so its input paths have little room on either side. Hold
# cells stop where the estimated setup would fall under 10 ps.
set setup_reserve 10.0
set needed [expr {[dict get $before setup_ps] < 0.0 || [dict get $before hold_func_ps] < $hold_reserve
  || [dict get $before hold_shift_ps] < $hold_reserve}]

# REVISION MARGIN
# Revision 1 joins its IDCODE into the next state of seven core_rdata
# registers through a NOR2 and an inverter on spares. With their wires, and
# the old driver's longer wire to the NOR2, that took 122 ps of bit 26's
# setup slack on the first layout of this RTL. The base top's repair
# therefore times those registers with 150 ps more setup uncertainty than
# the SDC's 30 ps. The stage's first reading above is without it.
if {$block eq "lpm_engine"} {
  foreach bit {0 16 18 22 23 26 28} {
    set clock_pin [get_pins "u_cfg_port.core_rdata\\\[$bit\\\]*/CLK"]
    if {[llength $clock_pin] != 1} {
      error "ECO: no single clock pin of core_rdata\[$bit\]"
    }
    set_clock_uncertainty -setup 180.0 $clock_pin
  }
  set margin_setup [misses]
  set out [open $reports/eco.txt a]
  puts $out "with the revision margin"
  close $out
  report_misses $reports/eco.txt $margin_setup
  if {[dict get $margin_setup setup_ps] < 0.0} {
    set needed 1
  }
}

# REPAIR ON THE ROUTED DATABASE
# Only timing is repaired here. repair_design on extracted wires buffers the
# nets that run over the slices against crosstalk, as at global route.
# The slices are FIRM and stay where the floorplan put them. Cells that
# repair adds, resizes or moves lose their wires and are routed again.
proc repair_round {with_hold} {
  global chip reports hold_reserve setup_reserve
  set placed [dict create]
  foreach inst [$chip getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  global_route -start_incremental
  read_mode func
  repair_timing -setup -setup_margin 5
  if {$with_hold} {
    repair_hold $hold_reserve $setup_reserve

    # The shift mode has hold checks of its own, at the scan ports and on
    # the chains, so hold is repaired in it too.
    read_mode shift
    repair_hold $hold_reserve $setup_reserve
    read_mode func
  }
  buffer_bare_ports
  detailed_placement
  check_placement

  set touched [dict create]
  foreach inst [$chip getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $placed $name] && [dict get $placed $name] eq $now} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "ECO: [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64

  extract 6_eco_out
  set after [misses]
  set out [open $reports/eco.txt a]
  puts $out "after the [expr {$with_hold ? "repair" : "setup repair"}], [dict size $touched] nets routed again"
  close $out
  report_misses $reports/eco.txt $after
  return $after
}

# The routed wires of the hold cells on the packet bus inputs can come out
# longer than repair estimates them, and on release 1.5's outline the
# first round left setup at -0.3 ps. A second round then repairs setup
# alone.
if {$needed} {
  set after [repair_round 1]
  if {[dict get $after setup_ps] < 0.0} {
    repair_round 0
  }
}

save_stage 6_eco
