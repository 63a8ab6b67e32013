# Read-back timing of the hand-off netlist, parasitics and constraints

set design $::env(DESIGN)
set out $::env(HANDOFF_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}

proc fail {message} {
    puts "HANDOFF FAIL: $message"
    exit 1
}

# Read one corner's cells, SRAMs and partition views
read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_corner $corner].lib
foreach macro $::env(MACROS) {
    read_liberty $sram_views/lib/${macro}_[dict get $sram_corner $corner].lib
}
foreach block $::env(BLOCKS) {
    read_liberty $::env(BLOCK_VIEWS_$block)/${block}_$corner.lib
}

# Link the netlist and annotate it
read_verilog $out/$design.v
link_design $design
read_spef $out/${design}_$corner.spef

# Read the mode's constraints, with any warning counted as a failure
sta::redirect_string_begin
set failed [catch {read_sdc $out/${design}_$mode.sdc} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed} {
    fail "reading ${design}_$mode.sdc: $message"
}
if {[regexp -nocase -line {^\[?warning[^\n]*} $text line]} {
    fail "reading ${design}_$mode.sdc gave a warning: $line"
}

# Count the loaded nets without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts -nonewline $annotation
set unannotated 0
regexp -line {Found (\d+) unannotated drivers} $annotation -> unannotated
set partial 0
regexp -line {Found (\d+) partially unannotated drivers} $annotation -> partial

# Report the worst setup and hold slack
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -format full_clock
report_checks -path_delay min -format full_clock
puts [format "HANDOFF timing %s %s %s setup %.6f hold %.6f unannotated %d partial %d" \
    $design $mode $corner $setup $hold $unannotated $partial]
