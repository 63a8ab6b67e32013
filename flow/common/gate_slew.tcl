# Clock-pin slew at the top's local clock gates
#
# The clock tree procedures (flow/common/clock_slew.tcl) count a clock gate as a cell of the tree, whose
# input is held to the tree's slow-corner target only, while the project's clock check holds a gate's
# clock pin to the typical limit of every clock pin. On run top-13 a tree builder's leaf of four local
# gates 1.24 mm wide (clknet_leaf_3_clk_tap_S3_net, driven by an sg13g2_buf_16) left the farthest
# gate's clock pin at 192 ps at typical, 717 um from its driver (clock-top-13). The top judges the gates
# here; the partition's gates stand close to their leaf drivers (66 ps at most at typical, its clock
# check), and its flow is left as it is. The top's clock tree stage buffers such pins ahead of
# balancing. The closing ECO does not: on run top-13's extraction its buffers in front of three gates
# (close-trial-4) took 0.065 ns of hold from scan paths into their registers, since its hold repair
# judges the new clock nets by wire-load models.

# List the clock-gate clock pins on the given nets whose estimated typical slew is over the limit:
# {net {{iterm slew} ...} ...}, as clock_slew_misses does for registers
proc gate_clock_pin_misses {nets pin_limit} {
    sta::worst_slack_cmd max
    set misses {}
    foreach net $nets {
        set over {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"
                    || ![string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]]} {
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

# Give the gate clock pins over the limit a buffer a group, beside them; returns the number of buffers
proc buffer_slow_gate_pins {nets pin_limit buffer diameter prefix} {
    set added 0
    foreach {net over} [gate_clock_pin_misses $nets $pin_limit] {
        set loads {}
        foreach entry $over {
            lassign $entry iterm slew
            puts [format "FLOW clock-gate pin %s/CLK on %s at %.3f ns at typical (estimate)" [[$iterm getInst] getName] \
                [$net getName] $slew]
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            lappend loads [list [expr {$x / 1000.0}] [expr {$y / 1000.0}] $iterm]
        }
        incr added [llength [buffer_pin_groups $loads $buffer $diameter $prefix $added]]
    }
    return $added
}
