# Worst-path excerpt of a signed-off level

package require json

proc stop {message} {
    puts "EXCERPT FAIL $message"
    exit 1
}

proc require_file {path} {
    if {![file isfile $path]} {
        stop "no file $path"
    }
    return $path
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        stop "set $name"
    }
    return $default
}

proc slurp {path} {
    set channel [open [require_file $path]]
    set text [read $channel]
    close $channel
    return $text
}

# Split one line of a path report into {delay time edge pin description}, or fail on it
proc path_line {line file} {
    set words [regexp -all -inline {\S+} $line]
    set mark [lsearch -regexp $words {^[v^]$}]
    if {$mark < 0} {
        set description [join [lrange $words 2 end]]
        if {[llength $words] < 3 || ![string is double -strict [lindex $words 0]] || ![string is double -strict [lindex $words 1]]
            || ![regexp {^clock (\S+ \((rise|fall) edge\)|source latency|network delay \((propagated|ideal)\))$} $description]} {
            stop "unparsed line in $file: '[string trim $line]'"
        }
        return [list [lindex $words 0] [lindex $words 1] "" "" $description]
    }
    if {$mark < 2} {
        stop "unparsed line in $file: '[string trim $line]'"
    }
    foreach word [lrange $words 0 [expr {$mark - 1}]] {
        if {![string is double -strict $word]} {
            stop "unparsed line in $file: '[string trim $line]'"
        }
    }
    set description [join [lrange $words [expr {$mark + 1}] end]]
    set pin ""
    if {![regexp {^(\S+) \([^()]+\)$} $description -> pin] && $description ne "input external delay"} {
        stop "unparsed line in $file: '[string trim $line]'"
    }
    return [list [lindex $words [expr {$mark - 2}]] [lindex $words [expr {$mark - 1}]] [lindex $words $mark] $pin $description]
}

# Read every path of a report_checks report: its ends, group, slack and the lines of its launch and data paths.
# The data path begins at the startpoint's clock pin, or at the input external delay of a port.
proc read_paths {file} {
    set text [slurp $file]
    set starts [lmap match [regexp -all -inline -indices -line {^Startpoint: } $text] {lindex $match 0}]
    if {![llength $starts]} {
        stop "no path in $file"
    }
    lappend starts [string length $text]
    set paths {}
    for {set index 0} {$index < [llength $starts] - 1} {incr index} {
        set block [string range $text [lindex $starts $index] [expr {[lindex $starts $index+1] - 1}]]
        set number [expr {$index + 1}]
        foreach {key pattern} {start {^Startpoint: (\S+)} end {^Endpoint: (\S+)} group {^Path Group: (\S+)}
            type {^Path Type: (\S+)} slack {^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)}} {
            if {![regexp -line $pattern $block -> value]} {
                stop "path $number of $file has no $key line"
            }
            set $key $value
        }
        set port [regexp -line {^Startpoint: \S+ \(input port} $block]

        # Take the lines from the first rule to the data arrival time
        set rows [split $block \n]
        set top [lsearch -regexp $rows {^-{20,}$}]
        set bottom [lsearch -regexp -start [expr {$top + 1}] $rows {^\s*-?\d+\.\d+\s+data arrival time$}]
        if {$top < 0 || $bottom < 0} {
            stop "path $number of $file has no data arrival time"
        }
        set arrival [lindex [string trim [lindex $rows $bottom]] 0]
        set lines [lmap line [lrange $rows [expr {$top + 1}] [expr {$bottom - 1}]] {path_line $line $file}]

        set first -1
        for {set at 0} {$at < [llength $lines]} {incr at} {
            lassign [lindex $lines $at] delay time edge pin description
            if {($port && $description eq "input external delay") || (!$port && [string first $start/ $pin] == 0)} {
                set first $at
                break
            }
        }
        if {$first < 0 || $first == [llength $lines] - 1} {
            stop "path $number of $file: no data path from $start"
        }
        set from [lindex $lines [expr {$port ? $first + 1 : $first}] 3]
        lappend paths [dict create start $start end $end group $group type $type slack $slack arrival $arrival \
            lines $lines first $first from $from to [lindex $lines end 3]]
    }
    return $paths
}

# Sum a net's routed wire by layer, in database units, from the centre lines of its paths
proc wire_lengths {net} {
    set lengths {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set points {}
    set previous {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set previous {}
        } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
            set previous [dict get $points [$decoder getJunctionValue]]
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $previous]} {
                set run [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
                dict incr lengths [[$decoder getLayer] getName] $run
            }
            dict set points [$decoder getJunctionId] $point
            set previous $point
        } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            dict set points [$decoder getJunctionId] $previous
        }
    }
    $decoder -delete
    return $lengths
}

set root [file dirname [file dirname [file normalize [info script]]]]
set start_dir [pwd]

# Re-time one path in a session of its own, and write what it found
if {[info exists ::env(EXCERPT_SESSION)]} {
    cd $root
    set check $::env(EXCERPT_CHECK)
    set mode $::env(EXCERPT_MODE)
    set spef [require_file $::env(EXCERPT_SPEF)]
    set database [require_file $::env(EXCERPT_DB)]
    puts "EXCERPT session: $check path in $mode mode at the $::env(CORNERS) corner"
    source flow/common/setup.tcl

    # Read the layout, its extraction and the mode's constraints as the flow does after the tree
    read_db $database
    source $::platform/setRC.tcl
    read_spef $spef
    read_built_constraints $mode
    # Read the parasitics again, because the constraints set port loads after them
    read_spef $spef

    # Time recovery, removal and clock-gating checks as sign-off does, since its reports hold those groups too
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1

    # Report exactly the path that sign-off printed
    set from [sta::find_pin $::env(EXCERPT_FROM)]
    set to [sta::find_pin $::env(EXCERPT_TO)]
    foreach {name pin} [list $::env(EXCERPT_FROM) $from $::env(EXCERPT_TO) $to] {
        if {$pin eq "NULL" || $pin eq ""} {
            stop "no pin $name in $database"
        }
    }
    sta::redirect_string_begin
    report_checks -path_delay $check -from $from -to $to -format full_clock_expanded -fields {input_pin slew cap} -digits 4
    set text [sta::redirect_string_end]
    set report $::env(EXCERPT_REPORT)
    set channel [open $report w]
    puts -nonewline $channel $text
    close $channel
    if {[string first "No paths found" $text] >= 0} {
        stop "no $check path from $::env(EXCERPT_FROM) to $::env(EXCERPT_TO) in $mode mode"
    }
    set path [lindex [read_paths $report] 0]

    # Split the data path into cell arcs (ending on a driver) and net arcs (ending on a load)
    set block [ord::get_db_block]
    set cell 0.0
    set wire 0.0
    set drivers {}
    set nets {}
    foreach line [lrange [dict get $path lines] [expr {[dict get $path first] + 1}] end] {
        lassign $line delay time edge name
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            stop "no pin $name of the re-timed path"
        }
        if {[$pin is_driver]} {
            set cell [expr {$cell + $delay}]
            lappend drivers $name
            continue
        }
        set wire [expr {$wire + $delay}]
        if {[$pin is_top_level_port]} {
            set net [[$block findBTerm $name] getNet]
        } else {
            set net [sta::sta_to_db_net [$pin net]]
        }
        if {$net eq "NULL" || $net eq ""} {
            stop "no database net at $name"
        }
        if {[lsearch -exact $nets $net] < 0} {
            lappend nets $net
        }
    }
    set span [expr {[dict get $path arrival] - [lindex [dict get $path lines] [dict get $path first] 1]}]
    if {abs($cell + $wire - $span) > 0.0001 * [llength [dict get $path lines]] + 1e-6} {
        stop "cell and net arcs add up to [format %.4f [expr {$cell + $wire}]] ns, not the data path's $span ns, in $report"
    }

    # Fail where a net of the path has no parasitics
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    foreach line [split $annotation \n] {
        if {[string trim $line] in $drivers} {
            stop "the net driven by [string trim $line] has no parasitics in $spef"
        }
    }

    # Find the longest routed net of the data path
    set longest ""
    set longest_total -1
    set dbu [$block getDbUnitsPerMicron]
    foreach net $nets {
        set lengths [wire_lengths $net]
        if {![dict size $lengths]} {
            stop "net [$net getName] of the path has no routed wire in $database"
        }
        set total [tcl::mathop::+ {*}[dict values $lengths]]
        if {$total > $longest_total} {
            set longest_total $total
            set longest [string map {\\ ""} [$net getName]]
            set longest_layers [dict map {layer length} $lengths {expr {$length / double($dbu)}}]
        }
    }
    set layers {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            lappend layers [$layer getName]
        }
    }

    set channel [open $::env(EXCERPT_RESULT) w]
    puts $channel [dict merge $path [dict create cell $cell wire $wire net $longest length [expr {$longest_total / double($dbu)}] \
        layers $longest_layers layer_order $layers nets [llength $nets]]]
    close $channel
    puts "EXCERPT session: slack [dict get $path slack] ns, [llength $nets] nets, longest $longest"
    exit 0
}

# Take the level, its files and the sign-off run
set level [setting LEVEL]
if {$level ni {mvr_link mvr_top}} {
    stop "LEVEL must be mvr_link or mvr_top, not '$level'"
}
set build [file normalize [setting BUILD build/$level]]
set spef_dir [file normalize [setting SPEF_DIR $build]]
set link_build [file normalize [setting LINK_BUILD build/mvr_link]]
set signoff [file normalize [setting SIGNOFF_DIR]]
set clock_check [file normalize [setting CLOCK_CHECK_DIR build/clock_check]]
set run [setting RUN]
set out [file normalize [setting OUT]]
set work [file normalize [setting WORK_DIR build/path_excerpts/$level]]
set threads [setting THREADS 4]
set openroad [setting OPENROAD openroad]
cd $root
file mkdir $work [file dirname $out]
set database [require_file $build/final.odb]
puts "EXCERPT $level from sign-off $signoff on $database"

# Check that sign-off judged this level from exactly these files
set record [json::json2dict [slurp $signoff/report.json]]
foreach key {name verdict inputs} {
    if {![dict exists $record $key]} {
        stop "$signoff/report.json gives no $key"
    }
}
if {[dict get $record name] ne $level} {
    stop "$signoff/report.json is of [dict get $record name], not $level"
}
set verdict [dict get $record verdict]
set views [list $database]
if {$level eq "mvr_top"} {
    lappend views $link_build/mvr_link.lef $link_build/mvr_link_slow.lib $link_build/mvr_link_fast.lib
}
foreach file $views {
    set recorded {}
    dict for {key hash} [dict get $record inputs] {
        if {[file tail $key] eq [file tail $file]} {
            lappend recorded $hash
        }
    }
    if {![llength $recorded]} {
        stop "sign-off in $signoff read no [file tail $file]"
    }
    if {[lindex [exec sha256sum [require_file $file]] 0] ni $recorded} {
        stop "$file is not the [file tail $file] that sign-off in $signoff read"
    }
}
puts "EXCERPT sign-off verdict $verdict, and it read these files"

# Read the top's trunk taps and clock-pin slews from its clock check logs
proc clock_log {file database} {
    set text [slurp $file]
    if {![regexp -line {^CLOCK reading (\S+) for} $text -> read]} {
        stop "$file names no database"
    }
    # The check names its database from the project root that it ran in
    if {[file pathtype $read] eq "relative"} {
        set read [file join $::start_dir $read]
    }
    if {[file normalize $read] ne [file normalize $database]} {
        stop "$file was measured on $read, not $database"
    }
    if {[file mtime $file] < [file mtime $database]} {
        stop "$file is older than $database"
    }
    if {![regexp {\nCLOCK CHECK (PASS|FAIL)\s*$} $text -> verdict]} {
        stop "$file has no verdict"
    }
    return [list $text $verdict]
}

if {$level eq "mvr_top"} {
    set file $clock_check/mvr_top_slow_func.log
    lassign [clock_log $file $database] text tap_verdict
    set rows [split $text \n]
    set top [lsearch -regexp $rows {^Trunk taps against the plan}]
    if {$top < 0 || ![regexp {^tap +pin +planned ns +measured ns +offset ns +gate +basis +verdict$} [lindex $rows $top+1]]} {
        stop "no trunk tap table in $file"
    }
    set taps {}
    foreach row [lrange $rows $top+2 end] {
        if {[string trim $row] eq ""} {
            break
        }
        set words [regexp -all -inline {\S+} $row]
        lassign $words tap pin planned measured offset
        if {[llength $words] < 8 || ![string is double -strict $planned] || ![string is double -strict $measured]
            || ![string is double -strict $offset]} {
            stop "unparsed tap row in $file: '$row'"
        }
        lappend taps [list [expr {abs($offset)}] $tap $pin $planned $measured $offset [join [lrange $words 7 end]]]
    }
    if {[llength $taps] < 3} {
        stop "only [llength $taps] taps in $file"
    }
    set taps [lsort -real -decreasing -index 0 $taps]
    puts "EXCERPT [llength $taps] trunk taps read from $file"

    set pins {}
    foreach mode {func shift} {
        set file $clock_check/mvr_top_typ_$mode.log
        lassign [clock_log $file $database] text slew_verdict($mode)
        set rows [split $text \n]
        set top [lsearch -regexp $rows "^Clock-path slew at the typ corner in $mode mode"]
        set header [lsearch -regexp -start [expr {$top + 1}] $rows {^clock +clock pins +worst +pin +tree pins +worst +pin$}]
        set bottom [lsearch -regexp -start [expr {$header + 1}] $rows {^CLOCK SLEW }]
        if {$top < 0 || $header != $top + 2 || $bottom < 0} {
            stop "no clock-path slew table in $file"
        }
        set table [join [lrange $rows $header+1 $bottom-1] \n]
        foreach row [split $table \n] {
            set words [regexp -all -inline {\S+} $row]
            lassign $words clock count slew pin
            if {[llength $words] != 7 || ![string is integer -strict $count] || ![string is double -strict $slew]} {
                stop "unparsed slew row in $file: '$row'"
            }
            if {$pin eq "-"} {
                continue
            }
            if {![dict exists $pins $pin] || $slew > [lindex [dict get $pins $pin] 0]} {
                dict set pins $pin [list $slew $clock $mode]
            }
        }
    }
    set slews [lsort -real -decreasing -index 1 [lmap {pin entry} $pins {list $pin {*}$entry}]]
    if {[llength $slews] < 3} {
        stop "only [llength $slews] clock pins in the typical clock checks"
    }
    puts "EXCERPT [llength $slews] clock pins read from the typical clock checks"
}

# Take the worst path of each check from sign-off's reports
set macros [regexp -inline -line {^[A-Z]+_MACROS := (.*)$} [slurp flow/$level/config.mk]]
if {![llength $macros]} {
    stop "no macro list in flow/$level/config.mk"
}
set checks {
    setup func slow slow_1p08V_125C max setup.rpt
    hold func fast fast_1p32V_m40C min hold.rpt
    hold shift fast fast_1p32V_m40C min hold.rpt
}
set signed {}
foreach {label mode corner corner_name side report} $checks {
    set worst ""
    foreach path [read_paths $signoff/timing/$mode/$corner_name/$report] {
        if {$worst eq "" || [dict get $path slack] < [dict get $worst slack]} {
            set worst $path
        }
    }
    dict set signed ${label}_${mode}_$corner $worst
    require_file $spef_dir/final_$corner.spef
    puts "EXCERPT $label $mode $corner: sign-off's worst [dict get $worst slack] ns in group [dict get $worst group],\
        [dict get $worst start] to [dict get $worst end]"
}

# Re-time each on the flow's extraction of that corner
set results {}
foreach {label mode corner corner_name side report} $checks {
    set name ${label}_${mode}_$corner
    set worst [dict get $signed $name]
    set spef $spef_dir/final_$corner.spef
    array set ::env [list EXCERPT_SESSION 1 EXCERPT_CHECK $side EXCERPT_MODE $mode EXCERPT_SPEF $spef EXCERPT_DB $database \
        EXCERPT_FROM [dict get $worst from] EXCERPT_TO [dict get $worst to] EXCERPT_REPORT $work/$name.rpt \
        EXCERPT_RESULT $work/$name.result DESIGN $level BUILD $build THREADS $threads CORNERS $corner \
        MACROS [lindex $macros 1] BLOCKS [expr {$level eq "mvr_top" ? "mvr_link" : ""}] BLOCK_BUILD_mvr_link $link_build]
    file delete $work/$name.result
    set started [clock seconds]
    if {[catch {exec $openroad -no_init -no_splash -threads $threads -exit [info script] >& $work/$name.log}]} {
        set tail [lrange [split [string trim [slurp $work/$name.log]] \n] end-4 end]
        stop "the $name session failed, see $work/$name.log:\n[join $tail \n]"
    }
    set mine [slurp $work/$name.result]
    puts "EXCERPT $label $mode $corner: re-timed [dict get $mine slack] ns in [expr {[clock seconds] - $started}] s"

    # Fail unless the session timed the same path to within 2 ps
    foreach key {start end group} {
        if {[dict get $mine $key] ne [dict get $worst $key]} {
            stop "$name: the session's $key is [dict get $mine $key], sign-off's [dict get $worst $key]"
        }
    }
    set signed_pins [lmap line [lrange [dict get $worst lines] [dict get $worst first] end] {lindex $line 3}]
    set own_pins [lmap line [lrange [dict get $mine lines] [dict get $mine first] end] {lindex $line 3}]
    set at 0
    foreach pin $signed_pins {
        set at [lsearch -exact -start $at $own_pins $pin]
        if {$at < 0} {
            stop "$name: the session's path does not pass $pin, which sign-off's does (see $work/$name.rpt)"
        }
    }
    set difference [expr {[dict get $mine slack] - [dict get $worst slack]}]
    if {abs($difference) > 0.002 + 1e-9} {
        stop [format "%s: sign-off's slack %s ns and the session's %s ns differ by %.4f ns" $name [dict get $worst slack] \
            [dict get $mine slack] $difference]
    }
    dict set results $name [dict create label $label mode $mode corner $corner_name signed $worst own $mine]
}

# Write the excerpt, with paths as the repository names them
proc shown {path} {
    set linked [file dirname [file normalize $::root/build/final.odb]]
    foreach {prefix replacement} [list $linked/ build/ $::root/ "" $::start_dir/ ""] {
        if {[string first $prefix $path] == 0} {
            return $replacement[string range $path [string length $prefix] end]
        }
    }
    return $path
}

proc literal {text} {
    return "``$text``"
}

proc table {caption header rows} {
    set lines [list ".. list-table:: $caption" "   :header-rows: 1" ""]
    foreach row [linsert $rows 0 $header] {
        lappend lines "   * - [lindex $row 0]"
        foreach cell [lrange $row 1 end] {
            lappend lines "     - $cell"
        }
    }
    return [join $lines \n]
}

set title "$level worst paths ($run)"
set text [list ".. Generated by scripts/path_excerpts.tcl from the sign-off reports of run $run. Do not edit it by hand." "" \
    $title [string repeat ~ [string length $title]] ""]
lappend text "Sign-off ($run) judged [shown $database] with the verdict $verdict.\
Each column below is the path with the least slack in one of its reports, over every path group.\
That path was timed again in an OpenROAD session of its own on the same database, with the extraction of its corner\
from [shown $spef_dir] (final_slow.spef or final_fast.spef) and the mode's constraints, and its slack agrees\
with sign-off's within 2 ps."
if {$level eq "mvr_top"} {
    lappend text "The partitions are timed through their timing views and abstract in [shown $link_build]."
}
lappend text "Cell delay is the sum of the data path's cell arcs, clock to output included, and wire delay the sum of\
its net arcs. The longest net is the net of the data path with the most routed wire.\
Delays and slacks are in ns, and lengths are routed centre-line lengths in um."
lappend text ""
set rows [list Startpoint Endpoint "Path group" "Slack, sign-off" "Slack, re-timed" "Cell delay" "Wire delay" \
    "Longest net" "Net length"]
set rows [lmap row $rows {list $row}]
set used {}
dict for {name result} $results {
    set signed [dict get $result signed]
    set own [dict get $result own]
    set values [list [literal [dict get $signed start]] [literal [dict get $signed end]] [dict get $signed group] \
        [dict get $signed slack] [dict get $own slack] [format %.3f [dict get $own cell]] [format %.3f [dict get $own wire]] \
        [literal [dict get $own net]] [format %.2f [dict get $own length]]]
    for {set index 0} {$index < [llength $values]} {incr index} {
        lset rows $index [concat [lindex $rows $index] [list [lindex $values $index]]]
    }
    foreach layer [dict keys [dict get $own layers]] {
        dict set used $layer 1
    }
    set order [dict get $own layer_order]
}
foreach layer $order {
    if {![dict exists $used $layer]} {
        continue
    }
    set row [list "On $layer"]
    dict for {name result} $results {
        set layers [dict get $result own layers]
        lappend row [format %.2f [expr {[dict exists $layers $layer] ? [dict get $layers $layer] : 0.0}]]
    }
    lappend rows $row
}
set header [list Figure]
dict for {name result} $results {
    lappend header "[string totitle [dict get $result label]], [dict get $result mode], [dict get $result corner]"
}
lappend text [table "Worst paths of $level" $header $rows] ""
set ports [lmap {name result} $results {
    expr {[lindex [dict get $result own lines] [dict get $result own first] 4] eq "input external delay" ? $name : [continue]}
}]
if {[llength $ports]} {
    lappend text "A path that starts at an input port counts the delay of the constraints' driving cell as cell delay." ""
}

if {$level eq "mvr_top"} {
    set heading "Trunk taps"
    lappend text $heading [string repeat ^ [string length $heading]] ""
    lappend text "These are the three taps furthest from their planned latency at the slow corner in functional mode,\
from the clock check in [shown $clock_check/mvr_top_slow_func.log] (verdict $tap_verdict)."
    lappend text ""
    set rows [lmap entry [lrange $taps 0 2] {
        lassign $entry size tap pin planned measured offset tap_result
        list $tap [literal $pin] [format %.3f $planned] [format %.3f $measured] [format %+.3f $offset] $tap_result
    }]
    lappend text [table "Trunk taps furthest from the plan" {Tap Pin "Planned (ns)" "Measured (ns)" "Offset (ns)" Verdict} $rows] ""
    if {[llength $taps] > 3 && [lindex $taps 3 0] == [lindex $taps 2 0]} {
        lappend text "Tap [lindex $taps 3 1] has the same offset as the last row." ""
    }

    set heading "Clock-pin slew"
    lappend text $heading [string repeat ^ [string length $heading]] ""
    lappend text "The clock check prints the worst clock pin of each clock at the typical corner, and these are the three\
highest of those over both modes, from [shown $clock_check/mvr_top_typ_func.log] (verdict $slew_verdict(func))\
and [shown $clock_check/mvr_top_typ_shift.log] (verdict $slew_verdict(shift)).\
A pin that is worst in both modes is listed once."
    lappend text ""
    set rows [lmap entry [lrange $slews 0 2] {
        lassign $entry pin slew clock mode
        list [literal $pin] $clock $mode [format %.3f $slew]
    }]
    lappend text [table "Highest clock-pin slews at typical" {Pin Clock Mode "Slew (ns)"} $rows] ""
    set ties [lmap entry [lrange $slews 3 end] {
        expr {[format %.3f [lindex $entry 1]] eq [format %.3f [lindex $slews 2 1]] ? [literal [lindex $entry 0]] : [continue]}
    }]
    if {[llength $ties]} {
        lappend text "[join $ties {, }] [expr {[llength $ties] > 1 ? "have" : "has"}] the same slew as the last row." ""
    }
}

set channel [open $out w]
puts -nonewline $channel [join $text \n]
close $channel
puts "EXCERPT wrote $out"
puts "EXCERPT PASS"
exit 0
