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

# CLOCKS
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
create_clock -name cfg_clk -period 4000.0 [get_ports cfg_clk]
create_clock -name tck -period 20000.0 [get_ports tck]
set_clock_uncertainty -setup 30.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST CONTROLS
# Scan enable and test mode are static in each mode: low in function, high while the chains shift.
set_case_analysis $shift [get_ports {scan_en test_mode}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# REQUEST AND RESPONSE PORTS
set core [at_mean_arrival core_clk]
set request_in [get_ports {req0_valid req0_key* req0_plen* req0_map* req0_tag* req1_valid req1_key* req1_plen* req1_map* req1_tag* rsp0_ready rsp1_ready}]
set request_out [get_ports {req0_ready req1_ready rsp0_valid rsp0_value* rsp0_hit rsp0_tag* rsp1_valid rsp1_value* rsp1_hit rsp1_tag*}]
set_input_delay {*}$core -max 360.0 $request_in
set_input_delay {*}$core -min 0.0 $request_in
set_output_delay {*}$core -max 360.0 $request_out
set_output_delay {*}$core -min 0.0 $request_out

# PACKET BUS
set packet_in [get_ports {pkt_in_valid pkt_in_data*}]
set packet_out [get_ports {pkt_out_valid pkt_out_data*}]
set_input_delay {*}$core -max 445.0 $packet_in
set_input_delay {*}$core -min 0.0 $packet_in
set_output_delay {*}$core -max 445.0 $packet_out
set_output_delay {*}$core -min 0.0 $packet_out

# REGISTER PORT
set register [at_mean_arrival cfg_clk]
set register_in [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set register_out [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$register -max 2000.0 $register_in
set_input_delay {*}$register -min 0.0 $register_in
set_output_delay {*}$register -max 2000.0 $register_out
set_output_delay {*}$register -min 0.0 $register_out

# TAP
# The tester drives tms and tdi on the falling edge of tck and samples tdo on the rising edge.
set tap [at_mean_arrival tck]
set_input_delay {*}$tap -clock_fall -max 5000.0 [get_ports {tms tdi}]
set_input_delay {*}$tap -clock_fall -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max 5000.0 [get_ports tdo]
set_output_delay {*}$tap -min 0.0 [get_ports tdo]

# SCAN
# Bits 0 to 159 run through the slices on core_clk. A top chain is on core_clk or cfg_clk, so the bits from 160 up carry both.
# In function mode the scan ports carry nothing, since scan_en holds every flop on its functional input, and their
# budget only keeps them timed. A top chain's head may be on either clock, and its input counts from the mean
# core_clk arrival into the crossing bound of one core_clk period, so the budget is 250 ps, which leaves the head
# about 150 ps of wire at the 1.2 GHz grade.
set scan_budget [expr {$shift ? 1000.0 : 250.0}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set top_scan_in {}
set top_scan_out {}
set scan_width [llength [get_ports {scan_in[*]}]]
for {set bit 160} {$bit < $scan_width} {incr bit} {
  lappend top_scan_in scan_in\[$bit\]
  lappend top_scan_out scan_out\[$bit\]
}
set_input_delay {*}$core -max $scan_budget $scan_inputs
set_input_delay {*}$core -min 0.0 $scan_inputs
set_output_delay {*}$core -max $scan_budget $scan_outputs
set_output_delay {*}$core -min 0.0 $scan_outputs
set_input_delay {*}$register -add_delay -max $scan_budget [get_ports $top_scan_in]
set_input_delay {*}$register -add_delay -min 0.0 [get_ports $top_scan_in]
set_output_delay {*}$register -add_delay -max $scan_budget [get_ports $top_scan_out]
set_output_delay {*}$register -add_delay -min 0.0 [get_ports $top_scan_out]

# RESETS
# Each reset port is an input of its own clock, so that every input and every first synchronizer stage is timed:
# no external delay for core_rst_n and trst_n, and the register port's 2.0 ns for cfg_rst_n, as for every cfg_ port.
# The bounds below then hold the wire from the pin to the first stage, or to the TAP's flops.
set_input_delay {*}$core -max 0.0 [get_ports core_rst_n]
set_input_delay {*}$core -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$register -max 2000.0 [get_ports cfg_rst_n]
set_input_delay {*}$register -min 0.0 [get_ports cfg_rst_n]
set_input_delay {*}$tap -max 0.0 [get_ports trst_n]
set_input_delay {*}$tap -min 0.0 [get_ports trst_n]
# core_rst_n is asynchronous at the pin and meets only its two-stage synchronizer: bound the wire by one core_clk period and drop the hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# core_rst_n is asynchronous, its synchronizer covers the hold side.
set_false_path -hold -from [get_ports core_rst_n]
# cfg_rst_n is asynchronous at the pin and meets only its synchronizer: bound the wire by one cfg_clk period.
set_max_delay -ignore_clock_latency 4000.0 -from [get_ports cfg_rst_n]
# cfg_rst_n is asynchronous, its synchronizer covers the hold side.
set_false_path -hold -from [get_ports cfg_rst_n]
# trst_n clears the TAP at once: bound its recovery to the TAP's port budget.
set_max_delay -ignore_clock_latency 5000.0 -from [get_ports trst_n]
# trst_n is held for at least one tck period, which covers removal.
set_false_path -hold -from [get_ports trst_n]

# CLOCK CROSSINGS
# The three clocks are asynchronous. A crossing ends on a synchronizer or on words held stable behind one,
# so its setup check becomes a bound of one core_clk period and its hold check is dropped.
# Register-port request, address and data into the core side.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# Register-port request into the core side: held stable, synchronized.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# Acknowledge and read data back to the register port.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# Acknowledge and read data back: held stable, synchronized.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# MBIST start from the TAP into the sequencer.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks tck] -to [get_clocks core_clk]
# MBIST start from the TAP: synchronized.
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
# MBIST status captured by the TAP.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks tck]
# MBIST status: sticky flags and synchronized done and busy.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
