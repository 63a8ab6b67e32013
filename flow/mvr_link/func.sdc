# mvr_link functional mode

source /opt/signoff/sdc.tcl

# Clocks
set core_period 11.42857
set rx_period 18.82353
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]
set_clock_uncertainty -setup 0.343 [get_clocks core_clk]
set_clock_uncertainty -setup 0.565 [get_clocks rx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk rx_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Scan is off in functional mode, so the test pins hold their reset values.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads of the top's cells. The partition's timing views are written without the
# driving cell (timing_view set), because the model would otherwise count it into every arc.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Link words: the PHY launches them from the rx_clk pin with 8.5 ns at most and 0 ns at least.
# The top adds up to 0.3 ns of port buffer to the data and up to 0.4 ns of scan mux to the clock.
set link_inputs [get_ports {rx_data* rx_ctrl*}]
set_input_delay -clock rx_clk -max 8.8 $link_inputs
set_input_delay -clock rx_clk -min -0.4 $link_inputs

# Core-side writes and configuration, timed from the mean core_clk arrival
set core_side [at_mean_arrival core_clk]
set core_inputs [get_ports {wr_credit cfg_take crop_req crop_x0* crop_y0* crop_span*}]
set core_outputs [get_ports {wr_valid wr_data* wr_index* wr_first wr_last wr_good cfg_pending cfg_valid cfg_data* cfg_last cfg_good}]
set_input_delay {*}$core_side -max 6.0 $core_inputs
set_input_delay {*}$core_side -min 0.0 $core_inputs
set_output_delay {*}$core_side -max 6.0 $core_outputs
set_output_delay {*}$core_side -min 0.0 $core_outputs

# Scan ports idle in functional mode, where the tester holds each chain against its own clock
set link_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set link_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set link_side [at_mean_arrival rx_clk]
set_input_delay {*}$link_side -max 6.0 $link_scan_in
set_input_delay {*}$link_side -min 0.0 $link_scan_in
set_output_delay {*}$link_side -max 6.0 $link_scan_out
set_output_delay {*}$link_side -min 0.0 $link_scan_out
set_input_delay {*}$core_side -max 6.0 [get_ports {scan_in[7]}]
set_input_delay {*}$core_side -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_side -max 6.0 [get_ports {scan_out[7]}]
set_output_delay {*}$core_side -min 0.0 [get_ports {scan_out[7]}]

# Link side to core side: Gray write pointer, frame queue, configuration buffer and flush acknowledge.
# Each bit is sampled by a two-stage synchroniser or is held stable by a synchronised flag, so one core period bounds the skew.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk] ;# asynchronous crossing, bounded by the line above

# Core side to link side: Gray read pointer and flush request, each through a two-stage synchroniser.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk] ;# asynchronous crossing, bounded by the line above

# The crop request from a top core_clk register enters a link-side synchroniser within one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports crop_req]
set_false_path -hold -from [get_ports crop_req] ;# asynchronous input, bounded by the line above

# Crop settings are held from request to acknowledge and taken two link cycles after the synchronised request.
set_max_delay $rx_period -ignore_clock_latency -from [get_ports {crop_x0* crop_y0* crop_span*}]
set_false_path -hold -from [get_ports {crop_x0* crop_y0* crop_span*}] ;# quasi-static settings, bounded by the line above

# The acknowledge and wake flags leave link-side registers for synchronisers in the top.
set_max_delay 4.0 -ignore_clock_latency -to [get_ports {crop_ack wake_rx}]
set_false_path -hold -to [get_ports {crop_ack wake_rx}] ;# asynchronous outputs, bounded by the line above

# Resets assert asynchronously and are released through a synchroniser in each domain.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports {rx_rst_n core_rst_n}]
set_false_path -hold -from [get_ports {rx_rst_n core_rst_n}] ;# asynchronous reset inputs, bounded by the line above
