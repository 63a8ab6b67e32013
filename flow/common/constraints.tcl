# Constraint check of one mode on a stage database

source flow/common/setup.tcl
set mode $::env(MODE)
open_stage $::env(STAGE)
read_constraints $mode

# Fail on an unconstrained endpoint, an unclocked register or a loop
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
puts $report
if {[string trim $report] ne ""} {
    fail "check_setup found problems in $mode"
}
with_output_to_variable unconstrained {report_checks -unconstrained -path_delay max -format end -group_path_count 20}
if {[regexp {unconstrained} $unconstrained]} {
    puts $unconstrained
    fail "unconstrained paths in $mode"
}
puts "FLOW constraints of $mode are clean on $::env(STAGE)"
