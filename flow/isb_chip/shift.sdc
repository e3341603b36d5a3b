# isb_chip, scan shift mode

# clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name lrx_clk -period 40.0 [get_ports lrx_clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
create_clock -name spi_sclk -period 40.0 [get_ports spi_sclk]

# The back-channel divider in isb_core keeps running in test mode, forwarded on its pad.
create_generated_clock -name bc_clk -source [get_ports core_clk] -divide_by 2 [get_ports bc_clk]

set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test clock muxes in isb_core put every register on core_clk
set_case_analysis 1 [get_ports test_mode]

# scan flops shift
set_case_analysis 1 [get_ports scan_en]

# the tester holds rst_n high while the chains shift
set_case_analysis 1 [get_ports rst_n]

# The tester holds the functional data inputs low while the chains shift. Every
# register behind them takes its scan input then, and the scan shift simulation drives
# them at random all the same.
set_case_analysis 0 [get_ports {lrx_data[*] lrx_ctl[*] hevt[*] spi_mosi}]

# board
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 8.0 [all_outputs]

source /opt/signoff/sdc.tcl

# every data port on core_clk, 0 to 20% of the 40 ns period
set core_outside [at_mean_arrival core_clk]
set data_inputs [get_ports {scan_in[*]}]
set data_outputs [get_ports {htx_clk htx_data[*] htx_mark[*] spi_miso scan_out[*]}]
set_input_delay {*}$core_outside -max 8.0 $data_inputs
set_input_delay {*}$core_outside -min 0.0 $data_inputs
set_output_delay {*}$core_outside -max 8.0 $data_outputs
set_output_delay {*}$core_outside -min 0.0 $data_outputs

# back channel, 0 to 20% of bc_clk
set bc_outside [at_mean_arrival bc_clk]
set_output_delay {*}$bc_outside -max 16.0 [get_ports {bc_data[*] bc_ctl}]
set_output_delay {*}$bc_outside -min 0.0 [get_ports {bc_data[*] bc_ctl}]

# spi_cs_n still clears the SPI bit counter at any time, so its release is bounded and
# has no hold check.
set_max_delay -ignore_clock_latency 11.428 -from [get_ports spi_cs_n]
set_false_path -hold -from [get_ports spi_cs_n]
