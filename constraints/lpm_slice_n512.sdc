# MODE
if {![info exists SIGNOFF_MODE]} {
  set SIGNOFF_MODE func
  if {[info exists ::env(SIGNOFF_MODE)]} {
    set SIGNOFF_MODE $::env(SIGNOFF_MODE)
  }
}
if {$SIGNOFF_MODE ni {func shift}} {
  error "SIGNOFF_MODE is '$SIGNOFF_MODE': use func or shift"
}
set shift [expr {$SIGNOFF_MODE eq "shift"}]

source /opt/signoff/sdc.tcl

# CLOCK
# The function mode's core_clk period in ps. The specification's part runs
# at 1.125 GHz (888.8 ps); the 1.2 GHz grade sets CORE_PERIOD_PS to 833.3,
# as a Tcl or environment variable. Shift stays at 4,000 ps in both.
if {![info exists CORE_PERIOD_PS]} {
  set CORE_PERIOD_PS 888.8
  if {[info exists ::env(CORE_PERIOD_PS)]} {
    set CORE_PERIOD_PS $::env(CORE_PERIOD_PS)
  }
}
if {![string is double -strict $CORE_PERIOD_PS] || $CORE_PERIOD_PS <= 0.0} {
  error "CORE_PERIOD_PS is '$CORE_PERIOD_PS': give the period in ps"
}
set core_period [expr {$shift ? 4000.0 : double($CORE_PERIOD_PS)}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so they carry twice the derate of the cells.
set srams [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x32 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# TEST CONTROLS
# Scan enable and test mode are static in each mode: low in function, high while the chains shift.
set_case_analysis $shift [get_ports {scan_en test_mode}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# SLICE PORTS
# Both sides of every port are registered. Each side gets 450 ps of the period, the slice's after uncertainty.
set core [at_mean_arrival core_clk]
set port_budget 450.0
set slice_in [get_ports {
  req_valid req_key* req_plen* req_map* req_tag* req_port
  rdi_valid rdi_key* rdi_plen* rdi_desc* rdi_tag* rdi_port
  rdo_ready rsp0_ready rsp1_ready
  tbl_valid tbl_we tbl_addr* tbl_wdata*
  bist_run bist_clear bist_we bist_re bist_addr* bist_data bist_last
  core_rst_n
}]
set slice_out [get_ports {
  req_ready rdi_ready
  rdo_valid rdo_key* rdo_plen* rdo_slice* rdo_desc* rdo_tag* rdo_port
  rsp0_valid rsp0_value* rsp0_hit rsp0_tag*
  rsp1_valid rsp1_value* rsp1_hit rsp1_tag*
  tbl_done tbl_rdata*
  bist_fail* bist_done
}]
set_input_delay {*}$core -max $port_budget $slice_in
set_input_delay {*}$core -min 0.0 $slice_in
set_output_delay {*}$core -max $port_budget $slice_out
set_output_delay {*}$core -min 0.0 $slice_out

# SCAN
# In shift the top's wire from its scan pins is counted into the slice's budget.
set scan_budget [expr {$shift ? 1500.0 : $port_budget}]
set_input_delay {*}$core -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
