# Power grid stage

source flow/common/setup.tcl
open_stage 3_scan.odb

source $block_dir/pdn.tcl

# Fail on a supply pin that no net reaches
check_supplies
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "power grid of $net: $message"
    }
}

save_stage 4_pdn.odb
