# Clock insertion, skew, tap and slew check

source flow/common/setup.tcl
package require json
package require json::write

set started [clock seconds]
set failures 0
set misses {}
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set full [expr {$::env(CLOCK_FULL) eq "1"}]

proc stop {message} {
    puts "CLOCK FAIL $message"
    puts "CLOCK CHECK FAIL"
    exit 1
}

# Count a miss that is not a row of the tables
proc miss {message} {
    global failures misses
    puts "CLOCK FAIL $message"
    lappend misses $message
    incr failures
}

proc ns {seconds} {
    return [expr {round($seconds * 1e12) / 1000.0}]
}

proc elapsed {} {
    return "[expr {[clock seconds] - $::started}] s"
}

# Set the specification's limits in ns. CLOCK_LIMIT_SCALE only ever tightens them, for the self-test.
set limits {
    core_clk {insertion 5.1 region 0.6 block 0.8}
    rx_clk {insertion 4.6 region 0.5 block 0.5}
    pix_clk {insertion 2.7 region 0.5 block 0.5}
}
set tap_tolerance 0.3
set slew_limit 0.150
set slew_corner typ
set scale [expr {[info exists ::env(CLOCK_LIMIT_SCALE)] ? $::env(CLOCK_LIMIT_SCALE) : 1.0}]
if {![string is double -strict $scale] || $scale <= 0.0 || $scale > 1.0} {
    stop "CLOCK_LIMIT_SCALE must lie in (0, 1], not '$scale'"
}
if {$scale != 1.0} {
    set limits [dict map {clock figures} $limits {
        dict map {name value} $figures {expr {$value * $scale}}
    }]
    set tap_tolerance [expr {$tap_tolerance * $scale}]
    set slew_limit [expr {$slew_limit * $scale}]
    puts "CLOCK limits tightened to [expr {$scale * 100}]% for the self-test"
}

proc limit_of {clock name} {
    global limits
    if {![regexp {^(core_clk|rx_clk|pix_clk)(_[0-9]+)?$} $clock -> family]} {
        stop "no limit for clock $clock"
    }
    return [dict get $limits $family $name]
}

# Read the layout and the constraints of the mode
set database $::env(CLOCK_DB)
if {![file isfile $database]} {
    stop "no database $database"
}
puts "CLOCK reading $database for the $corner corner in $mode mode"
read_db $database
source $::platform/setRC.tcl
read_constraints $mode
set clocks {}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        lappend clocks $clock
    }
}
if {![llength $clocks]} {
    stop "no clock in flow/$design/$mode.sdc"
}
set_propagated_clock $clocks

# Read the extracted parasitics, or estimate them from placement when asked
set spef $::env(CLOCK_SPEF)
set estimate [expr {$::env(CLOCK_ESTIMATE) eq "1"}]
if {[file isfile $spef]} {
    puts "CLOCK reading parasitics $spef"
    read_spef $spef
    set basis SPEF
} elseif {$estimate} {
    puts "CLOCK no $spef, so every figure is an estimate from placement parasitics"
    estimate_parasitics -placement
    set basis estimate
} else {
    stop "no parasitics $spef (give --estimate for placement estimates)"
}
sta::worst_slack_cmd max
puts "CLOCK timing updated at [elapsed]"

# Walk the clock network forward from a pin through buffers, inverters, muxes and clock gates.
# Leaves are clock pins with checks or clock-to-output arcs, and every clock pin of a hardened
# partition, whose timing view may also carry arcs onward. A pin in stops is not entered.
proc trace_clock {start {stops {}}} {
    set pins {}
    set leaves {}
    set gates {}
    set drivers {}
    set others {}
    set reached {}
    set seen [dict create]
    set queue [list $start]
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set pin [lindex $queue $index]
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        if {$index > 0 && $name in $stops} {
            lappend reached $name
            continue
        }
        lappend pins $pin
        set roles {}
        set onward {}
        foreach vertex [$pin vertices] {
            set edges [$vertex out_edge_iterator]
            while {[$edges has_next]} {
                set edge [$edges next]
                set role [$edge role]
                if {$role eq "wire"} {
                    lappend onward [$edge to_pin]
                } elseif {$role eq "combinational"} {
                    if {![$edge is_disabled_constant] && [sta::is_clock [$edge to_pin]]} {
                        lappend roles $role
                        lappend onward [$edge to_pin]
                    }
                } else {
                    lappend roles $role
                }
            }
            $edges finish
        }
        if {[$pin is_driver] && ![$pin is_load]} {
            if {[llength $onward]} {
                lappend drivers $pin
            }
        } elseif {[[[$pin instance] cell] name] in $::env(BLOCKS)} {
            lappend leaves $pin
            set onward {}
        } elseif {"combinational" in $roles} {
            if {"setup" in $roles} {
                lappend gates $pin
            }
        } elseif {[llength [lsearch -all -inline -regexp $roles {^(setup|hold|width|Reg Clk to Q|Latch En to Q)$}]]} {
            lappend leaves $pin
            set onward {}
        } else {
            lappend others $pin
            set onward {}
        }
        lappend queue {*}$onward
    }
    return [dict create pins $pins leaves $leaves gates $gates drivers $drivers others $others reached $reached]
}

# Return the edge that clocks a sink: that of its clock-to-output arcs, else of its checks
proc active_edge {pin} {
    set launch {}
    set check {}
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            set role [$edge role]
            foreach arc [$edge timing_arcs] {
                if {$role in {"Reg Clk to Q" "Latch En to Q"}} {
                    lappend launch [$arc from_edge_name]
                } elseif {$role in {setup hold}} {
                    lappend check [$arc from_edge_name]
                }
            }
        }
        $edges finish
    }
    foreach edges [list $launch $check] {
        if {"rise" in $edges} {
            return rise
        }
        if {"fall" in $edges} {
            return fall
        }
    }
    return rise
}

# Return {clock ns}: the late arrival of a transition at a pin, less its source edge, for each clock
proc late_arrival {pin transition} {
    set found {}
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator $transition max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
                continue
            }
            set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
            set time [ns [expr {[$path arrival] - $edge_time}]]
            if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
                dict set found $clock $time
            }
        }
        $paths finish
    }
    return $found
}

# Find every sink of each clock from its source
set block [ord::get_db_block]
set hardened {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] in $::env(BLOCKS)} {
        dict set hardened [string map {\\ ""} [$inst getName]] [$master getName]
    }
}
set sinks [dict create]
set tree_pins [dict create]
set clock_pins [dict create]
set clock_drivers {}
set stray 0
foreach clock $clocks {
    set clock_name [get_name $clock]
    set network [dict create pins {} leaves {} gates {} drivers {} others {}]
    foreach source [get_property $clock sources] {
        set found [trace_clock [sta::find_pin [get_full_name $source]]]
        foreach key {pins leaves gates drivers others} {
            dict lappend network $key {*}[dict get $found $key]
        }
    }
    dict set tree_pins $clock_name [dict get $network pins]
    dict set clock_pins $clock_name [concat [dict get $network leaves] [dict get $network gates]]
    foreach kind [expr {$full ? {leaves gates} : {}}] {
        foreach pin [dict get $network $kind] {
            set name [get_full_name $pin]
            set arrival [late_arrival $pin [expr {$kind eq "gates" ? "rise" : [active_edge $pin]}]]
            if {![dict exists $arrival $clock_name]} {
                continue
            }
            set instance [get_full_name [$pin instance]]
            set partition [expr {[dict exists $hardened $instance] ? [dict get $hardened $instance] : ""}]
            dict set sinks $clock_name $name [dict create pin $pin kind [expr {$partition ne "" ? "partition" : [dict get {leaves leaf gates gate} $kind]}] \
                arrival [dict get $arrival $clock_name] block $partition port [$pin port_name]]
        }
    }
    lappend clock_drivers {*}[lmap pin [dict get $network drivers] {get_full_name $pin}]
    incr stray [llength [dict get $network others]]
    set count [llength [dict get $clock_pins $clock_name]]
    puts "CLOCK $clock_name reaches $count clock pins, [llength [dict get $network drivers]] clock nets and [llength [dict get $network others]] loads that are not clock pins"
}
puts "CLOCK traced the clock networks at [elapsed]"

# Fail where a register, latch, SRAM clock pin or partition pin has no clock arrival
set required {}
foreach pin [all_registers -clock_pins] {
    dict set required [get_full_name $pin] 1
}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {CLK A_CLK B_CLK}} {
                dict set required [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName] 1
            }
        }
    }
}
set clocked {}
if {$full} {
    dict for {clock_name members} $sinks {
        foreach name [dict keys $members] {
            dict set clocked $name 1
        }
    }
} else {
    dict for {clock_name members} $clock_pins {
        foreach pin $members {
            dict set clocked [get_full_name $pin] 1
        }
    }
}
set unclocked [lsort [lmap name [dict keys $required] {expr {[dict exists $clocked $name] ? [continue] : $name}}]]
if {[llength $unclocked]} {
    miss "[llength $unclocked] sinks have no clock arrival in $mode mode, among them: [join [lrange $unclocked 0 9] {, }]"
}

# Fail where a clock net has no parasitics in the SPEF
if {$basis eq "SPEF"} {
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set missing {}
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {$name ne "" && ![string match Found* $name] && $name in $clock_drivers} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        miss "[llength $missing] clock nets have no or partial parasitics in $spef, among them: [join [lrange $missing 0 9] {, }]"
    }
}

# Read each hardened partition's own figures, written by its run of this check
set results {}
foreach block_name [expr {$full ? [lsort -unique [dict values $hardened]] : {}}] {
    set file $::env(CLOCK_RESULT)
    if {![file isfile $file]} {
        stop "no clock result $file of $block_name (run this check on $block_name first)"
    }
    set result [json::json2dict [read [set channel [open $file]]]]
    close $channel
    if {[dict get $result design] ne $block_name} {
        stop "$file holds [dict get $result design], not $block_name"
    }
    set source [dict get $result database]
    if {![file isfile $source] || [file mtime $source] != [dict get $result database_time]} {
        stop "$file was measured on an older $source (run this check on $block_name again)"
    }
    puts "CLOCK $block_name figures from $file ([dict get $result basis], [dict get $result verdict] there)"
    dict for {port own} [dict get $result clocks] {
        if {[dict get $own sinks] == 0} {
            stop "$file has no sinks for $block_name $port"
        }
    }
    dict set results $block_name $result
}

# Summarise a set of sinks: {sinks gates first last top estimate earliest latest}
proc summarise {clock_name members} {
    global results basis
    set count 0
    set gates 0
    set first ""
    set last ""
    set top ""
    set earliest ""
    set latest ""
    set estimate [expr {$basis eq "estimate"}]
    foreach {name sink} $members {
        set arrival [dict get $sink arrival]
        switch [dict get $sink kind] {
            gate {
                incr gates
                set low ""
                set high ""
                set worst $arrival
            }
            partition {
                set result [dict get $results [dict get $sink block]]
                set own [dict get $result clocks [dict get $sink port]]
                incr count [dict get $own sinks]
                incr gates [dict get $own gates]
                set low [expr {$arrival + [dict get $own leaf_min]}]
                set high [expr {$arrival + [dict get $own leaf_max]}]
                set worst [expr {$arrival + [dict get $own insertion_max]}]
                if {[dict get $result basis] eq "estimate"} {
                    set estimate 1
                }
            }
            default {
                incr count
                set low $arrival
                set high $arrival
                set worst $arrival
            }
        }
        if {$low ne "" && ($first eq "" || $low < $first)} {
            set first $low
            set earliest $name
        }
        if {$high ne "" && ($last eq "" || $high > $last)} {
            set last $high
            set latest $name
        }
        if {$top eq "" || $worst > $top} {
            set top $worst
        }
    }
    return [dict create sinks $count gates $gates first $first last $last top $top estimate $estimate \
        earliest $earliest latest $latest]
}

# Add one row to the insertion and skew table and count its misses
set rows {}
proc judge {clock_name region members skew_limit {misses {}}} {
    global failures rows
    set insertion_limit [limit_of $clock_name insertion]
    set figures [summarise $clock_name $members]
    dict with figures {}
    set label [expr {$estimate ? "estimate" : "SPEF"}]
    if {$sinks == 0} {
        set verdict [string trimright "FAIL no sinks, [join $misses {, }]" ", "]
        lappend rows [format "%-10s %-9s %6d %6d %8s %8s %8s %9.3f %10.3f  %-8s  %s" \
            $clock_name $region 0 $gates - - - $insertion_limit $skew_limit $label $verdict]
        incr failures
        return $figures
    }
    set skew [expr {round(($last - $first) * 1000) / 1000.0}]
    if {$top > $insertion_limit + 1e-9} {
        lappend misses insertion
    }
    if {$skew > $skew_limit + 1e-9} {
        lappend misses skew
    }
    set verdict [expr {[llength $misses] ? "FAIL [join $misses {, }]" : "PASS"}]
    if {[llength $misses]} {
        incr failures
    }
    lappend rows [format "%-10s %-9s %6d %6d %8.3f %8.3f %8.3f %9.3f %10.3f  %-8s  %s" \
        $clock_name $region $sinks $gates $first $top $skew $insertion_limit $skew_limit $label $verdict]
    lappend rows [format "%-20s earliest %.3f %s, latest %.3f %s" "" $first $earliest $last $latest]
    dict set figures skew $skew
    return $figures
}

# Judge each partition clock as one region, and write its figures for the top.
# Those leave out the SDC's driving cell, which sits before the first load on the port net,
# because the top's arrival at the partition pin already counts the real driver.
set output {}
if {$full && $design ne "mvr_top"} {
    foreach clock $clocks {
        set clock_name [get_name $clock]
        set members [expr {[dict exists $sinks $clock_name] ? [dict get $sinks $clock_name] : {}}]
        set figures [judge $clock_name partition $members [limit_of $clock_name region]]
        set port [get_full_name [lindex [get_property $clock sources] 0]]
        set offset ""
        set edges [[lindex [[sta::find_pin $port] vertices] 0] out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] eq "wire"} {
                set arrival [late_arrival [$edge to_pin] rise]
                if {[dict exists $arrival $clock_name] && ($offset eq "" || [dict get $arrival $clock_name] < $offset)} {
                    set offset [dict get $arrival $clock_name]
                }
            }
        }
        $edges finish
        if {$offset eq "" || [dict get $figures sinks] == 0} {
            miss "no figures of $clock_name for the top"
            continue
        }
        puts "CLOCK $clock_name figures for the top leave out [format %.3f $offset] ns before the first load on port $port"
        dict set output $port [dict create clock $clock_name sinks [dict get $figures sinks] gates [dict get $figures gates] \
            port_offset $offset leaf_min [expr {[dict get $figures first] - $offset}] \
            leaf_max [expr {[dict get $figures last] - $offset}] insertion_max [expr {[dict get $figures top] - $offset}] \
            skew [dict get $figures skew]]
    }
}

# Judge the top: core_clk by trunk tap and across the block, every other clock as one region
set tap_rows {}
set tap_results {}
if {$full && $design eq "mvr_top"} {
    set plan_file $::env(CLOCK_PLAN)
    set plan [interp create -safe]
    if {[catch {$plan eval [read [set channel [open $plan_file]]]} message]} {
        stop "reading the trunk plan $plan_file: $message"
    }
    close $channel
    set taps [$plan eval {set core_taps}]
    interp delete $plan
    dict for {tap entry} $taps {
        foreach key {gate pin planned} {
            if {![dict exists $entry $key]} {
                stop "the trunk plan $plan_file gives tap $tap no $key"
            }
        }
        if {![string is double -strict [dict get $entry planned]]} {
            stop "the trunk plan $plan_file gives tap $tap the latency '[dict get $entry planned]'"
        }
    }
    puts "CLOCK trunk plan $plan_file with [dict size $taps] taps"
    set tap_pins [lmap {tap entry} $taps {dict get $entry pin}]
    set core_sinks [expr {[dict exists $sinks core_clk] ? [dict get $sinks core_clk] : {}}]
    set placed {}
    dict for {tap entry} $taps {
        set pin_name [dict get $entry pin]
        set planned [dict get $entry planned]
        set pin [sta::find_pin $pin_name]
        set members {}
        if {$pin eq "NULL" || $pin eq ""} {
            lappend tap_rows [format "%-4s %-22s %10.3f %11s %10s  %-4s  %-8s  %s" $tap $pin_name $planned missing - - $basis "FAIL missing"]
            lappend tap_results [dict create tap $tap pin $pin_name gate [dict get $entry gate] planned $planned \
                measured - offset - below - verdict "FAIL missing"]
            incr failures
        } else {
            set found [trace_clock $pin [lsearch -all -inline -not -exact $tap_pins $pin_name]]
            foreach leaf [concat [dict get $found leaves] [dict get $found gates]] {
                set name [get_full_name $leaf]
                if {[dict exists $core_sinks $name]} {
                    dict set members $name [dict get $core_sinks $name]
                    dict lappend placed $name $tap
                }
            }
            set arrival [late_arrival $pin rise]
            set gate [dict get $entry gate]
            set below -
            if {$gate ne "none"} {
                set gate_cell [get_cells -quiet $gate]
                set below no
                if {[llength $gate_cell]} {
                    foreach gate_pin [get_pins -of_objects $gate_cell] {
                        if {[$gate_pin is_driver] && $pin_name in [dict get [trace_clock $gate_pin $tap_pins] reached]} {
                            set below yes
                        }
                    }
                }
            }
            if {![dict exists $arrival core_clk]} {
                set verdict "FAIL unclocked"
                set measured -
                set difference -
            } else {
                set measured [format %.3f [dict get $arrival core_clk]]
                set difference [format %+.3f [expr {$measured - $planned}]]
                set tap_misses {}
                if {abs($difference) > $tap_tolerance + 1e-9} {
                    lappend tap_misses offset
                }
                if {$below eq "no"} {
                    lappend tap_misses gate
                }
                set verdict [expr {[llength $tap_misses] ? "FAIL [join $tap_misses {, }]" : "PASS"}]
            }
            if {$verdict ne "PASS"} {
                incr failures
            }
            lappend tap_rows [format "%-4s %-22s %10.3f %11s %10s  %-4s  %-8s  %s" $tap $pin_name $planned $measured $difference $below $basis $verdict]
            lappend tap_results [dict create tap $tap pin $pin_name gate $gate planned $planned \
                measured $measured offset $difference below $below verdict $verdict]
        }
        judge core_clk $tap $members [limit_of core_clk region]
    }

    # Fail on leaves below no tap or below two
    set outside {}
    set doubled {}
    dict for {name sink} $core_sinks {
        if {[dict get $sink kind] eq "gate"} {
            continue
        }
        if {![dict exists $placed $name]} {
            dict set outside $name $sink
        } elseif {[llength [dict get $placed $name]] > 1} {
            lappend doubled $name
        }
    }
    if {[dict size $outside]} {
        judge core_clk "no tap" $outside [limit_of core_clk region] {"below no tap"}
    }
    if {[llength $doubled]} {
        miss "[llength $doubled] leaves lie below more than one tap, among them: [join [lrange $doubled 0 9] {, }]"
    }
    judge core_clk block $core_sinks [limit_of core_clk block]
    foreach clock $clocks {
        set clock_name [get_name $clock]
        if {$clock_name ne "core_clk"} {
            judge $clock_name all [expr {[dict exists $sinks $clock_name] ? [dict get $sinks $clock_name] : {}}] [limit_of $clock_name region]
        }
    }
}

# Read the late transition at every pin of each clock tree; the limit holds at clock pins at typical
proc worse {worst slew name} {
    return [expr {$slew > [lindex $worst 0] ? [list $slew $name] : $worst}]
}

set slew_rows {}
set over {}
set all_sinks {0.0 -}
set all_tree {0.0 -}
dict for {clock_name pins} $tree_pins {
    set sink_names [dict create]
    foreach pin [dict get $clock_pins $clock_name] {
        dict set sink_names [get_full_name $pin] 1
    }
    set sink_worst {0.0 -}
    set tree_worst {0.0 -}
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            stop "unparsed slew '$slew' at [get_full_name $pin]"
        }
        set name [get_full_name $pin]
        set tree_worst [worse $tree_worst $slew $name]
        if {[dict exists $sink_names $name]} {
            set sink_worst [worse $sink_worst $slew $name]
            if {$corner eq $slew_corner && $slew > $slew_limit + 1e-9} {
                lappend over [list $slew $name]
            }
        }
    }
    set all_sinks [worse $all_sinks {*}$sink_worst]
    set all_tree [worse $all_tree {*}$tree_worst]
    lappend slew_rows [format "%-10s %10d %9.3f  %-50s %9d %9.3f  %s" $clock_name [dict size $sink_names] {*}$sink_worst \
        [llength $pins] {*}$tree_worst]
}
set slew_verdict [expr {$corner ne $slew_corner ? "reported" : ([llength $over] ? "FAIL" : "PASS")}]
if {[llength $over]} {
    set over [lsort -real -decreasing -index 0 $over]
    miss [format "%d clock pins over %.0f ps at %s in %s mode, worst %.0f ps at %s" [llength $over] [expr {$slew_limit * 1e3}] \
        $corner $mode [expr {[lindex $over 0 0] * 1e3}] [lindex $over 0 1]]
}
puts "CLOCK read the clock-path slews at [elapsed]"

# Print the tables
if {$full} {
    puts ""
    puts "Insertion and skew at the slow corner: late arrivals from each clock's port, with the SDC's derates."
    puts "Skew counts leaves only (registers, latches, SRAM clock pins, partition sinks), and a clock gate is held to the insertion limit."
    puts [format "%-10s %-9s %6s %6s %8s %8s %8s %9s %10s  %-8s  %s" clock region sinks gates "min ns" "max ns" "skew ns" "limit ns" "skew limit" basis verdict]
    foreach row $rows {
        puts $row
    }
}
if {[llength $tap_rows]} {
    puts ""
    puts "Trunk taps against the plan, tolerance [format %.2f $tap_tolerance] ns (gate: the tap lies below its planned gate)."
    puts [format "%-4s %-22s %10s %11s %10s  %-4s  %-8s  %s" tap pin "planned ns" "measured ns" "offset ns" gate basis verdict]
    foreach row $tap_rows {
        puts $row
    }
}
puts ""
puts "Clock-path slew at the $corner corner in $mode mode: the late transition at each pin of the clock trees, in ns."
puts [format "Clock pins are those of registers, latches, SRAMs, partitions and clock gates, held to %.3f ns at %s." $slew_limit $slew_corner]
puts [format "%-10s %10s %9s  %-50s %9s %9s  %s" clock "clock pins" worst pin "tree pins" worst pin]
foreach row $slew_rows {
    puts $row
}
foreach entry [lrange $over 0 9] {
    puts [format "CLOCK FAIL slew %.3f ns at %s" {*}$entry]
}
puts [format "CLOCK SLEW %s %s clock_pin_ns %.3f %s tree_pin_ns %.3f %s over %d %s" $corner $mode {*}$all_sinks {*}$all_tree \
    [llength $over] $slew_verdict]
puts ""
foreach message $misses {
    puts "CLOCK FAIL $message"
}
if {$stray} {
    puts "CLOCK note: $stray clock loads are neither clock pins nor clock paths (clock used as data)"
}
if {$basis eq "estimate" || [llength [lsearch -all -inline -regexp $rows {  estimate  }]]} {
    puts "CLOCK note: every figure marked estimate rests on placement parasitics, not on extraction"
}

# List every sink with its late arrival and tap
if {$full && [info exists ::env(CLOCK_SINKS)]} {
    set channel [open $::env(CLOCK_SINKS) w]
    puts $channel "clock kind arrival_ns tap pin"
    dict for {clock_name members} $sinks {
        dict for {name sink} $members {
            set tap [expr {[info exists placed] && [dict exists $placed $name] ? [join [dict get $placed $name] ,] : "-"}]
            puts $channel [format "%s %s %.3f %s %s" $clock_name [dict get $sink kind] [dict get $sink arrival] $tap $name]
        }
    }
    close $channel
    puts "CLOCK listed the sinks in $::env(CLOCK_SINKS)"
}

# Write the partition figures for the top's run
set verdict [expr {$failures ? "FAIL" : "PASS"}]
if {[dict size $output]} {
    set file $::env(CLOCK_RESULT)
    file mkdir [file dirname $file]
    set clock_objects {}
    dict for {port figures} $output {
        set fields {}
        dict for {key value} $figures {
            if {[string is integer -strict $value]} {
                lappend fields $key $value
            } elseif {[string is double -strict $value]} {
                lappend fields $key [format %.3f $value]
            } else {
                lappend fields $key [json::write string $value]
            }
        }
        lappend clock_objects $port [json::write object {*}$fields]
    }
    set channel [open $file w]
    puts $channel [json::write object \
        design [json::write string $design] \
        database [json::write string $database] \
        database_time [file mtime $database] \
        parasitics [json::write string [expr {$basis eq "SPEF" ? $spef : "estimate_parasitics -placement"}]] \
        basis [json::write string $basis] \
        corner [json::write string $corner] \
        limit_scale $scale \
        verdict [json::write string $verdict] \
        clocks [json::write object {*}$clock_objects]]
    close $channel
    puts "CLOCK wrote $file"
}

# Write the tap figures for the trunk table
if {[llength $tap_results]} {
    set file $::env(CLOCK_TAPS)
    file mkdir [file dirname $file]
    set rows {}
    foreach entry $tap_results {
        set fields {}
        dict for {key value} $entry {
            lappend fields $key [expr {[string is double -strict $value] ? $value : [json::write string $value]}]
        }
        lappend rows [json::write object {*}$fields]
    }
    set channel [open $file w]
    puts $channel [json::write object \
        design [json::write string $design] \
        database [json::write string $database] \
        database_time [file mtime $database] \
        parasitics [json::write string [expr {$basis eq "SPEF" ? $spef : "estimate_parasitics -placement"}]] \
        basis [json::write string $basis] \
        corner [json::write string $corner] \
        mode [json::write string $mode] \
        plan [json::write string $plan_file] \
        tolerance $tap_tolerance \
        limit_scale $scale \
        verdict [json::write string $verdict] \
        misses [json::write array {*}[lmap message $misses {json::write string $message}]] \
        taps [json::write array {*}$rows]]
    close $channel
    puts "CLOCK wrote $file"
}
puts "CLOCK $failures misses in [elapsed]"
puts "CLOCK CHECK $verdict"
exit [expr {$failures ? 1 : 0}]
