# Times in ps and loads in fF, the units of the ASAP7 libraries.
# SIGNOFF_MODE selects func or shift; the flow reads this file without it and times func with scan_en left free.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {![info exists sdc_mode]} {
  set sdc_mode flow
}
set shift [expr {$sdc_mode eq "shift"}]

# CLOCKS
if {$shift} {
  set core_period 10000
  set sd_period 10000
  set reg_period 10000
} else {
  set core_period 1111
  set sd_period 4807
  set reg_period 4000
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]

# The host's SD clock enters the core at the PHY's output pin, so the clock is created on that inner pin.
set phy [get_cells -hierarchical -filter "ref_name == sdphy"]
create_clock -name sd_clk -period $sd_period [get_pins [get_full_name $phy]/sd_clk]

if {$shift} {
  set_clock_uncertainty -setup 30 [all_clocks]
  set_clock_uncertainty -hold 10 [all_clocks]
} else {
  set_clock_uncertainty -setup 30 [get_clocks core_clk]
  set_clock_uncertainty -hold 10 [get_clocks core_clk]
  set_clock_uncertainty -setup 150 [get_clocks sd_clk]
  set_clock_uncertainty -hold 10 [get_clocks sd_clk]
  set_clock_uncertainty -setup 120 [get_clocks reg_clk]
  set_clock_uncertainty -hold 10 [get_clocks reg_clk]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST MODE
if {$shift} {
  # Shift mode: the SD domain runs on core_clk through the test clock mux, and reset bypasses its synchronizers.
  set_case_analysis 1 [get_ports scan_mode]
  # Shift mode: every flop takes its scan input and every clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Functional mode: the SD domain runs on sd_clk and the transmit enables are not forced off by test mode.
  set_case_analysis 0 [get_ports scan_mode]
}
if {$sdc_mode eq "func"} {
  # Functional mode: scan inputs are ignored and clock gates follow their enables. The flow leaves
  # scan_en free instead, so that shift paths get hold repair.
  set_case_analysis 0 [get_ports scan_en]
}

# DERATES
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05

# The SRAM macros have a typical view only, so their delays and checks carry 10% at every corner.
# The PHY's three views give the same figures at every corner, so it is derated the same way.
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 sdphy} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
  set_timing_derate -cell_check -early 1.10 [get_lib_cells */$macro]
  set_timing_derate -cell_check -late 1.10 [get_lib_cells */$macro]
}

# BOARD DRIVE AND LOAD
# Every input is driven by a BUFx4 and every output sees 10 fF. The block's timing views are
# written without the driver, which write_timing_model would count into every arc.
if {![info exists ::cqe_timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set reg_reference [at_mean_arrival reg_clk]
set sd_reference [at_mean_arrival sd_clk]

# west: NVMe, pointer table and SD data, core_clk
set west_inputs [get_ports -filter "direction == input" {sq_* cq_* ptr_* sdd_*}]
set west_outputs [get_ports -filter "direction == output" {sq_* cq_* ptr_* sdd_*}]
set_input_delay {*}$core_reference -max 500 $west_inputs
set_input_delay {*}$core_reference -min 0 $west_inputs
set_output_delay {*}$core_reference -max 500 $west_outputs
set_output_delay {*}$core_reference -min 0 $west_outputs

# east: flash ports, core_clk
set east_inputs [get_ports -filter "direction == input" fl_*]
set east_outputs [get_ports -filter "direction == output" fl_*]
set_input_delay {*}$core_reference -max 600 $east_inputs
set_input_delay {*}$core_reference -min 0 $east_inputs
set_output_delay {*}$core_reference -max 600 $east_outputs
set_output_delay {*}$core_reference -min 0 $east_outputs

# north: register port, reg_clk
set north_inputs [get_ports -filter "direction == input" csr_*]
set north_outputs [get_ports -filter "direction == output" csr_*]
set_input_delay {*}$reg_reference -max 1600 $north_inputs
set_input_delay {*}$reg_reference -min 0 $north_inputs
set_output_delay {*}$reg_reference -max 1600 $north_outputs
set_output_delay {*}$reg_reference -min 0 $north_outputs

# north: scan chains, chain 6 on the SD clock tree and chain 7 on reg_clk
if {$shift} {
  set scan_budget 3000
  set sd_chain_reference $core_reference
} else {
  set scan_budget 500
  set sd_chain_reference $sd_reference
}
set core_scan_ports [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$core_reference -max $scan_budget $core_scan_ports
set_input_delay {*}$core_reference -min 0 $core_scan_ports
set core_scan_ports [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core_reference -max $scan_budget $core_scan_ports
set_output_delay {*}$core_reference -min 0 $core_scan_ports
set_input_delay {*}$sd_chain_reference -max $scan_budget [get_ports {scan_in[6]}]
set_input_delay {*}$sd_chain_reference -min 0 [get_ports {scan_in[6]}]
set_output_delay {*}$sd_chain_reference -max $scan_budget [get_ports {scan_out[6]}]
set_output_delay {*}$sd_chain_reference -min 0 [get_ports {scan_out[6]}]
set_input_delay {*}$reg_reference -max $scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$reg_reference -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_reference -max $scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$reg_reference -min 0 [get_ports {scan_out[7]}]

# RESETS
# The reset pins are asynchronous. Each reaches its own reset synchronizer, and sd_rst_n also forces the
# PHY transmit enables off through gates. Each is launched by its own domain's clock and bounded by one
# period of that clock, without a hold check. Clear and preset arcs are timed, so that the SD reset's
# force-off path runs from the pin through the synchronizer's last stage to the PHY. The core and register
# synchronizers assert their resets synchronously downstream, so their clear arcs are cut and those pins
# end at the synchronizers, as the SD reset pin does except toward the PHY.
set ::sta_preset_clear_arcs_enabled 1
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock sd_clk [get_ports sd_rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n] ;# asynchronous reset pin
set_false_path -hold -from [get_ports core_rst_n] ;# asynchronous reset pin
set_max_delay -ignore_clock_latency $sd_period -from [get_ports sd_rst_n] ;# asynchronous reset pin, also the PHY transmit enable gates
set_false_path -hold -from [get_ports sd_rst_n] ;# asynchronous reset pin, also the PHY transmit enable gates
set_max_delay -ignore_clock_latency $reg_period -from [get_ports reg_rst_n] ;# asynchronous reset pin
set_false_path -hold -from [get_ports reg_rst_n] ;# asynchronous reset pin
# Clear arcs of the core and register synchronizers: their pins are bounded to the synchronizers alone.
set_disable_timing -from RESETN -to QN [get_cells -hierarchical -filter "ref_name =~ DFFASRHQN*" \
  {u_clocks.u_core_reset_sync.reset_stage_q* u_clocks.u_reg_reset_sync.reset_stage_q*}]

# PHY TRANSMIT ENABLE FORCE-OFF
# The synchronized SD reset and sd_off force the PHY transmit enables off without sd_clk, so their paths
# through the gate to the PHY pins carry 2.0 ns, the bound given to the PHY's owner. The reset's path runs
# from the pin through the clear arc of the synchronizer's last stage.
# sd_off is the only core_clk launch that reaches those pins. scan_mode is held by case analysis in every
# mode, so its path is not timed.
set phy_enable_pins [get_pins [get_full_name $phy]/tx_*_oe*]
set_max_delay -ignore_clock_latency 2000 -from [get_ports sd_rst_n] -to $phy_enable_pins ;# asynchronous force-off, reset pin
set_max_delay -ignore_clock_latency 2000 -from [get_clocks core_clk] -to $phy_enable_pins ;# asynchronous force-off, sd_off

# CROSSINGS
# The three clocks are asynchronous. Data crosses through two-flop synchronizers, Gray-coded FIFO pointers
# or a handshake that holds its data stable. The bound of one core_clk period keeps the skew between the
# bits of a Gray pointer under one cycle of the faster side. Hold between unrelated clocks has no meaning.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks sd_clk] ;# asynchronous crossing
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sd_clk] ;# asynchronous crossing
set_max_delay -ignore_clock_latency $core_period -from [get_clocks sd_clk] -to [get_clocks core_clk] ;# asynchronous crossing
set_false_path -hold -from [get_clocks sd_clk] -to [get_clocks core_clk] ;# asynchronous crossing
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks reg_clk] ;# asynchronous crossing
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk] ;# asynchronous crossing
set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -to [get_clocks core_clk] ;# asynchronous crossing
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk] ;# asynchronous crossing
