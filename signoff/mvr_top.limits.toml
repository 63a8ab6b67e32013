# mvr_top: frame store, crossbar, reader and raster around four mvr_link
kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 2.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 11.42857
uncertainty_ns = [0.05, 0.343]

[[timing.clock]]
name = ["rx_clk_*"]
modes = ["func"]
period_ns = 18.82353
uncertainty_ns = [0.05, 0.565]

[[timing.clock]]
name = ["pix_clk"]
modes = ["func"]
period_ns = 39.72195
uncertainty_ns = [0.05, 1.192]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["rx_data_*", "rx_ctrl_*"]
modes = ["func"]
input_ns = [0.0, 8.5]
against = "pin"
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["pix_data", "pix_line_valid", "pix_frame_valid"]
modes = ["func"]
output_ns = [0.0, 16.0]
against = "pin"
load_ff = 20.0

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_pixel_underruns"
max = 0

# Outline from the partitions and bank columns at 3:2, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 12000000
