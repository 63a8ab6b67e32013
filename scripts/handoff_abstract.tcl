# Read-back of a block's abstract and timing views by the level that places it

source flow/common/setup.tcl
set block_name $::env(ABSTRACT_BLOCK)
set netlist $::env(ABSTRACT_NETLIST)
set die_def $::env(ABSTRACT_DEF)
set failures 0

proc miss {message} {
    global failures
    puts "HANDOFF MISS: $message"
    incr failures
}

# Link the placing level's netlist against the views that setup.tcl has read
read_verilog $netlist
link_design $design
set instances [get_cells -filter "ref_name == $block_name" *]
if {![llength $instances]} {
    fail "$design has no instance of $block_name"
}
puts "HANDOFF $design links [llength $instances] instances of $block_name"

# Compare the abstract's outline with the block's DEF
set master [[ord::get_db] findMaster $block_name]
if {$master eq "NULL"} {
    fail "no LEF master $block_name"
}
set source [open $die_def]
while {[gets $source line] >= 0} {
    if {[regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x0 y0 x1 y1]} {
        break
    }
}
close $source
set width [expr {[$master getWidth] / 1000.0}]
set height [expr {[$master getHeight] / 1000.0}]
if {abs($width - ($x1 - $x0) / 1000.0) > 0.001 || abs($height - ($y1 - $y0) / 1000.0) > 0.001} {
    miss "LEF outline $width x $height um differs from the DEF die"
}
puts "HANDOFF $block_name LEF outline $width x $height um"

# Compare the abstract's signal pins with each corner's Liberty ports
set lef_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
}
foreach corner $corners {
    set cell [get_lib_cells ${block_name}_$corner/$block_name]
    set lib_pins {}
    foreach port [get_lib_pins -of_objects $cell] {
        set name [get_name $port]
        if {$name in {VDD VSS} || [$port is_bus]} {
            continue
        }
        dict set lib_pins $name [get_property $port direction]
    }
    foreach name [dict keys $lef_pins] {
        if {![dict exists $lib_pins $name]} {
            miss "$corner Liberty has no port $name of the LEF"
        } elseif {[dict get $lib_pins $name] ne [dict get $lef_pins $name]} {
            miss "$name is [dict get $lef_pins $name] in the LEF and [dict get $lib_pins $name] in the $corner Liberty"
        }
    }
    foreach name [dict keys $lib_pins] {
        if {![dict exists $lef_pins $name]} {
            miss "LEF has no pin $name of the $corner Liberty"
        }
    }
    puts "HANDOFF $block_name $corner Liberty has [dict size $lib_pins] signal ports, the LEF [dict size $lef_pins]"
}

# Trace a path through every output of one instance at each corner
set instance [lindex $instances 0]
foreach corner $corners {
    set untimed {}
    set outputs 0
    foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
        incr outputs
        if {![llength [find_timing_paths -unconstrained -through $pin -scenes $corner]]} {
            lappend untimed [get_full_name $pin]
        }
    }
    if {[llength $untimed]} {
        miss "$corner: no timing path through [llength $untimed] of $outputs outputs of [get_full_name $instance] ([lrange $untimed 0 4])"
    }
    puts "HANDOFF $corner: timing paths through [expr {$outputs - [llength $untimed]}] of $outputs outputs of [get_full_name $instance]"
}

if {$failures} {
    fail "$failures differences between the views of $block_name"
}
puts "HANDOFF PASS abstract and timing views of $block_name"
