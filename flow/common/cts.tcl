# Clock tree stage

source flow/common/setup.tcl
open_stage 6_place.odb
read_constraints func
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# Build the trees, through the level's own trunk where it has one. The kit's fanout limit of 8 binds the
# clock nets too, so leaf clusters hold at most eight sinks.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cluster_size 8
set cluster_diameter 60
set buffer_distance 200
set start [clock seconds]
if {[file exists $block_dir/cts.tcl]} {
    source $block_dir/cts.tcl
} else {
    clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list $clock_buffers \
        -sink_clustering_enable -sink_clustering_size $cluster_size \
        -sink_clustering_max_diameter $cluster_diameter -distance_between_buffers $buffer_distance \
        -repair_clock_nets
}
puts "FLOW clock tree synthesis took [expr {[clock seconds] - $start}] s"

# Split the clock nets that still break the fanout limit. The tree builder leaves some gated roots driving
# sixteen buffers, so each group of up to eight loads, taken in order of position, gets a buffer of its own.
proc split_clock_fanout {limit buffer} {
    set block [ord::get_db_block]
    set added 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend loads [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
            }
        }
        if {[llength $loads] <= $limit} {
            continue
        }
        set loads [lsort -integer -index 0 $loads]
        set groups [expr {([llength $loads] + $limit - 1) / $limit}]
        set size [expr {([llength $loads] + $groups - 1) / $groups}]
        for {set first 0} {$first < [llength $loads]} {incr first $size} {
            set group [lrange $loads $first [expr {$first + $size - 1}]]
            set pins {}
            set x_sum 0
            set y_sum 0
            foreach load $group {
                lassign $load x y load_inst pin
                lappend pins [sta::find_pin "[$load_inst getName]/$pin"]
                incr x_sum $x
                incr y_sum $y
            }
            set x [expr {$x_sum / [llength $group] / 1000.0}]
            set y [expr {$y_sum / [llength $group] / 1000.0}]
            insert_buffer -buffer_cell $buffer -load_pins $pins -location [list $x $y] \
                -buffer_name [$inst getName]_split_$first -net_name [$net getName]_split_$first
            incr added
        }
    }
    puts "FLOW split clock nets over the fanout limit with $added buffers"
}
split_clock_fanout $cluster_size sg13g2_buf_16

# Replace the tree builder's delay-buffer runs by delay cells, give the buffers ahead of the clock gates
# their smallest size, drive each gated tree from beside its gate, then balance the partition's trees from
# their ports
if {![file exists $block_dir/cts.tcl]} {
    source flow/common/balance.tcl
    source flow/common/clock_slew.tcl
    read_built_constraints func
    foreach clock [all_clocks] {
        replace_delay_runs [get_name $clock]
    }
    detailed_placement
    set roots {}
    foreach clock [all_clocks] {
        set port [[ord::get_db_block] findBTerm [get_name $clock]]
        if {$port ne "NULL"} {
            lappend roots [$port getNet]
        }
    }
    # Targets inside the 150 ps clock-pin limit at typical and the tree's 0.23 ns at slow (clock_slew.tcl)
    downsize_always_on $roots 0.120 0.200
    detailed_placement
    pull_gate_buffers
    detailed_placement
    read_built_constraints func
    set balance_roots {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set port [[ord::get_db_block] findBTerm $name]
        if {$port ne "NULL"} {
            lappend balance_roots $name [$port getNet]
        }
    }
    foreach {name root} $balance_roots {
        balance_trees [list $name $root] $name 0.25 clk_balance
    }
}
detailed_placement

# Time from the built tree, and let scan_en free so that the shift paths get hold repair too
read_built_constraints func
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_slack

# Repair setup at the slow corner and hold at the fast one, then legalise
set start [clock seconds]
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
check_supplies
detailed_placement
puts "FLOW timing repair after the tree took [expr {[clock seconds] - $start}] s"
with_output_to_variable legality {check_placement -verbose}
if {[regexp {ERROR|violation} $legality]} {
    puts $legality
    fail "check_placement"
}

# Report the tree and the repaired timing in functional mode
read_built_constraints func
estimate_parasitics -placement
report_clock_skew -setup -scenes slow
report_clock_latency -scenes slow
report_clock_slack
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock -fields {slew capacitance fanout}
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock
report_design_area

save_stage 7_cts.odb
