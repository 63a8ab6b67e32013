# Power grid stage

source flow/common/setup.tcl
open_stage 3_scan.odb

source $block_dir/pdn.tcl

# Fail on a supply pin that no net reaches
global_connect
set block [ord::get_db_block]
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "FLOW unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
            incr loose
        }
    }
}
if {$loose} {
    fail "$loose supply pins are unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "power grid of $net: $message"
    }
}

save_stage 4_pdn.odb
