# Global routing adjustments, set again in every session that routes globally

# Leave room on the crowded lower layers, which also speeds up detailed routing
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
if {[string match *TopMetal1 $::env(SIGNAL_LAYERS)]} {
    set_global_routing_layer_adjustment TopMetal1 0.15
}
# Close Metal2 to Metal4 over each SRAM but for two gcells along its pin edge. The SRAM abstracts leave gaps
# between their obstructions there, which the global router takes and the layer assignment cannot keep.
set pin_edge_strip 15.0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] / 1000.0}]
    set x2 [expr {[$box xMax] / 1000.0}]
    set y1 [expr {[$box yMin] / 1000.0}]
    set y2 [expr {[$box yMax] / 1000.0}]
    if {[$inst getOrient] in {MX R180}} {
        set y2 [expr {$y2 - $pin_edge_strip}]
    } else {
        set y1 [expr {$y1 + $pin_edge_strip}]
    }
    foreach layer {Metal2 Metal3 Metal4} {
        set_global_routing_region_adjustment [list $x1 $y1 $x2 $y2] -layer $layer -adjustment 1.0
    }
}
