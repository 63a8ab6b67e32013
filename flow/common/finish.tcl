# Finishing ECO on the routed top, on the wires as the ECO stage extracted them: shift-mode hold, and the
# drive strength of cells that their nets load beyond the capacitance limit
#
# The ECO stage repairs in functional mode, and the route stage repairs shift-mode hold on global-route
# estimates, which left three pixel FIFO pointer synchroniser first stages 0.015 ns short at the fast
# corner once routed (signoff-top-5). Shift mode is this session's only SDC: reading a second one after
# the netlist had changed crashed the timer (ORD-2018, run route-7). On the extracted wires of top-5,
# five shift-mode endpoints were under 0.05 ns of hold slack, all synchroniser first stages, whose
# functional paths are crossings with a delay bound far above a delay cell's. The changed and moved
# cells' nets are routed again, with antenna and marker rounds as in the ECO stage.

source flow/common/setup.tcl
source flow/common/incremental.tcl
open_stage 10_eco.odb
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
source flow/common/adjust.tcl
read_built_constraints shift
read_corner_spef $build/final
report_clock_slack

set start [clock seconds]
remove_fillers
note_design
global_route -start_incremental
repair_timing -hold -hold_margin 0.05
pad_hold_endpoints 0.03 sg13g2_dlygate4sd1_1 2 none finish_hold_pad
# The flow's extraction read the largest of these loads as sign-off did (348.1 fF on top-5); the
# fraction leaves room for the rerouted wires
upsize_loaded_drivers 0.85
report_clock_slack
place_changed
check_supplies
set touched [unroute_touched]
route_globally -end_incremental -allow_congestion
route_eco $build/11_finish_drc.rpt
puts "FLOW the finishing ECO's repair and route took [expr {[clock seconds] - $start}] s"

antenna_rounds 11_finish
marker_rounds 11_finish

# final.sdc keeps the functional constraints that the ECO stage wrote
set stage 11_finish
set keep_sdc 1
source flow/common/final.tcl
