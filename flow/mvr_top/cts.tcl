# core_clk trunk and the trees below its taps

source $block_dir/clock_plan.tcl
set block [ord::get_db_block]
set micron 1000
set row_height 3.78
set site_width 0.48
set trunk_step 400.0
set core [$block getCoreArea]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        fail "no instance $name"
    }
    return $inst
}

proc master {name} {
    return [[ord::get_db] findMaster $name]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    fail "[$inst getName] has no output net"
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list $x $y]
}

# Snap a point in microns to the nearest site and row of the core
proc snap {x y} {
    global core micron row_height site_width
    set x0 [expr {[$core xMin] / double($micron)}]
    set y0 [expr {[$core yMin] / double($micron)}]
    set column [expr {round(($x - $x0) / $site_width)}]
    set row [expr {round(($y - $y0) / $row_height)}]
    return [list [expr {round(($x0 + $column * $site_width) * $micron)}] [expr {round(($y0 + $row * $row_height) * $micron)}]]
}

proc move_to {inst x y} {
    lassign [snap $x $y] dbu_x dbu_y
    $inst setLocation $dbu_x $dbu_y
    $inst setPlacementStatus PLACED
}

# Put a buffer between a net and the given loads; the loads move to the buffer's output
proc add_buffer {name master_name net loads x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [master $master_name] $name]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $out
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out
    }
    move_to $inst $x $y
    return $inst
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK"} {
            if {![$iterm isOutputSignal]} {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

# Find the spine centre between the bank rows
set row_a_top 0
set row_b_bottom [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_2048x64_c2_bm_bist"} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set row_a_top [expr {max($row_a_top, [$box yMax])}]
    } else {
        set row_b_bottom [expr {min($row_b_bottom, [$box yMin])}]
    }
}
set spine_bottom [expr {$row_a_top / double($micron) + 24.0}]
set spine_top [expr {$row_b_bottom / double($micron) - 24.0}]
set root_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $micron}]
set root_y [expr {($spine_bottom + $spine_top) / 2.0}]
puts [format "FLOW clock root at %.1f %.1f, spine %.1f to %.1f" $root_x $root_y $spine_bottom $spine_top]

# Place the root mux in the spine centre and the regional gates and their enable registers beside it
set root_mux [find_inst u_core_mux.u_mux]
move_to $root_mux $root_x $root_y
set index 0
dict for {tap entry} $core_taps {
    set gate_name [dict get $entry gate]
    if {$gate_name eq "none"} {
        continue
    }
    set gate [find_inst $gate_name]
    set side [expr {$index % 2 ? 1 : -1}]
    set gate_x [expr {$root_x + $side * 24.0}]
    set gate_y [expr {$root_y + (($index / 2) - 2) * 2 * $row_height}]
    move_to $gate $gate_x $gate_y
    set enable_net [[$gate findITerm GATE] getNet]
    foreach iterm [$enable_net getITerms] {
        if {[$iterm isOutputSignal]} {
            move_to [$iterm getInst] [expr {$gate_x + $side * 12.0}] $gate_y
        }
    }
    dict set core_taps $tap gate_inst $gate
    incr index
}

# Sort the root's loads: the regional gates, the C tap for sinks near the root (the gate enable registers
# among them) and the spine column below each bank pair for the rest
set root_net [output_net $root_mux]
set column_x0 [expr {[$core xMin] / double($micron) + 42 * $site_width}]
set column_pitch 838.56
set centre_reach 150.0
set gate_loads {}
set spine_loads {}
foreach iterm [loads_of $root_net] {
    set name [string map {\\ {}} [[$iterm getInst] getName]]
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1" && [string match *.u_gate.u_gate* $name]} {
        lappend gate_loads $iterm
        continue
    }
    lassign [pin_xy $iterm] x y
    set x [expr {$x / double($micron)}]
    set y [expr {$y / double($micron)}]
    if {abs($x - $root_x) + abs($y - $root_y) < $centre_reach} {
        dict lappend spine_loads C $iterm
        continue
    }
    set column [expr {int(floor(($x - $column_x0) / $column_pitch))}]
    set column [expr {max(0, min(4, $column))}]
    dict lappend spine_loads S$column $iterm
}
if {[llength $gate_loads] != 10} {
    fail "expected 10 regional gates on the root net, found [llength $gate_loads]"
}
dict for {tap loads} $spine_loads {
    puts "FLOW tap $tap takes [llength $loads] loads of the root"
}

# Drive the root net's loads from a root buffer and three distribution buffers, within the fanout limit of 8
set root_buffer [add_buffer clk_root sg13g2_buf_16 $root_net [loads_of $root_net] [expr {$root_x + 6.0}] $root_y]
set root_buffer_net [output_net $root_buffer]
set gate_buffers {}
for {set first 0} {$first < [llength $gate_loads]} {incr first 5} {
    set group [lrange $gate_loads $first [expr {$first + 4}]]
    lappend gate_buffers [add_buffer clk_root_gates[expr {$first / 5}] sg13g2_buf_16 $root_buffer_net $group \
        [expr {$root_x + 6.0}] [expr {$root_y + ($first / 5 + 1) * $row_height}]]
}
set spine_source [add_buffer clk_root_spine sg13g2_buf_16 $root_buffer_net {} [expr {$root_x + 6.0}] [expr {$root_y - $row_height}]]
set spine_net [output_net $spine_source]

# Build each trunk: buffers every trunk_step along the spine, then straight to the tap.
# A region's tap is its last buffer, and a partition's tap is its core_clk pin.
set trunk_nets {}
set tap_nets {}
dict for {tap entry} $core_taps {
    if {[dict get $entry gate] eq "none"} {
        set source_net $spine_net
        set loads [expr {[dict exists $spine_loads $tap] ? [dict get $spine_loads $tap] : {}}]
        if {[llength $loads] == 0} {
            fail "tap $tap has no loads"
        }
        lassign [pin_xy [$spine_source findITerm X]] source_x source_y
    } else {
        set gate [dict get $entry gate_inst]
        set source_net [output_net $gate]
        set loads [loads_of $source_net]
        lassign [pin_xy [$gate findITerm GCLK]] source_x source_y
    }
    set source_x [expr {$source_x / double($micron)}]

    # Find the tap point: the partition's pin, or the middle of the region's loads
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $loads {
        lassign [pin_xy $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set tap_x [expr {$sum_x / [llength $loads] / $micron}]
    set tap_y [expr {$sum_y / [llength $loads] / $micron}]
    set is_partition [string match u_link*/core_clk [dict get $entry pin]]
    set end_y [expr {$is_partition ? $spine_bottom : min(max($tap_y, $spine_bottom), $spine_top)}]

    # Lay buffers along the spine from the source column to the tap column
    set stops {}
    set distance [expr {abs($tap_x - $source_x)}]
    set count [expr {int(floor($distance / $trunk_step))}]
    for {set stop 1} {$stop <= $count} {incr stop} {
        lappend stops [list [expr {$source_x + ($tap_x - $source_x) * $stop * $trunk_step / $distance}] $root_y]
    }
    lappend stops [list $tap_x $end_y]

    set net $source_net
    set number 0
    set first_buffer ""
    foreach stop [lrange $stops 0 end-1] {
        set buffer [add_buffer clk_trunk_${tap}_$number sg13g2_buf_16 $net {} {*}$stop]
        if {$first_buffer eq ""} {
            set first_buffer $buffer
        }
        lappend trunk_nets $net
        set net [output_net $buffer]
        incr number
    }
    set last_name [expr {$is_partition ? "clk_trunk_${tap}_$number" : "clk_tap_$tap"}]
    set last [add_buffer $last_name sg13g2_buf_16 $net $loads {*}[lindex $stops end]]
    if {$first_buffer eq ""} {
        set first_buffer $last
    }
    lappend trunk_nets $net
    if {$is_partition} {
        lappend trunk_nets [output_net $last]
    } else {
        lappend tap_nets [output_net $last]
    }
    dict set core_taps $tap first_buffer $first_buffer
    dict set core_taps $tap source_net $source_net
    puts [format "FLOW trunk %s from %.0f %.0f to %.0f %.0f with %d buffers" $tap $source_x $root_y $tap_x $end_y [expr {$number + 1}]]
}
lappend trunk_nets $root_net $root_buffer_net $spine_net
foreach buffer $gate_buffers {
    lappend trunk_nets [output_net $buffer]
}
detailed_placement

# Route the trunks at double width and double spacing, and keep the repairs off them
create_ndr -name clock_trunk -width {Metal5 0.40 TopMetal1 3.28} -spacing {Metal5 0.42 TopMetal1 3.28}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    $net setSigType CLOCK
    set_dont_touch [get_nets [$net getName]]
}

# Build the trees below the region taps, through the local gates there, and the pixel tree
proc tree_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend nets {*}[tree_nets [output_net $inst]]
        }
    }
    return $nets
}
set cts_nets {}
foreach net $tap_nets {
    lappend cts_nets {*}[tree_nets $net]
}
lappend cts_nets {*}[tree_nets [output_net [find_inst u_pix_mux.u_mux]]]
clock_tree_synthesis -clk_nets [lmap net $cts_nets {$net getName}] -root_buf sg13g2_buf_16 -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter -distance_between_buffers $buffer_distance \
    -apply_ndr none -repair_clock_nets
source flow/common/balance.tcl
pull_gate_buffers
detailed_placement

# Pad each trunk with delay cells after its gate until its tap comes within 0.1 ns of the plan
proc tap_arrival {pin_name} {
    sta::worst_slack_cmd max
    set pin [get_pins $pin_name]
    if {$pin eq ""} {
        fail "no tap pin $pin_name"
    }
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
        if {$key eq {core_clk slow rise}} {
            return [expr {$time * 1e9}]
        }
    }
    fail "no core_clk arrival at $pin_name"
}

proc add_delay {tap master_name} {
    global core_taps
    set first [dict get $core_taps $tap first_buffer]
    set input [$first findITerm A]
    set net [$input getNet]
    set delays [expr {[dict exists $core_taps $tap delays] ? [dict get $core_taps $tap delays] : {}}]
    set count [llength $delays]
    lassign [pin_xy $input] x y
    unset_dont_touch [get_nets [$net getName]]
    set cell [add_buffer clk_delay_${tap}_$count $master_name $net [list $input] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0 + ($count + 1) * 3.78}]]
    assign_ndr -ndr clock_trunk -net [[output_net $cell] getName]
    set_dont_touch [get_nets [list [$net getName] [[output_net $cell] getName]]]
    dict set core_taps $tap delays [linsert $delays end $cell]
    dict set core_taps $tap first_buffer $cell
}

# Delay steps from the longest down: one cell is added a round, and a cell that overshoots is
# swapped for the next shorter one
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4}
read_built_constraints func
for {set round 1} {$round <= 24} {incr round} {
    estimate_parasitics -placement
    set changed 0
    dict for {tap entry} $core_taps {
        set arrival [tap_arrival [dict get $entry pin]]
        set error [expr {$arrival - [dict get $entry planned]}]
        set step [expr {[dict exists $entry step] ? [dict get $entry step] : 0}]
        if {$error > 0.1 && [dict exists $entry delays] && $step < [llength $delay_cells] - 1} {
            incr step
            [lindex [dict get $entry delays] end] swapMaster [master [lindex $delay_cells $step]]
            dict set core_taps $tap step $step
            incr changed
        } elseif {$error < -0.1} {
            add_delay $tap [lindex $delay_cells $step]
            incr changed
        }
    }
    if {$changed == 0} {
        break
    }
    detailed_placement
}
# Report each tap against its plan
estimate_parasitics -placement
dict for {tap entry} $core_taps {
    set arrival [tap_arrival [dict get $entry pin]]
    set delays [expr {[dict exists $entry delays] ? [llength [dict get $entry delays]] : 0}]
    puts [format "FLOW tap %-3s planned %.3f ns  arrival %.3f ns  difference %+.3f ns  delay cells %d" \
        $tap [dict get $entry planned] $arrival [expr {$arrival - [dict get $entry planned]}] $delays]
}

# Balance each region's tree below its tap
set balance_roots {}
dict for {tap entry} $core_taps {
    if {![string match u_link* [dict get $entry pin]]} {
        lappend balance_roots $tap [output_net [find_inst clk_tap_$tap]]
    }
}
balance_trees $balance_roots core_clk 0.25 clk_balance

# Report the tree below each region tap: sinks and their late arrival at the slow corner
estimate_parasitics -placement
sta::worst_slack_cmd max
dict for {tap entry} $core_taps {
    if {[string match u_link* [dict get $entry pin]]} {
        continue
    }
    set arrivals [lmap sink [sinks_below [output_net [find_inst clk_tap_$tap]]] {sink_arrival $sink core_clk}]
    if {[llength $arrivals] == 0} {
        fail "tap $tap reaches no timed sink"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set tap_time [tap_arrival [dict get $entry pin]]
    puts [format "FLOW tree %-3s sinks %5d  arrival %.3f to %.3f ns, mean %.3f ns, %.3f ns below the tap" \
        $tap [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean [expr {$mean - $tap_time}]]
}
