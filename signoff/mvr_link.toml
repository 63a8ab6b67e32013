include = "signoff/mvr_link.limits.toml"
design = "designs/mvr_link.json"

[files]
synth = "build/mvr_link/1_synth.v"
odb = "build/mvr_link/final.odb"
gds = "build/mvr_link/final.gds"

[[mode]]
name = "func"
sdc = ["flow/mvr_link/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/mvr_link/shift.sdc"]

# Port budgets derived from the top's: its link pins plus its port buffer and scan mux, and its core-side share
[[timing.port]]
name = ["rx_data", "rx_ctrl"]
modes = ["func"]
input_ns = [-0.4, 8.8]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["wr_credit", "cfg_take", "crop_req", "crop_x0", "crop_y0", "crop_span"]
modes = ["func"]
input_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["wr_valid", "wr_data", "wr_index", "wr_first", "wr_last", "wr_good", "cfg_pending", "cfg_valid", "cfg_data", "cfg_last", "cfg_good"]
modes = ["func"]
output_ns = [0.0, 6.0]
load_ff = 20.0

# Scan ports idle in functional mode, held by the tester against each chain's own clock
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[crossing]]
scheme = "synchroniser"
from = ["*.u_sync.d", "*.u_start_sync.d", "*.u_end_sync.d"]
modes = ["func"]
reason = "Gray-coded FIFO and frame queue pointers, one bit changing a step; synthesis names each pointer register after the synchroniser input it drives (u_sync.d)"

[[crossing]]
scheme = "synchroniser"
from = ["crop_req", "*taken_toggle*", "*held_toggle*", "*acknowledge*", "*request*", "*reset_flag*"]
modes = ["func"]
reason = "crop request, configuration and flush handshake flags and the link side's reset flag, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["held_words*", "held_count*", "start_positions*", "end_positions*", "end_goods*"]
modes = ["func"]
reason = "configuration buffer and frame queue entries, written before the synchronised flag or Gray pointer that announces them and held until the other side has taken them"

[[crossing]]
scheme = "qualified"
from = ["crop_x0", "crop_y0", "crop_span"]
modes = ["func"]
reason = "crop settings held from request to acknowledge and taken after the synchronised request"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "core_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through a synchroniser in its own domain"

[[crossing]]
scheme = "other"
from = ["rx_rst_n", "core_rst_n"]
modes = ["shift"]
reason = "in shift mode scan_mode routes the pin resets straight to every register, and the tester holds them"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "registers are swapped for scan registers after the floorplan and stitched by location after global placement, and the clock gates' test pins are joined to scan_en then; both test pins are low in functional mode"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[coverage.exclude]]
module = "mvr_reset_sync"
text = ["scan_mode ? rst_n : stage2"]
reason = "scan_mode is static and low in functional mode, the only mode that the testbenches run; the pin reset path serves scan shift, where the tester drives the resets"

[[coverage.exclude]]
module = "mvr_link_core_read"
text = ["if (read_pointer == head_start) begin"]
reason = "the link side writes the FIFO only inside an open window frame, so each frame starts at the position where the one before it ended, or at 0 after a flush clears both pointers, and the core side starts reading only after a complete flush, since it raises the request only once it has sampled the acknowledge low; the reader never has words to skip before a frame start"

# Rows that end inside a word, at every position and at spans 1 and 2, a frame after a SEQ_CNT gap, and SOFi3 frames ended by EOFt
[[extra_bench]]
top = "mvr_link_tb"
files = ["tb/link/mvr_link_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=partial_rows", "+test=sequence_gap", "+test=initial_eoft"]
