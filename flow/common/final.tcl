# Final files of a routed level: fill, checks, database, netlist, DEF, constraints and parasitics. The
# sourcing stage sets stage (10_eco or 11_finish), which names the database and reports, and may set
# keep_sdc to leave the functional constraints that an earlier stage wrote in final.sdc.

# Fill the rows with filler cells only, since the decap cells break the Metal1 rules
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_supplies
with_output_to_variable legality {check_placement -verbose}
if {[regexp {ERROR|violation} $legality]} {
    puts $legality
    fail "check_placement"
}
check_antennas -report_file $build/${stage}_antennas.rpt
puts "FLOW routing after the ECO left [router_markers $build/${stage}_drc.rpt] violations"

# Write the final database, netlist, DEF and constraints ahead of extraction, which drops the
# router's minimum-area patches from the wires
save_stage $stage.odb
write_db $build/final.odb
write_verilog $build/final.v
write_def $build/final.def
if {![info exists keep_sdc]} {
    write_sdc $build/final.sdc
}

# Extract each corner and report routed timing from it
extract_corners $build/final
read_corner_spef $build/final
report_clock_slack
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock -fields {slew capacitance fanout}
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock
report_design_area
