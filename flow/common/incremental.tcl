# Incremental repair on a routed or globally routed database: note the design, place only what a repair
# changed, and find the nets whose pins changed or moved

# Note each cell's master, place and status and each net's pin count
proc note_design {} {
    set ::cells_before [dict create]
    set ::pins_before [dict create]
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        dict set ::cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
    }
    foreach net [$block getNets] {
        dict set ::pins_before [$net getName] [llength [$net getITerms]]
    }
}

proc unchanged {inst} {
    set name [$inst getName]
    return [expr {[dict exists $::cells_before $name]
        && [lrange [dict get $::cells_before $name] 0 2] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]}]
}

# Legalise the new and resized cells only, with every other cell held where it is
proc place_changed {} {
    set block [ord::get_db_block]
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

# The signal nets on a new, resized or moved cell, and the nets whose pin count changed. Nets marked do
# not touch (the top's clock trunks) are left out: their cells are never changed, and their wires stay.
proc touched_nets {} {
    set block [ord::get_db_block]
    set touched [dict create]
    foreach inst [$block getInsts] {
        if {[unchanged $inst]} {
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
        if {![$net isSpecial] && (![dict exists $::pins_before $name] || [dict get $::pins_before $name] != [llength [$net getITerms]])} {
            dict set touched $name $net
        }
    }
    set nets {}
    foreach net [dict values $touched] {
        if {[$net isDoNotTouch]} {
            puts "FLOW kept the wires of do-not-touch net [$net getName]"
        } else {
            lappend nets $net
        }
    }
    return $nets
}

# Take the wires off the touched nets, so that the incremental global route and the detailed router
# route them afresh
proc unroute_touched {} {
    set nets [touched_nets]
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "FLOW rerouting [llength $nets] touched nets"
    return [llength $nets]
}

# Give each macro output over its capacitance limit a buffer beside the pin. repair_design left an SRAM
# read data pin over its limit (signoff-link-4), so these are found from the timer's report and buffered
# here.
proc buffer_macro_outputs {buffer} {
    with_output_to_variable report {report_check_types -max_capacitance -violators}
    set added 0
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+/\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins $name]
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
            continue
        }
        set net [get_nets -of_objects $pin]
        set loads {}
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            lappend loads $load
        }
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell $buffer -load_pins $loads -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name macro_output_$added -net_name macro_output_${added}_net
        incr added
    }
    puts "FLOW buffered $added macro outputs over their capacitance limit"
}

# Give each hold endpoint that repair_timing leaves under the margin a delay cell on its data pin, one a
# round. In shift mode the top's pixel FIFO pointer synchronisers and raster registers need more than
# 1 ns, and repair_timing stopped at -0.28 ns there (RSZ-0064, run top-2). ESTIMATE names the parasitics
# that each round estimates (placement), or none where extracted parasitics are read; PREFIX begins
# the names of the new cells and nets.
proc pad_hold_endpoints {margin cell rounds {estimate placement} {prefix hold_pad}} {
    set block [ord::get_db_block]
    set added 0
    for {set round 1} {$round <= $rounds} {incr round} {
        if {$estimate ne "none"} {
            estimate_parasitics -$estimate
        }
        set pins {}
        foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
            set pin [get_property $path endpoint]
            set name [get_full_name $pin]
            if {[string first / $name] < 0 || $name in $pins} {
                continue
            }
            lappend pins $name
        }
        if {[llength $pins] == 0} {
            break
        }
        foreach name $pins {
            set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects [get_pins $name]]]]]
            if {$inst eq "NULL"} {
                fail "no instance for hold endpoint $name"
            }
            lassign [[$inst findITerm [get_property [get_pins $name] lib_pin_name]] getAvgXY] found x y
            if {!$found} {
                lassign [$inst getLocation] x y
            }
            insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                -buffer_name ${prefix}_${round}_$added -net_name ${prefix}_${round}_${added}_net
            incr added
        }
        puts "FLOW hold padding round $round: [llength $pins] endpoints under [format %.3f $margin] ns"
    }
    puts "FLOW hold padding added $added delay cells"
}

# Count the markers in a router report; a missing report counts as none only when the router wrote none
proc router_markers {report_file} {
    if {![file exists $report_file]} {
        return 0
    }
    set report [open $report_file]
    set count [regexp -all -line {^\s*violation type} [read $report]]
    close $report
    return $count
}

# Extract the routed wires into PREFIX.spef (nominal), and write PREFIX_slow.spef and PREFIX_fast.spef
# with its capacitance unit scaled by 1.12 and 0.88, which is how sign-off's corner files differ from its
# nominal extraction. A second extraction with adjust_rc in the same session compounds the first one's
# factors, so the corner files are written from the nominal one instead.
proc extract_corners {prefix} {
    global platform
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $prefix.spef
    set input [open $prefix.spef]
    set text [read $input]
    close $input
    foreach {name factor} {_slow 1.12 _fast 0.88} {
        if {![regsub -line {^\*C_UNIT\s+1\s+PF\s*$} $text "*C_UNIT $factor PF" scaled]} {
            fail "no '*C_UNIT 1 PF' line in $prefix.spef"
        }
        set output [open $prefix$name.spef w]
        puts -nonewline $output $scaled
        close $output
    }
}

# Read the corner SPEF files into the timer
proc read_corner_spef {prefix} {
    foreach corner $::corners {
        read_spef -corner $corner [expr {$corner eq "typ" ? "$prefix.spef" : "${prefix}_$corner.spef"}]
    }
}

# The gate pins over an antenna ratio in a check_antennas report, as instance and pin name pairs
proc antenna_violating_pins {report_file} {
    if {![file exists $report_file]} {
        fail "no antenna report $report_file"
    }
    set report [open $report_file]
    set pins {}
    set pin ""
    foreach line [split [read $report] "\n"] {
        if {[regexp {^\s*Net:\s+(\S+)} $line]} {
            set pin ""
        } elseif {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s} $line -> inst_name pin_name]} {
            set pin [list $inst_name $pin_name]
        } elseif {[string match *(VIOLATED)* $line]} {
            if {$pin eq ""} {
                close $report
                fail "a violation without its pin in $report_file"
            }
            if {$pin ni $pins} {
                lappend pins $pin
            }
        }
    }
    close $report
    return $pins
}

# Give each gate pin that is still over an antenna ratio a diode beside its cell, on the pin's net, and
# take the net's wires off so that it is routed again with the diode. repair_antennas left one such pin
# without a diode through three rounds, while the net's other loads had theirs (net2816, ratio 209.47
# against 200 at fanout2447/A, run route-14b). Returns the nets to route again.
proc diode_violating_pins {report_file} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set nets {}
    foreach pin [antenna_violating_pins $report_file] {
        lassign $pin inst_name pin_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            fail "no instance $inst_name for an antenna violation"
        }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            fail "no connected pin $inst_name/$pin_name for an antenna violation"
        }
        set net [$iterm getNet]
        # A later stage finds the names that an earlier one gave
        while {[$block findInst antenna_pin_[incr ::pin_diodes]] ne "NULL"} {}
        set diode [odb::dbInst_create $block $master antenna_pin_$::pin_diodes]
        if {$diode eq "NULL"} {
            fail "could not create diode antenna_pin_$::pin_diodes"
        }
        [$diode findITerm A] connect $net
        lassign [$inst getLocation] x y
        $diode setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
        $diode setPlacementStatus PLACED
        puts "FLOW diode [$diode getName] beside $inst_name/$pin_name on [$net getName]"
        if {$net ni $nets} {
            lappend nets $net
        }
    }
    return $nets
}
set ::pin_diodes 0

# Count the antenna diodes in the block
proc diode_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
            incr count
        }
    }
    return $count
}

# Route a routed database again after a change. In this mode the detailed router reroutes parts of
# the wires it finds, and on the top's clock trunk nets, which keep a non-default rule and stay do not
# touch, it dropped segments where it had rerouted part of a net: after the top's first ECO route, 22
# trunk nets were open that had been whole before it (run top-4; its databases before and after that
# route extracted and compared). The wires of those nets are therefore taken off first, and the
# router routes them afresh inside their global guides, as in the route stage, where they came out
# whole. The partition has no such nets.
proc route_eco {report} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch] && [$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    puts "FLOW routing again, with the wires of $count do-not-touch nets under a non-default rule taken off"
    detailed_route -output_drc $report -or_seed 7 -droute_end_iter $::env(DRT_ITERATIONS) -verbose 1
}

# Rerouted nets can break the antenna rule again: give them diodes and route again, up to four rounds,
# writing STAGE_antennas_ROUND.rpt and STAGE_drc.rpt. Each round repairs nets within 20% of the limit,
# since sign-off read one net at a ratio of 209 that the flow's check passed (release-1 partition). A
# round in which repair_antennas adds no diode, and every round from the third, gives each pin still
# over the ratio a diode of its own as well, and routes those nets again.
proc antenna_rounds {stage} {
    global build
    for {set round 1} {$round <= 4} {incr round} {
        set over [check_antennas -report_file $build/${stage}_antennas_$round.rpt]
        puts "FLOW antenna round $round: $over nets over the ratio"
        if {$over == 0} {
            break
        }
        set diodes [diode_count]
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
        if {[diode_count] == $diodes || $round >= 3} {
            global_route -start_incremental
            set nets [diode_violating_pins $build/${stage}_antennas_$round.rpt]
            place_changed
            foreach net $nets {
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
            route_globally -end_incremental -allow_congestion
        }
        puts "FLOW antenna round $round added [expr {[diode_count] - $diodes}] diodes"
        check_supplies
        route_eco $build/${stage}_drc.rpt
    }
}

# Route again from scratch the nets that the router left markers on in STAGE_drc.rpt, with their guides
# kept, up to two rounds
proc marker_rounds {stage} {
    global build
    for {set round 1} {$round <= 2 && [router_markers $build/${stage}_drc.rpt] > 0} {incr round} {
        set report [open $build/${stage}_drc.rpt]
        set names [lsort -unique [regexp -all -inline {net:\S+} [read $report]]]
        close $report
        set count 0
        foreach name $names {
            set net [[ord::get_db_block] findNet [string range $name 4 end]]
            if {$net ne "NULL" && ![$net isSpecial] && ![$net isDoNotTouch] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr count
            }
        }
        puts "FLOW clean-up round $round: rerouting $count nets with markers"
        route_eco $build/${stage}_drc.rpt
    }
}

# The largest max_capacitance of each cell's pins in a Liberty file, in pF, as a dict by cell name
proc liberty_capacitance_limits {file} {
    if {![file readable $file]} {
        fail "no Liberty file $file"
    }
    set input [open $file]
    set limits [dict create]
    set cell ""
    foreach line [split [read $input] "\n"] {
        if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            set cell $name
        } elseif {$cell ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)\s*;} $line -> value]} {
            if {![dict exists $limits $cell] || $value > [dict get $limits $cell]} {
                dict set limits $cell $value
            }
        }
    }
    close $input
    if {[dict size $limits] == 0} {
        fail "no max_capacitance read from $file"
    }
    return $limits
}

# Give each standard cell whose net loads it beyond FRACTION of its capacitance limit at the slow corner,
# with the wires as extracted, the next drive strength of the same cell that carries the load within
# that fraction. Sign-off read 22 drivers over 300 fF on the top's nets across the rowless strips around
# bank row A, where repair_design can place no buffer (signoff-top-5); a larger driver of the same
# footprint family meets the limit without a cell in the strip. Clock nets and do-not-touch nets are left
# out. Returns the number of cells resized.
proc upsize_loaded_drivers {fraction} {
    set limits [liberty_capacitance_limits $::platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
    set scene [sta::find_scene slow]
    set block [ord::get_db_block]
    set resized 0
    set unmet 0
    foreach net [get_nets *] {
        set cap [expr {[$net capacitance $scene max] * 1e12}]
        if {$cap < 0.1} {
            continue
        }
        # The database escapes the brackets of a name inside the hierarchy, and not those of a port's
        set db_net [$block findNet [get_full_name $net]]
        if {$db_net eq "NULL"} {
            set db_net [$block findNet [string map {[ \\[ ] \\]} [get_full_name $net]]]
        }
        if {$db_net eq "NULL"} {
            fail "no database net for [get_full_name $net]"
        }
        if {[$db_net getSigType] eq "CLOCK" || [$db_net isDoNotTouch] || [$db_net isSpecial]} {
            continue
        }
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {![dict exists $limits $master] || $cap <= $fraction * [dict get $limits $master]} {
                continue
            }
            set choice ""
            if {[regexp {^(.*)_(\d+)$} $master -> base drive]} {
                foreach larger {2 4 8 16} {
                    set candidate ${base}_$larger
                    if {$larger > $drive && [dict exists $limits $candidate] && [sta::find_liberty_cell $candidate] ne ""
                        && $cap <= $fraction * [dict get $limits $candidate]} {
                        set choice $candidate
                        break
                    }
                }
            }
            if {$choice eq ""} {
                puts [format "FLOW no larger cell for %s (%s) at %.1f fF" [get_full_name $pin] $master [expr {$cap * 1000}]]
                incr unmet
                continue
            }
            replace_cell $cell $choice
            puts [format "FLOW resized %s from %s to %s for %.1f fF" [get_full_name $cell] $master $choice [expr {$cap * 1000}]]
            incr resized
        }
    }
    puts "FLOW resized $resized drivers over [expr {round($fraction * 100)}]% of their capacitance limit; $unmet have no larger cell"
    return $resized
}
