// Crop and horizontal span

module mvr_link_crop #(
    parameter BOX_WIDTH = 11
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire [1:0]             setting_span,
    input  wire [10:0]            setting_y0,
    input  wire [10:0]            setting_last_line,
    input  wire                   video_valid,
    input  wire [31:0]            video_data,
    input  wire [10:0]            video_line,
    input  wire [12:0]            video_column,
    input  wire                   video_first,
    input  wire                   video_last,
    input  wire [6:0]             events_in,
    output reg  [3:0]             lane_valid,
    output reg  [4*BOX_WIDTH-1:0] lane_value,
    output reg                    sub_first,
    output reg                    sub_last,
    output reg                    line_end,
    output reg  [6:0]             events_out
);

    // size the window for the span
    reg [10:0] limit_x;
    reg [9:0]  limit_y;
    wire [2:0] span_mask = (3'd1 << setting_span) - 3'd1;

    always @(*) begin
        case (setting_span)
            2'd0: limit_x = 11'd160;
            2'd1: limit_x = 11'd320;
            2'd2: limit_x = 11'd640;
            default: limit_x = 11'd1280;
        endcase
        case (setting_span)
            2'd0: limit_y = 10'd120;
            2'd1: limit_y = 10'd240;
            2'd2: limit_y = 10'd480;
            default: limit_y = 10'd960;
        endcase
    end

    // find the window line
    wire [11:0] line_offset = {1'b0, video_line} - {1'b0, setting_y0};
    wire        in_rows = ~line_offset[11] & (line_offset[10:0] < {1'b0, limit_y});
    wire [2:0]  line_phase = line_offset[2:0] & span_mask;
    wire        line_first = (line_phase == 3'd0);
    wire        line_final = (line_phase == span_mask) | (video_line == setting_last_line);

    // find each pixel's window column
    reg [12:0] column [0:3];
    reg [3:0]  in_window;
    reg [3:0]  done;
    reg [7:0]  lane_of;
    reg [31:0] masked;

    always @(*) begin
        for (integer i = 0; i < 4; i = i + 1) begin
            column[i] = video_column + i[12:0];
            in_window[i] = ~column[i][12] & (column[i][11:0] < {1'b0, limit_x});
            done[i] = in_window[i] & (((column[i][2:0] & span_mask) == span_mask) | (video_last & (i == 3)));
            lane_of[2*i +: 2] = column[i][{2'b00, setting_span} +: 2];
            masked[8*i +: 8] = in_window[i] ? video_data[31-8*i -: 8] : 8'd0;
        end
    end

    // register the pixel flags
    reg        a_valid;
    reg [31:0] a_pixels;
    reg [3:0]  a_done;
    reg [7:0]  a_lane;
    reg        a_word_first;
    reg        a_sub_first;
    reg        a_sub_last;
    reg        a_line_end;
    reg [6:0]  a_events;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_valid <= 1'b0;
            a_line_end <= 1'b0;
            a_events <= 7'd0;
        end else begin
            a_valid <= video_valid & in_rows;
            a_line_end <= video_valid & in_rows & line_final & video_last;
            a_events <= events_in;
        end
    end

    always @(posedge clk) begin
        if (video_valid & in_rows) begin
            a_pixels <= masked;
            a_done <= done;
            a_lane <= lane_of;
            a_word_first <= video_first;
            a_sub_first <= line_first;
            a_sub_last <= line_final;
        end
    end

    // sum each run of pixels up to a completed column
    localparam PAD = BOX_WIDTH - 8;

    reg [BOX_WIDTH-1:0] segment [0:3];
    reg [BOX_WIDTH-1:0] tail_sum;
    reg [BOX_WIDTH-1:0] total_sum;
    reg        open_run;
    reg [3:0]  first_done;
    reg        seen;
    reg [3:0]  route_valid;
    reg [4*BOX_WIDTH-1:0] route_value;
    reg [3:0]  route_first;

    always @(*) begin
        total_sum = {BOX_WIDTH{1'b0}};
        for (integer i = 0; i < 4; i = i + 1) begin
            total_sum = total_sum + {{PAD{1'b0}}, a_pixels[8*i +: 8]};
        end
        for (integer i = 0; i < 4; i = i + 1) begin
            segment[i] = {{PAD{1'b0}}, a_pixels[8*i +: 8]};
            open_run = 1'b1;
            for (integer k = i - 1; k >= 0; k = k - 1) begin
                open_run = open_run & ~a_done[k];
                if (open_run) begin
                    segment[i] = segment[i] + {{PAD{1'b0}}, a_pixels[8*k +: 8]};
                end
            end
        end
        tail_sum = {BOX_WIDTH{1'b0}};
        open_run = 1'b1;
        for (integer k = 3; k >= 0; k = k - 1) begin
            open_run = open_run & ~a_done[k];
            if (open_run) begin
                tail_sum = tail_sum + {{PAD{1'b0}}, a_pixels[8*k +: 8]};
            end
        end
        seen = 1'b0;
        for (integer i = 0; i < 4; i = i + 1) begin
            first_done[i] = a_done[i] & ~seen;
            seen = seen | a_done[i];
        end
        route_valid = 4'd0;
        route_value = {4*BOX_WIDTH{1'b0}};
        route_first = 4'd0;
        for (integer l = 0; l < 4; l = l + 1) begin
            for (integer i = 0; i < 4; i = i + 1) begin
                if (a_done[i] & (a_lane[2*i +: 2] == l[1:0])) begin
                    route_valid[l] = 1'b1;
                    route_value[BOX_WIDTH*l +: BOX_WIDTH] = segment[i];
                    route_first[l] = first_done[i];
                end
            end
        end
    end

    reg        b_valid;
    reg [3:0]  b_lane_valid;
    reg [4*BOX_WIDTH-1:0] b_lane_segment;
    reg [3:0]  b_lane_first;
    reg        b_any;
    reg [BOX_WIDTH-1:0] b_tail;
    reg [BOX_WIDTH-1:0] b_total;
    reg        b_word_first;
    reg        b_sub_first;
    reg        b_sub_last;
    reg        b_line_end;
    reg [6:0]  b_events;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b_valid <= 1'b0;
            b_lane_valid <= 4'd0;
            b_line_end <= 1'b0;
            b_events <= 7'd0;
        end else begin
            b_valid <= a_valid;
            b_lane_valid <= a_valid ? route_valid : 4'd0;
            b_line_end <= a_line_end;
            b_events <= a_events;
        end
    end

    always @(posedge clk) begin
        if (a_valid) begin
            b_lane_segment <= route_value;
            b_lane_first <= route_first;
            b_any <= |a_done;
            b_tail <= tail_sum;
            b_total <= total_sum;
            b_word_first <= a_word_first;
            b_sub_first <= a_sub_first;
            b_sub_last <= a_sub_last;
        end
    end

    // add the carry of a column split across words
    reg  [BOX_WIDTH-1:0] carry;
    wire [BOX_WIDTH-1:0] carry_in = b_word_first ? {BOX_WIDTH{1'b0}} : carry;
    reg  [4*BOX_WIDTH-1:0] lane_sum;

    always @(*) begin
        for (integer i = 0; i < 4; i = i + 1) begin
            lane_sum[BOX_WIDTH*i +: BOX_WIDTH] = b_lane_segment[BOX_WIDTH*i +: BOX_WIDTH] + (b_lane_first[i] ? carry_in : {BOX_WIDTH{1'b0}});
        end
    end

    always @(posedge clk) begin
        if (b_valid) begin
            if (b_any) begin
                carry <= b_tail;
            end else begin
                carry <= carry_in + b_total;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_valid <= 4'd0;
            line_end <= 1'b0;
            events_out <= 7'd0;
        end else begin
            lane_valid <= b_lane_valid;
            line_end <= b_line_end;
            events_out <= b_events;
        end
    end

    always @(posedge clk) begin
        if (b_valid) begin
            lane_value <= lane_sum;
            sub_first <= b_sub_first;
            sub_last <= b_sub_last;
        end
    end

endmodule
