include = "signoff/mvr_top.limits.toml"
design = "design.json"

[vars]
partition = "build/mvr_link"

[files]
synth = "build/mvr_top/synth.v"
odb = "build/mvr_top/final.odb"
gds = "build/mvr_top/final.gds"

[[mode]]
name = "func"
sdc = ["flow/mvr_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/mvr_top/shift.sdc"]

# Scan ports idle in functional mode, held by the tester against each chain's own clock
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Scan ports follow the tester on scan_clk in shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[crossing]]
scheme = "synchroniser"
from = ["u_pixel_fifo.g_pointer[*].u_*_sync.d"]
modes = ["func"]
reason = "Gray-coded pixel FIFO pointers, one bit changing a step. Synthesis names each pointer register after the synchroniser input that it drives"

[[crossing]]
scheme = "synchroniser"
from = ["*crop_ack*", "*wake_rx*", "*frame_toggle*", "*settings_toggle*", "u_pixel_fifo.u_*_sync.d"]
modes = ["func"]
reason = "partition acknowledge and wake flags, output frame start, settings toggle and the pixel FIFO flush handshake and reset flag, each held until seen"

[[crossing]]
scheme = "synchroniser"
from = ["rx_rst_n_0", "rx_rst_n_1", "rx_rst_n_2", "rx_rst_n_3"]
to = ["g_link[*].u_running_sync.*"]
modes = ["func"]
reason = "each link reset is sampled into the core domain as the link's running flag"

[[crossing]]
scheme = "qualified"
from = ["u_pixel_fifo.storage*"]
modes = ["func"]
reason = "pixel FIFO words, written before the synchronised Gray write pointer announces them and read only behind it"

[[crossing]]
scheme = "qualified"
from = ["active_background*", "settings_blank*"]
modes = ["func"]
reason = "raster settings, copied into the pixel domain after the synchronised settings toggle and held until the next toggle"

[[crossing]]
scheme = "other"
from = ["g_link[*].u_crop.crop_*"]
to = ["u_link*.crop_*"]
modes = ["func"]
reason = "crop request and settings into a hardened partition, which synchronises the request and takes the held settings behind it; the partition's own crossing check covers that side"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n_0", "rx_rst_n_1", "rx_rst_n_2", "rx_rst_n_3"]
to = ["u_link*.core_rst_n", "u_link*.rx_rst_n"]
modes = ["func"]
reason = "resets into a hardened partition, which releases each through its own synchroniser; the partition's own reset entry covers that side"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "pix_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through a synchroniser in its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "pix_rst_n", "rx_rst_n_0", "rx_rst_n_1", "rx_rst_n_2", "rx_rst_n_3"]
modes = ["shift"]
reason = "in shift mode scan_mode routes the pin resets straight to every register, and the tester holds them"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "registers are swapped for scan registers after the floorplan and chains 32 to 43 are stitched by location after global placement, with a lockup latch where a chain passes between regional gates; both test pins are low in functional mode"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the stitching adds where a top chain passes from one regional gate's branch to another"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "mvr_link"
lef = "$partition/mvr_link.lef"
gds = "$partition/final.gds"
lib = { slow = "$partition/mvr_link_slow.lib", fast = "$partition/mvr_link_fast.lib", typical = "$partition/mvr_link_typ.lib" }

[[coverage.exclude]]
module = "mvr_reset_sync"
text = ["scan_mode ? rst_n : stage2"]
reason = "scan_mode is static and low in functional mode, the only mode that the testbenches run; the pin reset path serves scan shift, where the tester drives the resets"

[[coverage.exclude]]
module = "mvr_link_core_read"
text = ["if (read_pointer == head_start) begin"]
reason = "the link side writes the FIFO only inside an open window frame, so each frame starts at the position where the one before it ended, or at 0 after a flush clears both pointers, and the core side starts reading only after a complete flush, since it raises the request only once it has sampled the acknowledge low; the reader never has words to skip before a frame start"

[[coverage.exclude]]
module = "mvr_config_decoder"
text = ["default: state <= IDLE;"]
reason = "the state register holds one of its three codes, so the fourth code that this default serves never occurs"

[[coverage.exclude]]
module = "mvr_pixel_fifo"
text = ["default: read_state <= REQUEST;"]
reason = "the read state register holds one of its three codes, so the fourth code that this default serves never occurs"

# Directed runs: crop after a core reset, containers cut in mid-window, frame start bar
[[extra_bench]]
top = "mvr_top_directed_tb"
files = ["tb/top/mvr_link_source.sv", "tb/top/mvr_display_check.sv", "tb/top/mvr_top_directed_tb.sv"]
inc = ["tb/top"]
timescale = "1ns/1ps"
plusargs = ["+test=crop_core_reset", "+test=truncate_in_window", "+test=frame_start_bar"]
