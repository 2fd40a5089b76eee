# Manakin-RSP, scan shift mode, sky130hd

# Clocks
# The tester drives both clock ports at 25 MHz while shifting.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 1.2 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# Mode
# While shifting, test_mode bypasses the reset synchronizers and opens every
# clock gate in front of registers, and scan_en selects the scan input of
# every register. The gates at the SRAM clock pins of release 1.2 follow
# their port enables.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# Scan chains
# Chains 0 to 6 shift on clk and chain 7 on pclk. The tester drives and
# strobes within a quarter of the shift period.
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_reference -max 10.0 $clk_scan_in
set_input_delay {*}$clk_reference -min 0.0 $clk_scan_in
set_output_delay {*}$clk_reference -max 10.0 $clk_scan_out
set_output_delay {*}$clk_reference -min 0.0 $clk_scan_out
set_input_delay {*}$pclk_reference -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$pclk_reference -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$pclk_reference -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_reference -min 0.0 [get_ports {scan_out[7]}]

# Functional ports
# The tester holds the inputs and ignores the outputs while shifting. They
# get the same tester budget, so that every port stays constrained.
set clk_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set clk_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set pclk_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set pclk_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}$clk_reference -max 10.0 $clk_inputs
set_input_delay {*}$clk_reference -min 0.0 $clk_inputs
set_output_delay {*}$clk_reference -max 10.0 $clk_outputs
set_output_delay {*}$clk_reference -min 0.0 $clk_outputs
set_input_delay {*}$pclk_reference -max 10.0 $pclk_inputs
set_input_delay {*}$pclk_reference -min 0.0 $pclk_inputs
set_output_delay {*}$pclk_reference -max 10.0 $pclk_outputs
set_output_delay {*}$pclk_reference -min 0.0 $pclk_outputs

# Resets
# With test_mode high, rst_n and presetn bypass their synchronizers and
# reach every register of their domain. The tester moves them only between
# shift cycles, so we bound them to half a shift period and drop their hold
# checks.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Clock-domain crossings
# No chain crosses between the clocks, so the paths that remain between them
# are functional ones that shifting does not use. We bound them to one shift
# period and drop their hold checks.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
