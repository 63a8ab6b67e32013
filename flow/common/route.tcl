# Detailed routing stage

source flow/common/setup.tcl
open_stage 8_grt.odb
read_built_constraints func
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
if {![grt::have_routes]} {
    fail "the database holds no global routes"
}

# Route with a fixed seed so that runs repeat
set start [clock seconds]
detailed_route -output_drc $build/9_route_drc.rpt \
    -or_seed 7 -droute_end_iter $::env(DRT_ITERATIONS) -verbose 1
puts "FLOW detailed routing took [expr {[clock seconds] - $start}] s"

# Count what the router left
set drc_count 0
if {[file exists $build/9_route_drc.rpt]} {
    set report [open $build/9_route_drc.rpt]
    set drc_count [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
puts "FLOW detailed routing left $drc_count violations"
save_stage 9_route.odb

# Extract the routed wires for the ECO stage. The database is not saved again, because extraction
# rewrites each net's wires without the router's minimum-area patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/9_route.spef
read_built_constraints func
report_clock_slack
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock -fields {slew capacitance fanout}
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock
