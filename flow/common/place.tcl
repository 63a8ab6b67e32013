# Detailed placement and placed timing

source flow/common/setup.tcl
open_stage 5_gpl.odb
read_constraints func
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# Repair slew, capacitance and fanout, then split tie fanout
estimate_parasitics -placement
repair_design
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# Legalise and check
set start [clock seconds]
detailed_placement
puts "FLOW detailed placement took [expr {[clock seconds] - $start}] s"
with_output_to_variable legality {check_placement -verbose}
puts $legality
if {[regexp {ERROR|violation} $legality]} {
    fail "check_placement"
}

# Fail where a placed cell misses the grid
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "power grid of $net: $message"
    }
}

# Report placed timing at the slow corner with the SDC's derates and uncertainty
estimate_parasitics -placement
foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst 0.0
    set total 0.0
    set count 0
    foreach path [find_timing_paths -path_delay max -scenes slow -path_group $name -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30] {
        set slack [get_property $path slack]
        if {$count == 0 || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
        incr count
    }
    puts [format "FLOW timing slow %-10s endpoints %6d  WNS %8.3f ns  TNS %10.3f ns" $name $count $worst $total]
}
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock -fields {slew capacitance fanout}
report_checks -path_delay min -scenes fast -group_path_count 3
report_tns
report_wns
report_design_area

save_stage 6_place.odb
