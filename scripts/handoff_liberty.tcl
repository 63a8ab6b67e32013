# Hand-off timing view of one corner

source flow/common/setup.tcl
open_stage final.odb
set out $::env(HANDOFF_DIR)
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
    fail "write one timing view a session, not '$corner'"
}
set library $out/${design}_$corner.lib
set keep_drive [expr {[info exists ::env(KEEP_DRIVE)] && $::env(KEEP_DRIVE)}]

# Skip the SDC's set_driving_cell while it is read. write_timing_model would count an input's driving cell
# into every arc from that input, the clock pins' included, and the SDC files stay as sign-off reads them.
if {!$keep_drive} {
    set ::skipped_drives 0
    rename ::sta::set_driving_cell ::sta::sdc_set_driving_cell
    proc ::sta::set_driving_cell {args} {
        incr ::skipped_drives
    }
    rename ::set_driving_cell ::sdc_set_driving_cell
    interp alias {} ::set_driving_cell {} ::sta::set_driving_cell
}
read_built_constraints func
if {!$keep_drive} {
    rename ::set_driving_cell {}
    rename ::sdc_set_driving_cell ::set_driving_cell
    rename ::sta::set_driving_cell {}
    rename ::sta::sdc_set_driving_cell ::sta::set_driving_cell
    if {$::skipped_drives == 0} {
        fail "func.sdc of $design set no driving cell to skip"
    }
    puts "HANDOFF skipped $::skipped_drives set_driving_cell commands of func.sdc"
} else {
    set library $::env(KEEP_DRIVE_LIB)
}

# Leave scan_en free, so that the scan inputs keep their checks for the shift mode around the block
unset_case_analysis [get_ports scan_en]
read_spef $out/${design}_$corner.spef

write_timing_model -scene $corner -library_name ${design}_$corner $library

# Note each clock's mean arrival at its registers, which carries the driving cell when it is kept. Timing
# that is updated ahead of write_timing_model moves its clock-to-output arcs by about 60 ps, so it comes after.
foreach clock [all_clocks] {
    puts [format "HANDOFF clock %s mean arrival %.4f ns" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
puts "HANDOFF wrote the $corner view of $design"
