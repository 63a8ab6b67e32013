# Hand-off constraints of one mode

source flow/common/setup.tcl
open_stage final.odb
set out $::env(HANDOFF_DIR)
set mode $::env(MODE)

# Read every corner's parasitics, so that the port budgets count from the extracted tree at each
foreach corner $corners {
    read_spef -corner $corner $out/${design}_$corner.spef
}
read_built_constraints $mode

# Write the constraints as the timer holds them, with the reference pins resolved and no helper sourced
set sdc $out/${design}_$mode.sdc
write_sdc -no_timestamp -digits 6 $sdc.body
set source [open $sdc.body]
set body [read $source]
close $source
file delete $sdc.body
set target [open $sdc w]
puts $target "# $design $mode mode, written by scripts/handoff_sdc.tcl from flow/$design/$mode.sdc on the final layout"
puts -nonewline $target $body
close $target
puts "HANDOFF wrote the $mode constraints of $design"
