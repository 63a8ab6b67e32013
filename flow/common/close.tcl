# Closing ECO on the finished top: clock-pin slew, functional setup, slew and capacitance on the wires as
# the finishing ECO left them, extracted in a session of their own (11_finish.spef)
#
# The ECO stage repairs setup with a 0.03 ns margin on the routed wires, and its antenna rounds and the
# finishing ECO then reroute nets around the repaired paths. On run top-8 sign-off read one functional
# path 0.067 ns short at the slow corner (link 1's queue read pointer to pair 4's gate enable, through
# sg13g2_buf_1 placement buffers that drive 146 to 194 fF at up to 1.1 ns of slew) and one SRAM data
# input at 0.642 ns of slew against 0.595 ns, where the flow's own extraction had read -0.046 ns after
# the ECO. Functional mode is this session's only SDC (a second one after the netlist had changed crashed
# the timer, ORD-2018, run route-7). The margin covers the reroutes that follow, and hold is repaired
# again in functional mode so that the larger drivers take none away; the finishing ECO's shift-mode
# hold margin (0.05 ns) is left for the few paths whose drivers change here. The changed and moved
# cells' nets are routed again, with antenna and marker rounds as in the ECO stage.

source flow/common/setup.tcl
source flow/common/incremental.tcl
source flow/common/clock_slew.tcl
open_stage 11_finish.odb
read_built_constraints func
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
source flow/common/adjust.tcl
read_corner_spef $build/11_finish
report_clock_slack

# Give the clock pins that the extracted wires leave over the typical limit a buffer a group, beside
# them. On run top-8 sign-off read two crossbar registers of bank 4 at 168 ps at typical, the far end of a
# tree builder's leaf of four registers 1,068 um wide (clknet_4_13__leaf__06919_, driven from its middle
# by an sg13g2_buf_16), where the tree stage's placement estimate had kept them within the limit. The
# pins are judged by the tree's typical estimate with a 10 ps margin; the trunk's own nets stay
# untouched, and a partition's clock pin, which has no row within reach, is left as it is. The
# buffer's output net is a clock net, and hold is repaired below with the buffer's delay counted.
proc split_slow_clock_pins {pin_limit buffer diameter} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK" && ![$net isSpecial] && ![$net isDoNotTouch]} {
            lappend nets $net
        }
    }
    set added 0
    foreach {net over} [clock_slew_misses $nets $pin_limit] {
        set loads {}
        foreach entry $over {
            lassign $entry iterm slew
            if {[[[$iterm getInst] getMaster] isBlock]} {
                continue
            }
            puts [format "FLOW clock pin %s/%s on %s at %.3f ns at typical (estimate)" \
                [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] $slew]
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            lappend loads [list [expr {$x / 1000.0}] [expr {$y / 1000.0}] $iterm]
        }
        incr added [llength [buffer_pin_groups $loads $buffer $diameter clk_close_ $added]]
    }
    puts "FLOW the closing ECO gave $added groups of clock pins a buffer of their own"
}

# Hold the nets that exceed the kit's fanout limit only by their antenna diodes out of the design repair,
# and give them back afterwards. Sign-off counts a diode as capacitance and not as fanout, while the
# repair counts it as a load: on run top-12 it split seven such nets, each with fanout buffers that it
# judged by wire-load models (EST-0027), and sign-off then read two sg13g2_buf_1 fanout buffers at 356.1
# and 310.5 fF against 300 fF (nine loads over 1.4 mm of the spine, signoff-top-13). The held nets keep
# their extracted wires, so their drivers' load is judged below by upsize_loaded_drivers instead.
proc hold_diode_fanout {limit} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set loads 0
        set diodes 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                incr diodes
            }
        }
        if {$loads > $limit && $loads - $diodes <= $limit} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    puts "FLOW held [llength $held] nets over the fanout limit only by their diodes out of the design repair"
    return $held
}

proc release_nets {nets} {
    foreach net $nets {
        $net setDoNotTouch 0
    }
}

# Give each driver that its extracted wire still loads beyond FRACTION of its limit a buffer beside it
# that takes all its loads. Run after upsize_loaded_drivers at the same fraction, this reaches only the
# drivers that have no larger cell of their kind. LIMITS holds the cells' capacitance limits. On run
# top-14 the route stage's shift-mode hold repair had left delay cells (sg13g2_dlygate4sd3_1, which has
# no larger size) at the spine's foot driving the scan inputs of u_link2 across bank row A: the
# finishing ECO read 374.9, 322.0 and 274.4 fF on three of them, and sign-off read hold13826/X at 322 fF
# against 300 fF (signoff-top-15); release-5 had failed on two such cells at 315 fF. Returns the number
# of buffers.
proc buffer_overloaded_drivers {fraction buffer limits} {
    set scene [sta::find_scene slow]
    set block [ord::get_db_block]
    set added 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $limits $master]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch]
                    || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            set sta_net [get_nets -quiet -of_objects $pin]
            if {[llength $sta_net] != 1} {
                fail "the timer has no single net on [$inst getName]/[[$iterm getMTerm] getName]"
            }
            set cap [expr {[$sta_net capacitance $scene max] * 1e12}]
            if {$cap <= $fraction * [dict get $limits $master]} {
                continue
            }
            set loads [get_pins -quiet -of_objects $sta_net -filter "direction == input"]
            if {[llength $loads] == 0} {
                continue
            }
            lassign [$inst getLocation] x y
            set name drive_close_$added
            insert_buffer -buffer_cell $buffer -load_pins $loads -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                -buffer_name $name -net_name ${name}_net
            puts [format "FLOW %s (%s) drives %.1f fF with no larger size: a buffer beside it takes its %d loads" \
                [$inst getName] $master [expr {$cap * 1000}] [llength $loads]]
            incr added
        }
    }
    puts "FLOW gave $added drivers over [expr {round($fraction * 100)}]% of their limit a buffer"
    return $added
}

# Size the drivers that this session's repairs created by their placed wires. The repairs judge a net
# that they create by wire-load models (EST-0027), which gave run top-12's fanout buffers size 1 on nets
# of 1.4 mm. Each new cell's output net is estimated here from its pins' half perimeter at the kit's
# signal wire capacitance, scaled by 1.12 as sign-off's slow-corner extraction is, and the driver takes
# the next drive strength that carries it within FRACTION of its limit (LIMITS as above). Returns the
# number resized.
proc size_new_drivers {fraction limits} {
    set scene [sta::find_scene slow]
    set wire_cap [expr {1.73072e-4 * 1.12}]
    set resized 0
    set checked 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::cells_before [$inst getName]]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {![dict exists $limits $master] || ![regexp {^(.*)_(\d+)$} $master -> base drive]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial]} {
                continue
            }
            incr checked
            set box [$net getTermBBox]
            set length [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / 1000.0}]
            # A net that the repairs made has no parasitics, so the timer gives its pins' capacitance
            set sta_net [get_nets -quiet -of_objects [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]]
            if {[llength $sta_net] != 1} {
                fail "the timer has no single net on [$inst getName]/[[$iterm getMTerm] getName]"
            }
            set pins [expr {[$sta_net capacitance $scene max] * 1e12}]
            set cap [expr {$pins + $length * $wire_cap}]
            if {$cap <= $fraction * [dict get $limits $master]} {
                continue
            }
            set choice ""
            foreach larger {2 4 8 16} {
                set candidate ${base}_$larger
                if {$larger > $drive && [dict exists $limits $candidate] && [sta::find_liberty_cell $candidate] ne ""
                        && $cap <= $fraction * [dict get $limits $candidate]} {
                    set choice $candidate
                    break
                }
            }
            if {$choice eq "" && $cap > [dict get $limits $master]} {
                fail [format "no larger cell for new driver %s (%s) at %.1f fF estimated, over its limit" [$inst getName] $master \
                    [expr {$cap * 1000}]]
            }
            if {$choice eq ""} {
                puts [format "FLOW no larger cell for new driver %s (%s) at %.1f fF estimated" [$inst getName] $master [expr {$cap * 1000}]]
                continue
            }
            replace_cell [get_cells [$inst getName]] $choice
            puts [format "FLOW resized new driver %s from %s to %s for %.1f fF (%.0f um) estimated" [$inst getName] $master $choice \
                [expr {$cap * 1000}] $length]
            incr resized
        }
    }
    puts "FLOW checked $checked new drivers by their placed wires; resized $resized"
    return $resized
}

# Give each bank input whose routed wires, with the bank's own metal added, exceed a target ratio a diode
# near the pin, on its net, which is then routed again with the diode (its pin count changes).
# OpenROAD's antenna checker counts only the routed wires at a bank pin: it reads neither the pin's
# ANTENNAPARTIALMETALAREA nor its ANTENNAMAXAREACAR, the cumulative ratio of the bank's own metal behind
# the pin, which the LEF gives for every input. The stricter antenna deck of the sign-off notes, which
# reads the drawn layout, read the checker's ratio plus that pin's ANTENNAMAXAREACAR plus 0.3 to 0.4 at
# each of the seven bank gates over 200 in run top-15's GDS: 232.7 at A_ADDR[1] of bank 0, where
# check_antennas read 192.7 and passed it (39.66 from the LEF), and 202.2 to 209.1 at six A_DIN pins
# (9.84). The bank's inputs carry 4.5 (A_BM) to 70.2 (A_ADDR[5]). Each pin is therefore judged against
# the target less its own ANTENNAMAXAREACAR, read from the bank's LEF in the kit (a pin that it does not
# list fails the stage). The target, 190, keeps every bank gate that gets no diode under the kit's limit of
# 200 by the deck. Only the pins that the checker reads with no diffusion on the net below the layer
# (required ratio 200) are judged.
proc bank_pin_ratios {lef} {
    if {![file readable $lef]} {
        fail "no bank LEF $lef"
    }
    set channel [open $lef]
    set pin ""
    set ratios [dict create]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
            set pin ""
        } elseif {$pin ne "" && [regexp {ANTENNAMAXAREACAR\s+([0-9.]+)} $line -> ratio]} {
            if {![dict exists $ratios $pin] || [dict get $ratios $pin] < $ratio} {
                dict set ratios $pin $ratio
            }
        }
    }
    close $channel
    if {[dict size $ratios] == 0} {
        fail "$lef gives no ANTENNAMAXAREACAR"
    }
    return $ratios
}

proc diode_bank_inputs {report target lef_dir} {
    set block [ord::get_db_block]
    set own [dict create]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    check_antennas -verbose -report_file $report
    set channel [open $report]
    set pin_name ""
    set ratio ""
    set bank_pins 0
    set over [dict create]
    while {[gets $channel line] >= 0} {
        if {[string match "Net: *" $line]} {
            set pin_name ""
        } elseif {[regexp {^  Pin: +(\S+) \((\S+)\)} $line -> name cell]} {
            set pin_name [expr {[string match RM_* $cell] ? $name : ""}]
            if {$pin_name ne ""} {
                incr bank_pins
                if {![dict exists $own $cell]} {
                    dict set own $cell [bank_pin_ratios $lef_dir/$cell.lef]
                }
                set cell_ratios [dict get $own $cell]
            }
        } elseif {[regexp {Cumulative area ratio: +([0-9.]+)$} $line -> ratio]} {
        } elseif {$pin_name ne "" && [regexp {Required ratio: +([0-9.]+) \(Cumulative area\)} $line -> required]} {
            if {$required == 200.0} {
                set terminal [string range $pin_name [expr {[string last / $pin_name] + 1}] end]
                if {![dict exists $cell_ratios $terminal]} {
                    fail "$lef_dir/$cell.lef gives no ANTENNAMAXAREACAR for bank pin $terminal"
                }
                set total [expr {$ratio + [dict get $cell_ratios $terminal]}]
                if {$total > $target && (![dict exists $over $pin_name] || [lindex [dict get $over $pin_name] 1] < $total)} {
                    dict set over $pin_name [list $ratio $total]
                }
            }
        }
    }
    close $channel
    if {$bank_pins == 0} {
        fail "$report lists no bank pin"
    }
    set added {}
    dict for {pin_name ratios} $over {
        lassign $ratios ratio total
        set slash [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            fail "no instance for bank pin $pin_name"
        }
        set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            fail "no connected bank pin $pin_name"
        }
        while {[$block findInst bank_diode_[incr ::bank_diodes]] ne "NULL"} {}
        set diode [odb::dbInst_create $block $master bank_diode_$::bank_diodes]
        if {$diode eq "NULL"} {
            fail "could not create diode bank_diode_$::bank_diodes"
        }
        [$diode findITerm A] connect [$iterm getNet]
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            fail "no pin shape for $pin_name"
        }
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        puts [format "FLOW %s on %s for %s at %.1f, %.1f with the bank's own metal" [$diode getName] \
            [[$iterm getNet] getName] $pin_name $ratio $total]
        lappend added [list $diode $iterm]
    }
    puts "FLOW read $bank_pins bank pins; [llength $added] over $target with the bank's own metal got a diode"
    return $added
}
set ::bank_diodes 0

proc check_bank_diodes {added limit} {
    set farthest 0.0
    foreach pair $added {
        lassign $pair diode iterm
        lassign [[$diode findITerm A] getAvgXY] found x1 y1
        lassign [$iterm getAvgXY] found x2 y2
        set distance [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / 1000.0}]
        puts [format "FLOW %s %.1f um from %s/%s" [$diode getName] $distance [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        set farthest [expr {max($farthest, $distance)}]
    }
    if {$farthest > $limit} {
        fail [format "a bank diode lies %.1f um from its pin, over %.1f um" $farthest $limit]
    }
}

set start [clock seconds]
remove_fillers
note_design
global_route -start_incremental
split_slow_clock_pins 0.140 sg13g2_buf_4 60.0
set held [hold_diode_fanout 8]
repair_design -slew_margin 15 -cap_margin 10
release_nets $held
upsize_loaded_drivers 0.85
set cap_limits [liberty_capacitance_limits $::platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
buffer_overloaded_drivers 0.85 sg13g2_buf_8 $cap_limits
repair_timing -setup -setup_margin 0.10
size_new_drivers 0.85 $cap_limits
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.03}]
repair_timing -hold -hold_margin $hold_margin
report_clock_slack
set bank_diode_list [diode_bank_inputs $build/12_close_bank_antennas.rpt 190.0 $sram_views/lef]
place_changed
check_bank_diodes $bank_diode_list 60.0
check_supplies
set touched [unroute_touched]
puts "FLOW the closing ECO touched $touched nets"
route_globally -end_incremental -allow_congestion
route_eco $build/12_close_drc.rpt
puts "FLOW the closing ECO's repair and route took [expr {[clock seconds] - $start}] s"

antenna_rounds 12_close
marker_rounds 12_close

# final.sdc keeps the functional constraints that the ECO stage wrote
set stage 12_close
set keep_sdc 1
source flow/common/final.tcl
