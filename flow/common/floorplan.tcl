# Floorplan stage

source flow/common/setup.tcl
open_stage 1_synth.v
read_constraints func

source $block_dir/floorplan.tcl

# Check macros against the core, the row grid and each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_origin [[lindex [$block getRows] 0] getOrigin]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        fail "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro [$inst getName] lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % 480 != 0 || ([$box yMin] - [lindex $row_origin 1]) % 3780 != 0} {
        fail "macro [$inst getName] is off the site and row grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
    puts "FLOW macro [$inst getName] [$inst getOrient] at [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]"
}

report_design_area
save_stage 2_floorplan.odb
