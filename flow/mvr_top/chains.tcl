# Top scan chains

# Chain indices of each functional clock, as in the interface's chain map; chains 0 to 31 run through the partitions
set scan_chains {core_clk {32 33 34 35 36 37 38 39 40 41 42} pix_clk {43}}

# Regional gates next to the core root: a chain that passes from one region to another gets a lockup latch
set region_gates {*u_gate.u_gate.u_gate *u_reader_gate.u_gate.u_gate}
