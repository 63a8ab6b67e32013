# Clock slew targets

# The flow times the slow and fast corners only, while sign-off holds clock pins to their limit at the
# typical corner. In the kit's tables a chain of sg13g2_buf_4, buf_8 or buf_16 stages, each driving
# 0.01 to 0.4 pF, settles at a typical transition 0.61 to 0.65 of its slow one, and sg13g2_slgcp_1 and the
# delay cells average 0.62 to 0.65 over their tables. Inside the tree the slow-corner target is
# therefore the typical limit over 0.65. A wire's own share of a pin's slew does not shrink at typical in
# the flow's estimate, so a clock pin is judged by its typical slew as estimated below.
set clock_slew_ratio 0.65

# Set the tree's slow-corner transition target on the clock paths, and return it in ns. It is not given
# to the tree builder's characterisation: with a limit there (configure_cts_characterization) the
# builder drove seven-register leaves 200 to 600 um long from sg13g2_buf_2 in a trial of the top,
# at up to 0.8 ns.
proc set_clock_slew_target {typical_limit} {
    set tree_limit [expr {$typical_limit / $::clock_slew_ratio}]
    set_max_transition -clock_path $tree_limit [all_clocks]
    puts [format "FLOW clock slew target %.3f ns at the slow corner in the tree, %.3f ns at typical at clock pins" $tree_limit $typical_limit]
    return $tree_limit
}

# Tell the clock pins of registers, latches and macros from the inputs of the tree's own cells
proc clock_sink_pin {iterm} {
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        return 1
    }
    if {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name] || [string match sg13g2_dlygate* $name]
            || [string match sg13g2_slgcp_* $name] || [string match sg13g2_mux2_* $name]} {
        return 0
    }
    return 1
}

proc pin_slew {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
        return 0.0
    }
    return [get_property $pin slew_max]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Estimate a clock pin's typical slew from the slow corner's: the driver's own transition scales by the
# cells' ratio, and what the wire adds to it in quadrature stays. On the routed and extracted top of
# run top-1 this flagged 40 registers against the 39 over 150 ps at typical, missed none and read at
# most 2 ps low.
proc typical_slew {iterm} {
    set pin_slew [pin_slew $iterm]
    set driver [net_driver [$iterm getNet]]
    set driver_slew [expr {$driver eq "NULL" ? 0.0 : min([pin_slew $driver], $pin_slew)}]
    return [expr {sqrt(pow($::clock_slew_ratio * $driver_slew, 2) + pow($pin_slew, 2) - pow($driver_slew, 2))}]
}

# List the clock pins on the given nets whose estimated typical slew is over the typical limit:
# {net {{iterm slew} ...} ...}
proc clock_slew_misses {nets pin_limit} {
    sta::worst_slack_cmd max
    set misses {}
    foreach net $nets {
        set over {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![clock_sink_pin $iterm]
                    || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                continue
            }
            set slew [typical_slew $iterm]
            if {$slew > $pin_limit} {
                lappend over [list $iterm $slew]
            }
        }
        if {[llength $over]} {
            lappend misses $net $over
        }
    }
    return $misses
}

# Report the worst estimated typical slew at clock pins and the worst slow-corner slew at the tree's
# own inputs on the given nets, and return how many are over their limit
proc report_clock_slew {nets pin_limit tree_limit label} {
    sta::worst_slack_cmd max
    set worst_pin {0.0 -}
    set worst_tree {0.0 -}
    set over 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                continue
            }
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {[clock_sink_pin $iterm]} {
                set slew [typical_slew $iterm]
                if {$slew > [lindex $worst_pin 0]} {
                    set worst_pin [list $slew $name]
                }
                incr over [expr {$slew > $pin_limit}]
            } else {
                set slew [pin_slew $iterm]
                if {$slew > [lindex $worst_tree 0]} {
                    set worst_tree [list $slew $name]
                }
                incr over [expr {$slew > $tree_limit}]
            }
        }
    }
    puts [format "FLOW clock slew %s: clock pins up to %.3f ns at typical (%s), tree inputs up to %.3f ns at slow (%s), %d over" \
        $label {*}$worst_pin {*}$worst_tree $over]
    return $over
}

# Give clock pins a buffer a group, beside them: groups of up to eight within the diameter, in order of
# position. Each load is {x y iterm}, in microns. The buffers are named from the prefix and a running
# number from first; insert_buffer appends a number to the names it is given, so each new net is found
# from a load. Returns the new clock nets.
proc buffer_pin_groups {loads buffer diameter prefix first} {
    set new_nets {}
    set number $first
    set loads [lsort -real -index 0 $loads]
    while {[llength $loads]} {
        lassign [lindex $loads 0] x0 y0
        set group {}
        set rest {}
        foreach load $loads {
            lassign $load x y
            if {[llength $group] < 8 && abs($x - $x0) <= $diameter && abs($y - $y0) <= $diameter} {
                lappend group $load
            } else {
                lappend rest $load
            }
        }
        set loads $rest
        set x_sum 0.0
        set y_sum 0.0
        set pins {}
        foreach load $group {
            lassign $load x y iterm
            set x_sum [expr {$x_sum + $x}]
            set y_sum [expr {$y_sum + $y}]
            lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        set name $prefix$number
        insert_buffer -buffer_cell $buffer -load_pins $pins \
            -location [list [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]] \
            -buffer_name $name -net_name ${name}_net
        set new_net [[lindex $group 0 2] getNet]
        $new_net setSigType CLOCK
        lappend new_nets $new_net
        incr number
    }
    return $new_nets
}

# Repair the clock pins over the limit. A leaf buffer that feeds only clock pins and stands away from
# them moves to their middle: in run top-1 the tree builder drove six crop registers of link 3 from a
# leaf buffer in the spine 800 um away (337 ps at typical). Other pins over the limit get a buffer of
# their own beside them, in groups of up to eight within the tree builder's cluster diameter, and the
# long wire then ends on a clock cell's input (buffer_pin_groups). The estimator is the command that
# gives the nets their parasitics.
proc repair_clock_slew {nets pin_limit buffer {estimator {estimate_parasitics -placement}} {diameter 60.0}} {
    set moved 0
    set added 0
    for {set round 1} {$round <= 3} {incr round} {
        {*}$estimator
        set misses [clock_slew_misses $nets $pin_limit]
        if {[llength $misses] == 0} {
            break
        }
        set new_nets {}
        foreach {net over} $misses {
            set loads {}
            foreach entry $over {
                set iterm [lindex $entry 0]
                lassign [$iterm getAvgXY] found x y
                if {!$found} {
                    lassign [[$iterm getInst] getLocation] x y
                }
                lappend loads [list [expr {$x / 1000.0}] [expr {$y / 1000.0}] $iterm]
            }

            # Move a leaf buffer that stands away from its clock pins
            set driver [net_driver $net]
            set all_pins 1
            set x_sum 0.0
            set y_sum 0.0
            set count 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
                    continue
                }
                if {![clock_sink_pin $iterm]} {
                    set all_pins 0
                }
                lassign [[$iterm getInst] getLocation] x y
                set x_sum [expr {$x_sum + $x / 1000.0}]
                set y_sum [expr {$y_sum + $y / 1000.0}]
                incr count
            }
            if {$driver ne "NULL" && $all_pins && $round == 1 && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
                lassign [[$driver getInst] getLocation] x y
                set x_middle [expr {$x_sum / $count}]
                set y_middle [expr {$y_sum / $count}]
                if {abs($x / 1000.0 - $x_middle) + abs($y / 1000.0 - $y_middle) > $diameter} {
                    [$driver getInst] setLocation [expr {round($x_middle * 1000)}] [expr {round($y_middle * 1000)}]
                    [$driver getInst] setPlacementStatus PLACED
                    # A balancing delay cell that feeds only this buffer moves with it, so that its weak
                    # output keeps a short wire: left behind, clk_balance_S3_294 of run release-3 drove
                    # 70 fF to its moved buffer at 0.44 ns of slew, and its six registers came 0.35 ns
                    # after the rest of region S3.
                    set feed [net_driver [[[$driver getInst] findITerm A] getNet]]
                    set feed_loads 0
                    if {$feed ne "NULL"} {
                        foreach iterm [[$feed getNet] getITerms] {
                            if {[$iterm isInputSignal] && ![$iterm isOutputSignal]} {
                                incr feed_loads
                            }
                        }
                    }
                    if {$feed_loads == 1 && [string match sg13g2_dlygate* [[[$feed getInst] getMaster] getName]]} {
                        [$feed getInst] setLocation [expr {round($x_middle * 1000)}] [expr {round(($y_middle + 3.78) * 1000)}]
                        [$feed getInst] setPlacementStatus PLACED
                    }
                    incr moved
                    continue
                }
            }

            # Give the rest a buffer a group
            set buffered [buffer_pin_groups $loads $buffer $diameter clk_slew_${round}_ $added]
            lappend new_nets {*}$buffered
            incr added [llength $buffered]
        }
        lappend nets {*}$new_nets
        detailed_placement
    }
    {*}$estimator
    set left [expr {[llength [clock_slew_misses $nets $pin_limit]] / 2}]
    puts "FLOW clock slew repair moved $moved leaf buffers and added $added buffers, $left nets left over the limit"
    return $nets
}

# Give each leaf buffer of a clock tree that stands ahead of every clock gate, and so switches whenever
# its clock runs, the smallest size that keeps the slew of its loads within the targets. The tree builder
# uses its characterisation buffer, sg13g2_buf_16, throughout, also for leaves of eight registers
# (about 30 fF); at the typical corner it takes about 0.08 pJ a transition inside and 17 fF at its input,
# against 0.02 pJ and 3.7 fF for sg13g2_buf_4. In the idle window of run release-3 the partitions'
# rx_clk trees ahead of their gates drew 1.14 mW each, nearly all in buffers of size 16. Buffers behind a
# gate keep the builder's size, and so do the upper levels, whose long wires a smaller buffer would slow
# (with them resized as well, a trial on the partition needed 514 balancing cells and left 0.55 ns of
# rx_clk skew at the tree stage). Nets marked do not touch (the top's trunk) are left alone. The balancing that
# follows takes up the changed delays.
proc always_on_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name] || [string match sg13g2_dlygate* $name]} {
            set output [net_driver_output $inst]
            if {$output eq "NULL"} {
                continue
            }
            if {[string match sg13g2_buf_* $name] && ![$output isDoNotTouch] && ![$inst isDoNotTouch] && [drives_sinks_only $output]} {
                lappend found $inst
            }
            lappend found {*}[always_on_buffers $output]
        }
    }
    return $found
}

# A leaf net: every load is a register, latch, macro, clock gate or dummy load, none a buffer, inverter or
# delay cell that drives anything
proc drives_sinks_only {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {([string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name] || [string match sg13g2_dlygate* $name])
            && ![is_dummy_load $inst]} {
            return 0
        }
    }
    return 1
}

# A dummy load: a buffer or inverter that the tree builder hangs on a leaf net to even out loads, whose
# output drives nothing
proc is_dummy_load {inst} {
    set name [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $name] && ![string match sg13g2_inv_* $name]} {
        return 0
    }
    set output [net_driver_output $inst]
    if {$output eq "NULL"} {
        return 1
    }
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && ![$iterm isOutputSignal]} {
            return 0
        }
    }
    return 1
}

proc net_driver_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc load_slews_within {net pin_limit tree_limit} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
            continue
        }
        if {[clock_sink_pin $iterm]} {
            if {[typical_slew $iterm] > $pin_limit} {
                return 0
            }
        } elseif {[pin_slew $iterm] > $tree_limit} {
            return 0
        }
    }
    return 1
}

# A non-zero max_span (um) keeps leaves whose pins spread wider than that at their size, since the
# estimate reads a long leaf net's slew low: on the top of trial top-trial-s14 a leaf given size 4 drove
# four clock gates 570 um apart, estimated within 120 ps and extracted at 152 to 155 ps at typical.
proc downsize_always_on {roots pin_limit tree_limit {max_span 0}} {
    set db [ord::get_db]
    set sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set candidates {}
    foreach root $roots {
        foreach inst [always_on_buffers $root] {
            set box [[net_driver_output $inst] getTermBBox]
            if {$max_span > 0 && ([$box dx] + [$box dy]) / 1000.0 > $max_span} {
                continue
            }
            lappend candidates $inst
        }
    }
    set candidates [lsort -unique $candidates]

    # Remove the dummy loads of these leaves. They switch with every edge of the clock and only even out
    # the builder's loads, and the balancing that follows takes up the delays.
    set dummies {}
    foreach inst $candidates {
        foreach iterm [[net_driver_output $inst] getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && ![$iterm isOutputSignal] && [is_dummy_load $load]} {
                lappend dummies $load
            }
        }
    }
    set dummies [lsort -unique $dummies]
    foreach load $dummies {
        set output [net_driver_output $load]
        odb::dbInst_destroy $load
        if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
            odb::dbNet_destroy $output
        }
    }
    puts "FLOW always-on clock buffers: [llength $dummies] dummy loads removed"
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set changed [dict create]
    foreach inst $candidates {
        set original [[$inst getMaster] getName]
        set output [net_driver_output $inst]
        set input [[$inst findITerm A] getNet]
        foreach size $sizes {
            if {$size eq $original} {
                break
            }
            $inst swapMaster [$db findMaster $size]
            sta::worst_slack_cmd max
            if {[load_slews_within $output $pin_limit $tree_limit] && [load_slews_within $input $pin_limit $tree_limit]} {
                dict incr changed "$original to $size"
                break
            }
            $inst swapMaster [$db findMaster $original]
        }
    }
    sta::worst_slack_cmd max
    set summary [join [lmap {key count} $changed {format "%d %s" $count $key}] ", "]
    puts "FLOW always-on clock buffers: [llength $candidates] found, [expr {$summary eq "" ? "none" : $summary}] resized"
}
