# Shift-mode hold repair at global route

# Shift mode times each synchroniser's first stage against its source on one clock, which functional
# mode leaves to the crossing bounds, so its hold is repaired here. It has a session of its own, since
# reading a second SDC after the netlist had changed crashed the timer (ORD-2018, run route-7).
source flow/common/setup.tcl
open_stage 8_grt.odb
read_built_constraints shift
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
source flow/common/adjust.tcl
estimate_parasitics -global_routing
report_clock_slack

# Repair with a margin that covers sign-off's extraction, then route the moved nets again
set start [clock seconds]
global_route -start_incremental
repair_timing -hold -hold_margin 0.1
check_supplies
detailed_placement
global_route -end_incremental -allow_congestion
puts "FLOW shift hold repair took [expr {[clock seconds] - $start}] s"
with_output_to_variable legality {check_placement -verbose}
if {[regexp {ERROR|violation} $legality]} {
    puts $legality
    fail "check_placement"
}

estimate_parasitics -global_routing
report_clock_slack
save_stage 8_hold.odb
