# Clock-gate enable timing

source flow/common/setup.tcl
source scripts/parasitics.tcl
set corner $::env(GATE_CORNER)
set estimate [expr {$::env(GATE_ESTIMATE) eq "1"}]
set note [expr {$estimate ? " (estimate)" : ""}]
set gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}

proc stop {message} {
    puts "GATE $::corner FAIL: $message"
    puts "GATE $::corner CHECK FAIL"
    exit 1
}

# Read the layout, the functional constraints and the corner's parasitics
set database $::env(GATE_DB)
set spef $::env(GATE_SPEF)
foreach file [list $database $spef] {
    if {![file isfile $file]} {
        stop "no file $file"
    }
}
puts "GATE $corner reading $database and $spef"
read_db $database
source $::platform/setRC.tcl
read_built_constraints func
if {$::env(GATE_EXTRA_SDC) ne ""} {
    read_sdc $::env(GATE_EXTRA_SDC)
    puts "GATE $corner added $::env(GATE_EXTRA_SDC)"
}
read_spef $spef

# Fail on a loaded driver without full parasitics, which would make its wire count as no delay
if {[catch unannotated_drivers loaded]} {
    stop $loaded
}
if {[llength $loaded]} {
    set message "[llength $loaded] loaded drivers have no or partial parasitics in $spef, among them: [join [lrange $loaded 0 4] {, }]"
    if {!$estimate} {
        stop $message
    }
    puts "GATE $corner note: $message, so every figure is an estimate"
}
sta::worst_slack_cmd max
puts "GATE $corner timing updated"

# Find every clock gate, and the regional gates that the trunk plan names
set gates {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell ref_name] in $gate_cells} {
        lappend gates $cell
    }
}
if {![llength $gates]} {
    stop "$design has no clock gate ([join $gate_cells {, }])"
}
set regional {}
if {$::env(GATE_PLAN) ne ""} {
    set plan [interp create -safe]
    if {[catch {$plan eval [read [set channel [open $::env(GATE_PLAN)]]]} message]} {
        stop "reading the trunk plan $::env(GATE_PLAN): $message"
    }
    close $channel
    dict for {tap entry} [$plan eval {set core_taps}] {
        if {[dict get $entry gate] ne "none"} {
            dict set regional [dict get $entry gate] $tap
        }
    }
    interp delete $plan
    set names [lmap cell $gates {get_full_name $cell}]
    foreach gate [dict keys $regional] {
        if {$gate ni $names} {
            stop "the trunk plan's gate $gate of tap [dict get $regional $gate] is no clock gate in $design"
        }
    }
}
puts "GATE $corner $design has [llength $gates] clock gates, [dict size $regional] of them regional"

# Return the late arrival of a rising edge at the clock pin of the register that launches a path
proc launch_latency {start} {
    set cell [get_cells -quiet -of_objects $start]
    if {![llength $cell]} {
        return -
    }
    foreach name {CLK GATE_N GATE} {
        set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $name"]
        if {[llength $pin]} {
            return [format %.3f [get_property $pin arrival_max_rise]]
        }
    }
    return -
}

# Time the enable of every gate, setup and hold
set failures 0
set rows {}
set worst {setup {} hold {}}
foreach cell $gates {
    set name [get_full_name $cell]
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == GATE"]
    set row [list $name [expr {[dict exists $regional $name] ? [dict get $regional $name] : "local"}]]
    foreach {check side} {setup max hold min} {
        set path [lindex [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path eq "" || [$path is_unconstrained]} {
            lappend row - - - -
            puts "GATE $corner FAIL: $name/GATE has no $check check"
            incr failures
            continue
        }
        # Take every figure of the path before the next query, which frees it
        set slack [get_property $path slack]
        set start [get_property $path startpoint]
        set capture [format %.3f [expr {[$path target_clk_delay] * 1e9}]]
        lappend row [format %.3f $slack] [get_full_name $start] [launch_latency $start] $capture
        if {$slack < 0.0} {
            incr failures
        }
        if {![llength [dict get $worst $check]] || $slack < [lindex [dict get $worst $check] 0]} {
            dict set worst $check [list $slack $name]
        }
    }
    lappend rows $row
}

# Report every gate, regional ones first, and the worst paths
set rows [lsort -index 1 $rows]
set regional_rows [lsearch -all -inline -not -index 1 $rows local]
set local_rows [lsearch -all -inline -index 1 $rows local]
puts ""
puts "Clock-gate enables at the $corner corner in func mode$note: slack in ns, with the latency of the launching register's"
puts "clock pin (late) and of the gate's clock pin (capture) in ns."
puts [format "%-15s %-48s %-5s %8s %8s %8s %8s  %s" "" gate tap "setup" "launch" "capture" "hold" "setup start"]
foreach row [concat $regional_rows $local_rows] {
    lassign $row name tap setup setup_start launch capture hold
    puts [format "GATE %-5s gate %-48s %-5s %8s %8s %8s %8s  %s" $corner $name $tap $setup $launch $capture $hold $setup_start]
}
set stream [open $::env(GATE_REPORT) w]
foreach {check side} {setup max hold min} {
    set pins [get_pins -of_objects $gates -filter "lib_pin_name == GATE"]
    sta::redirect_string_begin
    report_checks -to $pins -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap}
    puts $stream [sta::redirect_string_end]
}
close $stream
puts "GATE $corner worst paths in $::env(GATE_REPORT)"
foreach check {setup hold} {
    lassign [dict get $worst $check] slack name
    puts [format "GATE %s worst %s %.3f ns at %s%s" $corner $check $slack $name $note]
}
if {$failures} {
    puts "GATE $corner $failures misses on [llength $gates] gates$note"
    puts "GATE $corner CHECK FAIL"
    exit 1
}
puts "GATE $corner every one of [llength $gates] gate enables meets setup and hold$note"
puts "GATE $corner CHECK PASS"
exit 0
