# Floorplan and scan targets

set design $::env(DESIGN)
set database $::env(CHECK_DB)
set selftest [expr {[info exists ::env(SELFTEST)] && $::env(SELFTEST) eq "1"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Read the views and the placed design
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $sram_views/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef
set link_build [expr {[info exists ::env(LINK_BUILD)] ? $::env(LINK_BUILD) : "build/mvr_link"}]
if {$design eq "mvr_top"} {
    read_lef $link_build/mvr_link.lef
}
read_db $database
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set halo 20000
set failures 0
set longest 600

proc check {condition message} {
    global failures
    if {$condition} {
        puts "PASS  $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

proc um {value} {
    return [format %.2f [expr {$value / 1000.0}]]
}

# Make the deliberate mistakes that the self-test must catch
if {$selftest} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set status [$inst getPlacementStatus]
            $inst setPlacementStatus PLACED
            $inst setOrient [expr {[$inst getOrient] eq "MX" ? "R0" : "MX"}]
            $inst setPlacementStatus $status
            break
        }
    }
    set wrong_pin [$block findBTerm [expr {$design eq "mvr_link" ? "wr_valid" : "core_clk"}]]
    foreach pin [$wrong_pin getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            set x [$box xMin]
            set width [expr {[$box xMax] - $x}]
            set height [expr {[$box yMax] - [$box yMin]}]
            odb::dbBox_destroy $box
            odb::dbBox_create $pin $layer $x 0 [expr {$x + $width}] $height
        }
    }
    set property [odb::dbStringProperty_find $block signal_layers]
    $property setValue Metal2-TopMetal2
    set cut 0
    foreach net [$block getNets] {
        foreach iterm [$net getITerms] {
            if {!$cut && [[$iterm getMTerm] getName] eq "SCD" && ![string match scan_in* [$net getName]]} {
                $iterm disconnect
                set cut 1
            }
        }
    }
}

# Find the macros and the halo box of each
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
proc grown {box amount} {
    return [list [expr {[$box xMin] - $amount}] [expr {[$box yMin] - $amount}] [expr {[$box xMax] + $amount}] [expr {[$box yMax] + $amount}]]
}
proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}
proc clipped_area {box core} {
    lassign $box x1 y1 x2 y2
    set x1 [expr {max($x1, [$core xMin])}]
    set y1 [expr {max($y1, [$core yMin])}]
    set x2 [expr {min($x2, [$core xMax])}]
    set y2 [expr {min($y2, [$core yMax])}]
    return [expr {max(0.0, double($x2 - $x1)) * max(0.0, double($y2 - $y1)) / 1e6}]
}

# Check macros inside the core, on the site and row grid, apart, and their halos free of rows and cells
set row_origin [[lindex [$block getRows] 0] getOrigin]
set keep_out_area 0.0
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    check [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
        "$name lies inside the core"
    check [expr {([$box xMin] - [$core xMin]) % 480 == 0 && ([$box yMin] - [lindex $row_origin 1]) % 3780 == 0}] \
        "$name at [um [$box xMin]] [um [$box yMin]] is on the site and row grid"
    check [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] "$name is fixed"
    set keep_out [grown $box $halo]
    set keep_out_area [expr {$keep_out_area + [clipped_area $keep_out $core]}]
    set rows_inside 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[overlaps [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]] [list {*}[lrange $keep_out 0 1] {*}[lrange $keep_out 2 3]]]} {
            set shrunk [grown $box [expr {$halo - 10}]]
            if {[overlaps [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]] $shrunk]} {
                incr rows_inside
            }
        }
    }
    check [expr {$rows_inside == 0}] "$name keeps a 20 um halo free of rows"
    foreach other $macros {
        if {$other ne $inst && [string compare [$other getName] $name] > 0} {
            set other_box [$other getBBox]
            check [expr {![overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]]}] \
                "$name and [$other getName] do not overlap"
        }
    }
}
set cells_in_halo 0
set off_grid 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set cell_box [$inst getBBox]
    if {([$cell_box xMin] - [$core xMin]) % 480 != 0 || ([$cell_box yMin] - [lindex $row_origin 1]) % 3780 != 0} {
        incr off_grid
        continue
    }
    foreach macro $macros {
        if {[overlaps [list [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]] [grown [$macro getBBox] [expr {$halo - 10}]]]} {
            incr cells_in_halo
        }
    }
}
if {$off_grid > 0} {
    puts "NOTE  $off_grid cells are not legalised yet, so only the legal ones are held to the halos"
}
check [expr {$cells_in_halo == 0}] "no legalised cell stands inside a macro halo ($cells_in_halo found)"

# Check orientations: partition SRAMs' pin edges facing each other, top banks row A MX and row B R0
proc by_height {a b} {
    return [expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}]
}
set srams {}
set banks {}
foreach inst $macros {
    switch [[$inst getMaster] getName] {
        RM_IHPSG13_2P_256x32_c2_bm_bist { lappend srams $inst }
        RM_IHPSG13_1P_2048x64_c2_bm_bist { lappend banks $inst }
    }
}
if {$design eq "mvr_link"} {
    check [expr {[llength $srams] == 2}] "the partition holds two FIFO SRAMs"
    lassign [lsort -command by_height $srams] lower upper
    check [expr {[$upper getOrient] eq "R0" && [$lower getOrient] eq "MX"}] "the upper SRAM is R0 and the lower one MX, with their pins facing each other"
    set gap [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]
    check [expr {$gap >= 400000}] "the logic band between the SRAMs' pin edges is [um $gap] um (400 um or more)"
} else {
    check [expr {[llength $banks] == 10}] "the top holds ten banks"
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set wrong 0
    foreach bank $banks {
        set expected [expr {[[$bank getBBox] yMin] < $middle ? "MX" : "R0"}]
        if {[$bank getOrient] ne $expected} {
            incr wrong
        }
    }
    check [expr {$wrong == 0}] "bank row A is MX and bank row B is R0 ($wrong wrong)"
}

# Check starting utilization: synthesised cell area over the core less macros and halos
if {$design eq "mvr_link"} {
    set stat [open $link_build/synth_stat.txt]
    regexp {Chip area for module '\\mvr_link': ([0-9.]+)} [read $stat] -> synthesised
    close $stat
    foreach inst $macros {
        set synthesised [expr {$synthesised - [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1e6}]
    }
    set free [expr {([$core dx] / 1000.0) * ([$core dy] / 1000.0) - $keep_out_area}]
    set utilization [expr {100.0 * $synthesised / $free}]
    check [expr {$utilization >= 50.0 && $utilization <= 54.0}] [format "starting utilization %.1f%% is within 52 +- 2%%" $utilization]
}

# Check pin sides, and at the top the I/O block's order
proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    return [[lindex [$bterm getBPins] 0] getBBox]
}
proc side_of {name} {
    global die
    set box [pin_box $name]
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box xMin] <= [$die xMin]} { return west }
    return east
}
proc ports_like {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}
proc check_side {patterns side} {
    set wrong {}
    set names [ports_like $patterns]
    foreach name $names {
        if {[side_of $name] ne $side} {
            lappend wrong $name
        }
    }
    check [expr {[llength $names] > 0 && [llength $wrong] == 0}] "[llength $names] pins $patterns on the $side edge [lrange $wrong 0 3]"
}
proc span_of {patterns} {
    set low 1e12
    set high -1e12
    foreach name [ports_like $patterns] {
        set box [pin_box $name]
        set low [expr {min($low, [$box xMin])}]
        set high [expr {max($high, [$box xMax])}]
    }
    return [list $low $high]
}
if {$design eq "mvr_link"} {
    check_side {rx_*} south
    check_side {core_clk core_rst_n wr_* cfg_* crop_* wake_* scan_*} north
} else {
    set order {}
    foreach link {2 0 3 1} {
        set group [list rx_clk_$link rx_rst_n_$link rx_data_$link* rx_ctrl_$link*]
        check_side $group south
        lappend order $group
    }
    set pixel {pix_*}
    check_side $pixel south
    lappend order $pixel
    check_side {core_clk core_rst_n scan_*} north
    set in_order 1
    for {set i 1} {$i < [llength $order]} {incr i} {
        if {[lindex [span_of [lindex $order [expr {$i - 1}]]] 1] >= [lindex [span_of [lindex $order $i]] 0]} {
            set in_order 0
        }
    }
    check $in_order "south pins run links 2, 0, 3, 1 and then the pixel output from west to east"
}

# Check routing layers of the flow and of the pins
set top_layer [expr {$design eq "mvr_link" ? "Metal5" : "TopMetal1"}]
set property [odb::dbStringProperty_find $block signal_layers]
set layers [expr {$property eq "NULL" ? "" : [$property getValue]}]
check [expr {$layers eq "Metal2-$top_layer"}] "signals are routed on Metal2-$top_layer (flow setting '$layers')"
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
check [expr {[llength $high_pins] == 0}] "no signal pin lies above $top_layer [lrange $high_pins 0 3]"

# Check scan: every register has its scan twin and every test pin is on scan_en
set plain 0
set loose 0
set registers 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_dfrbp* $master]} {
        incr plain
    }
    if {[string match sg13g2_sdfrbp* $master] || $master eq "sg13g2_slgcp_1"} {
        incr registers
        set test_net [[$inst findITerm SCE] getNet]
        if {$test_net eq "NULL" || [$test_net getName] ne "scan_en"} {
            incr loose
        }
    }
}
check [expr {$plain == 0}] "every register is a scan register ($plain plain)"
check [expr {$loose == 0}] "every scan register and clock gate takes scan_en ($loose loose)"

# Trace a clock pin back to its port through buffers, clock gates and the scan clock muxes
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver "NULL"
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_slgcp_* { set net [[$inst findITerm CLK] getNet] }
            sg13g2_mux2_* { set net [[$inst findITerm A0] getNet] }
            sg13g2_buf_* { set net [[$inst findITerm A] getNet] }
            default { break }
        }
    }
    return ""
}

# Find where a chain net goes next: a scan input, a lockup latch, a partition's scan input or a scan output port
proc chain_step {net} {
    set nets [list $net]
    for {set i 0} {$i < [llength $nets] && $i < 50} {incr i} {
        set current [lindex $nets $i]
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                return [list register $inst]
            }
            if {$master eq "sg13g2_dllrq_1" && $pin eq "D"} {
                return [list latch $inst]
            }
            if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                return [list block "[$inst getName]/$pin"]
            }
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return [list none ""]
}

# Trace every chain from its scan input: one clock, 600 registers at most, never ending on a synchroniser's first stage
set stitched 0
set chained 0
set partition_chains 0
foreach name [ports_like {scan_in*}] {
    set net [[$block findBTerm $name] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set length 0
    set clocks {}
    set last ""
    set end none
    while {$length <= $longest} {
        lassign [chain_step $net] kind object
        if {$kind eq "register"} {
            incr length
            set last $object
            dict set clocks [clock_port [$object findITerm CLK]] 1
            set net [[$object findITerm Q] getNet]
        } elseif {$kind eq "latch"} {
            set net [[$object findITerm Q] getNet]
        } else {
            set end $kind
            break
        }
        if {$net eq "NULL"} {
            break
        }
    }
    if {$end eq "block"} {
        incr partition_chains
        continue
    }
    if {$length == 0} {
        continue
    }
    incr stitched
    incr chained $length
    set first_stage [expr {$last ne "" && [string match *stage1* [$last getName]]}]
    check [expr {$end eq "port" && $length <= $longest && [dict size $clocks] == 1 && !$first_stage}] \
        "chain from $name: $length registers on [dict keys $clocks], ends at a scan output, not on a first stage"
}
if {$stitched == 0} {
    puts "NOTE  the chains are not stitched yet, so their lengths are not judged"
} else {
    check [expr {$chained == $registers - [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_slgcp_1]]}] \
        "every scan register is on a chain ($chained chained)"
}
if {$design eq "mvr_top"} {
    check [expr {$partition_chains == 32}] "32 chains run through the partitions ($partition_chains found)"
}

# Report
if {$selftest} {
    if {$failures > 0} {
        puts "SELFTEST PASS: the deliberate mistakes gave $failures failures"
        exit 0
    }
    puts "SELFTEST FAIL: the deliberate mistakes went unnoticed"
    exit 1
}
if {$failures > 0} {
    puts "FLOORPLAN CHECK FAIL: $failures failures"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
