# Global routing stage

source flow/common/setup.tcl
open_stage 7_cts.odb
read_built_constraints func
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

source flow/common/adjust.tcl
if {[file exists $block_dir/grt.tcl]} {
    source $block_dir/grt.tcl
}

# Route, and report what overflow is left for detailed routing to resolve. Each extra iteration takes
# about a minute at the top, so the top takes few of them.
# The router writes its report only where congestion is left, so an old one is removed first.
proc congested_gcells {report_file} {
    if {![file exists $report_file]} {
        return 0
    }
    set report [open $report_file]
    set count [regexp -all {violation type} [read $report]]
    close $report
    return $count
}
file delete -force $build/8_grt_congestion.rpt $build/8_grt_congestion_repair.rpt
set start [clock seconds]
pin_access
global_route -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion -congestion_report_file $build/8_grt_congestion.rpt -verbose
puts "FLOW global routing took [expr {[clock seconds] - $start}] s"
puts "FLOW global routing left [congested_gcells $build/8_grt_congestion.rpt] congested gcells"

estimate_parasitics -global_routing
report_clock_slack

# Repair what the routed wires show, then route the moved nets again
set start [clock seconds]
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/8_grt_congestion_repair.rpt
puts "FLOW repair at global route took [expr {[clock seconds] - $start}] s"
puts "FLOW global routing after repair left [congested_gcells $build/8_grt_congestion_repair.rpt] congested gcells"

# Put diodes on nets over the antenna ratio, with a margin, and route their pins. The clock trunks are
# kept from repair until here, and take diodes like any other net.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
    }
}
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30 -allow_congestion
check_supplies
with_output_to_variable legality {check_placement -verbose}
if {[regexp {ERROR|violation} $legality]} {
    puts $legality
    fail "check_placement"
}

# Report routed timing in functional mode
read_built_constraints func
estimate_parasitics -global_routing
report_clock_slack
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock -fields {slew capacitance fanout}
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock
report_design_area

save_stage 8_grt.odb
