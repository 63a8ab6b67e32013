// Link partition

module mvr_link #(
    parameter SPAN_MAX = 8
) (
    input  wire        rx_clk,
    input  wire        rx_rst_n,
    input  wire [31:0] rx_data,
    input  wire [5:0]  rx_ctrl,
    input  wire        core_clk,
    input  wire        core_rst_n,
    output wire        wr_valid,
    output wire [63:0] wr_data,
    output wire [11:0] wr_index,
    output wire        wr_first,
    output wire        wr_last,
    output wire        wr_good,
    input  wire        wr_credit,
    output wire        cfg_pending,
    input  wire        cfg_take,
    output wire        cfg_valid,
    output wire [31:0] cfg_data,
    output wire        cfg_last,
    output wire        cfg_good,
    input  wire        crop_req,
    output wire        crop_ack,
    input  wire [10:0] crop_x0,
    input  wire [10:0] crop_y0,
    input  wire [1:0]  crop_span,
    output reg         wake_rx,
    input  wire        scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    // The scan inputs are wired only when the chains are stitched after synthesis.
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]  scan_out
);

    localparam SPAN_LOG2 = (SPAN_MAX == 8) ? 3 : 2;
    localparam BOX_WIDTH = 8 + SPAN_LOG2;
    localparam SUM_WIDTH = 8 + 2 * SPAN_LOG2;

    assign scan_out = 8'd0;

    // release each domain's reset in its own clock
    wire rx_reset_n;
    wire core_reset_n;

    mvr_reset_sync u_rx_reset (
        .clk(rx_clk),
        .rst_n(rx_rst_n),
        .scan_mode(scan_mode),
        .rst_sync_n(rx_reset_n)
    );

    mvr_reset_sync u_core_reset (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .scan_mode(scan_mode),
        .rst_sync_n(core_reset_n)
    );

    // capture the link word at the port
    reg [31:0] port_data;
    reg [5:0]  port_ctrl;

    always @(posedge rx_clk) begin
        port_data <= rx_data;
    end

    always @(posedge rx_clk or negedge rx_reset_n) begin
        if (!rx_reset_n) begin
            port_ctrl <= 6'd0;
        end else begin
            port_ctrl <= rx_ctrl;
        end
    end

    // decode ordered sets
    wire [31:0] word_data;
    wire        word_valid;
    wire        start_frame;
    wire        start_initial;
    wire        end_frame;
    wire        end_last;
    wire        other;

    mvr_link_decode u_decode (
        .clk(rx_clk),
        .rst_n(rx_reset_n),
        .port_data(port_data),
        .port_ctrl(port_ctrl),
        .word_data(word_data),
        .word_valid(word_valid),
        .start_frame(start_frame),
        .start_initial(start_initial),
        .end_frame(end_frame),
        .end_last(end_last),
        .other(other)
    );

    // check frames
    wire        frame_word;
    wire [31:0] frame_data;
    wire [9:0]  frame_count;
    wire        frame_start;
    wire        frame_initial;
    wire        frame_end;
    wire        frame_eof;
    wire        frame_eof_last;
    wire        frame_crc_ok;
    wire [9:0]  frame_length;

    mvr_link_frame u_frame (
        .clk(rx_clk),
        .rst_n(rx_reset_n),
        .word_data(word_data),
        .word_valid(word_valid),
        .start_frame(start_frame),
        .start_initial(start_initial),
        .end_frame(end_frame),
        .end_last(end_last),
        .other(other),
        .frame_word(frame_word),
        .frame_data(frame_data),
        .frame_count(frame_count),
        .frame_start(frame_start),
        .frame_initial(frame_initial),
        .frame_end(frame_end),
        .frame_eof(frame_eof),
        .frame_eof_last(frame_eof_last),
        .frame_crc_ok(frame_crc_ok),
        .frame_length(frame_length)
    );

    // parse containers
    wire        crop_request;
    wire        video_valid;
    wire [31:0] video_data;
    wire [10:0] video_line;
    wire [12:0] video_column;
    wire        video_first;
    wire        video_last;
    wire [6:0]  parse_events;
    wire [1:0]  setting_span;
    wire [10:0] setting_y0;
    wire [10:0] setting_last_line;
    wire [7:0]  setting_columns;
    wire [23:0] setting_lane_lengths;
    wire        setting_no_lines;
    wire        setting_past_source;
    wire        packet_write;
    wire [2:0]  packet_index;
    wire [31:0] packet_data;
    wire        packet_commit;
    wire [3:0]  packet_count;

    mvr_sync2 u_crop_sync (
        .clk(rx_clk),
        .rst_n(rx_reset_n),
        .d(crop_req),
        .q(crop_request)
    );

    mvr_link_parse #(
        .SPAN_LOG2(SPAN_LOG2)
    ) u_parse (
        .clk(rx_clk),
        .rst_n(rx_reset_n),
        .frame_word(frame_word),
        .frame_data(frame_data),
        .frame_count(frame_count),
        .frame_start(frame_start),
        .frame_initial(frame_initial),
        .frame_end(frame_end),
        .frame_eof(frame_eof),
        .frame_eof_last(frame_eof_last),
        .frame_crc_ok(frame_crc_ok),
        .frame_length(frame_length),
        .crop_request(crop_request),
        .crop_x0(crop_x0),
        .crop_y0(crop_y0),
        .crop_span(crop_span),
        .crop_ack(crop_ack),
        .video_valid(video_valid),
        .video_data(video_data),
        .video_line(video_line),
        .video_column(video_column),
        .video_first(video_first),
        .video_last(video_last),
        .event_start(parse_events[0]),
        .event_frame_end(parse_events[1]),
        .event_frame_good(parse_events[2]),
        .event_frame_window(parse_events[3]),
        .event_frame_cover(parse_events[4]),
        .event_source_end(parse_events[5]),
        .event_truncate(parse_events[6]),
        .setting_span(setting_span),
        .setting_y0(setting_y0),
        .setting_last_line(setting_last_line),
        .setting_columns(setting_columns),
        .setting_lane_lengths(setting_lane_lengths),
        .setting_no_lines(setting_no_lines),
        .setting_past_source(setting_past_source),
        .packet_write(packet_write),
        .packet_index(packet_index),
        .packet_data(packet_data),
        .packet_commit(packet_commit),
        .packet_count(packet_count)
    );

    // crop and sum across each column
    wire [3:0]             box_valid;
    wire [4*BOX_WIDTH-1:0] box_value;
    wire                   box_sub_first;
    wire                   box_sub_last;
    wire                   box_line_end;
    wire [6:0]             box_events;

    mvr_link_crop #(
        .BOX_WIDTH(BOX_WIDTH)
    ) u_crop (
        .clk(rx_clk),
        .rst_n(rx_reset_n),
        .setting_span(setting_span),
        .setting_y0(setting_y0),
        .setting_last_line(setting_last_line),
        .video_valid(video_valid),
        .video_data(video_data),
        .video_line(video_line),
        .video_column(video_column),
        .video_first(video_first),
        .video_last(video_last),
        .events_in(parse_events),
        .lane_valid(box_valid),
        .lane_value(box_value),
        .sub_first(box_sub_first),
        .sub_last(box_sub_last),
        .line_end(box_line_end),
        .events_out(box_events)
    );

    // sum down each column, one lane per column modulo 4
    wire [3:0]             sum_valid;
    wire [4*SUM_WIDTH-1:0] sum_value;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            mvr_link_lane #(
                .BOX_WIDTH(BOX_WIDTH),
                .SUM_WIDTH(SUM_WIDTH)
            ) u_lane (
                .clk(rx_clk),
                .rst_n(rx_reset_n),
                .length(setting_lane_lengths[6*lane +: 6]),
                .valid(box_valid[lane]),
                .value(box_value[BOX_WIDTH*lane +: BOX_WIDTH]),
                .sub_first(box_sub_first),
                .sub_last(box_sub_last),
                .out_valid(sum_valid[lane]),
                .out_sum(sum_value[SUM_WIDTH*lane +: SUM_WIDTH])
            );
        end
    endgenerate

    // flush the crossing on either side's reset
    wire flush_request;
    wire flush_reset_flag;
    wire flush_acknowledge;
    wire flush_clear;
    wire flushing;
    wire core_running;
    wire core_go;

    mvr_link_rx_flush u_rx_flush (
        .clk(rx_clk),
        .rst_n(rx_reset_n),
        .request(flush_request),
        .reset_flag(flush_reset_flag),
        .acknowledge(flush_acknowledge),
        .clear(flush_clear),
        .flushing(flushing)
    );

    mvr_link_core_flush u_core_flush (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .reset_flag(flush_reset_flag),
        .acknowledge(flush_acknowledge),
        .request(flush_request),
        .running(core_running),
        .go(core_go)
    );

    // pack window words into the FIFO
    wire        sram_write;
    wire [7:0]  sram_write_address;
    wire [63:0] sram_write_data;
    wire [8:0]  write_gray;
    wire [8:0]  read_gray;
    wire [2:0]  start_gray;
    wire [2:0]  end_gray;
    wire [2:0]  frame_gray;
    wire [35:0] start_positions;
    wire [35:0] end_positions;
    wire [3:0]  end_goods;
    wire        unread;

    mvr_link_pack #(
        .SUM_WIDTH(SUM_WIDTH)
    ) u_pack (
        .clk(rx_clk),
        .rst_n(rx_reset_n),
        .flushing(flushing),
        .clear(flush_clear),
        .setting_span(setting_span),
        .setting_columns(setting_columns),
        .setting_no_lines(setting_no_lines),
        .setting_past_source(setting_past_source),
        .lane_valid(sum_valid),
        .lane_sum(sum_value),
        .line_end_in(box_line_end),
        .events_in(box_events),
        .read_gray(read_gray),
        .frame_gray(frame_gray),
        .sram_write(sram_write),
        .sram_address(sram_write_address),
        .sram_data(sram_write_data),
        .write_gray(write_gray),
        .start_gray(start_gray),
        .end_gray(end_gray),
        .start_positions(start_positions),
        .end_positions(end_positions),
        .end_goods(end_goods),
        .unread(unread)
    );

    // carry the words across in two SRAMs
    wire        sram_read;
    wire [7:0]  sram_read_address;
    wire [63:0] sram_read_data;

    mvr_sram_2p_256x32 u_fifo_low (
        .write_clk(rx_clk),
        .write_enable(sram_write),
        .write_addr(sram_write_address),
        .write_data(sram_write_data[31:0]),
        .read_clk(core_clk),
        .read_enable(sram_read),
        .read_addr(sram_read_address),
        .read_data(sram_read_data[31:0])
    );

    mvr_sram_2p_256x32 u_fifo_high (
        .write_clk(rx_clk),
        .write_enable(sram_write),
        .write_addr(sram_write_address),
        .write_data(sram_write_data[63:32]),
        .read_clk(core_clk),
        .read_enable(sram_read),
        .read_addr(sram_read_address),
        .read_data(sram_read_data[63:32])
    );

    // send window words to the crossbar
    mvr_link_core_read u_core_read (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .go(core_go),
        .write_gray(write_gray),
        .start_gray(start_gray),
        .end_gray(end_gray),
        .start_positions(start_positions),
        .end_positions(end_positions),
        .end_goods(end_goods),
        .read_gray(read_gray),
        .frame_gray(frame_gray),
        .sram_read(sram_read),
        .sram_address(sram_read_address),
        .sram_data(sram_read_data),
        .wr_valid(wr_valid),
        .wr_data(wr_data),
        .wr_index(wr_index),
        .wr_first(wr_first),
        .wr_last(wr_last),
        .wr_good(wr_good),
        .wr_credit(wr_credit)
    );

    // buffer and send configuration packets
    wire         held_toggle;
    wire [255:0] held_words;
    wire [3:0]   held_count;
    wire         held;
    wire         taken_toggle;

    mvr_link_config u_config (
        .clk(rx_clk),
        .flushing(flushing),
        .clear(flush_clear),
        .packet_write(packet_write),
        .packet_index(packet_index),
        .packet_data(packet_data),
        .packet_commit(packet_commit),
        .packet_count(packet_count),
        .taken_toggle(taken_toggle),
        .held_toggle(held_toggle),
        .held_words(held_words),
        .held_count(held_count),
        .held(held)
    );

    mvr_link_core_config u_core_config (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .running(core_running),
        .go(core_go),
        .held_toggle(held_toggle),
        .held_words(held_words),
        .held_count(held_count),
        .taken_toggle(taken_toggle),
        .cfg_pending(cfg_pending),
        .cfg_take(cfg_take),
        .cfg_valid(cfg_valid),
        .cfg_data(cfg_data),
        .cfg_last(cfg_last),
        .cfg_good(cfg_good)
    );

    // ask the top to keep the core side clocked
    always @(posedge rx_clk or negedge rx_reset_n) begin
        if (!rx_reset_n) begin
            wake_rx <= 1'b1;
        end else begin
            wake_rx <= flushing | unread | held;
        end
    end

endmodule
