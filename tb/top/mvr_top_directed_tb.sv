// Top directed testbench

`timescale 1ns/1ps

module mvr_top_directed_tb;

    localparam real RESET_NS = 160.0;
    localparam int LINE_CLOCKS = 800;
    localparam int FRAME_CLOCKS = 800 * 525;
    localparam int SHOWN_BACKGROUND = -1;
    localparam logic [7:0] BACK = 8'h01;
    localparam logic [7:0] CROP = 8'h10;
    localparam logic [7:0] WIN = 8'h20;

    // DUT ports
    reg core_clk = 1'b0;
    reg core_rst_n = 1'b0;
    reg [3:0] rx_clk = 4'b0000;
    reg [3:0] rx_rst_n = 4'b0000;
    wire [31:0] rx_data [4];
    wire [5:0] rx_ctrl [4];
    reg pix_clk = 1'b0;
    reg pix_rst_n = 1'b0;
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
        .scan_mode(1'b0),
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

    string test_name = "";
    real core_period = 11.42857;
    real pix_period;
    int errors = 0;
    logic [31:0] none [$];

    function automatic void fail(string text);
        errors++;
        $display("ERROR %0.1f ns: %s", $realtime, text);
    endfunction

    // Clocks
    // Every clock runs from one time base, a half period of pix_clk, as in
    // the top bench's fast runs: the raster at four times the core clock, so
    // that an output frame takes 1.2 ms, and the links at twice the core
    // period. Edges that share time steps keep the simulation fast.
    initial begin
        int tick;
        void'($value$plusargs("period_ns=%f", core_period));
        pix_period = core_period / 4.0;
        tick = 0;
        #0.1;
        forever begin
            #(core_period / 8.0);
            tick++;
            pix_clk = ~pix_clk;
            if (tick % 4 == 0)
                core_clk = ~core_clk;
            if (tick % 8 == 0)
                rx_clk = ~rx_clk;
        end
    end

    // Register writes
    function automatic logic [31:0] write_word(logic [7:0] address, logic [23:0] value);
        return {address, value};
    endfunction

    function automatic logic [23:0] window_value(int column, int line, int zoom, int enable);
        return {6'd0, 1'(enable), 1'(zoom), 9'(line), 7'(column)};
    endfunction

    function automatic logic [23:0] crop_value(int x0, int y0, int span_code);
        return {2'(span_code), 11'(y0), 11'(x0)};
    endfunction

    // Queue a container on link n and tell the display checker what it shows
    task automatic send(int n, int width, int height, int lines, int frame, int block_log2,
                        logic [31:0] registers [$], int cut_frame = 0, int cut_word = 0);
        case (n)
            0: source_0.send_container(width, height, lines, frame, block_log2, registers, cut_frame, cut_word);
            1: source_1.send_container(width, height, lines, frame, block_log2, registers, cut_frame, cut_word);
            2: source_2.send_container(width, height, lines, frame, block_log2, registers, cut_frame, cut_word);
            default: source_3.send_container(width, height, lines, frame, block_log2, registers, cut_frame, cut_word);
        endcase
    endtask

    function automatic bit sources_busy();
        return source_0.busy() || source_1.busy() || source_2.busy() || source_3.busy();
    endfunction

    task automatic wait_sources();
        while (sources_busy())
            #1000;
    endtask

    // Resets
    task automatic pulse_resets(int mask, real length_ns);
        $display("%0.1f ns: resets %s%s%s%s%s%s low for %0.1f ns", $realtime,
                 mask[4] ? "core " : "", mask[5] ? "pix " : "", mask[0] ? "rx0 " : "",
                 mask[1] ? "rx1 " : "", mask[2] ? "rx2 " : "", mask[3] ? "rx3 " : "", length_ns);
        if (mask[4] || mask[5])
            display.disturb();
        if (mask[4])
            core_rst_n = 1'b0;
        if (mask[5])
            pix_rst_n = 1'b0;
        for (int n = 0; n < 4; n++)
            if (mask[n])
                rx_rst_n[n] = 1'b0;
        #(length_ns);
        if (mask[4])
            core_rst_n = 1'b1;
        if (mask[5])
            pix_rst_n = 1'b1;
        for (int n = 0; n < 4; n++)
            if (mask[n])
                rx_rst_n[n] = 1'b1;
        if (mask[4] || mask[5])
            display.expect_restart_by($realtime + 46.0 * LINE_CLOCKS * pix_period + 5000.0);
    endtask

    // Wait for the given number of whole frames that start after now
    task automatic wait_frames(int count, output int record);
        realtime from_ns;
        from_ns = $realtime;
        record = -1;
        while (count > 0) begin
            @(display.frame_done);
            if (display.complete[display.frames - 1] && display.frame_start_ns[display.frames - 1] > from_ns) begin
                count--;
                record = display.frames - 1;
            end
        end
    endtask

    // Wait for the first whole frame after now, or the one after it if the
    // window still shows its old picture there, since a frame that completes
    // while the window's lines are fetched is taken one output frame later.
    task automatic wait_shown(int w, int tag, output int record);
        wait_frames(1, record);
        if (display.shown[record][w] != tag)
            wait_frames(1, record);
    endtask

    function automatic string shown_text(int tag);
        if (tag == SHOWN_BACKGROUND)
            return "the background";
        if (tag < 0)
            return "nothing that matches";
        return $sformatf("picture %0d", tag);
    endfunction

    task automatic expect_shown(int record, int w, int tag, string why);
        if (display.shown[record][w] != tag)
            fail($sformatf("frame record %0d: window %0d shows %s, expected picture %0d (%s)",
                           record, w, shown_text(display.shown[record][w]), tag, why));
        else
            $display("%0.1f ns: frame record %0d: window %0d shows picture %0d (%s)", $realtime, record, w, tag, why);
    endtask

    task automatic tile_windows(ref logic [31:0] registers [$], input logic [7:0] background);
        registers.push_back(write_word(BACK, 24'(background)));
        for (int n = 0; n < 4; n++) begin
            registers.push_back(write_word(WIN + 8'(n), window_value(20 * n, 0, 0, 1)));
            display.set_window(n, 1'b1, 20 * n, 0, 0);
        end
        display.backgrounds[0] = 0;
        display.backgrounds[1] = int'(background);
    endtask

    task automatic power_up();
        #200;
        core_rst_n = 1'b1;
        rx_rst_n = 4'b1111;
        pix_rst_n = 1'b1;
        display.expect_restart_by($realtime + 46.0 * LINE_CLOCKS * pix_period + 5000.0);
        #2000;
    endtask

    // Crop settings after a core reset (design review P3)
    // Links 1 and 2 take a crop, then a core reset returns every committed
    // CROP n to its reset value. The top must send that value to the links,
    // so their next containers are shown uncropped. Link 2 first runs at span
    // 8 over 848 columns, which fills every entry of its partial-sum lanes.
    task automatic run_crop_core_reset();
        logic [31:0] setup [$];
        logic [31:0] crops [$];
        int record;
        setup = {};
        tile_windows(setup, 8'h5A);
        crops = setup;
        crops.push_back(write_word(CROP + 8'd1, crop_value(64, 0, 0)));
        crops.push_back(write_word(CROP + 8'd2, crop_value(0, 0, 3)));

        // give every link one container to end the crop resend of power-up
        $display("%0.1f ns: first containers, windows tiled", $realtime);
        for (int n = 0; n < 4; n++)
            display.add_candidate(n, n, 0, 0, 0, 0, 160, 120, 0, 100 * n);
        send(0, 160, 120, 2, 0, 0, setup);
        for (int n = 1; n < 4; n++)
            send(n, 160, 120, 2, 0, 0, none);
        wait_sources();
        #5000;

        // commit the crops, then send containers that take them
        $display("%0.1f ns: CROP 1 at x0 = 64 and CROP 2 at span 8 committed", $realtime);
        send(0, 160, 120, 2, 1, 0, crops);
        #40000;
        display.add_candidate(0, 0, 1, 0, 0, 0, 160, 120, 0, 1);
        display.add_candidate(1, 1, 1, 64, 0, 0, 224, 120, 0, 101);
        display.add_candidate(2, 2, 1, 0, 0, 3, 848, 120, 3, 201);
        display.add_candidate(3, 3, 1, 0, 0, 0, 160, 120, 0, 301);
        send(1, 224, 120, 2, 1, 0, none);
        send(2, 848, 120, 2, 1, 3, none);
        send(3, 160, 120, 2, 1, 0, none);
        wait_sources();
        #10000;
        wait_shown(1, 101, record);
        expect_shown(record, 1, 101, "source 1 at x0 = 64");
        expect_shown(record, 2, 201, "source 2 at span 8");

        // a core reset, then containers with no CROP write
        pulse_resets(6'b010000, RESET_NS);
        #5000;
        $display("%0.1f ns: windows set again, no CROP written", $realtime);
        send(0, 160, 120, 2, 2, 0, setup);
        #40000;
        display.add_candidate(0, 0, 2, 0, 0, 0, 160, 120, 0, 2);
        display.add_candidate(1, 1, 2, 64, 0, 0, 224, 120, 0, 102);
        display.add_candidate(1, 1, 2, 0, 0, 0, 224, 120, 0, 112);
        display.add_candidate(2, 2, 2, 0, 0, 3, 848, 120, 3, 202);
        display.add_candidate(2, 2, 2, 0, 0, 0, 848, 120, 3, 212);
        display.add_candidate(3, 3, 2, 0, 0, 0, 160, 120, 0, 302);
        send(1, 224, 120, 2, 2, 0, none);
        send(2, 848, 120, 2, 2, 3, none);
        send(3, 160, 120, 2, 2, 0, none);
        wait_sources();
        #10000;
        wait_shown(0, 2, record);
        expect_shown(record, 0, 2, "source 0 after the core reset");
        expect_shown(record, 1, 112, "source 1 with the reset crop");
        expect_shown(record, 2, 212, "source 2 with the reset crop");
        expect_shown(record, 3, 302, "source 3 after the core reset");
    endtask

    // Containers cut in mid-window
    // Each cut container ends its window frame bad, which must never be shown,
    // and the whole container after it must be shown intact. Source 1 runs at
    // span 2, source 3 at span 1, and each cut falls in mid-line.
    task automatic run_truncate_in_window();
        logic [31:0] setup [$];
        int record;
        setup = {};
        tile_windows(setup, 8'h3C);
        setup.push_back(write_word(CROP + 8'd1, crop_value(0, 0, 1)));
        for (int n = 0; n < 4; n++)
            display.add_candidate(n, n, 0, 0, 0, 0, 160, 120, 0, 100 * n);
        send(0, 160, 120, 2, 0, 0, setup);
        for (int n = 1; n < 4; n++)
            send(n, 160, 120, 2, 0, 0, none);
        wait_sources();
        #5000;
        display.add_candidate(1, 1, 1, 0, 0, 1, 320, 240, 1, 101);
        display.add_candidate(1, 1, 2, 0, 0, 1, 320, 240, 1, 102);
        display.add_candidate(3, 3, 1, 0, 0, 0, 160, 120, 0, 301);
        display.add_candidate(3, 3, 2, 0, 0, 0, 160, 120, 0, 302);
        $display("%0.1f ns: source 1 cut in FC frame 61 of 120, source 3 in FC frame 31 of 60", $realtime);
        send(1, 320, 240, 2, 1, 1, none, 61, 97);
        send(1, 320, 240, 2, 2, 1, none);
        send(3, 160, 120, 2, 1, 0, none, 31, 37);
        send(3, 160, 120, 2, 2, 0, none);
        wait_sources();
        #10000;
        wait_shown(3, 302, record);
        expect_shown(record, 1, 102, "source 1 after its cut container");
        expect_shown(record, 3, 302, "source 3 after its cut container");
        for (int r = 0; r <= record; r++)
            if (display.shown[r][1] == 101 || display.shown[r][3] == 301)
                fail($sformatf("frame record %0d shows a cut container", r));
    endtask

    // Frame start bar (design review P5)
    // A window frame that completes after output frame start, in vertical
    // blanking, is barred for windows at line 0, whose first line is fetched
    // then, and is shown one output frame later. A window lower down takes it
    // at once, and a frame that completes between a window's last line and
    // output frame start is taken at once too.
    task automatic send_to_end_at(int n, int frame, realtime end_ns);
        realtime start_ns;
        start_ns = end_ns - real'(source_0.container_words(160, 120, 2, 0)) * 2.0 * core_period;
        if (start_ns < $realtime)
            fail($sformatf("link %0d container %0d cannot end at %0.1f ns", n, frame, end_ns));
        else
            #(start_ns - $realtime);
        send(n, 160, 120, 2, frame, 0, none);
    endtask

    function automatic realtime line_time(int record, int line);
        return display.frame_start_ns[record] + real'(line * LINE_CLOCKS) * pix_period;
    endfunction

    task automatic run_frame_start_bar();
        logic [31:0] setup [$];
        int first;
        realtime frame_ns;
        setup = {};
        setup.push_back(write_word(BACK, 24'h2D));
        setup.push_back(write_word(WIN + 8'd0, window_value(0, 0, 0, 1)));
        setup.push_back(write_word(WIN + 8'd1, window_value(20, 0, 1, 1)));
        setup.push_back(write_word(WIN + 8'd2, window_value(0, 300, 0, 1)));
        display.set_window(0, 1'b1, 0, 0, 0);
        display.set_window(1, 1'b1, 20, 0, 1);
        display.set_window(2, 1'b1, 0, 300, 0);
        display.backgrounds[0] = 0;
        display.backgrounds[1] = 'h2D;
        for (int n = 0; n < 3; n++)
            for (int k = 0; k < 3; k++)
                display.add_candidate(n, n, k, 0, 0, 0, 160, 120, 0, 100 * n + k);
        frame_ns = real'(FRAME_CLOCKS) * pix_period;
        send(0, 160, 120, 2, 0, 0, setup);
        send(1, 160, 120, 2, 0, 0, none);
        send(2, 160, 120, 2, 0, 0, none);
        wait_sources();
        wait_frames(1, first);

        // Frame 1 of every source completes in the blanking after the output
        // frame start that ends record first + 1, and frame 2 at line 440 of
        // record first + 3, after every window's last line.
        $display("%0.1f ns: frame 1 completes 50 us after the output frame start that ends record %0d", $realtime,
                 first + 1);
        fork
            send_to_end_at(0, 1, line_time(first, 480) + frame_ns + 50000.0);
            send_to_end_at(1, 1, line_time(first, 480) + frame_ns + 50000.0);
            send_to_end_at(2, 1, line_time(first, 480) + frame_ns + 50000.0);
        join
        $display("%0.1f ns: frame 2 completes at line 440 of record %0d", $realtime, first + 3);
        fork
            send_to_end_at(0, 2, line_time(first, 440) + 3.0 * frame_ns);
            send_to_end_at(1, 2, line_time(first, 440) + 3.0 * frame_ns);
            send_to_end_at(2, 2, line_time(first, 440) + 3.0 * frame_ns);
        join
        while (display.frames <= first + 4)
            @(display.frame_done);
        expect_shown(first + 2, 0, 0, "window at line 0, frame 1 barred from output frame start");
        expect_shown(first + 2, 1, 100, "window at line 0 at 2x, frame 1 barred from output frame start");
        expect_shown(first + 2, 2, 201, "window at line 300 takes frame 1 at once");
        expect_shown(first + 3, 0, 1, "frame 1 one output frame later");
        expect_shown(first + 3, 1, 101, "frame 1 one output frame later");
        expect_shown(first + 3, 2, 201, "frame 1 still shown");
        expect_shown(first + 4, 0, 2, "frame 2 taken at once");
        expect_shown(first + 4, 1, 102, "frame 2 taken at once");
        expect_shown(first + 4, 2, 202, "frame 2 taken at once");
        for (int r = first + 2; r <= first + 4; r++)
            if (!display.complete[r])
                fail($sformatf("frame record %0d is not whole", r));
    endtask

    // Run control
    initial begin
        real watchdog_ns;
        if (!$value$plusargs("test=%s", test_name)) begin
            $display("BENCH FAIL: no +test= plusarg");
            $finish;
        end
        $display("run %s, core_clk %0.5f ns, pix_clk %0.5f ns", test_name, core_period, pix_period);
        watchdog_ns = 20.0e6;
        fork
            begin
                #(watchdog_ns);
                $display("BENCH FAIL: watchdog at %0.1f ns", $realtime);
                $finish;
            end
        join_none
        power_up();
        case (test_name)
            "crop_core_reset": run_crop_core_reset();
            "truncate_in_window": run_truncate_in_window();
            "frame_start_bar": run_frame_start_bar();
            default: fail($sformatf("unknown run %s", test_name));
        endcase
        $display("run %s: %0d frames checked, %0d display errors, %0d errors", test_name, display.frames,
                 display.errors, errors);
        if (errors != 0 || display.errors != 0)
            $display("BENCH FAIL");
        else
            $display("BENCH PASS");
        $finish;
    end

endmodule
