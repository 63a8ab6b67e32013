# Clock tree balancing

# Find the sinks below a clock net, through buffers, delay cells and clock gates
proc passes_clock {iterm} {
    set name [[[$iterm getInst] getMaster] getName]
    return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name] || [string match sg13g2_dlygate* $name]
        || ([string match sg13g2_slgcp_* $name] && [[$iterm getMTerm] getName] eq "CLK")}]
}

proc driven_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc is_diode {iterm} {
    return [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]
}

proc sinks_below {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![$iterm isInputSignal] || [is_diode $iterm]} {
            continue
        }
        if {[passes_clock $iterm]} {
            set output [driven_net [$iterm getInst]]
            if {$output ne "NULL"} {
                lappend sinks {*}[sinks_below $output]
            }
        } else {
            lappend sinks [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    return $sinks
}

# List a clock net and every clock net below it
proc clock_nets_below {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [$iterm isInputSignal] && [passes_clock $iterm]} {
            set output [driven_net [$iterm getInst]]
            if {$output ne "NULL"} {
                lappend nets {*}[clock_nets_below $output]
            }
        }
    }
    return $nets
}

# Group the sinks below a clock net by the cell that drives them
proc leaf_groups {net} {
    set groups [dict create]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![$iterm isInputSignal] || [is_diode $iterm]} {
            continue
        }
        if {[passes_clock $iterm]} {
            set output [driven_net [$iterm getInst]]
            if {$output ne "NULL"} {
                set groups [dict merge $groups [leaf_groups $output]]
            }
        } elseif {$driver ne ""} {
            dict lappend groups [$driver getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    return $groups
}

# Late arrival of a clock's rising edge at a pin at the slow corner, in ns
proc sink_arrival {pin_name clock} {
    set pin [get_pins $pin_name]
    if {$pin eq ""} {
        fail "no timing pin $pin_name"
    }
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
        if {$key eq [list $clock slow rise]} {
            return [expr {$time * 1e9}]
        }
    }
    fail "no $clock arrival at $pin_name"
}

# Put a clock cell between a net and the given loads, near the first of them
proc insert_clock_cell {name master_name net loads dy} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    lassign [[lindex $loads 0] getAvgXY] found x y
    if {!$found} {
        lassign [[[lindex $loads 0] getInst] getLocation] x y
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - 10000, $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - 10000, $y + $dy))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Balance the trees below each root. The tree builder times each gated net on its own, so sinks ahead
# of a clock gate arrive up to 1 ns before those behind it. Each leaf driver whose latest sink is more
# than the window before its tree's reference gets a delay cell, and the rounds repeat until every
# driver is inside the window. The reference is the tree's 95th percentile (p95) or its latest sink
# (max); only the latter bounds the whole tree's span, since no sink is ever made earlier. The estimator
# is the command that gives the nets their parasitics each round. A driver that
# feeds only its sinks is delayed at its input; one that also feeds the rest of the tree gives its sinks
# a delay cell and a buffer of their own, which keeps their slew.
proc balance_trees {roots clock window prefix {reference p95} {estimator {estimate_parasitics -placement}}} {
    set cells {sg13g2_dlygate4sd3_1 0.66 sg13g2_dlygate4sd2_1 0.36 sg13g2_dlygate4sd1_1 0.28 sg13g2_buf_4 0.15}
    set count 0
    for {set round 1} {$round <= 8} {incr round} {
        {*}$estimator
        sta::worst_slack_cmd max
        set added 0
        foreach {name root} $roots {
            set groups [leaf_groups $root]
            set late [dict create]
            set arrivals {}
            dict for {driver pins} $groups {
                set driver_late 0.0
                foreach pin $pins {
                    set time [sink_arrival $pin $clock]
                    lappend arrivals $time
                    set driver_late [expr {max($driver_late, $time)}]
                }
                dict set late $driver $driver_late
            }
            if {[llength $arrivals] == 0} {
                continue
            }
            set arrivals [lsort -real $arrivals]
            if {$reference eq "max"} {
                set target [lindex $arrivals end]
            } else {
                set target [lindex $arrivals [expr {int(0.95 * ([llength $arrivals] - 1))}]]
            }
            set root_driver ""
            foreach iterm [$root getITerms] {
                if {[$iterm isOutputSignal]} {
                    set root_driver [[$iterm getInst] getName]
                }
            }
            dict for {driver driver_late} $late {
                set gap [expr {$target - $driver_late}]
                if {$gap <= $window || $driver eq $root_driver} {
                    continue
                }
                set master_name ""
                foreach {cell delay} $cells {
                    if {$delay <= $gap - 0.1} {
                        set master_name $cell
                        break
                    }
                }
                if {$master_name eq ""} {
                    continue
                }
                set inst [[ord::get_db_block] findInst $driver]
                set output [driven_net $inst]
                set sinks [dict get $groups $driver]
                set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
                if {[llength $loads] == [llength $sinks]} {
                    set input [expr {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
                    insert_clock_cell ${prefix}_${name}_$count $master_name [$input getNet] [list $input] 3780
                } else {
                    set sink_iterms [lmap iterm $loads {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" in $sinks ? $iterm : [continue]}}]
                    set delay [insert_clock_cell ${prefix}_${name}_$count $master_name $output $sink_iterms 3780]
                    insert_clock_cell ${prefix}_${name}_${count}_drive sg13g2_buf_8 [driven_net $delay] $sink_iterms 7560
                }
                incr count
                incr added
            }
        }
        puts "FLOW balance round $round added $added delay cells"
        if {$added == 0} {
            break
        }
        detailed_placement
    }
    puts "FLOW balancing added $count delay cells in all"
    return $count
}

# Move the root buffer of each gated tree beside its clock gate. The tree builder places it at the centre
# of the gated sinks, and the gate's weak output then drives the whole wire to it (0.75 ns of slew in
# the first routed partition). The tree builder also moves gates over macros, so the cells are legalised
# first, or the gate and its buffer are pushed apart again.
proc pull_gate_buffers {} {
    detailed_placement
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
            continue
        }
        set output [driven_net $inst]
        if {$output eq "NULL"} {
            continue
        }
        set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1 || ![string match clkbuf_* [[[lindex $loads 0] getInst] getName]]} {
            continue
        }
        set buffer [[lindex $loads 0] getInst]
        lassign [$inst getLocation] x y
        $buffer setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
        $buffer setPlacementStatus PLACED
        incr moved
    }
    puts "FLOW moved $moved gated tree root buffers beside their gates"
}
