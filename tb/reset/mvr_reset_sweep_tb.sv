// Reset sweep testbench

`timescale 1ns/1ps

module mvr_reset_sweep_tb;

    localparam real CORE_PERIOD = 11.42857;
    localparam real RX_PERIOD = 18.82353;
    localparam real PIX_PERIOD = 39.72195;
    localparam real RESET_NS = 160.0;
    localparam int LINE_CLOCKS = 800;
    localparam int TRANSFERS = 20;
    localparam int POINTS = 7;
    localparam int KINDS = 4;
    localparam int LINK_TRANSFERS = 13;
    localparam logic [7:0] BACKGROUND = 8'h5A;
    localparam logic [7:0] ALTERNATE = 8'h5B;
    localparam realtime SETTLE_NS = 3.0e6;
    localparam realtime FRAME_DUE_NS = 900.0e3;
    localparam realtime PACKETS_NS = 250.0e3;
    localparam real EDGE_OFFSET_NS = 0.1;
    localparam realtime LINK_START_NS = RESET_NS + 2000.0;
    localparam realtime IDLES_NS = 30000.0;

    // DUT ports
    reg core_clk = 1'b0;
    reg core_rst_n = 1'b1;
    reg [3:0] rx_clk = 4'b0000;
    reg [3:0] rx_rst_n = 4'b1111;
    wire [31:0] rx_data [4];
    wire [5:0] rx_ctrl [4];
    reg pix_clk = 1'b0;
    reg pix_rst_n = 1'b1;
    reg scan_mode = 1'b1;
    wire [7:0] pix_data;
    wire pix_line_valid;
    wire pix_frame_valid;
    wire [43:0] scan_out;

    mvr_top dut (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .rx_clk_0(rx_clk[0]),
        .rx_rst_n_0(rx_rst_n[0]),
        .rx_data_0(rx_data[0]),
        .rx_ctrl_0(rx_ctrl[0]),
        .rx_clk_1(rx_clk[1]),
        .rx_rst_n_1(rx_rst_n[1]),
        .rx_data_1(rx_data[1]),
        .rx_ctrl_1(rx_ctrl[1]),
        .rx_clk_2(rx_clk[2]),
        .rx_rst_n_2(rx_rst_n[2]),
        .rx_data_2(rx_data[2]),
        .rx_ctrl_2(rx_ctrl[2]),
        .rx_clk_3(rx_clk[3]),
        .rx_rst_n_3(rx_rst_n[3]),
        .rx_data_3(rx_data[3]),
        .rx_ctrl_3(rx_ctrl[3]),
        .pix_clk(pix_clk),
        .pix_rst_n(pix_rst_n),
        .pix_data(pix_data),
        .pix_line_valid(pix_line_valid),
        .pix_frame_valid(pix_frame_valid),
        .scan_clk(1'b0),
        .scan_mode(scan_mode),
        .scan_en(1'b0),
        .scan_in(44'd0),
        .scan_out(scan_out)
    );

    mvr_link_source #(.LINK(0)) source_0 (.clk(rx_clk[0]), .rx_data(rx_data[0]), .rx_ctrl(rx_ctrl[0]));
    mvr_link_source #(.LINK(1)) source_1 (.clk(rx_clk[1]), .rx_data(rx_data[1]), .rx_ctrl(rx_ctrl[1]));
    mvr_link_source #(.LINK(2)) source_2 (.clk(rx_clk[2]), .rx_data(rx_data[2]), .rx_ctrl(rx_ctrl[2]));
    mvr_link_source #(.LINK(3)) source_3 (.clk(rx_clk[3]), .rx_data(rx_data[3]), .rx_ctrl(rx_ctrl[3]));

    mvr_display_check display (
        .pix_clk(pix_clk),
        .pix_data(pix_data),
        .pix_line_valid(pix_line_valid),
        .pix_frame_valid(pix_frame_valid)
    );

    int errors = 0;
    bit monitors_on = 1'b0;
    string sweep;
    bit power_up;

    // read the run's length
    initial begin
        if (!$value$plusargs("sweep=%s", sweep))
            sweep = "short";
        power_up = sweep == "power" || sweep == "power-long";
    end

    // Assert every reset from power-up. The pins pass straight through the
    // reset synchronisers for the first picoseconds, so that every register
    // with a reset is cleared at once, as a low reset pin does in silicon
    // while its clock is stopped.
    initial begin
        #(0.001);
        core_rst_n = 1'b0;
        pix_rst_n = 1'b0;
        rx_rst_n = 4'b0000;
        #(0.001);
        scan_mode = 1'b0;
    end

    function automatic void fail(string text);
        errors++;
        if (errors <= 20)
            $display("ERROR %0.3f ns: %s", $realtime, text);
    endfunction

    // Clocks, each from its own random phase
    realtime core_rise_ns = 0.0;
    realtime pix_rise_ns = 0.0;
    realtime rx_rise_ns [4];
    realtime core_phase_ns;
    realtime pix_phase_ns;
    realtime rx_phase_ns [4];

    initial begin
        core_phase_ns = CORE_PERIOD * real'($urandom % 1000) / 1000.0;
        pix_phase_ns = PIX_PERIOD * real'($urandom % 1000) / 1000.0;
        for (int n = 0; n < 4; n++)
            rx_phase_ns[n] = RX_PERIOD * real'($urandom % 1000) / 1000.0;
    end

    task automatic run_clock(real period, realtime phase, int which);
        longint k;
        k = 0;
        #(phase + 0.5);
        forever begin
            case (which)
                0: begin
                    core_clk = 1'b1;
                    core_rise_ns = $realtime;
                end
                1: begin
                    pix_clk = 1'b1;
                    pix_rise_ns = $realtime;
                end
                default: begin
                    rx_clk[which - 2] = 1'b1;
                    rx_rise_ns[which - 2] = $realtime;
                end
            endcase
            #(phase + 0.5 + (real'(k) + 0.5) * period - $realtime);
            case (which)
                0: core_clk = 1'b0;
                1: pix_clk = 1'b0;
                default: rx_clk[which - 2] = 1'b0;
            endcase
            k++;
            #(phase + 0.5 + real'(k) * period - $realtime);
        end
    endtask

    initial begin
        #0.01;
        fork
            run_clock(CORE_PERIOD, core_phase_ns, 0);
            run_clock(PIX_PERIOD, pix_phase_ns, 1);
            run_clock(RX_PERIOD, rx_phase_ns[0] + (power_up ? LINK_START_NS : 0.0), 2);
            run_clock(RX_PERIOD, rx_phase_ns[1] + (power_up ? LINK_START_NS : 0.0), 3);
            run_clock(RX_PERIOD, rx_phase_ns[2], 4);
            run_clock(RX_PERIOD, rx_phase_ns[3], 5);
        join_none
    end

    // Link traffic: 160 x 120 containers back to back, four pictures in turn.
    // Every container carries its link's window and link 0's also the
    // background, so the settings return after a core reset.
    bit traffic_on [4];
    int traffic_frame [4];

    function automatic logic [31:0] write_word(logic [7:0] address, logic [23:0] value);
        return {address, value};
    endfunction

    logic [7:0] link0_background = BACKGROUND;

    task automatic send_next(int n);
        logic [31:0] registers [$];
        registers = {};
        if (n == 0)
            registers.push_back(write_word(8'h01, 24'(link0_background)));
        registers.push_back(write_word(8'h20 + 8'(n), {6'd0, 1'b1, 1'b0, 9'd0, 7'(20 * n)}));
        case (n)
            0: source_0.send_container(160, 120, 2, traffic_frame[n] % 4, 0, registers);
            1: source_1.send_container(160, 120, 2, traffic_frame[n] % 4, 0, registers);
            2: source_2.send_container(160, 120, 2, traffic_frame[n] % 4, 0, registers);
            default: source_3.send_container(160, 120, 2, traffic_frame[n] % 4, 0, registers);
        endcase
        traffic_frame[n]++;
    endtask

    function automatic int queued(int n);
        case (n)
            0: return source_0.queued();
            1: return source_1.queued();
            2: return source_2.queued();
            default: return source_3.queued();
        endcase
    endfunction

    for (genvar n = 0; n < 4; n++) begin : g_traffic
        initial begin
            traffic_on[n] = 1'b1;
            traffic_frame[n] = 0;
            #(500.0 + 1000.0 * n);
            forever begin
                if (traffic_on[n] && queued(n) < 64) begin
                    send_next(n);
                    #(RX_PERIOD * real'($urandom % 100));
                end else begin
                    #(64.0 * RX_PERIOD);
                end
            end
        end
    end

    initial begin
        #(0.01);
        for (int n = 0; n < 4; n++) begin
            display.set_window(n, 1'b1, 20 * n, 0, 0);
            for (int k = 0; k < 4; k++)
                display.add_candidate(n, n, k, 0, 0, 0, 160, 120, 0, 10 * n + k);
        end
        display.backgrounds[0] = 0;
        display.backgrounds[1] = int'(BACKGROUND);
    end

    // Resets
    realtime core_release_ns = 0.0;
    realtime frame_due_ns [4];
    int resets_applied = 0;

    // A reset stays low while any pulse that covers it lasts, so a trial's
    // pulse may overlap the pulse that prepared it.
    int holds [6];

    task automatic pulse_resets(int mask, real length_ns);
        resets_applied++;
        for (int r = 0; r < 6; r++)
            if (mask[r])
                holds[r]++;
        if ((mask[4] && holds[4] == 1) || (mask[5] && holds[5] == 1))
            display.disturb();
        if (mask[4])
            core_rst_n = 1'b0;
        if (mask[5])
            pix_rst_n = 1'b0;
        for (int n = 0; n < 4; n++)
            if (mask[n])
                rx_rst_n[n] = 1'b0;
        #(length_ns);
        for (int r = 0; r < 6; r++)
            if (mask[r])
                holds[r]--;
        if (mask[4] && holds[4] == 0) begin
            core_rst_n = 1'b1;
            core_release_ns = $realtime;
        end
        if (mask[5] && holds[5] == 0)
            pix_rst_n = 1'b1;
        for (int n = 0; n < 4; n++)
            if (mask[n] && holds[n] == 0)
                rx_rst_n[n] = 1'b1;
        if ((mask[4] || mask[5]) && holds[4] == 0 && holds[5] == 0)
            display.expect_restart_by($realtime + 46.0 * LINE_CLOCKS * PIX_PERIOD + 5000.0);
        for (int n = 0; n < 4; n++)
            if (mask[n] || mask[4])
                frame_due_ns[n] = $realtime + FRAME_DUE_NS;
    endtask

    function automatic string mask_text(int mask);
        string text;
        text = "";
        if (mask[4])
            text = {text, "core "};
        if (mask[5])
            text = {text, "pix "};
        for (int n = 0; n < 4; n++)
            if (mask[n])
                text = {text, $sformatf("rx%0d ", n)};
        return text;
    endfunction

    // Every link must deliver a good window frame soon after each reset of
    // either side of its crossing
    // The deepest fill of each link FIFO, seen from the link side while the
    // core side reads, is kept for the record. While the core side waits for
    // its flush the link side sees a read pointer that its reset cleared.
    int fifo_deepest [4];

    function automatic int gray_value(logic [8:0] gray);
        logic [8:0] value;
        value[8] = gray[8];
        for (int i = 7; i >= 0; i--)
            value[i] = value[i + 1] ^ gray[i];
        return int'(value);
    endfunction

    `define LINK_PROBES(N) \
        wire link``N``_go = dut.u_link``N.u_core_read.go; \
        always @(posedge dut.u_link``N.rx_clk) begin \
            if (monitors_on && !dut.u_link``N.u_pack.flushing && link``N``_go) begin \
                automatic int fill = (int'(dut.u_link``N.u_pack.write_pointer) - gray_value(dut.u_link``N.u_pack.read_sync)) & 511; \
                if (fill > fifo_deepest[N]) \
                    fifo_deepest[N] = fill; \
            end \
        end \
        wire link``N``_frame_good = dut.u_link``N.wr_valid & dut.u_link``N.wr_last & dut.u_link``N.wr_good; \
        always @(posedge dut.u_link``N.core_clk) begin \
            if (link``N``_frame_good) \
                frame_due_ns[N] = 0.0; \
            else if (frame_due_ns[N] > 0.0 && $realtime > frame_due_ns[N]) begin \
                fail($sformatf("link %0d has sent no good window frame since its last reset", N)); \
                frame_due_ns[N] = 0.0; \
            end \
        end

    `LINK_PROBES(0)
    `LINK_PROBES(1)
    `LINK_PROBES(2)
    `LINK_PROBES(3)

    initial begin
        for (int n = 0; n < 4; n++)
            frame_due_ns[n] = 0.0;
        for (int r = 0; r < 6; r++)
            holds[r] = 0;
        for (int n = 0; n < 4; n++)
            fifo_deepest[n] = 0;
    end

    // Crossing monitors
    `define LINK_MONITORS(N) \
        mvr_crossing_monitor #(.WIDTH(9), .NAME(`"link N write pointer`"), .CLEARED(1'b1), .MAX_STEP(3)) monitor_write_``N ( \
            .enable(monitors_on), .read_clk(dut.u_link``N.core_clk), .source(dut.u_link``N.u_pack.write_gray), .source_running(1'b1), \
            .synced(dut.u_link``N.u_core_read.write_sync), .in_use(dut.u_link``N.u_core_read.go)); \
        mvr_crossing_monitor #(.WIDTH(3), .NAME(`"link N frame start`"), .CLEARED(1'b1), .MAX_STEP(2)) monitor_start_``N ( \
            .enable(monitors_on), .read_clk(dut.u_link``N.core_clk), .source(dut.u_link``N.u_pack.start_gray), .source_running(1'b1), \
            .synced(dut.u_link``N.u_core_read.start_sync), .in_use(dut.u_link``N.u_core_read.go)); \
        mvr_crossing_monitor #(.WIDTH(3), .NAME(`"link N frame end`"), .CLEARED(1'b1), .MAX_STEP(2)) monitor_end_``N ( \
            .enable(monitors_on), .read_clk(dut.u_link``N.core_clk), .source(dut.u_link``N.u_pack.end_gray), .source_running(1'b1), \
            .synced(dut.u_link``N.u_core_read.end_sync), .in_use(dut.u_link``N.u_core_read.go)); \
        mvr_crossing_monitor #(.WIDTH(1), .NAME(`"link N packet toggle`"), .CLEARED(1'b1)) monitor_held_``N ( \
            .enable(monitors_on), .read_clk(dut.u_link``N.core_clk), .source(dut.u_link``N.u_config.held_toggle), .source_running(1'b1), \
            .synced(dut.u_link``N.u_core_config.held_sync), .in_use(dut.u_link``N.u_core_read.go)); \
        mvr_crossing_monitor #(.WIDTH(9), .NAME(`"link N read pointer`"), .REVERSE(1'b1), .MAX_STEP(4)) monitor_read_``N ( \
            .enable(monitors_on), .read_clk(dut.u_link``N.rx_clk), .source(dut.u_link``N.u_core_read.read_gray), \
            .source_running(dut.u_link``N.u_core_read.go), .synced(dut.u_link``N.u_pack.read_sync), \
            .in_use(~dut.u_link``N.u_pack.flushing)); \
        mvr_crossing_monitor #(.WIDTH(3), .NAME(`"link N frame pointer`"), .REVERSE(1'b1), .MAX_STEP(2)) monitor_frame_``N ( \
            .enable(monitors_on), .read_clk(dut.u_link``N.rx_clk), .source(dut.u_link``N.u_core_read.frame_gray), \
            .source_running(dut.u_link``N.u_core_read.go), .synced(dut.u_link``N.u_pack.frame_sync), \
            .in_use(~dut.u_link``N.u_pack.flushing)); \
        mvr_crossing_monitor #(.WIDTH(1), .NAME(`"link N taken toggle`"), .REVERSE(1'b1)) monitor_taken_``N ( \
            .enable(monitors_on), .read_clk(dut.u_link``N.rx_clk), .source(dut.u_link``N.u_core_config.taken_toggle), \
            .source_running(dut.u_link``N.u_core_config.running), .synced(dut.u_link``N.u_config.taken_sync), \
            .in_use(~dut.u_link``N.u_config.flushing));

    `LINK_MONITORS(0)
    `LINK_MONITORS(1)
    `LINK_MONITORS(2)
    `LINK_MONITORS(3)

    mvr_crossing_monitor #(.WIDTH(4), .NAME("pixel write pointer"), .CLEARED(1'b1), .MAX_STEP(8)) monitor_pixel_write (
        .enable(monitors_on), .read_clk(dut.pix_root_clk), .source(dut.u_pixel_fifo.write_gray), .source_running(1'b1),
        .synced(dut.u_pixel_fifo.write_gray_sync), .in_use(dut.u_pixel_fifo.read_running));
    mvr_crossing_monitor #(.WIDTH(4), .NAME("pixel read pointer"), .REVERSE(1'b1), .MAX_STEP(2)) monitor_pixel_read (
        .enable(monitors_on), .read_clk(dut.reader_clk), .source(dut.u_pixel_fifo.read_gray),
        .source_running(dut.u_pixel_fifo.read_running), .synced(dut.u_pixel_fifo.read_gray_sync),
        .in_use(~dut.write_flush));
    mvr_crossing_monitor #(.WIDTH(1), .NAME("output frame toggle")) monitor_frame_toggle (
        .enable(monitors_on), .read_clk(dut.core_root_clk), .source(dut.u_raster.frame_toggle), .source_running(1'b1),
        .synced(dut.u_output_frame.toggle_sync), .in_use(~dut.flush_request & ~dut.write_flush));
    mvr_crossing_monitor #(.WIDTH(1), .NAME("settings toggle")) monitor_settings_toggle (
        .enable(monitors_on), .read_clk(dut.pix_root_clk), .source(dut.u_config.settings_toggle), .source_running(1'b1),
        .synced(dut.u_raster.settings_sync), .in_use(dut.fifo_running));

    // Output frame start on the core side (design review P6)
    // The core side must copy the active set within four core cycles of the
    // raster's output frame start, five with a late synchroniser capture.
    // The copy takes the committed set of its own edge, so a packet that
    // commits between the raster's output frame start and the copy is in it,
    // and one that commits at the copy's edge goes into the next copy.
    localparam logic [1:0] COMMIT = 2'd2;
    realtime flip_ns = -1.0;
    realtime commit_ns = -1.0;
    realtime last_flip_ns = -1.0;
    realtime last_commit_ns = -1.0;
    int late_limit = 4;
    int worst_late = 0;
    int frame_starts = 0;
    int commits_between = 0;
    int commits_at_copy = 0;

    always @(dut.u_raster.frame_toggle) begin
        if (dut.fifo_running) begin
            flip_ns = $realtime;
            last_flip_ns = $realtime;
        end
    end

    always @(posedge dut.core_root_clk) begin
        int late;
        bit committing;
        committing = dut.u_config.state == COMMIT;
        if (dut.u_output_frame.frame_start) begin
            frame_starts++;
            if (flip_ns < 0.0) begin
                fail("the core side takes an output frame start that the raster did not give");
            end else begin
                late = int'($ceil(($realtime - flip_ns) / CORE_PERIOD - 0.001));
                if (late > worst_late)
                    worst_late = late;
                if (late > late_limit)
                    fail($sformatf("the core side copies the active set %0d core cycles after output frame start", late));
                if (committing) begin
                    commits_at_copy++;
                    $display("%0.3f ns: a packet commits at the copy, %0.1f ns after the raster's output frame start",
                             $realtime, $realtime - flip_ns);
                end else if (commit_ns > flip_ns) begin
                    commits_between++;
                    $display("%0.3f ns: a packet commits %0.1f ns after the raster's output frame start, %0.1f ns before the copy",
                             $realtime, commit_ns - flip_ns, $realtime - commit_ns);
                end
            end
            fork
                begin
                    automatic logic [7:0] background = dut.u_config.committed_background;
                    automatic logic [71:0] windows = dut.u_config.committed_window;
                    #(1.0);
                    if (dut.u_config.active_background !== background || dut.u_config.active_window !== windows)
                        fail("the active set is not the committed set of the copy's edge");
                end
            join_none
            flip_ns = -1.0;
        end else if (dut.flush_request || dut.write_flush) begin
            // a flush drops an output frame start that has not been taken
            flip_ns = -1.0;
        end else if (flip_ns > 0.0 && $realtime - flip_ns > 8.0 * CORE_PERIOD) begin
            fail("an output frame start of the raster never reaches the core side");
            flip_ns = -1.0;
        end
        if (committing) begin
            commit_ns = $realtime;
            last_commit_ns = $realtime;
        end
    end

    // Transfers between clocks
    // Each trial waits for a change of one crossing's writing register, then
    // asserts a reset at one point of the transfer: in the writing cycle, or
    // just before or just after the reading clock's first, second or third
    // edge. Handshake flags change only in a flush, so their trials first
    // reset the side that starts one.
    function automatic string transfer_name(int t);
        case (t)
            0: return "link write pointer";
            1: return "link frame start pointer";
            2: return "link frame end pointer";
            3: return "link packet toggle";
            4: return "link read pointer";
            5: return "link frame pointer";
            6: return "link taken toggle";
            7: return "link flush request";
            8: return "link reset flag";
            9: return "link flush acknowledge";
            10: return "crop request";
            11: return "crop acknowledge";
            12: return "wake flag";
            13: return "pixel write pointer";
            14: return "pixel read pointer";
            15: return "pixel reset flag";
            16: return "pixel flush acknowledge";
            17: return "pixel flush request";
            18: return "output frame toggle";
            default: return "settings toggle";
        endcase
    endfunction

    // reading clock: 0 core, 1 the link's, 2 pix
    function automatic int transfer_reader(int t);
        case (t)
            0, 1, 2, 3, 8, 9, 11, 12, 14, 17, 18: return 0;
            4, 5, 6, 7, 10: return 1;
            default: return 2;
        endcase
    endfunction

    // reset that starts the flush first: 0 none, else a reset mask kind
    function automatic int transfer_prepare(int t);
        case (t)
            7, 8, 9, 10, 11: return 1;
            15: return 2;
            16, 17, 18, 19: return 3;
            default: return 0;
        endcase
    endfunction

    // changes of a prepared transfer after the preparing reset asserts: a
    // request or acknowledge rises and falls, a flag that the reset sets
    // only falls, and a toggle flips once
    function automatic int transfer_changes(int t);
        case (t)
            7, 9, 10, 11, 16: return 2;
            default: return 1;
        endcase
    endfunction

    int active_transfer = 0;
    int active_link = 0;
    logic [8:0] link_value [4];
    logic [8:0] watch_value;

    `define LINK_WATCH(N) \
        always_comb begin \
            case (active_transfer) \
                0: link_value[N] = dut.u_link``N.u_pack.write_gray; \
                1: link_value[N] = {6'd0, dut.u_link``N.u_pack.start_gray}; \
                2: link_value[N] = {6'd0, dut.u_link``N.u_pack.end_gray}; \
                3: link_value[N] = {8'd0, dut.u_link``N.u_config.held_toggle}; \
                4: link_value[N] = dut.u_link``N.u_core_read.read_gray; \
                5: link_value[N] = {6'd0, dut.u_link``N.u_core_read.frame_gray}; \
                6: link_value[N] = {8'd0, dut.u_link``N.u_core_config.taken_toggle}; \
                7: link_value[N] = {8'd0, dut.u_link``N.u_core_flush.request}; \
                8: link_value[N] = {8'd0, dut.u_link``N.u_rx_flush.reset_flag}; \
                9: link_value[N] = {8'd0, dut.u_link``N.u_rx_flush.acknowledge}; \
                10: link_value[N] = {8'd0, dut.u_link``N.crop_req}; \
                11: link_value[N] = {8'd0, dut.u_link``N.crop_ack}; \
                default: link_value[N] = {8'd0, dut.u_link``N.wake_rx}; \
            endcase \
        end

    `LINK_WATCH(0)
    `LINK_WATCH(1)
    `LINK_WATCH(2)
    `LINK_WATCH(3)

    always_comb begin
        case (active_transfer)
            13: watch_value = {5'd0, dut.u_pixel_fifo.write_gray};
            14: watch_value = {5'd0, dut.u_pixel_fifo.read_gray};
            15: watch_value = {8'd0, dut.u_pixel_fifo.write_reset_flag};
            16: watch_value = {8'd0, dut.u_pixel_fifo.write_acknowledge};
            17: watch_value = {8'd0, dut.u_pixel_fifo.read_state[0]};
            18: watch_value = {8'd0, dut.u_raster.frame_toggle};
            19: watch_value = {8'd0, dut.u_config.settings_toggle};
            default: watch_value = link_value[active_link];
        endcase
    end

    int armed = 0;
    realtime change_ns = 0.0;
    event changed;

    always @(watch_value) begin
        if (armed > 0) begin
            armed--;
            if (armed == 0) begin
                change_ns = $realtime;
                ->changed;
            end
        end
    end

    function automatic int kind_mask(int kind, int n);
        case (kind)
            0: return 1 << n;
            1: return 6'b010000;
            2: return 6'b100000;
            default: return 6'b111111;
        endcase
    endfunction

    function automatic realtime reader_rise(int t, int n);
        case (transfer_reader(t))
            0: return core_rise_ns;
            1: return rx_rise_ns[n];
            default: return pix_rise_ns;
        endcase
    endfunction

    function automatic real reader_period(int t);
        case (transfer_reader(t))
            0: return CORE_PERIOD;
            1: return RX_PERIOD;
            default: return PIX_PERIOD;
        endcase
    endfunction

    // Time of point p of a transfer that changed at change_ns
    function automatic realtime point_time(int t, int n, int p, realtime from_ns);
        realtime first_edge;
        real period;
        int edge_number;
        if (p == 0)
            return from_ns + EDGE_OFFSET_NS;
        period = reader_period(t);
        first_edge = reader_rise(t, n) + period;
        while (first_edge <= from_ns + 0.001)
            first_edge += period;
        edge_number = (p + 1) / 2;
        return first_edge + real'(edge_number - 1) * period + ((p % 2 == 1) ? -EDGE_OFFSET_NS : EDGE_OFFSET_NS);
    endfunction

    function automatic string point_text(int p);
        if (p == 0)
            return "in the writing cycle";
        return $sformatf("%0.1f ns %s reading edge %0d", EDGE_OFFSET_NS, (p % 2 == 1) ? "before" : "after", (p + 1) / 2);
    endfunction

    // Wait until every link crossing runs and, for a trial on the pixel side,
    // a window is shown. After a core reset the settings return with the
    // next packets, and a pixel reset then makes the raster copy them at once.
    task automatic settle(bit pixel_side, output bit ok);
        realtime limit_ns;
        bit primed;
        limit_ns = $realtime + SETTLE_NS;
        primed = 1'b0;
        ok = 1'b0;
        while ($realtime < limit_ns) begin
            if (link0_go && link1_go && link2_go && link3_go && dut.u_pixel_fifo.read_running
                    && (!pixel_side || !dut.u_config.settings_blank)) begin
                ok = 1'b1;
                return;
            end
            if (pixel_side && !primed && dut.u_config.settings_blank && $realtime > core_release_ns + PACKETS_NS
                    && dut.u_config.committed_window[17]) begin
                primed = 1'b1;
                pulse_resets(6'b100000, RESET_NS);
            end
            #(1000.0);
        end
    endtask

    `define LINK_STATE(N) \
        $display("  link %0d: core flush state %0d, go %b, reset flag %b, acknowledge %b, request at the link %b, rx reset %b, core clock gate %b", \
                 N, dut.u_link``N.u_core_flush.state, link``N``_go, dut.u_link``N.u_rx_flush.reset_flag, \
                 dut.u_link``N.u_rx_flush.acknowledge, dut.u_link``N.u_rx_flush.request_sync, dut.u_link``N.rx_reset_n, \
                 dut.g_link[N].u_gate.wake);

    task automatic show_crossings();
        `LINK_STATE(0)
        `LINK_STATE(1)
        `LINK_STATE(2)
        `LINK_STATE(3)
        $display("  pixel FIFO: read state %0d, reset flag %b, acknowledge %b, request %b", dut.u_pixel_fifo.read_state,
                 dut.u_pixel_fifo.write_reset_flag, dut.u_pixel_fifo.write_acknowledge, dut.u_pixel_fifo.flush_request);
    endtask

    int trials_run = 0;
    int trials_missed = 0;
    int trials_run_by [TRANSFERS];

    task automatic trial(int t, int p, int kind, int change, int number);
        int n;
        int mask;
        int prepare;
        bit ok;
        realtime at_ns;
        n = number % 4;
        mask = kind_mask(kind, n);
        prepare = transfer_prepare(t);
        settle(t >= LINK_TRANSFERS, ok);
        if (!ok) begin
            fail($sformatf("trial %0d: the crossings do not settle", number));
            show_crossings();
            return;
        end
        active_transfer = t;
        active_link = n;
        #(1.0);

        // A prepared trial takes the first change from 1 ns after the
        // preparing reset asserts, which passes over a flag that the reset
        // sets at once.
        if (prepare != 0) begin
            fork
                pulse_resets(kind_mask(prepare - 1, n), RESET_NS);
            join_none
            #(1.0);
        end
        armed = change;
        fork
            begin
                fork
                    @(changed);
                    #(SETTLE_NS);
                join_any
                disable fork;
            end
        join
        if (armed > 0) begin
            armed = 0;
            trials_missed++;
            fail($sformatf("trial %0d: %s of link %0d did not change %0d times", number, transfer_name(t), n, change));
            return;
        end
        at_ns = point_time(t, n, p, change_ns);
        if (at_ns > $realtime)
            #(at_ns - $realtime);
        $display("%0.3f ns: trial %0d: %s%s, change %0d, %s, resets %slow for %0.0f ns", $realtime, number,
                 transfer_name(t), t < LINK_TRANSFERS ? $sformatf(" of link %0d", n) : "", change, point_text(p),
                 mask_text(mask), RESET_NS);
        pulse_resets(mask, RESET_NS);
        trials_run++;
        trials_run_by[t]++;
    endtask

    // Packets committed at the raster's restart (design review P6)
    // Link 0 is held idle, then each trial releases a pixel reset and sends
    // a packet timed to commit a few core cycles from the output frame start
    // that ends the flush. The first trial measures both delays.
    realtime restart_delay_ns = -1.0;
    realtime commit_delay_ns = -1.0;
    realtime commit_release_ns;
    realtime commit_send_ns;
    realtime commit_pushed_ns;

    task automatic commit_trial(int k, int number);
        bit ok;
        settle(1'b0, ok);
        traffic_on[0] = 1'b0;
        while (queued(0) != 0)
            #(1000.0);
        #(20000.0);
        commit_release_ns = $realtime + 5000.0 + RESET_NS;
        if (restart_delay_ns >= 0.0 && commit_delay_ns >= 0.0)
            commit_send_ns = commit_release_ns + restart_delay_ns + real'(k) * CORE_PERIOD - commit_delay_ns;
        else
            commit_send_ns = commit_release_ns + 2000.0;
        commit_pushed_ns = commit_send_ns;
        link0_background = (number % 2 == 0) ? ALTERNATE : BACKGROUND;
        last_flip_ns = -1.0;
        last_commit_ns = -1.0;
        fork
            begin
                #(commit_release_ns - RESET_NS - $realtime);
                pulse_resets(6'b100000, RESET_NS);
            end
            begin
                if (commit_send_ns > $realtime)
                    #(commit_send_ns - $realtime);
                commit_pushed_ns = $realtime;
                send_next(0);
            end
        join
        fork
            begin
                fork
                    wait (last_flip_ns > commit_release_ns && last_commit_ns > commit_pushed_ns);
                    #(50000.0);
                join_any
                disable fork;
            end
        join
        if (restart_delay_ns < 0.0 && last_flip_ns > commit_release_ns)
            restart_delay_ns = last_flip_ns - commit_release_ns;
        if (commit_delay_ns < 0.0 && last_commit_ns > commit_pushed_ns)
            commit_delay_ns = last_commit_ns - commit_pushed_ns;
        $display("%0.3f ns: commit trial %0d: restart %0.1f ns and commit %0.1f ns after the release", $realtime,
                 number, last_flip_ns - commit_release_ns, last_commit_ns - commit_release_ns);
        traffic_on[0] = 1'b1;
    endtask

    // Run
    initial begin
        int commit_trials;
        int number;
        realtime started;
        bit together;
        real release_ns [6];
        if ($test$plusargs("late_capture"))
            late_limit = 5;
        for (int t = 0; t < TRANSFERS; t++)
            trials_run_by[t] = 0;
        #(0.02);
        $display("reset sweep %s: clock phases core %0.3f pix %0.3f rx %0.3f %0.3f %0.3f %0.3f ns, resets %0.0f ns",
                 sweep, core_phase_ns, pix_phase_ns, rx_phase_ns[0], rx_phase_ns[1], rx_phase_ns[2], rx_phase_ns[3],
                 RESET_NS);
        // Every reset is asserted from the random start state of power-up. With
        // an even seed all are released together at the minimum length, and
        // otherwise each at the minimum length or up to 400 ns later.
        together = ($urandom % 2) == 0;
        for (int r = 0; r < 6; r++)
            release_ns[r] = together ? RESET_NS : RESET_NS + real'($urandom % 400);

        // The power-up run releases the core, pixel and link 1 to 3 resets at
        // the minimum length, with core_clk and pix_clk running from power-up
        // as the integration notes require. The clocks of links 0 and 1 start
        // 2 us after that. Link 0 leaves reset 2 us after its clock starts
        // (hot plug), link 1 before it starts. Both carry idles until 30 us
        // after the last release.
        if (power_up) begin
            release_ns = '{LINK_START_NS + 2000.0, RESET_NS, RESET_NS, RESET_NS, RESET_NS, RESET_NS};
            together = 1'b0;
            traffic_on[0] = 1'b0;
            traffic_on[1] = 1'b0;
        end
        fork
            begin
                #(release_ns[4] - 0.02);
                core_rst_n = 1'b1;
                core_release_ns = $realtime;
            end
            begin
                #(release_ns[5] - 0.02);
                pix_rst_n = 1'b1;
                if (power_up)
                    monitors_on = 1'b1;
            end
            for (int n = 0; n < 4; n++) begin
                fork
                    automatic int link = n;
                    begin
                        #(release_ns[link] - 0.02);
                        rx_rst_n[link] = 1'b1;
                    end
                join_none
            end
        join
        wait (rx_rst_n == 4'b1111);
        monitors_on = 1'b1;
        display.expect_restart_by($realtime + 46.0 * LINE_CLOCKS * PIX_PERIOD + 5000.0);
        for (int n = 0; n < 4; n++)
            frame_due_ns[n] = $realtime + FRAME_DUE_NS;
        $display("%0.3f ns: power-up resets released %s (core %0.0f, pix %0.0f, rx %0.0f %0.0f %0.0f %0.0f ns)",
                 $realtime, together ? "together" : "one by one", release_ns[4], release_ns[5], release_ns[0],
                 release_ns[1], release_ns[2], release_ns[3]);

        number = 0;
        started = $realtime;
        if (power_up) begin
            bit delivered;
            $display("%0.3f ns: power-up: link 0 and 1 clocks from %0.0f ns", $realtime, LINK_START_NS);
            #(IDLES_NS);
            traffic_on[0] = 1'b1;
            traffic_on[1] = 1'b1;

            // wait for a good window frame of every link
            delivered = 1'b0;
            while (!delivered && $realtime < started + FRAME_DUE_NS + 10000.0) begin
                #(1000.0);
                delivered = frame_due_ns[0] == 0.0 && frame_due_ns[1] == 0.0 && frame_due_ns[2] == 0.0
                    && frame_due_ns[3] == 0.0;
            end
            if (!dut.u_pixel_fifo.read_running)
                fail("the pixel FIFO does not run after power-up");
            if (delivered)
                $display("%0.3f ns: power-up: every link has sent a good window frame", $realtime);
            commit_trials = 0;
        end else if (sweep == "long") begin
            for (int t = 0; t < TRANSFERS; t++)
                for (int change = 1; change <= transfer_changes(t); change++)
                    for (int kind = 0; kind < KINDS; kind++)
                        for (int p = 0; p < POINTS; p++) begin
                            trial(t, p, kind, change, number);
                            number++;
                        end
            commit_trials = 16;
        end else begin
            for (int t = 0; t < TRANSFERS; t++) begin
                trial(t, t % POINTS, (t + t / POINTS) % KINDS, transfer_changes(t) == 2 ? t % 2 + 1 : 1, number);
                number++;
            end
            commit_trials = 8;
        end

        // Commit trials change the background between two levels. They aim
        // at 0 to 7 core cycles after the restart's output frame start, or
        // at -4 to 11 in the long sweep.
        if (commit_trials > 0) begin
            display.backgrounds[0] = int'(ALTERNATE);
            for (int k = 0; k < commit_trials; k++)
                commit_trial(commit_trials == 8 ? k : k - 4, k);
            link0_background = BACKGROUND;

            // let the last trial's flushes and frames finish
            #(FRAME_DUE_NS);
        end

        // The long sweep ends with two whole output frames, in which every
        // window must show a picture of its source.
        if (sweep == "long") begin
            bit ok;
            int first;
            settle(1'b1, ok);
            first = display.frames;
            while (display.frames < first + 3)
                @(display.frame_done);
            for (int r = first + 1; r < first + 3; r++)
                for (int w = 0; w < 4; w++)
                    if (!display.complete[r] || display.shown[r][w] < 0)
                        fail($sformatf("frame record %0d: window %0d shows no picture of its source at the end", r, w));
            $display("%0.3f ns: the last two frames show every window's picture", $realtime);
        end

        // The long power-up run goes on to the first output frame that
        // shows the windows, which must show a picture of each source.
        if (sweep == "power-long") begin
            bit shown;
            while (display.frames < 2)
                @(display.frame_done);
            shown = 1'b1;
            for (int w = 0; w < 4; w++)
                if (!display.complete[1] || display.shown[1][w] < 0) begin
                    fail($sformatf("frame record 1: window %0d shows no picture of its source", w));
                    shown = 1'b0;
                end
            if (shown)
                $display("%0.3f ns: the first output frame with windows shows every window's picture", $realtime);
        end

        $display("reset sweep %s: %0d trials and %0d commit trials in %0.3f ms, %0d resets", sweep, trials_run,
                 commit_trials, ($realtime - started) / 1.0e6, resets_applied);
        for (int t = 0; t < TRANSFERS; t++)
            $display("  %-26s %0d trials", transfer_name(t), trials_run_by[t]);
        `define LINK_REPORT(N) \
            monitor_write_``N.report(); monitor_start_``N.report(); monitor_end_``N.report(); monitor_held_``N.report(); \
            monitor_read_``N.report(); monitor_frame_``N.report(); monitor_taken_``N.report();
        `LINK_REPORT(0)
        `LINK_REPORT(1)
        `LINK_REPORT(2)
        `LINK_REPORT(3)
        monitor_pixel_write.report();
        monitor_pixel_read.report();
        monitor_frame_toggle.report();
        monitor_settings_toggle.report();
        $display("output frame start: %0d copies, at most %0d core cycles late (limit %0d), %0d packets committed between, %0d at the copy",
                 frame_starts, worst_late, late_limit, commits_between, commits_at_copy);
        $display("display: %0d frames judged, %0d errors", display.frames, display.errors);
        $display("link FIFO fill at most %0d, %0d, %0d and %0d words", fifo_deepest[0], fifo_deepest[1], fifo_deepest[2],
                 fifo_deepest[3]);
        if (commit_trials > 0 && commits_between == 0)
            fail("no commit trial placed a packet between the raster's output frame start and the copy");
        errors += display.errors;
        `define LINK_FAULTS(N) \
            errors += monitor_write_``N.faults + monitor_start_``N.faults + monitor_end_``N.faults \
                + monitor_held_``N.faults + monitor_read_``N.faults + monitor_frame_``N.faults + monitor_taken_``N.faults;
        `LINK_FAULTS(0)
        `LINK_FAULTS(1)
        `LINK_FAULTS(2)
        `LINK_FAULTS(3)
        errors += monitor_pixel_write.faults + monitor_pixel_read.faults + monitor_frame_toggle.faults
            + monitor_settings_toggle.faults;
        if (errors == 0 && trials_missed == 0)
            $display("SWEEP PASS");
        else
            $display("SWEEP FAIL: %0d errors, %0d trials whose transfer never came", errors, trials_missed);
        $finish;
    end

endmodule
