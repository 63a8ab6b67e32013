# Timing ECO on the routed database

source flow/common/setup.tcl
source flow/common/incremental.tcl
open_stage 9_route.odb
read_built_constraints func
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
source flow/common/adjust.tcl
read_corner_spef $build/9_route
report_clock_slack

# Repair slew, capacitance, setup and hold on the wires as extracted at each corner (the slow corner
# scaled up and the fast one down as sign-off reads them). No constraints are read again in this
# session: reading a second SDC after the netlist had changed crashed the timer (ORD-2018, run route-7),
# so shift-mode hold is repaired in the route stage.
set start [clock seconds]
note_design
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
buffer_macro_outputs sg13g2_buf_4
repair_timing -setup -setup_margin 0.03
# The top's antenna rounds reroute many nets after this repair and cost it up to 0.08 ns of hold (run
# top-2), so its margin is larger
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.03}]
repair_timing -hold -hold_margin $hold_margin
place_changed
check_supplies
set touched [unroute_touched]
puts "FLOW the ECO touched $touched nets"
route_globally -end_incremental -allow_congestion
route_eco $build/10_eco_drc.rpt
puts "FLOW the ECO's repair and route took [expr {[clock seconds] - $start}] s"

# Rerouted nets can break the antenna rule again: give them diodes and route again, then route again
# from scratch the nets that the router left markers on
antenna_rounds 10_eco
marker_rounds 10_eco

set stage 10_eco
source flow/common/final.tcl
