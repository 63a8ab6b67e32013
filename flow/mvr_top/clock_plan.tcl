# core_clk trunk plan

# Plan the middle of every core_clk sink span at one latency at the slow corner
set core_latency 4.0

# Balance each region into this window below its tap, and pad each tap to within this tolerance of its
# plan by the flow's estimate
set region_window 0.35
set tap_tolerance 0.05

# Pad each tap to its plan less this offset, by which the extracted wires of run top-12 gave every tap
# later than the clock tree stage's estimate: +0.113 to +0.280 ns at the slow corner, +0.18 ns on the
# mean (the clock check read every tap 0.108 to 0.305 ns late against its plan). Of that, +0.124 ns
# arises ahead of the root buffer: the global router takes the net from the core_clk pin round the
# clock nets of bank pair 2's region that crowd TopMetal1 above the root, 1.7 mm against its 0.94 mm of
# half perimeter, while the estimate follows the short way. The partition legs add up to +0.14 ns
# (u_link1's leg crosses bank row A through the gap east of pair 4, with 0.88 mm on Metal5). The clock
# check judges each tap on the extracted wires against its plan.
set tap_estimate_offset 0.18

# Taps: gate instance (none for the ungated spine) and tap pin. A partition's tap is its core_clk pin,
# and a region's tap is the output of the trunk's last buffer. The clock tree stage plans each tap at
# the common latency less the middle of the insertion span below it, as the built and balanced trees
# give it (a partition's from its timing view), and writes the planned taps to trunk_plan.tcl in the
# build folder.
set core_taps {
    P2 {gate {g_link[2].u_gate.u_gate.u_gate} pin u_link2/core_clk}
    P0 {gate {g_link[0].u_gate.u_gate.u_gate} pin u_link0/core_clk}
    P3 {gate {g_link[3].u_gate.u_gate.u_gate} pin u_link3/core_clk}
    P1 {gate {g_link[1].u_gate.u_gate.u_gate} pin u_link1/core_clk}
    R  {gate {u_reader_gate.u_gate.u_gate} pin clk_tap_R/X}
    B0 {gate {u_frame_store.g_pair[0].u_gate.u_gate.u_gate} pin clk_tap_B0/X}
    B1 {gate {u_frame_store.g_pair[1].u_gate.u_gate.u_gate} pin clk_tap_B1/X}
    B2 {gate {u_frame_store.g_pair[2].u_gate.u_gate.u_gate} pin clk_tap_B2/X}
    B3 {gate {u_frame_store.g_pair[3].u_gate.u_gate.u_gate} pin clk_tap_B3/X}
    B4 {gate {u_frame_store.g_pair[4].u_gate.u_gate.u_gate} pin clk_tap_B4/X}
    S0 {gate none pin clk_tap_S0/X}
    S1 {gate none pin clk_tap_S1/X}
    S2 {gate none pin clk_tap_S2/X}
    S3 {gate none pin clk_tap_S3/X}
    S4 {gate none pin clk_tap_S4/X}
    C  {gate none pin clk_tap_C/X}
}
