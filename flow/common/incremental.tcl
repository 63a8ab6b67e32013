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

# Extract the routed wires at each corner into SPEF files named PREFIX_slow.spef, PREFIX_fast.spef and
# PREFIX.spef (nominal). The kit has one set of extraction rules; sign-off reads the slow corner about
# 11% above it and the fast corner about 11% below (route-5), so the corner files scale it by that.
proc extract_corners {prefix} {
    global platform
    foreach {name factor} {"" 1.0 _slow 1.11 _fast 0.89} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
        if {$factor != 1.0} {
            adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
        }
        write_spef $prefix$name.spef
    }
}

# Read the corner SPEF files into the timer
proc read_corner_spef {prefix} {
    foreach corner $::corners {
        read_spef -corner $corner [expr {$corner eq "typ" ? "$prefix.spef" : "${prefix}_$corner.spef"}]
    }
}
