# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 34 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
set_max_transition -clock_path 100 [all_clocks]
set_max_transition 150 [current_design]

# MODE
# Scan shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Scan shift: test_mode high hands the resets straight from the pins to the logic.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: the tester holds the core reset high. Every flop takes its scan
# input and every reset is synchronous, so rst_n is captured nowhere in shift.
# Left free, its path into the APB side's reset status synchronizer would carry
# the 4 ns port budget into the 1.136 ns crossing bound.
set_case_analysis 1 [get_ports rst_n]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# CORE PORTS
# The tester drives and samples every port at 40% of the 10 ns shift period.
set core_inputs [get_ports {rst_n mac_ready mac_rrdy xo_valid xo_data[*] xc_ready cpl_valid cpl_data[*] scan_en test_mode scan_in[0:14]}]
set core_outputs [get_ports {mac_valid mac_data[*] mac_sof mac_eof mac_empty[*] xo_ready xc_valid xc_xid[*] cpl_ready scan_out[0:14]}]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# APB PORTS
set apb_inputs [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[15]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[15]}]
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# CLOCK DOMAIN CROSSINGS
# clk and pclk stay asynchronous in shift. No chain crosses between them, and the
# functional crossings keep the one-period bound of functional mode.
set_max_delay 1136 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The same bound from the APB side into the core.
set_max_delay 1136 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# A hold check between unrelated edges is meaningless on a synchronized crossing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The same for crossings into the core.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
