# Global routing adjustments, set again in every session that routes globally

# Leave room on the crowded lower layers, which also speeds up detailed routing
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
if {[string match *TopMetal1 $::env(SIGNAL_LAYERS)]} {
    set_global_routing_layer_adjustment TopMetal1 0.15
}
# Close Metal2 to Metal4 over each SRAM but for two gcells along its pin edge, by a routing obstruction
# that the database keeps, so that every later incremental route sees it too. The SRAM abstracts leave
# gaps between their Metal4 supply pins, which a global route without it takes: nets routed there short
# the supply pins (runs/link-route-stuck.rst).
set pin_edge_strip 15.0
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set existing {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend existing [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x1 [$box xMin]
    set x2 [$box xMax]
    set y1 [$box yMin]
    set y2 [$box yMax]
    if {[$inst getOrient] in {MX R180}} {
        set y2 [expr {$y2 - round($pin_edge_strip * 1000)}]
    } else {
        set y1 [expr {$y1 + round($pin_edge_strip * 1000)}]
    }
    foreach layer {Metal2 Metal3 Metal4} {
        if {[list $layer $x1 $y1 $x2 $y2] ni $existing} {
            odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
        }
    }
}
