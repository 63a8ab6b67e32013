# Flat design of mvr_top with its partitions at gate level

source scripts/parasitics.tcl

# Fail unless the wrapper script has set every variable that the session reads
proc require_env {prefix script names} {
    foreach name $names {
        if {![info exists ::env($name)]} {
            puts "$prefix FAIL: $name is not set; run $script"
            exit 1
        }
    }
}

proc fail {message} {
    puts "$::tag FAIL: $message"
    exit 1
}

proc require_file {path} {
    if {![file isfile $path]} {
        fail "no file $path"
    }
}

# Run a read command, stop on an error and keep every warning for the caller to judge
set warnings {}
proc read_checked {what args} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $args} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
        fail "$what: $message"
    }
    set lines [regexp -all -inline -line {^(?:Warning|\[WARNING)[^\n]*} $text]
    foreach line [lrange $lines 0 2] {
        puts "$::tag: warning from $what: $line"
    }
    if {[llength $lines] > 3} {
        puts "$::tag: [llength $lines] warnings from $what in all, listed in the log"
    }
    lappend ::warnings {*}$lines
}

proc read_text {path} {
    require_file $path
    set stream [open $path]
    set text [read $stream]
    close $stream
    return $text
}

# Read the kit's cells and the SRAMs for one corner, link both netlists and return the partition copies
proc load_flat {corner top_netlist link_netlist} {

    # Take the corner's Liberty names and the macros from the flow settings
    set setup [read_text flow/common/setup.tcl]
    if {![regexp {set cell_corner \{([^\}]*)\}} $setup -> cell_corner]
        || ![regexp {set sram_corner \{([^\}]*)\}} $setup -> sram_corner]} {
        fail "flow/common/setup.tcl has no cell_corner or sram_corner table"
    }
    if {![dict exists $cell_corner $corner] || ![dict exists $sram_corner $corner]} {
        fail "flow/common/setup.tcl names no Liberty for corner $corner"
    }
    set ::macros {}
    foreach {config name} {flow/mvr_top/config.mk TOP_MACROS flow/mvr_link/config.mk LINK_MACROS} {
        if {![regexp -line "^$name\\s*:?=\\s*(.*)\$" [read_text $config] -> found]} {
            fail "$config sets no $name"
        }
        lappend ::macros {*}$found
    }
    set ::macros [lsort -unique $::macros]

    # Read the cells and SRAMs, never the partition's own timing view
    set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $cell_corner $corner].lib
    require_file $cell_lib
    read_checked "reading $cell_lib" read_liberty $cell_lib
    foreach macro $::macros {
        set macro_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_[dict get $sram_corner $corner].lib
        require_file $macro_lib
        read_checked "reading $macro_lib" read_liberty $macro_lib
    }
    puts "$::tag: read the $corner Liberty of the cells and of [llength $::macros] SRAMs"

    # Link both netlists, so that every partition copy resolves to its gates
    foreach netlist [list $top_netlist $link_netlist] {
        require_file $netlist
        read_checked "reading $netlist" read_verilog $netlist
    }
    read_checked "linking mvr_top" link_design mvr_top
    set copies {}
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] eq "mvr_link"} {
            if {![get_property $cell is_hierarchical]} {
                fail "[get_full_name $cell] is linked to a view, not to its gates"
            }
            lappend copies [get_full_name $cell]
        }
    }
    if {[lsort $copies] ne {u_link0 u_link1 u_link2 u_link3}} {
        fail "the top holds partition copies '$copies', not u_link0 to u_link3"
    }
    puts "$::tag: linked mvr_top with $copies at gate level, [llength [get_cells -hierarchical *]] instances"
    return $copies
}

proc read_parasitics {copies top_spef link_spef} {
    read_checked "reading $top_spef" read_spef $top_spef
    foreach copy $copies {
        read_checked "reading $link_spef into $copy" read_spef -path $copy $link_spef
    }
}

# Annotate the top's parasitics and each copy's own, and fail on a loaded driver left out.
# An estimate goes on past such drivers, whose wires then count as no load and no delay.
proc annotate_flat {copies top_spef link_spef {estimate 0}} {
    require_file $top_spef
    require_file $link_spef
    read_parasitics $copies $top_spef $link_spef
    if {[catch unannotated_drivers loaded]} {
        fail $loaded
    }
    foreach driver [lrange $loaded 0 4] {
        puts "$::tag: no or partial parasitics for $driver"
    }
    if {[llength $loaded] && !$estimate} {
        fail "[llength $loaded] loaded drivers have no or partial parasitics"
    }
    if {[llength $loaded]} {
        puts "$::tag: [llength $loaded] loaded drivers have no or partial parasitics, so every figure is an estimate"
        return
    }
    puts "$::tag: every loaded driver is annotated from $top_spef and $link_spef"
}
