# core_clk trunk plan

# Every core_clk sink is planned at one latency at the slow corner
set core_latency 4.0

# Taps: gate instance (none for the ungated spine), tap pin, planned latency in ns.
# A partition's tap is its core_clk pin, and a region's tap is the output of the trunk's last buffer.
# Each planned latency is the common latency less the mean insertion below the tap, measured on the
# balanced trees of run balance-trial (regions 0.73 to 1.42 ns) and on the routed partition of run
# route-5 (1.1 ns).
set core_taps {
    P2 {gate {g_link[2].u_gate.u_gate.u_gate} pin u_link2/core_clk planned 2.90}
    P0 {gate {g_link[0].u_gate.u_gate.u_gate} pin u_link0/core_clk planned 2.90}
    P3 {gate {g_link[3].u_gate.u_gate.u_gate} pin u_link3/core_clk planned 2.90}
    P1 {gate {g_link[1].u_gate.u_gate.u_gate} pin u_link1/core_clk planned 2.90}
    R  {gate {u_reader_gate.u_gate.u_gate} pin clk_tap_R/X planned 2.95}
    B0 {gate {u_frame_store.g_pair[0].u_gate.u_gate.u_gate} pin clk_tap_B0/X planned 2.75}
    B1 {gate {u_frame_store.g_pair[1].u_gate.u_gate.u_gate} pin clk_tap_B1/X planned 2.95}
    B2 {gate {u_frame_store.g_pair[2].u_gate.u_gate.u_gate} pin clk_tap_B2/X planned 2.95}
    B3 {gate {u_frame_store.g_pair[3].u_gate.u_gate.u_gate} pin clk_tap_B3/X planned 2.95}
    B4 {gate {u_frame_store.g_pair[4].u_gate.u_gate.u_gate} pin clk_tap_B4/X planned 2.80}
    S0 {gate none pin clk_tap_S0/X planned 3.25}
    S1 {gate none pin clk_tap_S1/X planned 2.85}
    S2 {gate none pin clk_tap_S2/X planned 2.60}
    S3 {gate none pin clk_tap_S3/X planned 2.60}
    S4 {gate none pin clk_tap_S4/X planned 2.90}
    C  {gate none pin clk_tap_C/X planned 2.95}
}
