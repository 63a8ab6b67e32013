# mvr_top scan shift mode

source /opt/signoff/sdc.tcl

# The clock muxes pass scan_clk to every root in shift mode.
set scan_period 40.0
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Scan mode is static in shift, and it selects scan_clk at every clock mux and the pin resets at every register.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads of the specification
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Every other port follows the tester on scan_clk, timed from the mean arrival
set tester [at_mean_arrival scan_clk]
set shift_inputs [get_ports {core_rst_n pix_rst_n rx_rst_n_* rx_data_* rx_ctrl_* scan_en scan_in*}]
set_input_delay {*}$tester -max 16.0 $shift_inputs
set_input_delay {*}$tester -min 0.0 $shift_inputs
set_output_delay {*}$tester -max 16.0 [all_outputs]
set_output_delay {*}$tester -min 0.0 [all_outputs]
