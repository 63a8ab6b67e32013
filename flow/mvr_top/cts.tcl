# core_clk trunk and the trees below its taps

source $block_dir/clock_plan.tcl
source flow/common/balance.tcl
source flow/common/clock_slew.tcl
source flow/common/gate_slew.tcl
source $block_dir/scan_feed.tcl
set block [ord::get_db_block]
set micron 1000
set row_height 3.78
set site_width 0.48
set trunk_step 400.0
set core [$block getCoreArea]
set typical_slew_limit 0.150

# The trunk's vertical runs over bank row A, from the spine's foot to a buffer in the rows above a
# partition or in the strip below the partitions, are clock nets between two buffers, which the global
# router keeps to the clock layers, so they run on TopMetal1. Their estimate takes that layer's figures
# from the kit's technology LEF (0.021 ohm a square at 1.64 um, 5.64e-6 pF/um2 and 5.08e-5 pF/um of
# edge); the trunk's figures below (1.27 ohm/um) read a 1.6 mm run 0.25 ns slow.
set topmetal_nets {}
set topmetal_rc {0.0128e-3 0.110e-3}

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
        if {([$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK") && ![$iterm isOutputSignal] && ![is_diode $iterm]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Find the register that launches into a lockup latch, through buffers on the scan path
proc launching_register {latch} {
    set net [[$latch findITerm D] getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[[$driver getMTerm] getName] eq "Q" && [$inst findITerm CLK] ne "NULL"} {
            return $inst
        } else {
            return NULL
        }
    }
    return NULL
}

# Move each lockup latch beside the register that launches into it, so that the tree builder puts both
# on one leaf. The stitcher leaves a latch halfway to the next register, and in run top-1 the tree
# builder then gave one a cloned gate of its own behind a balancing delay cell, which the chain trace
# refused (scan_lockup_40_3).
set lockups {}
foreach inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} {
        continue
    }
    set register [launching_register $inst]
    if {$register eq "NULL" || [[$inst findITerm GATE_N] getNet] ne [[$register findITerm CLK] getNet]} {
        fail "lockup latch [$inst getName] is not clocked with the register that launches into it"
    }
    lassign [$register getLocation] x y
    $inst setLocation [expr {$x + [[$register getMaster] getWidth]}] $y
    $inst setPlacementStatus PLACED
    dict set lockups $inst $register
}
puts "FLOW moved [dict size $lockups] lockup latches beside their launching registers"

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
    dict set core_taps $tap launch_xy [list $gate_x [expr {$gate_y + $row_height}]]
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

# The point of a row nearest a point, 10 um inside the row's ends, in microns, with its distance
proc nearest_row_point {x y} {
    set best {}
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set row_x [expr {min(max($x, [$box xMin] / double($::micron) + 10.0), [$box xMax] / double($::micron) - 10.0)}]
        set row_y [expr {min(max($y, [$box yMin] / double($::micron)), [$box yMax] / double($::micron))}]
        set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
        if {![llength $best] || $distance < [lindex $best 2]} {
            set best [list $row_x $row_y $distance]
        }
    }
    return $best
}

# Open the rows above the partitions' core_clk pins, which the floorplan blocked to the placer, for the
# legs' last buffers and the cells that follow them
set opened 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [[$blockage getBBox] yMin] > [$core yMin] + 800000 && [[$blockage getBBox] yMax] < $row_a_top} {
        odb::dbBlockage_destroy $blockage
        incr opened
    }
}
if {$opened != 4} {
    fail "expected 4 blocked row groups above the partitions' core_clk pins, found $opened"
}

# Build each trunk: a launch buffer beside its gate (or below the root for the ungated columns), buffers
# every trunk_step along the spine, then straight to the tap. A region's tap is its last buffer, and a
# partition's tap is its core_clk pin. The launch buffer keeps the gate's weak output on a short wire
# (0.46 ns of slew at the slow corner where it drove the trunk in run top-1), and the padding goes
# between the two.
set trunk_nets {}
set tap_nets {}
set ungated 0
dict for {tap entry} $core_taps {
    if {[dict get $entry gate] eq "none"} {
        set source_net $spine_net
        set loads [expr {[dict exists $spine_loads $tap] ? [dict get $spine_loads $tap] : {}}]
        if {[llength $loads] == 0} {
            fail "tap $tap has no loads"
        }
        lassign [pin_xy [$spine_source findITerm X]] source_x source_y
        lassign [list [expr {$root_x + 6.0}] [expr {$root_y - (5 + $ungated) * $row_height}]] launch_x launch_y
        incr ungated
    } else {
        set gate [dict get $entry gate_inst]
        set source_net [output_net $gate]
        set loads [loads_of $source_net]
        lassign [pin_xy [$gate findITerm GCLK]] source_x source_y
        lassign [dict get $entry launch_xy] launch_x launch_y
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

    set launch [add_buffer clk_launch_$tap sg13g2_buf_16 $source_net {} $launch_x $launch_y]
    lappend trunk_nets $source_net
    set net [output_net $launch]

    # Lay buffers along the spine from the source column to the tap column
    set stops {}
    set distance [expr {abs($tap_x - $source_x)}]
    set count [expr {int(floor($distance / $trunk_step))}]
    for {set stop 1} {$stop <= $count} {incr stop} {
        lappend stops [list [expr {$source_x + ($tap_x - $source_x) * $stop * $trunk_step / $distance}] $root_y]
    }
    lappend stops [list $tap_x $end_y]

    set number 0
    foreach stop [lrange $stops 0 end-1] {
        set buffer [add_buffer clk_trunk_${tap}_$number sg13g2_buf_16 $net {} {*}$stop]
        lappend trunk_nets $net
        set net [output_net $buffer]
        incr number
    }
    set last_name [expr {$is_partition ? "clk_trunk_${tap}_$number" : "clk_tap_$tap"}]
    set last [add_buffer $last_name sg13g2_buf_16 $net $loads {*}[lindex $stops end]]
    lappend trunk_nets $net

    # A partition's pin is a leaf sink to the global router, which routes such a net in the signal layers:
    # in run release-3 the 700 um from the spine to u_link1/core_clk ran 1.5 mm round the bank on Metal3
    # and Metal4 (the tap 0.36 ns late, 356 ps at the pin at typical), and in run top-8 the legs of links
    # 0, 2 and 3 went down the bank gaps on Metal2. Where rows lie nearer the pin than the spine does (the
    # floorplan's rows above each partition's core_clk pin), a last buffer there drives the pin, and the
    # trunk reaches it over the bank in the clock layers, a vertical run on TopMetal1.
    if {$is_partition} {
        lassign [pin_xy [lindex $loads 0]] pin_x pin_y
        set pin_x [expr {$pin_x / double($micron)}]
        set pin_y [expr {$pin_y / double($micron)}]
        lassign [nearest_row_point $pin_x $pin_y] near_x near_y near_distance
        set spine_distance [expr {abs($tap_x - $pin_x) + abs($end_y - $pin_y)}]
        if {$near_distance < $spine_distance - 100.0} {
            lappend trunk_nets [output_net $last]
            lappend topmetal_nets [output_net $last]
            incr number
            set last [add_buffer clk_trunk_${tap}_$number sg13g2_buf_16 [output_net $last] $loads $near_x $near_y]
            puts [format "FLOW trunk %s ends at a buffer %.0f um from its pin, at %.0f %.0f (the spine is %.0f um away)" \
                $tap $near_distance $near_x $near_y $spine_distance]
        }
    }
    if {$is_partition} {
        lappend trunk_nets [output_net $last]
    } else {
        lappend tap_nets [output_net $last]
    }
    dict set core_taps $tap launch $launch
    puts [format "FLOW trunk %s from %.0f %.0f to %.0f %.0f with %d buffers" $tap $source_x $root_y $tap_x $end_y [expr {$number + 2}]]
}
lappend trunk_nets $root_net $root_buffer_net $spine_net [[$block findBTerm core_clk] getNet]
foreach buffer $gate_buffers {
    lappend trunk_nets [output_net $buffer]
}
set trunk_nets [lsort -unique $trunk_nets]
detailed_placement

# Drive each partition's rx_clk pin from a buffer beside its clock multiplexer. The multiplexer's
# sg13g2_mux2_2 gave the pins 225 to 237 ps at typical in run release-3, against 150 ps.
for {set n 0} {$n < 4} {incr n} {
    set mux [find_inst "g_link\[$n\].u_rx_mux.u_mux"]
    set net [output_net $mux]
    lassign [pin_xy [$mux findITerm X]] x y
    add_buffer clk_rx_pin_$n sg13g2_buf_16 $net [loads_of $net] [expr {$x / double($micron) + 8.0}] [expr {$y / double($micron)}]
}
detailed_placement

# Feed the multiplexers' scan inputs from scan_clk like the trunk (flow/mvr_top/scan_feed.tcl)
build_scan_feed
detailed_placement

# Route the trunks at double width and double spacing on Metal5, and keep the repairs off them. The port
# net from the core_clk pin to the root mux crosses bank row B, so it is a trunk net too. TopMetal1 keeps
# its default width (1.64 um, eight times Metal5's) and spacing: doubled there, a wire and its spaces
# take 9.8 um, more than a 7.2 um global-routing cell, and the global router demoted 53 of the 127 trunk
# nets to the default rule (GRT-0273, run top-3b). With the rule on Metal5 only it demoted 2 of them
# (trial on top-3b's tree database); route_globally takes the rule off any that it demotes.
create_ndr -name clock_trunk -width {Metal5 0.40} -spacing {Metal5 0.42}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    $net setSigType CLOCK
}

# Give every cell pin on the trunk an antenna diode beside it. The trunk nets stay dont_touch through
# global routing and the ECO, and repair_antennas stops with ODB-0373 when it adds a diode to such a net
# (in a test on run top-1's global routes), so they take their diodes in this stage, ahead of the padding,
# which then counts their load. A partition's core_clk pin has no row within 600 um and no antenna
# figures in its abstract, so it gets none.
set diodes {}
set diode_count 0
proc add_diode {net iterm} {
    global diodes diode_count
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        return
    }
    set diode [odb::dbInst_create [ord::get_db_block] [master sg13g2_antennanp] clk_diode_$diode_count]
    incr diode_count
    [$diode findITerm A] connect $net
    lassign [$inst getLocation] x y
    $diode setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
    $diode setPlacementStatus PLACED
    dict set diodes [$inst getName] $diode
}

proc remove_diode {inst} {
    global diodes
    set diode [dict get $diodes [$inst getName]]
    [$diode findITerm A] disconnect
    odb::dbInst_destroy $diode
    dict unset diodes [$inst getName]
}

proc hold_trunk {} {
    foreach net $::trunk_nets {
        set_dont_touch [get_nets [$net getName]]
    }
}

proc free_trunk {} {
    foreach net $::trunk_nets {
        unset_dont_touch [get_nets [$net getName]]
    }
}
hold_trunk

# Build the trees below the region taps, through the local gates there, and the pixel tree, to the
# slew target
set tree_slew_limit [set_clock_slew_target $typical_slew_limit]
proc gated_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend nets {*}[gated_nets [output_net $inst]]
        }
    }
    return $nets
}
set cts_nets {}
foreach net $tap_nets {
    lappend cts_nets {*}[gated_nets $net]
}
lappend cts_nets {*}[gated_nets [output_net [find_inst u_pix_mux.u_mux]]]
clock_tree_synthesis -clk_nets [lmap net $cts_nets {$net getName}] -root_buf sg13g2_buf_16 -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter -distance_between_buffers $buffer_distance \
    -apply_ndr none -repair_clock_nets
pull_gate_buffers
detailed_placement
read_built_constraints func

# Estimate the long clock wires with the resistance and capacitance per um that the slow corner's
# extraction of run release-3's routed top gave them (its capacitance unit scaled 1.12, as sign-off reads
# it), since the kit's clock figures (2.49 ohm and 0.145 fF) suit its short leaf nets only. The 114 trunk
# nets (double width on Metal5, default width on TopMetal1, and the partition legs on Metal2 to Metal4),
# 25.9 mm in all, came to 1.27 ohm and 0.140 fF per um, and the 117 other clock nets of 400 um and more,
# 87.8 mm, to 0.90 ohm and 0.173 fF. The figures used before, from run top-1's nominal extraction
# (1.05 ohm and 0.130 fF on the trunk), read every tap of release-3 0.05 to 0.36 ns early. The
# estimator counts the nets to the partition pins as signal nets, so both kinds are set.
set trunk_rc {1.27e-3 0.140e-3}
set long_clock_rc {0.90e-3 0.173e-3}
set long_clock_length 400.0

proc estimate_nets {nets rc} {
    set_wire_rc -clock -resistance [lindex $rc 0] -capacitance [lindex $rc 1]
    set_wire_rc -signal -resistance [lindex $rc 0] -capacitance [lindex $rc 1]
    foreach net $nets {
        set sta_net [sta::find_net [$net getName]]
        if {$sta_net eq "NULL" || $sta_net eq ""} {
            fail "the timer has no clock net [$net getName]"
        }
        est::estimate_parasitic_net $sta_net
    }
}

proc estimate_clock_parasitics {} {
    global trunk_nets trunk_rc long_clock_rc long_clock_length platform
    estimate_parasitics -placement
    set long_nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
            continue
        }
        set box [$net getTermBBox]
        if {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / 1000.0 >= $long_clock_length} {
            lappend long_nets $net
        }
    }
    estimate_nets $long_nets $long_clock_rc
    estimate_nets $trunk_nets $trunk_rc
    if {[llength $::topmetal_nets]} {
        estimate_nets $::topmetal_nets $::topmetal_rc
    }
    source $platform/setRC.tcl
}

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

proc region_taps {} {
    set taps {}
    dict for {tap entry} $::core_taps {
        if {![string match u_link* [dict get $entry pin]]} {
            lappend taps $tap
        }
    }
    return $taps
}

proc tree_nets {} {
    set nets {}
    foreach tap [region_taps] {
        lappend nets {*}[clock_nets_below [output_net [find_inst clk_tap_$tap]]]
    }
    lappend nets {*}[clock_nets_below [output_net [find_inst u_pix_mux.u_mux]]]
    return $nets
}

# Buffer the clock pins that a distant leaf driver leaves over the limit. In run top-1 the tree builder
# drove six crop registers of link 3 from a leaf buffer in the spine 800 um away (337 ps at typical).
# The pins are judged with the kit's clock figures, which read a long wire's slew higher than the
# extraction did, to keep a margin on the limit.
repair_clock_slew [tree_nets] $typical_slew_limit sg13g2_buf_16

# The same for the local gates' clock pins (flow/common/gate_slew.tcl), ahead of balancing, which then
# counts each new buffer's delay.
estimate_parasitics -placement
set gate_buffers [buffer_slow_gate_pins [tree_nets] $typical_slew_limit sg13g2_buf_16 60.0 clk_gate_slew_]
detailed_placement
puts "FLOW gave $gate_buffers groups of clock-gate clock pins a buffer of their own"

# Give the buffers ahead of every clock gate in the ungated regions and the pixel tree their smallest size
set always_on_roots {}
dict for {tap entry} $core_taps {
    if {[dict get $entry gate] eq "none"} {
        lappend always_on_roots [output_net [find_inst clk_tap_$tap]]
    }
}
lappend always_on_roots [output_net [find_inst u_pix_mux.u_mux]]
downsize_always_on $always_on_roots [expr {$typical_slew_limit - 0.03}] [expr {$tree_slew_limit - 0.03}] 120.0
detailed_placement

# Balance each region below its tap into the window, from its latest sink
set balance_roots {}
foreach tap [region_taps] {
    lappend balance_roots $tap [output_net [find_inst clk_tap_$tap]]
}
set balance_cells [balance_trees $balance_roots core_clk $region_window clk_balance max estimate_clock_parasitics]
repair_clock_slew [tree_nets] $typical_slew_limit sg13g2_buf_16

# Check each lockup latch against the built tree. It must close on the leaf of the register that
# launches into it, since a later edge there lets the new bit through in the same cycle, and the chain
# trace holds it to that register's gates. A latch that the tree put elsewhere joins that leaf when the
# leaf has room under the fanout limit.
set joined 0
dict for {latch register} $lockups {
    set gate_pin [$latch findITerm GATE_N]
    set leaf [[$register findITerm CLK] getNet]
    if {[$gate_pin getNet] eq $leaf} {
        continue
    }
    set count [llength [loads_of $leaf]]
    if {$count >= $cluster_size} {
        fail "lockup latch [$latch getName] lies on another leaf than [$register getName], whose leaf has $count loads"
    }
    $gate_pin disconnect
    $gate_pin connect $leaf
    incr joined
}
puts "FLOW lockup latches: [dict size $lockups] checked, $joined joined to the leaf of their launching register"

# Repeat the scan wire from each lockup latch, now beside its launching register, to the register that
# it feeds, which can lie across the die (3.7 mm on chain 40 of run top-1), with a buffer every 600 um
set repeaters 0
estimate_parasitics -placement
dict for {latch register} $lockups {
    set net [[$latch findITerm Q] getNet]
    lassign [$latch getLocation] x0 y0
    set x0 [expr {$x0 / double($micron)}]
    set y0 [expr {$y0 / double($micron)}]
    foreach load [loads_of $net] {
        lassign [pin_xy $load] x1 y1
        set dx [expr {$x1 / double($micron) - $x0}]
        set dy [expr {$y1 / double($micron) - $y0}]
        set distance [expr {abs($dx) + abs($dy)}]
        set count [expr {int($distance / 600.0)}]
        set pin $load
        for {set step $count} {$step >= 1} {incr step -1} {
            set along [expr {$distance * $step / ($count + 1)}]
            if {$along <= abs($dx)} {
                set x [expr {$x0 + ($dx < 0 ? -$along : $along)}]
                set y $y0
            } else {
                set x [expr {$x0 + $dx}]
                set y [expr {$y0 + ($dy < 0 ? -1 : 1) * ($along - abs($dx))}]
            }
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [sta::find_pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] \
                -location [list $x $y] -buffer_name scan_repeater -net_name scan_repeater_net
            set pin [[[net_driver [$pin getNet]] getInst] findITerm A]
            incr repeaters
        }
    }
}
detailed_placement
puts "FLOW repeated the lockup latches' scan wires with $repeaters buffers"

# Add the trunk's diodes now that the tree builder has moved the tap buffers (about 500 um in run top-1)
free_trunk
foreach net $trunk_nets {
    foreach iterm [loads_of $net] {
        add_diode $net $iterm
    }
}
detailed_placement
hold_trunk

# Plan each tap at the common latency less the middle of the span below it: the balanced tree's for a
# region, the timing view's clock tree paths for a partition
proc view_span {block_name pin} {
    set file $::env(BLOCK_BUILD_$block_name)/${block_name}_slow.lib
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        fail "$file has no pin $pin"
    }
    set end [string first "pin(\"" $text [expr {$start + 1}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set span {}
    foreach kind {min max} {
        set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)"
        if {![regexp $pattern $body -> value]} {
            fail "$file has no ${kind}_clock_tree_path on $pin"
        }
        lappend span $value
    }
    return $span
}

proc region_arrivals {tap} {
    set arrivals [lmap sink [sinks_below [output_net [find_inst clk_tap_$tap]]] {sink_arrival $sink core_clk}]
    if {[llength $arrivals] == 0} {
        fail "tap $tap reaches no timed sink"
    }
    return $arrivals
}

estimate_clock_parasitics
dict for {tap entry} $core_taps {
    set arrival [tap_arrival [dict get $entry pin]]
    if {[string match u_link* [dict get $entry pin]]} {
        set span [view_span mvr_link core_clk]
    } else {
        set arrivals [region_arrivals $tap]
        set span [list [expr {[tcl::mathfunc::min {*}$arrivals] - $arrival}] [expr {[tcl::mathfunc::max {*}$arrivals] - $arrival}]]
    }
    set planned [expr {$core_latency - ([lindex $span 0] + [lindex $span 1]) / 2.0}]
    if {$planned - $tap_estimate_offset < $arrival - $tap_tolerance} {
        fail [format "tap %s arrives at %.3f ns unpadded, after its padding target of %.3f ns (plan %.3f ns)" $tap $arrival \
            [expr {$planned - $tap_estimate_offset}] $planned]
    }
    dict set core_taps $tap below $span
    dict set core_taps $tap planned $planned
    dict set core_taps $tap natural $arrival
    dict set core_taps $tap delays {}
}
set channel [open $build/trunk_plan.tcl w]
puts $channel "# core_clk trunk plan of this build, generated by flow/mvr_top/cts.tcl"
puts $channel ""
puts $channel "set core_latency $core_latency"
puts $channel "set core_taps \{"
dict for {tap entry} $core_taps {
    puts $channel [format "    %-2s {gate %s pin %s below {%.3f %.3f} planned %.3f}" $tap [list [dict get $entry gate]] \
        [dict get $entry pin] {*}[dict get $entry below] [dict get $entry planned]]
}
puts $channel "\}"
close $channel
puts "FLOW wrote the trunk plan to $build/trunk_plan.tcl"

# Pad each tap between its source and its launch buffer
set delay_cells {sg13g2_dlygate4sd3_1 0.66 sg13g2_dlygate4sd2_1 0.36 sg13g2_dlygate4sd1_1 0.28 sg13g2_buf_4 0.15}

proc add_delay {tap master_name} {
    global core_taps trunk_nets
    set launch [dict get $core_taps $tap launch]
    set input [$launch findITerm A]
    set net [$input getNet]
    set delays [dict get $core_taps $tap delays]
    set count [llength $delays]
    lassign [pin_xy $input] x y
    set direction [expr {$x / 1000.0 < $::root_x ? -1 : 1}]
    set cell [add_buffer clk_delay_${tap}_[llength [dict get $core_taps $tap names]] $master_name $net [list $input] \
        [expr {$x / 1000.0 + $direction * 14.0 * ($count + 1)}] [expr {$y / 1000.0}]]
    set out [output_net $cell]
    assign_ndr -ndr clock_trunk -net [$out getName]
    lappend trunk_nets $out
    add_diode $net [$cell findITerm A]
    dict set core_taps $tap delays [linsert $delays end $cell]
    dict set core_taps $tap names [linsert [dict get $core_taps $tap names] end [$cell getName]]
}

proc remove_delay {tap cell} {
    global core_taps trunk_nets
    set input_net [[$cell findITerm A] getNet]
    set output_net [output_net $cell]
    foreach iterm [loads_of $output_net] {
        $iterm disconnect
        $iterm connect $input_net
    }
    set trunk_nets [lsearch -all -inline -not -exact $trunk_nets $output_net]
    remove_diode $cell
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output_net
    dict set core_taps $tap delays [lsearch -all -inline -not -exact [dict get $core_taps $tap delays] $cell]
}

proc nominal {master_name} {
    return [dict get $::delay_cells $master_name]
}

# Pick the set of cells whose nominal delays come closest to a gap, the fewest cells on a tie
proc delay_set {gap} {
    global delay_cells
    set best {}
    set best_miss 1e9
    for {set a 0} {$a <= 5} {incr a} {
        for {set b 0} {$b <= 2} {incr b} {
            for {set c 0} {$c <= 2} {incr c} {
                for {set d 0} {$d <= 1} {incr d} {
                    set sum [expr {$a * 0.66 + $b * 0.36 + $c * 0.28 + $d * 0.15}]
                    set miss [expr {abs($gap - $sum) + 0.001 * ($a + $b + $c + $d)}]
                    if {$miss < $best_miss} {
                        set best_miss $miss
                        set best [concat [lrepeat $a sg13g2_dlygate4sd3_1] [lrepeat $b sg13g2_dlygate4sd2_1] \
                            [lrepeat $c sg13g2_dlygate4sd1_1] [lrepeat $d sg13g2_buf_4]]
                    }
                }
            }
        }
    }
    return $best
}

# Pad first by the nominal delays, then correct a tap a round by the one change (add, swap or remove a
# cell) that best closes its gap, with the nominal delays scaled to what its cells gave so far
free_trunk
dict for {tap entry} $core_taps {
    dict set core_taps $tap names {}
    foreach cell [delay_set [expr {[dict get $entry planned] - $tap_estimate_offset - [dict get $entry natural]}]] {
        add_delay $tap $cell
    }
}
detailed_placement
# A change that leaves its tap further from plan than before is undone, and the tap keeps that state:
# in runs release-3 and later, one tap a run went back and forth between two states each round.
set last_change [dict create]
set settled [dict create]
for {set round 1} {$round <= 8} {incr round} {
    estimate_clock_parasitics
    set changed 0
    dict for {tap entry} $core_taps {
        set arrival [tap_arrival [dict get $entry pin]]
        set error [expr {$arrival - [dict get $entry planned] + $tap_estimate_offset}]
        if {[dict exists $last_change $tap]} {
            lassign [dict get $last_change $tap] kind data before
            dict unset last_change $tap
            if {abs($error) > abs($before)} {
                switch $kind {
                    add {
                        remove_delay $tap $data
                    }
                    remove {
                        add_delay $tap $data
                    }
                    swap {
                        [lindex $data 0] swapMaster [master [lindex $data 1]]
                    }
                }
                dict set settled $tap 1
                incr changed
                continue
            }
        }
        if {abs($error) <= $tap_tolerance || [dict exists $settled $tap]} {
            continue
        }
        set delays [dict get $entry delays]
        set nominal_sum 0.0
        foreach cell $delays {
            set nominal_sum [expr {$nominal_sum + [nominal [[$cell getMaster] getName]]}]
        }
        set scale [expr {$nominal_sum > 0 ? ($arrival - [dict get $entry natural]) / $nominal_sum : 1.0}]
        set best {}
        set best_miss [expr {abs($error)}]
        foreach {master_name delay} $delay_cells {
            set miss [expr {abs($error + $scale * $delay)}]
            if {$miss < $best_miss} {
                set best [list add $master_name]
                set best_miss $miss
            }
        }
        foreach cell $delays {
            set delay [nominal [[$cell getMaster] getName]]
            set miss [expr {abs($error - $scale * $delay)}]
            if {$miss < $best_miss} {
                set best [list remove $cell]
                set best_miss $miss
            }
            foreach {master_name other} $delay_cells {
                set miss [expr {abs($error + $scale * ($other - $delay))}]
                if {$miss < $best_miss} {
                    set best [list swap $cell $master_name]
                    set best_miss $miss
                }
            }
        }
        switch [lindex $best 0] {
            add {
                add_delay $tap [lindex $best 1]
                dict set last_change $tap [list add [lindex [dict get $core_taps $tap delays] end] $error]
            }
            remove {
                set removed_master [[[lindex $best 1] getMaster] getName]
                remove_delay $tap [lindex $best 1]
                dict set last_change $tap [list remove $removed_master $error]
            }
            swap {
                set old_master [[[lindex $best 1] getMaster] getName]
                [lindex $best 1] swapMaster [master [lindex $best 2]]
                dict set last_change $tap [list swap [list [lindex $best 1] $old_master] $error]
            }
            default {
                continue
            }
        }
        incr changed
    }
    puts "FLOW padding round $round changed $changed taps"
    if {$changed == 0} {
        break
    }
    detailed_placement
}

# Pad the scan feed's branches to the core_clk pins, now that the taps are padded
pad_scan_feed

# Check that the diodes stayed beside their pins through legalisation
set farthest 0.0
dict for {name diode} $diodes {
    lassign [$diode getLocation] x1 y1
    lassign [[$block findInst $name] getLocation] x2 y2
    set farthest [expr {max($farthest, (abs($x1 - $x2) + abs($y1 - $y2)) / 1000.0)}]
}
hold_trunk
puts [format "FLOW the trunk has %d antenna diodes, the farthest %.1f um from its pin" [dict size $diodes] $farthest]

# Report each tap against its plan, each region's span, the block's span and the clock slew
estimate_clock_parasitics
set trunk_delays 0
set block_low 1e9
set block_high 0.0
dict for {tap entry} $core_taps {
    set arrival [tap_arrival [dict get $entry pin]]
    set delays [llength [dict get $entry delays]]
    incr trunk_delays $delays
    puts [format "FLOW tap %-3s planned %.3f ns  target %.3f ns  arrival %.3f ns  from target %+.3f ns  delay cells %d" \
        $tap [dict get $entry planned] [expr {[dict get $entry planned] - $tap_estimate_offset}] $arrival \
        [expr {$arrival - [dict get $entry planned] + $tap_estimate_offset}] $delays]
    if {[string match u_link* [dict get $entry pin]]} {
        lassign [dict get $entry below] low high
        set low [expr {$arrival + $low}]
        set high [expr {$arrival + $high}]
        set label "partition sinks by its view"
    } else {
        set arrivals [region_arrivals $tap]
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        set label "[llength $arrivals] sinks"
    }
    set block_low [expr {min($block_low, $low)}]
    set block_high [expr {max($block_high, $high)}]
    puts [format "FLOW span %-3s %.3f to %.3f ns (%.3f ns), %s" $tap $low $high [expr {$high - $low}] $label]
}
puts [format "FLOW core_clk block span %.3f to %.3f ns (%.3f ns) by the flow's estimate" $block_low $block_high [expr {$block_high - $block_low}]]
puts "FLOW trunk delay cells $trunk_delays, balancing delay cells $balance_cells, trunk diodes [dict size $diodes]"
report_scan_feed
estimate_parasitics -placement
report_clock_slew [tree_nets] $typical_slew_limit $tree_slew_limit "below the taps"
report_clock_slew $trunk_nets $typical_slew_limit $tree_slew_limit "on the trunk"
