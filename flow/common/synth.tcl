# Synthesis

yosys -import

set design $::env(DESIGN)
set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cells $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Read kit cells and macros as black boxes
read_liberty -lib -ignore_miss_dir $cells
foreach macro $::env(MACROS) {
    read_liberty -lib $sram_views/lib/${macro}_slow_1p08V_125C.lib
}

# Read each hardened block from its placed abstract, else from its RTL ports
foreach block $::env(BLOCKS) {
    if {[file exists $::env(BLOCK_BUILD_$block)/${block}_slow.lib]} {
        read_liberty -lib $::env(BLOCK_BUILD_$block)/${block}_slow.lib
    } else {
        read_verilog -sv -lib $::env(BLOCK_PORTS_$block)
    }
}

# Read the RTL
read_slang --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Synthesise flat to fine cells
synth -top $design -flatten -run :fine
synth -top $design -run fine:
opt -purge

# Gate each enabled register group of four or more; the test pin is joined to scan_en at scan insertion
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 4

# Keep register names for equivalence
splitnets
yosys rename -wire t:*DFF*

# Map registers and logic
set dont_use {-dont_use sg13g2_lgcp_1 -dont_use sg13g2_slgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_dfrbp_2 -dont_use sg13g2_sdf*}
dfflibmap -liberty $cells {*}$dont_use
opt
setundef -zero
abc -liberty $cells -D $::env(ABC_PERIOD_PS) {*}$dont_use
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert

# Report cells and area
set stat_libs [list -liberty $cells]
foreach macro $::env(MACROS) {
    lappend stat_libs -liberty $sram_views/lib/${macro}_slow_1p08V_125C.lib
}
foreach block $::env(BLOCKS) {
    if {[file exists $::env(BLOCK_BUILD_$block)/${block}_slow.lib]} {
        lappend stat_libs -liberty $::env(BLOCK_BUILD_$block)/${block}_slow.lib
    }
}
tee -o $build/synth_stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
