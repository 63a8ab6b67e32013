# Scan insertion stage

source flow/common/setup.tcl
open_stage 2_floorplan.odb
read_constraints func

# Swap every register for its scan twin ahead of the power grid
set block [ord::get_db_block]
set before [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_dfrbp*]]
scan_replace
set after [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_sdfrbp*]]
puts "FLOW scan_replace: $before registers, $after scan registers"
if {$after < $before} {
    fail "only $after of $before registers have a scan twin"
}

# Hold each register in shift until the chains are stitched: its scan input takes its own output
set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        continue
    }
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
}

# Join the test pin of every synthesised clock gate to scan_en, so shift opens them
set joined 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set test_pin [$inst findITerm SCE]
    set net [$test_pin getNet]
    if {$net ne "NULL" && [$net getName] eq "scan_en"} {
        continue
    }
    $test_pin disconnect
    $test_pin connect $scan_enable
    incr joined
}
puts "FLOW joined $joined clock gate test pins to scan_en"

# Remove tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

save_stage 3_scan.odb
