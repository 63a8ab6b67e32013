# Final files from the routed database, for a level that leaves the ECO out

source flow/common/setup.tcl
open_stage 9_route.odb
read_built_constraints func
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Report the antennas that the routed wires break
check_antennas -report_file $build/10_eco_antennas.rpt

# Fill the rows with filler cells only, since the decap cells break the Metal1 rules
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_supplies
with_output_to_variable legality {check_placement -verbose}
if {[regexp {ERROR|violation} $legality]} {
    puts $legality
    fail "check_placement"
}

# Write the final database, netlist, DEF and constraints ahead of extraction, which drops the
# router's minimum-area patches from the wires
save_stage 10_eco.odb
write_db $build/final.odb
write_verilog $build/final.v
write_def $build/final.def
write_sdc $build/final.sdc

# Report routed timing from extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/final.spef
report_clock_slack
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock -fields {slew capacitance fanout}
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock
report_design_area
