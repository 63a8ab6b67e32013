# mvr_link: one link partition, placed four times in mvr_top
kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 1.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 11.42857
uncertainty_ns = [0.05, 0.343]

[[timing.clock]]
name = ["rx_clk"]
modes = ["func"]
period_ns = 18.82353
uncertainty_ns = [0.05, 0.565]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "bench_link_words_per_cycle_pct"
min = 100

# Outline at the specification's 52% starting utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 850000
