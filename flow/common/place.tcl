# Detailed placement and placed timing

source flow/common/setup.tcl
open_stage 5_gpl.odb
read_constraints func
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# Split each tie net into groups of eight nearby loads, the kit's fanout limit, with one tie cell each.
# The groups follow east-west bands, so that no group reaches across an SRAM. SRAM pins come in pairs
# of their own on one SRAM, since their input slew limit is a fifth of the cells' (0.48 ns at typical).
proc split_ties {master_name pin_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set ties {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $master} {
            lappend ties $inst
        }
    }
    set added 0
    foreach tie $ties {
        set net [[$tie findITerm $pin_name] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set cell_loads {}
        set macro_loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $tie} {
                if {[[[$iterm getInst] getMaster] isBlock]} {
                    lassign [$iterm getAvgXY] found x y
                    lappend macro_loads [list [[$iterm getInst] getName] $x $iterm $x $y]
                } else {
                    lassign [[$iterm getInst] getLocation] x y
                    set stripe [expr {$y / 40000}]
                    lappend cell_loads [list $stripe [expr {$stripe % 2 ? -$x : $x}] $iterm $x $y]
                }
            }
        }
        set cell_loads [lsort -integer -index 1 $cell_loads]
        set cell_loads [lsort -integer -index 0 $cell_loads]
        set groups {}
        for {set first 0} {$first < [llength $cell_loads]} {incr first 8} {
            lappend groups [lrange $cell_loads $first [expr {$first + 7}]]
        }
        set macro_loads [lsort -integer -index 1 $macro_loads]
        set macro_loads [lsort -index 0 $macro_loads]
        for {set first 0} {$first < [llength $macro_loads]} {incr first 2} {
            lappend groups [lrange $macro_loads $first [expr {$first + 1}]]
        }
        set first 0
        foreach group $groups {
            if {$first == 0} {
                set cell $tie
            } else {
                set cell [odb::dbInst_create $block $master [$tie getName]_$first]
                set group_net [odb::dbNet_create $block [$net getName]_$first]
                [$cell findITerm $pin_name] connect $group_net
                foreach load $group {
                    set iterm [lindex $load 2]
                    $iterm disconnect
                    $iterm connect $group_net
                }
                incr added
            }
            set x_sum 0
            set y_sum 0
            foreach load $group {
                lassign $load stripe key iterm x y
                incr x_sum $x
                incr y_sum $y
            }
            $cell setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
            $cell setPlacementStatus PLACED
            incr first
        }
    }
    puts "FLOW split the $master_name nets with $added more tie cells"
}

# Repair slew, capacitance and fanout, then split tie fanout. The test pins are held constant in
# functional mode, which repair_design would skip, so they are let free here to get their buffer trees.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
read_constraints func
split_ties sg13g2_tielo L_LO
split_ties sg13g2_tiehi L_HI
check_supplies

# Legalise, then repair hold with delay cells at the fast corner, mostly at the link port registers
set start [clock seconds]
detailed_placement
estimate_parasitics -placement
puts "FLOW hold before repair: worst [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
repair_timing -hold -hold_margin 0.05
check_supplies
detailed_placement
puts "FLOW detailed placement and hold repair took [expr {[clock seconds] - $start}] s"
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

# Report placed timing per clock
estimate_parasitics -placement
report_clock_slack

# Count cells and the standard-cell utilisation of the core less macros
set block [ord::get_db_block]
set counts {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / 1000.0 * [$master getHeight] / 1000.0}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    dict incr counts [expr {[string match sg13g2_tie* [$master getName]] ? "ties" : [string match sg13g2_dlygate* [$master getName]] ? "delays" : "other"}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] / 1000.0 * [$core dy] / 1000.0}]
puts [format "FLOW cells %d (tie %d, delay %d), cell area %.0f um2, %.1f%% of the core less macros" \
    [tcl::mathop::+ {*}[dict values $counts]] [dict get $counts ties] [expr {[dict exists $counts delays] ? [dict get $counts delays] : 0}] \
    $cell_area [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock -fields {slew capacitance fanout}
report_checks -path_delay min -scenes fast -group_path_count 3
report_tns
report_wns
report_design_area

save_stage 6_place.odb
