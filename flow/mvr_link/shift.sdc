# mvr_link scan shift mode

source /opt/signoff/sdc.tcl

# The top drives scan_clk onto both clock pins in shift mode.
set scan_period 40.0
create_clock -name scan_clk -period $scan_period [get_ports {rx_clk core_clk}]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Scan mode is static in shift, and it routes the pin resets straight to the registers.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads of the top's cells
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Every other port follows the tester on scan_clk, timed from the mean arrival
set tester [at_mean_arrival scan_clk]
set shift_inputs [get_ports {rx_rst_n rx_data* rx_ctrl* core_rst_n wr_credit cfg_take crop_req crop_x0* crop_y0* crop_span* scan_en scan_in*}]
set_input_delay {*}$tester -max 16.0 $shift_inputs
set_input_delay {*}$tester -min 0.0 $shift_inputs
set_output_delay {*}$tester -max 16.0 [all_outputs]
set_output_delay {*}$tester -min 0.0 [all_outputs]
