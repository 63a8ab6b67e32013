# Partition floorplan

# Size the outline for 52% starting utilization of the first synthesis (295,535 um2 of cells)
set die_width 960.00
set die_height 884.52
set margin_x 10.08
set margin_y 11.34
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# Lay tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Find the FIFO SRAMs, which hold the two halves of one word, and order them by name
set block [ord::get_db_block]
set core [$block getCoreArea]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
        lappend srams $inst
    }
}
if {[llength $srams] != 2} {
    fail "expected two FIFO SRAMs, found [llength $srams]"
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
lassign $srams upper lower

# Put one SRAM at each end of the core's west side, with both pin edges facing the logic band between
# them: the upper one R0 under the north edge, its pins facing south, and the lower one MX on the south
# edge, its pins facing north. Each SRAM's data pins run along its whole 703 um edge, with the link side's
# write pins (port A) between the core side's read pins (port B), so both sides reach every pin of both
# SRAMs from the band, and no net has to enter a pocket or cross an SRAM.
set row 3.78
set site 0.48
set sram_height [expr {[[$upper getMaster] getHeight] / 1000.0}]
set core_x [expr {[$core xMin] / 1000.0}]
set core_y [expr {[$core yMin] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]
set upper_y [expr {$core_y + floor(($core_top - $core_y - $sram_height) / $row) * $row}]
set lower_y $core_y
place_macro -macro_name [$upper getName] -location [list $core_x $upper_y] -orientation R0 -exact
place_macro -macro_name [$lower getName] -location [list $core_x $lower_y] -orientation MX -exact
foreach sram $srams {
    $sram setPlacementStatus FIRM
}

# Keep cells 20 um away from the SRAMs
set halo 20.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# Place link pins on the south edge and core-side and test pins on the north edge, both over the east
# corridor beside the SRAMs
set sram_width [expr {[[$upper getMaster] getWidth] / 1000.0}]
set corridor_x [expr {$core_x + $sram_width + $halo}]
set south_pins [get_ports {rx_clk rx_rst_n rx_data* rx_ctrl*}]
set north_pins [get_ports {core_clk core_rst_n wr_* cfg_* crop_* wake_* scan_*}]
set_io_pin_constraint -pin_names $south_pins -region bottom:$corridor_x-[expr {$die_width - $margin_x}]
set_io_pin_constraint -pin_names $north_pins -region top:$corridor_x-[expr {$die_width - $margin_x}]
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks
