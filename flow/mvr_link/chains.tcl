# Partition scan chains

# Chain indices of each functional clock, as in the interface's chain map
set scan_chains {rx_clk {0 1 2 3 4 5 6} core_clk {7}}

# The partition has no regional gate of its own, so no chain needs a lockup latch
set region_gates {}

# Run the stripes east to west, because a north-south link across the FIFO SRAMs has no vertical layer to use
set stripe_direction horizontal
