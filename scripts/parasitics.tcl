# Parasitic annotation

# Return the drivers that have no parasitics or only some. A driver whose net has no load needs none
# (unused SRAM outputs, the tree builder's dummy loads).
proc unannotated_drivers {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [split [sta::redirect_string_end] "\n"]
    if {![regexp {^Found (\d+) unannotated drivers\.$} [lindex $annotation 0] -> missing]
        || ![regexp {^Found (\d+) partially unannotated drivers\.$} [lindex $annotation [expr {$missing + 1}]] -> partial]} {
        error "unparsed parasitic annotation report: [lrange $annotation 0 2]"
    }
    set loaded {}
    foreach line [concat [lrange $annotation 1 $missing] [lrange $annotation [expr {$missing + 2}] [expr {$missing + 1 + $partial}]]] {
        set pin [sta::find_pin [string trim $line]]
        if {$pin eq "NULL" || $pin eq ""} {
            error "unparsed line in the parasitic annotation report: $line"
        }
        set net [$pin net]
        if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter direction==input]]} {
            lappend loaded [string trim $line]
        }
    }
    return $loaded
}
