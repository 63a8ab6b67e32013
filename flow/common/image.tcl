# Placed layout as DEF for the picture, with a list of macro outlines

source flow/common/setup.tcl
open_stage 6_place.odb
write_def $build/6_place.def

# List macro outlines, since an abstract's LEF gives the picture no outline of its own
set listing [open $build/6_place_macros.txt w]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $listing "[$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $listing
puts "FLOW wrote $build/6_place.def"
