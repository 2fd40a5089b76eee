# Manakin-RSP, functional mode, sky130hd

# Clock period
# Each run names the clk period (12.5 ns for releases 1.0 to 1.2, 10 ns for
# release 1.3), and every bound below that follows it is derived from it.
if {[info exists ::CLK_PERIOD]} {
  set clk_period $::CLK_PERIOD
} elseif {[info exists ::env(CLK_PERIOD)]} {
  set clk_period $::env(CLK_PERIOD)
} else {
  error "manakin_rsp_func.sdc: CLK_PERIOD is not set"
}

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 25.0 [get_ports pclk]
set_clock_uncertainty -setup [expr {$clk_period * 3 / 100.0}] [get_clocks clk]
set_clock_uncertainty -setup 0.75 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# Mode
# A layout run may set FREE_TEST_CONTROLS=1 to leave the test controls free,
# so that repair also sees the shift paths. They are bounded further down.
set test_controls [get_ports {test_mode scan_en}]
set free_test_controls [expr {[info exists ::env(FREE_TEST_CONTROLS)] && $::env(FREE_TEST_CONTROLS)}]
if {!$free_test_controls} {
  # The tester holds both test controls low in functional operation, which
  # selects the synchronized resets and leaves the scan chains idle.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The SRAM macros have a typical view only, so they get twice the derate.
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.011 [all_outputs]

# Slew limit
# The SRAM macros limit their address and mask pins to 0.04 ns, where their
# tables end, and no cell meets that at the slow corner. Those pins are held
# to this design-wide limit instead.
set_max_transition 0.75 [current_design]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set pclk_reference [at_mean_arrival pclk]

# Input stream
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$clk_reference -max 4.4 $stream_inputs
set_input_delay {*}$clk_reference -min 0.0 $stream_inputs
set_output_delay {*}$clk_reference -max 4.4 [get_ports s_axis_tready]
set_output_delay {*}$clk_reference -min 0.0 [get_ports s_axis_tready]

# Output stream
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$clk_reference -max 6.2 $stream_outputs
set_output_delay {*}$clk_reference -min 0.0 $stream_outputs
set_input_delay {*}$clk_reference -max 6.2 [get_ports m_axis_tready]
set_input_delay {*}$clk_reference -min 0.0 [get_ports m_axis_tready]

# APB and interrupt
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}$pclk_reference -max 11.0 $apb_inputs
set_input_delay {*}$pclk_reference -min 0.0 $apb_inputs
set_output_delay {*}$pclk_reference -max 11.0 $apb_outputs
set_output_delay {*}$pclk_reference -min 0.0 $apb_outputs

# Scan ports
# They carry nothing with scan_en low, and get loose budgets so that every
# port stays constrained. Chain 7 runs on pclk, the others on clk.
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_reference -max [expr {$clk_period / 2}] $clk_scan_in
set_input_delay {*}$clk_reference -min 0.0 $clk_scan_in
set_output_delay {*}$clk_reference -max [expr {$clk_period / 2}] $clk_scan_out
set_output_delay {*}$clk_reference -min 0.0 $clk_scan_out
set_input_delay {*}$pclk_reference -max 12.5 [get_ports {scan_in[7]}]
set_input_delay {*}$pclk_reference -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$pclk_reference -max 12.5 [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_reference -min 0.0 [get_ports {scan_out[7]}]

# Resets
# rst_n and presetn are asynchronous and reach only the two stages of their
# reset synchronizers in this mode. Each is bounded by one period of its own
# clock so that an assertion acts within a cycle, and has no hold check
# because the release is resynchronized.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 25.0 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Test controls
if {$free_test_controls} {
  # Left free for layout, test_mode and scan_en are still static within a
  # test, so we bound them to one clk period and drop their hold checks. The
  # resets then also pass the bypass to every register, under the bounds
  # above. The input delays only give the clock gates' test pins a clocked
  # check.
  set_input_delay 0.0 -clock clk $test_controls
  set_input_delay 0.0 -clock pclk -add_delay $test_controls
  set_max_delay $clk_period -ignore_clock_latency -from $test_controls
  set_false_path -hold -from $test_controls
}

# Clock-domain crossings
# clk and pclk are asynchronous. Every crossing ends in a synchronizer or in
# data that a synchronized handshake holds still, so we bound it to one clk
# period, to keep the bus skew well below the two-stage handshake delay, and
# drop its hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
