# Hand-off abstract and netlists

source flow/common/setup.tcl
open_stage final.odb
set out $::env(HANDOFF_DIR)
set checks $::env(HANDOFF_CHECKS)

# Write the outline, pins and obstructions
write_abstract_lef -bloat_occupied_layers $out/$design.lef

# Write the netlist without and with supply connections
write_verilog $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_supply.v

# Note the counts that the read-back of the DEF and the supply netlist must find again
set block [ord::get_db_block]
set counts [open $checks/${design}_counts.txt w]
puts $counts "instances [llength [$block getInsts]]"
puts $counts "pins [llength [$block getBTerms]]"
puts $counts "nets [llength [$block getNets]]"
close $counts
puts "HANDOFF wrote the abstract and netlists of $design"
