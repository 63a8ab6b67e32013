# Flat timing across the levels

source scripts/flat_design.tcl
require_env FLAT scripts/flat_timing.sh {FLAT_MODE FLAT_CORNER FLAT_ESTIMATE FLAT_TOP_NETLIST FLAT_LINK_NETLIST
    FLAT_TOP_SPEF FLAT_LINK_SPEF FLAT_REPORT}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set estimate $::env(FLAT_ESTIMATE)
set tag "FLAT $mode $corner"
set note [expr {$estimate ? " (estimate)" : ""}]

proc flat_main {} {
    global mode corner estimate tag note
    set top_spef $::env(FLAT_TOP_SPEF)
    set link_spef $::env(FLAT_LINK_SPEF)

    set copies [load_flat $corner $::env(FLAT_TOP_NETLIST) $::env(FLAT_LINK_NETLIST)]
    set parasitics [expr {!$estimate || $top_spef ne ""}]
    if {$parasitics} {
        annotate_flat $copies $top_spef $link_spef $estimate
    }

    # The SDC's port budgets count from the built tree's mean arrival
    if {!$estimate} {
        set ::clock_tree_built 1
    }

    # Read the top's constraints for the mode, with the partitions' pins taken as hierarchical
    set ::flat_timing 1
    read_checked "reading flow/mvr_top/$mode.sdc" read_sdc [file join flow mvr_top $mode.sdc]
    if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
        read_checked "reading $::env(FLAT_EXTRA_SDC)" read_sdc $::env(FLAT_EXTRA_SDC)
    }
    if {!$estimate} {
        set_propagated_clock [all_clocks]
        puts "$tag: clocks propagated"
    } else {
        puts "$tag: ideal clocks$note"
    }

    # Read the parasitics again, because a load set after them is timed wrongly until then
    if {$parasitics} {
        read_parasitics $copies $top_spef $link_spef
    } else {
        puts "$tag: no parasitics$note"
    }

    # Report the worst slack and the violating endpoints of each path group
    set violations 0
    set stream [open $::env(FLAT_REPORT) w]
    foreach {side check} {max setup min hold} {
        foreach group [lsort [sta::path_group_names]] {
            set worst [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1 -endpoint_path_count 1]
            if {![llength $worst]} {
                continue
            }
            set slack [expr {[[lindex $worst 0] slack] * 1e9}]
            set late [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1000000 \
                -endpoint_path_count 1 -slack_max 0.0]
            set count 0
            foreach path $late {
                if {[$path slack] < 0.0} {
                    incr count
                }
            }
            incr violations $count
            set line [format "%s %s worst %.3f ns, %d violating endpoints%s" $check $group $slack $count $note]
            puts "$tag $line"
            puts $stream $line
            if {$count} {
                sta::redirect_string_begin
                report_checks -path_delay $side -path_group [list $group] -group_path_count 5 -format full_clock_expanded
                puts $stream [sta::redirect_string_end]
            }
        }
    }
    close $stream
    puts "$tag: paths of each failing group in $::env(FLAT_REPORT)"

    if {$violations || [llength $::warnings]} {
        puts "$tag FAIL: $violations violating endpoints, [llength $::warnings] warnings from reading the inputs$note"
        exit 1
    }
    puts "$tag PASS$note"
}

if {[catch flat_main message]} {
    fail "stopped: $message"
}
exit 0
