# Abstract of the routed partition, one corner a session

source flow/common/setup.tcl
open_stage 10_eco.odb
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
    fail "write one timing view a session, not '$corner'"
}

# Write the outline, pins and obstructions once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$design.lef
}

# Read the constraints without the inputs' driving cell, which the model would count into every arc,
# and with scan_en free, so that the scan inputs keep their checks for the top's shift mode
set ::timing_view 1
read_built_constraints func
unset_case_analysis [get_ports scan_en]
source flow/common/incremental.tcl
read_corner_spef $build/final
write_timing_model -scene $corner -library_name ${design}_$corner $build/${design}_$corner.lib
puts "FLOW wrote the $corner view of $design"
