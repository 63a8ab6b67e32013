// Link power-up testbench

`timescale 1ns/1ps

// One partition from a random power-up state whose link clock starts late.
// HOT_PLUG holds rx_rst_n until the link clock has run for 2 us; otherwise
// both resets are released together, before the link clock starts.
module mvr_link_power_case #(
    parameter int NUMBER = 0,
    parameter int SPAN_MAX = 8,
    parameter bit HOT_PLUG = 1'b1
) (
    output bit done,
    output bit failed
);

    `include "mvr_bench_picture.svh"

    localparam real CORE_PERIOD = 11.42857;
    localparam real RX_PERIOD = 18.82353;
    localparam realtime RESET_NS = 160.0;
    localparam realtime RX_START_NS = RESET_NS + 2000.0;
    localparam realtime RX_RELEASE_NS = HOT_PLUG ? RX_START_NS + 2000.0 : RESET_NS;
    localparam realtime CONTAINER_NS = RX_START_NS + 2000.0 + 30000.0;
    localparam realtime DRAIN_NS = 20000.0;
    localparam int WINDOW_BEATS = 2400;
    localparam logic [31:0] SOFI3 = 32'hBCB55656;

    reg core_clk = 1'b0;
    reg rx_clk = 1'b0;
    reg core_rst_n = 1'b1;
    reg rx_rst_n = 1'b1;
    reg scan_mode = 1'b1;
    reg wr_credit = 1'b0;
    reg cfg_take = 1'b0;
    wire [31:0] rx_data;
    wire [5:0] rx_ctrl;

    wire wr_valid;
    wire [63:0] wr_data;
    wire [11:0] wr_index;
    wire wr_first;
    wire wr_last;
    wire wr_good;
    wire cfg_pending;
    wire cfg_valid;
    wire [31:0] cfg_data;
    wire cfg_last;
    wire cfg_good;
    wire crop_ack;
    wire wake_rx;
    wire [7:0] scan_out;

    mvr_link #(.SPAN_MAX(SPAN_MAX)) dut (
        .rx_clk(rx_clk),
        .rx_rst_n(rx_rst_n),
        .rx_data(rx_data),
        .rx_ctrl(rx_ctrl),
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .wr_valid(wr_valid),
        .wr_data(wr_data),
        .wr_index(wr_index),
        .wr_first(wr_first),
        .wr_last(wr_last),
        .wr_good(wr_good),
        .wr_credit(wr_credit),
        .cfg_pending(cfg_pending),
        .cfg_take(cfg_take),
        .cfg_valid(cfg_valid),
        .cfg_data(cfg_data),
        .cfg_last(cfg_last),
        .cfg_good(cfg_good),
        .crop_req(1'b0),
        .crop_ack(crop_ack),
        .crop_x0(11'd0),
        .crop_y0(11'd0),
        .crop_span(2'd0),
        .wake_rx(wake_rx),
        .scan_mode(scan_mode),
        .scan_en(1'b0),
        .scan_in(8'd0),
        .scan_out(scan_out)
    );

    mvr_link_source #(.LINK(NUMBER % 4)) source (.clk(rx_clk), .rx_data(rx_data), .rx_ctrl(rx_ctrl));

    string title;
    int errors = 0;

    function automatic void fail(string text);
        errors++;
        if (errors <= 4)
            $display("ERROR %0.3f ns: %s: %s", $realtime, title, text);
    endfunction

    // Assert both resets from power-up. The pins pass straight through the
    // reset synchronisers for the first picoseconds, so that every register
    // with a reset is cleared at once, as a low reset pin does in silicon
    // while no clock runs.
    initial begin
        title = $sformatf("case %0d (input %s, SPAN_MAX %0d)", NUMBER, HOT_PLUG ? "A" : "B", SPAN_MAX);
        #(0.001);
        core_rst_n = 1'b0;
        rx_rst_n = 1'b0;
        #(0.001);
        scan_mode = 1'b0;
    end

    initial begin
        #(RESET_NS);
        core_rst_n = 1'b1;
    end

    initial begin
        #(RX_RELEASE_NS);
        rx_rst_n = 1'b1;
    end

    // run the core clock from power-up and the link clock from 2 us after the core reset
    initial begin
        #(0.01 + CORE_PERIOD * real'($urandom % 1000) / 1000.0);
        forever begin
            core_clk = 1'b1;
            #(CORE_PERIOD / 2.0);
            core_clk = 1'b0;
            #(CORE_PERIOD / 2.0);
        end
    end

    initial begin
        #(RX_START_NS + RX_PERIOD * real'($urandom % 1000) / 1000.0);
        forever begin
            rx_clk = 1'b1;
            #(RX_PERIOD / 2.0);
            rx_clk = 1'b0;
            #(RX_PERIOD / 2.0);
        end
    end

    // return every credit and take every packet
    always @(posedge core_clk) begin
        wr_credit <= wr_valid;
        cfg_take <= cfg_pending & ~cfg_take;
    end

    // send one container after 30 us of idles
    logic [31:0] registers [$];
    int frame;
    bit container_seen = 1'b0;
    realtime container_ns = 0.0;

    initial begin
        frame = NUMBER % 4;
        registers = {{8'h01, 24'(8'h40 + NUMBER)}, {8'h20, 24'h020000 + 24'(NUMBER)}};
        #(CONTAINER_NS);
        source.send_container(160, 120, 2, frame, 0, registers);
    end

    always @(posedge rx_clk) begin
        if (!container_seen && rx_data == SOFI3) begin
            container_seen = 1'b1;
            container_ns = $realtime;
        end
    end

    // check the window frames
    int early_beats = 0;
    realtime early_ns = 0.0;
    int frame_beats = 0;
    int frame_wrong = 0;
    bit frame_early = 1'b0;
    bit in_frame = 1'b0;
    int good_frames = 0;
    int other_frames = 0;

    function automatic logic [63:0] window_word(int index);
        logic [63:0] word;
        for (int b = 0; b < 8; b++)
            word[8 * b +: 8] = picture_pixel(NUMBER % 4, frame, index / 20, 8 * (index % 20) + b, 0);
        return word;
    endfunction

    always @(posedge core_clk) begin
        if (wr_valid) begin
            if (!container_seen) begin
                if (early_beats == 0)
                    early_ns = $realtime;
                early_beats++;
            end
            if (wr_first) begin
                if (in_frame)
                    fail($sformatf("a window frame starts after %0d beats of the last without its end", frame_beats));
                in_frame = 1'b1;
                frame_beats = 0;
                frame_wrong = 0;
                frame_early = !container_seen;
            end
            if (!in_frame) begin
                fail("a write beat comes outside a window frame");
            end else begin
                if (int'(wr_index) != frame_beats)
                    fail($sformatf("beat %0d of a window frame has index %0d", frame_beats, wr_index));
                if (!(wr_last && !wr_good) && wr_data !== window_word(frame_beats))
                    frame_wrong++;
                frame_beats++;
                if (wr_last) begin
                    in_frame = 1'b0;
                    if (!frame_early && wr_good && frame_beats == WINDOW_BEATS && frame_wrong == 0 && good_frames == 0) begin
                        good_frames++;
                    end else begin
                        string verdict;
                        verdict = "bad";
                        if (wr_good)
                            verdict = "good";
                        if (frame_wrong > 0)
                            verdict = {verdict, $sformatf(", %0d words unlike the picture", frame_wrong)};
                        if (frame_early)
                            verdict = {verdict, ", started before the first container"};
                        other_frames++;
                        fail($sformatf("a window frame of %0d beats ends %s", frame_beats, verdict));
                    end
                end
            end
        end
    end

    // check the configuration packets
    int early_packets = 0;
    int packets = 0;
    int packet_words = 0;
    bit long_seen = 1'b0;
    bit packet_early = 1'b0;
    bit packet_wrong = 1'b0;

    always @(posedge core_clk) begin
        if (cfg_pending && !container_seen && !packet_early) begin
            packet_early = 1'b1;
            fail("cfg_pending rises before the first container");
        end
        if (cfg_valid) begin
            if (packet_words >= registers.size() || cfg_data != registers[packet_words])
                packet_wrong = 1'b1;
            packet_words++;
            if (packet_words > 8 && !long_seen) begin
                long_seen = 1'b1;
                fail("a configuration packet is longer than eight words");
            end
            if (cfg_last) begin
                if (!container_seen) begin
                    early_packets++;
                    fail($sformatf("a %0d-word packet ends with cfg_good %b before the first container", packet_words,
                                   cfg_good));
                end else if (!cfg_good || packet_wrong || packet_words != registers.size() || packets != 0) begin
                    fail($sformatf("a %0d-word packet ends with cfg_good %b and is not the container's", packet_words,
                                   cfg_good));
                end else begin
                    packets++;
                end
                packet_words = 0;
                packet_wrong = 1'b0;
            end
        end
    end

    // judge the case once the container has drained
    initial begin
        #(CONTAINER_NS);
        wait (container_seen && source.queued() == 0);
        #(DRAIN_NS);
        if (early_beats > 0)
            fail($sformatf("%0d write beats before the first container, the first at %0.3f ns", early_beats, early_ns));
        if (good_frames != 1)
            fail("the container's window frame is not written whole");
        if (packets != 1)
            fail("the container's configuration packet is not sent");
        failed = errors != 0;
        $display("power-up %s: %0d early beats, %0d early packets, %0d good and %0d other window frames, %0d packets, %0s",
                 title, early_beats, early_packets, good_frames, other_frames, packets, failed ? "fail" : "pass");
        done = 1'b1;
    end

endmodule

// Partitions on power-up inputs A (hot-plug) and B, each copy from its own
// random power-up state
module mvr_link_power_tb;

    localparam int COPIES = 8;
    localparam int CASES = 4 * COPIES;

    wire [CASES-1:0] done;
    wire [CASES-1:0] failed;

    for (genvar k = 0; k < CASES; k++) begin : g_case
        mvr_link_power_case #(
            .NUMBER(k),
            .SPAN_MAX((k / COPIES) % 2 == 0 ? 4 : 8),
            .HOT_PLUG(k < 2 * COPIES)
        ) u_case (
            .done(done[k]),
            .failed(failed[k])
        );
    end

    initial begin
        int failed_a;
        int failed_b;
        wait (&done);
        failed_a = $countones(failed[2*COPIES-1:0]);
        failed_b = $countones(failed[CASES-1:2*COPIES]);
        $display("power-up: input A failed in %0d of %0d cases, input B in %0d of %0d", failed_a, 2 * COPIES, failed_b,
                 2 * COPIES);
        if (failed_a + failed_b == 0)
            $display("SWEEP PASS");
        else
            $display("SWEEP FAIL: %0d of %0d power-up cases failed", failed_a + failed_b, CASES);
        $finish;
    end

endmodule
