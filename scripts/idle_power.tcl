# Standard-cell power of one workload window

source scripts/flat_design.tcl
require_env POWER scripts/idle_power.sh {POWER_WINDOW POWER_CORNER POWER_ESTIMATE POWER_SAIF POWER_SCOPE POWER_TOP_NETLIST
    POWER_LINK_NETLIST POWER_TOP_SPEF POWER_LINK_SPEF POWER_PLAN POWER_GROUPS}
set window $::env(POWER_WINDOW)
set estimate $::env(POWER_ESTIMATE)
set tag "POWER $window"
set note [expr {$estimate ? " (estimate)" : ""}]

# Collect the instances that a clock pin reaches through the clock network, down to the clock pins of registers
proc clock_fanout {start} {
    set found [dict create]
    set seen [dict create]
    set queue [list $start]
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set pin [lindex $queue $index]
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        set instance [$pin instance]
        if {$instance ne "NULL"} {
            dict set found [get_full_name $instance] 1
        }
        foreach vertex [$pin vertices] {
            set edges [$vertex out_edge_iterator]
            while {[$edges has_next]} {
                set edge [$edges next]
                set role [$edge role]
                if {$role eq "wire" || ($role eq "combinational" && ![$edge is_disabled_constant] && [sta::is_clock [$edge to_pin]])} {
                    lappend queue [$edge to_pin]
                }
            }
            $edges finish
        }
    }
    return $found
}

# Name the clocks of a set of pins: one clock, several, or none
proc clock_name {clocks} {
    set names [lsort -unique [lmap clock $clocks {get_name $clock}]]
    return [expr {[llength $names] == 1 ? [lindex $names 0] : ([llength $names] ? "several" : "none")}]
}

proc power_main {} {
    global window estimate tag note

    set copies [load_flat $::env(POWER_CORNER) $::env(POWER_TOP_NETLIST) $::env(POWER_LINK_NETLIST)]
    annotate_flat $copies $::env(POWER_TOP_SPEF) $::env(POWER_LINK_SPEF) $estimate

    # Take clocks and loads from the functional constraints
    if {!$estimate} {
        set ::clock_tree_built 1
    }
    read_checked "reading flow/mvr_top/func.sdc" read_sdc flow/mvr_top/func.sdc
    # Exceptions that end on a partition pin mean nothing in the flat design, and set no clock or load
    set endpoints [llength [lsearch -all -regexp $::warnings {is not a valid endpoint}]]
    if {$endpoints != [llength $::warnings]} {
        fail "the constraints gave [expr {[llength $::warnings] - $endpoints}] warnings other than unusable endpoints"
    }
    if {$endpoints} {
        puts "$tag: $endpoints exceptions end on partition pins, which the flat design does not time"
    }
    if {!$estimate} {
        set_propagated_clock [all_clocks]
    }
    read_parasitics $copies $::env(POWER_TOP_SPEF) $::env(POWER_LINK_SPEF)

    # Annotate the window's activity, and demand it on nearly every pin
    require_file $::env(POWER_SAIF)
    sta::redirect_string_begin
    set failed [catch {read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        fail "reading $::env(POWER_SAIF): $message"
    }
    if {![regexp {Annotated (\d+) pin activities} $text]} {
        fail "unparsed read_saif report: $text"
    }
    set pins 0
    set annotated 0
    foreach cell [get_cells -hierarchical * -filter is_hierarchical==0] {
        foreach pin [get_pins -of_objects $cell -filter direction!=internal] {
            incr pins
            if {[lindex [get_property $pin activity] 2] eq "saif"} {
                incr annotated
            } elseif {$pins - $annotated <= 3} {
                puts "$tag: no activity for [get_full_name $pin]"
            }
        }
    }
    if {!$pins} {
        fail "the design has no cell pins"
    }
    set share [expr {100.0 * $annotated / $pins}]
    puts [format "%s: %d of %d cell pins annotated from %s (%.2f%%)" $tag $annotated $pins $::env(POWER_SAIF) $share]
    if {$share < 95.0} {
        fail "the simulation gives the activity of fewer than 95% of the cell pins"
    }

    # Split the SRAMs off the design's power
    set scene [sta::cmd_scene]
    set groups [sta::design_power $scene]
    set cells [lrange $groups 0 3]
    set sram_count 0
    foreach cell [get_cells -hierarchical * -filter is_hierarchical==0] {
        if {[get_property $cell ref_name] in $::macros} {
            set cells [lmap part $cells sram [sta::instance_power $cell $scene] {expr {$part - $sram}}]
            incr sram_count
        }
    }
    lassign $cells internal switching leakage total
    set srams [expr {[lindex $groups 3] - $total}]
    foreach {name first} {sequential 4 combinational 8 clock 12} {
        puts [format "%s: %s group %.4f mW%s" $tag $name [expr {[lindex $groups [expr {$first + 3}]] * 1e3}] $note]
    }
    puts [format "%s: %d SRAMs %.4f mW (macro group %.4f mW), left out%s" $tag $sram_count [expr {$srams * 1e3}] \
        [expr {[lindex $groups 19] * 1e3}] $note]
    puts [format "%s: standard cells %.4f mW, internal %.4f, switching %.4f, leakage %.4f mW%s" $tag [expr {$total * 1e3}] \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] $note]
    if {$total <= 0.0} {
        fail "no standard-cell power"
    }

    # Find the regions below the regional gates that the trunk plan names
    set plan [interp create -safe]
    if {[catch {$plan eval [read_text $::env(POWER_PLAN)]} message]} {
        fail "reading the trunk plan $::env(POWER_PLAN): $message"
    }
    set regional [dict create]
    dict for {tap entry} [$plan eval {set core_taps}] {
        set gate [dict get $entry gate]
        if {$gate eq "none"} {
            continue
        }
        set output [get_pins -quiet [list $gate/GCLK]]
        if {![llength $output]} {
            fail "the trunk plan's gate $gate of tap $tap has no GCLK pin in the flat design"
        }
        set regional [dict merge $regional [clock_fanout $output]]
    }
    interp delete $plan
    puts "$tag: [dict size $regional] instances lie below the regional gates, the gates included"

    # Sort every other cell by kind (clock tree, register, logic), clock domain and region, as the groups above do
    set registers [dict create]
    foreach cell [all_registers -cells] {
        dict set registers [get_full_name $cell] 1
    }
    set parts [dict create]
    foreach cell [get_cells -hierarchical * -filter is_hierarchical==0] {
        if {[get_property $cell ref_name] in $::macros} {
            continue
        }
        set name [get_full_name $cell]
        set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
        set clock_outputs [lsearch -all -inline -not [lmap pin $outputs {expr {[sta::is_clock $pin] ? $pin : ""}}] {}]
        if {[llength $clock_outputs]} {
            set kind clock_tree
            set domain [clock_name [concat {*}[lmap pin $clock_outputs {get_property $pin clocks}]]]
        } elseif {[dict exists $registers $name]} {
            set kind register
            set domain [clock_name [concat {*}[lmap pin [get_pins -of_objects $cell -filter "direction == input"] {get_property $pin clocks}]]]
        } else {
            set kind logic
            set domain [clock_name [concat {*}[lmap pin $outputs {get_property $pin clock_domains}]]]
        }
        set region [expr {$kind ne "logic" && [dict exists $regional $name] ? "regional" : "other"}]
        set key [list $kind $domain $region]
        set figures [sta::instance_power $cell $scene]
        if {![dict exists $parts $key]} {
            dict set parts $key {0.0 0.0 0.0 0.0 0}
        }
        dict set parts $key [lmap sum [dict get $parts $key] part [concat $figures 1] {expr {$sum + $part}}]
    }

    # Hold the sorted cells to the design's groups, so that no cell is counted twice or lost
    foreach {kind first} {register 4 logic 8 clock_tree 12} {
        set sum 0.0
        dict for {key figures} $parts {
            if {[lindex $key 0] eq $kind} {
                set sum [expr {$sum + [lindex $figures 3]}]
            }
        }
        set group [lindex $groups [expr {$first + 3}]]
        puts [format "%s: %s cells %.4f mW, group %.4f mW" $tag $kind [expr {$sum * 1e3}] [expr {$group * 1e3}]]
        if {abs($sum - $group) > 1e-3 * $total + 1e-12} {
            fail "the $kind cells add up to [format %.4f [expr {$sum * 1e3}]] mW, not to the group's [format %.4f [expr {$group * 1e3}]] mW"
        }
    }

    # Write the window's figures in W for the table
    set stream [open $::env(POWER_GROUPS) w]
    puts $stream [format "total %.9e %.9e %.9e %.9e" $internal $switching $leakage $total]
    puts $stream [format "srams %d %.9e" $sram_count $srams]
    dict for {key figures} $parts {
        puts $stream [format "part %s %s %s %.9e %.9e %.9e %.9e %d" {*}$key {*}$figures]
    }
    close $stream
    puts "$tag: wrote the groups of the window to $::env(POWER_GROUPS)"
    puts [format "%s standard_cell_mw %.6f" $tag [expr {$total * 1e3}]]
}

if {[catch power_main message]} {
    fail "stopped: $message"
}
exit 0
