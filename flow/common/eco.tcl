# Timing ECO on the routed database

source flow/common/setup.tcl
open_stage 9_route.odb
read_built_constraints func
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
read_spef $build/9_route.spef
report_clock_slack
puts "FLOW before the ECO: hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"

# Note each cell's master and place and each net's pin count, to find what the repair changes
set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [llength [$net getITerms]]
}

# Repair slew, capacitance and hold on the extracted wires. The hold margin covers the difference
# between the flow's nominal extraction and sign-off's corner extraction, which run signoff-link-2 put
# near 0.08 ns. The partition leaves this stage out (see flow/flow.mk). No constraints are read again
# in this session: reading a second SDC after the netlist had changed crashed the timer (ORD-2018, run
# route-7).
set start [clock seconds]
global_route -start_incremental
repair_design
repair_timing -hold -hold_margin 0.08

# Place the new and resized cells only, with every other cell held
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
            && [lrange [dict get $cells_before $name] 0 2] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $cells_before $name]} {
        $inst setPlacementStatus [lindex [dict get $cells_before $name] 3]
    }
}
check_supplies

# Route again every net whose pins changed or moved
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
            && [lrange [dict get $cells_before $name] 0 2] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]])} {
        dict set touched $name $net
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "FLOW the ECO touched [dict size $touched] nets"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $build/10_eco_drc.rpt -or_seed 7 -droute_end_iter $::env(DRT_ITERATIONS) -verbose 1
puts "FLOW the ECO took [expr {[clock seconds] - $start}] s"

# Report the antennas that the rerouted wires break. A round of diode repair here left guides that the
# detailed router refused as congested (DRT-0352, run route-11), so diodes come from global routing only.
check_antennas -report_file $build/10_eco_antennas.rpt

# Fill the rows with filler cells only, since the decap cells break the Metal1 rules
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_supplies
with_output_to_variable legality {check_placement -verbose}
if {[regexp {ERROR|violation} $legality]} {
    puts $legality
    fail "check_placement"
}

# Count what the router left
set drc_count 0
if {[file exists $build/10_eco_drc.rpt]} {
    set report [open $build/10_eco_drc.rpt]
    set drc_count [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
puts "FLOW routing after the ECO left $drc_count violations"

# Write the final database, netlist, DEF and constraints ahead of extraction, which drops the
# router's minimum-area patches from the wires
save_stage 10_eco.odb
write_db $build/final.odb
write_verilog $build/final.v
write_def $build/final.def
write_sdc $build/final.sdc

# Report routed timing from extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/final.spef
report_clock_slack
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock -fields {slew capacitance fanout}
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock
report_design_area
