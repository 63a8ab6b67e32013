// Partition reset simulation

`timescale 1ns/1ps

module mvr_link_reset_tb;

    localparam real CORE_PERIOD = 11.42857;
    localparam real RX_PERIOD = 18.82353;
    localparam real RESET_NS = 160.0;
    localparam real SETTLE_NS = 0.0;
    localparam integer RUN_CYCLES = 400;

    // Idle ordered set with word sync and the K flag on byte [31:24]
    localparam [31:0] IDLE_DATA = 32'hBC95B5B5;
    localparam [5:0]  IDLE_CTRL = 6'b101000;

    reg rx_clk = 1'b0;
    reg core_clk = 1'b0;
    reg rx_rst_n;
    reg core_rst_n;
    reg armed = 1'b0;
    reg report = 1'b0;

    wire        wr_valid;
    wire [63:0] wr_data;
    wire [11:0] wr_index;
    wire        wr_first;
    wire        wr_last;
    wire        wr_good;
    wire        cfg_pending;
    wire        cfg_valid;
    wire [31:0] cfg_data;
    wire        cfg_last;
    wire        cfg_good;
    wire        crop_ack;
    wire        wake_rx;
    wire [7:0]  scan_out;

    mvr_link dut (
        .rx_clk(rx_clk),
        .rx_rst_n(rx_rst_n),
        .rx_data(IDLE_DATA),
        .rx_ctrl(IDLE_CTRL),
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .wr_valid(wr_valid),
        .wr_data(wr_data),
        .wr_index(wr_index),
        .wr_first(wr_first),
        .wr_last(wr_last),
        .wr_good(wr_good),
        .wr_credit(1'b0),
        .cfg_pending(cfg_pending),
        .cfg_take(1'b0),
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
        .scan_mode(1'b0),
        .scan_en(1'b0),
        .scan_in(8'd0),
        .scan_out(scan_out)
    );

    // run both clocks from the start, out of phase
    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

    initial begin
        #(RX_PERIOD / 3.0);
        forever #(RX_PERIOD / 2.0) rx_clk = ~rx_clk;
    end

    // watch the outputs
    mvr_reset_watch #(.GROUP("control"), .NAME("wr_valid")) u_wr_valid (core_clk, armed, report, wr_valid);
    mvr_reset_watch #(.GROUP("control"), .NAME("wr_first")) u_wr_first (core_clk, armed, report, wr_first);
    mvr_reset_watch #(.GROUP("control"), .NAME("wr_last")) u_wr_last (core_clk, armed, report, wr_last);
    mvr_reset_watch #(.GROUP("control"), .NAME("wr_good")) u_wr_good (core_clk, armed, report, wr_good);
    mvr_reset_watch #(.GROUP("control"), .NAME("cfg_pending")) u_cfg_pending (core_clk, armed, report, cfg_pending);
    mvr_reset_watch #(.GROUP("control"), .NAME("cfg_valid")) u_cfg_valid (core_clk, armed, report, cfg_valid);
    mvr_reset_watch #(.GROUP("control"), .NAME("cfg_last")) u_cfg_last (core_clk, armed, report, cfg_last);
    mvr_reset_watch #(.GROUP("control"), .NAME("cfg_good")) u_cfg_good (core_clk, armed, report, cfg_good);
    mvr_reset_watch #(.GROUP("control"), .NAME("crop_ack")) u_crop_ack (rx_clk, armed, report, crop_ack);
    mvr_reset_watch #(.GROUP("control"), .NAME("wake_rx")) u_wake_rx (rx_clk, armed, report, wake_rx);

    // The link side's pointers, ready toggle and acknowledge have no reset,
    // and the first flush after release clears them, so watch them from the
    // first cycle in which the core side runs.
    reg  core_ran = 1'b0;
    wire flushed = armed & core_ran;

    always @(posedge core_clk) begin
        if (armed && dut.core_go === 1'b1) begin
            core_ran <= 1'b1;
        end
    end

    // watch the crossing flags and pointers behind those outputs
    mvr_reset_watch #(.GROUP("internal"), .NAME("flush_reset_flag")) u_flush_reset_flag (rx_clk, armed, report, dut.flush_reset_flag);
    mvr_reset_watch #(.GROUP("internal"), .NAME("flush_acknowledge")) u_flush_acknowledge (rx_clk, flushed, report, dut.flush_acknowledge);
    mvr_reset_watch #(.GROUP("internal"), .NAME("flushing")) u_flushing (rx_clk, armed, report, dut.flushing);
    mvr_reset_watch #(.GROUP("internal"), .NAME("flush_request")) u_flush_request (core_clk, armed, report, dut.flush_request);
    mvr_reset_watch #(.GROUP("internal"), .NAME("core_go")) u_core_go (core_clk, armed, report, dut.core_go);
    mvr_reset_watch #(.GROUP("internal"), .NAME("write_gray"), .WIDTH(9)) u_write_gray (rx_clk, flushed, report, dut.write_gray);
    mvr_reset_watch #(.GROUP("internal"), .NAME("start_gray"), .WIDTH(3)) u_start_gray (rx_clk, flushed, report, dut.start_gray);
    mvr_reset_watch #(.GROUP("internal"), .NAME("end_gray"), .WIDTH(3)) u_end_gray (rx_clk, flushed, report, dut.end_gray);
    mvr_reset_watch #(.GROUP("internal"), .NAME("held_toggle")) u_held_toggle (rx_clk, flushed, report, dut.held_toggle);
    mvr_reset_watch #(.GROUP("internal"), .NAME("read_gray"), .WIDTH(9)) u_read_gray (core_clk, armed, report, dut.read_gray);
    mvr_reset_watch #(.GROUP("internal"), .NAME("frame_gray"), .WIDTH(3)) u_frame_gray (core_clk, armed, report, dut.frame_gray);
    mvr_reset_watch #(.GROUP("internal"), .NAME("taken_toggle")) u_taken_toggle (core_clk, armed, report, dut.taken_toggle);

    // report the data outputs as well
    mvr_reset_watch #(.GROUP("data"), .NAME("wr_data"), .WIDTH(64)) u_wr_data (core_clk, armed, report, wr_data);
    mvr_reset_watch #(.GROUP("data"), .NAME("wr_index"), .WIDTH(12)) u_wr_index (core_clk, armed, report, wr_index);
    mvr_reset_watch #(.GROUP("data"), .NAME("cfg_data"), .WIDTH(32)) u_cfg_data (core_clk, armed, report, cfg_data);

    // hold both resets for the minimum length, release, then run idle
    initial begin
        $display("reset_sim link: resets low for %0.1f ns, checks from %0.1f ns after release, %0d rx_clk cycles",
                 RESET_NS, SETTLE_NS, RUN_CYCLES);
        #1.0;
        rx_rst_n = 1'b0;
        core_rst_n = 1'b0;
        #(RESET_NS);
        rx_rst_n = 1'b1;
        core_rst_n = 1'b1;
        $display("reset_sim link: released at %0.3f ns", $realtime);
        #(SETTLE_NS);
        armed = 1'b1;
        repeat (RUN_CYCLES) @(posedge rx_clk);
        armed = 1'b0;
        report = 1'b1;
        #1.0;
        $display("reset_sim link: finished at %0.3f ns", $realtime);
        $finish;
    end

endmodule
