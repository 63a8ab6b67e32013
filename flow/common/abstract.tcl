# Abstract of the placed partition

source flow/common/setup.tcl
open_stage 6_place.odb

# Write the outline, pins and obstructions
write_abstract_lef -bloat_occupied_layers $build/$design.lef

# Write one timing view a corner
read_constraints func
estimate_parasitics -placement
write_timing_model -scene slow -library_name ${design}_slow $build/${design}_slow.lib
write_timing_model -scene fast -library_name ${design}_fast $build/${design}_fast.lib
write_timing_model -scene typ -library_name ${design}_typ $build/${design}_typ.lib
puts "FLOW wrote the abstract of $design"
