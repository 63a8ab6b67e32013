# Read-back of a hand-off DEF

source flow/common/setup.tcl
set out $::env(HANDOFF_DIR)
set checks $::env(HANDOFF_CHECKS)
read_def $out/$design.def
set block [ord::get_db_block]

# Compare the counts with those of the final database
set source [open $checks/${design}_counts.txt]
set expected [read $source]
close $source
set failures 0
foreach {name found} [list instances [llength [$block getInsts]] pins [llength [$block getBTerms]] nets [llength [$block getNets]]] {
    set wanted [dict get $expected $name]
    puts "HANDOFF $design DEF: $found $name, the database $wanted"
    if {$found != $wanted} {
        puts "HANDOFF MISS: $found $name in the DEF against $wanted in the database"
        incr failures
    }
}

# Find every supply pin joined to a net
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
if {$loose} {
    puts "HANDOFF MISS: $loose supply pins without a net in the DEF"
    incr failures
}
if {$failures} {
    fail "$failures differences between the DEF of $design and its database"
}
puts "HANDOFF PASS DEF of $design"
