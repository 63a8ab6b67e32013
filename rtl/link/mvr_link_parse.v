// Container parser

module mvr_link_parse #(
    parameter SPAN_LOG2 = 3
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        frame_word,
    input  wire [31:0] frame_data,
    input  wire [9:0]  frame_count,
    input  wire        frame_start,
    input  wire        frame_initial,
    input  wire        frame_end,
    input  wire        frame_eof,
    input  wire        frame_eof_last,
    input  wire        frame_crc_ok,
    input  wire [9:0]  frame_length,
    input  wire        crop_request,
    input  wire [10:0] crop_x0,
    input  wire [10:0] crop_y0,
    input  wire [1:0]  crop_span,
    output reg         crop_ack,
    output reg         video_valid,
    output reg  [31:0] video_data,
    output reg  [10:0] video_line,
    output reg  [12:0] video_column,
    output reg         video_first,
    output reg         video_last,
    output reg         event_start,
    output reg         event_frame_end,
    output reg         event_frame_good,
    output reg         event_frame_window,
    output reg         event_frame_cover,
    output reg         event_source_end,
    output reg         event_truncate,
    output reg  [1:0]  setting_span,
    output reg  [10:0] setting_y0,
    output reg  [10:0] setting_last_line,
    output reg  [7:0]  setting_columns,
    output reg  [23:0] setting_lane_lengths,
    output reg         setting_no_lines,
    output reg         setting_past_source,
    output wire        packet_write,
    output wire [2:0]  packet_index,
    output wire [31:0] packet_data,
    output wire        packet_commit,
    output reg  [3:0]  packet_count
);

    // hold the container fields
    reg        container_open;
    reg        frames_left;
    reg [10:0] width;
    reg        lines_two;
    reg [8:0]  line_words_last;
    reg [9:0]  frame_words;
    reg [9:0]  frame_total;
    reg [15:0] sequence_next;
    reg [10:0] next_first;
    reg [10:0] next_last;
    reg [10:0] setting_x0;
    reg [11:0] window_last;
    reg [12:0] column_start;
    reg        derive_late;
    reg        initial_last;

    // hold the fields of the current SOFi3 frame
    reg        current_initial;
    reg [15:0] header_sequence;
    reg [4:0]  ancillary_words;
    reg        ancillary_ok;
    reg [10:0] header_width;
    reg        width_ok;
    reg [10:0] header_height;
    reg        height_ok;
    reg        header_two;
    reg        header_lines_ok;
    reg        packet_ok;

    // hold the position in the current SOFn3 frame
    reg        current_video;
    reg        sequence_ok;
    reg        current_window;
    reg        current_cover;
    reg        current_last;
    reg [10:0] current_line;
    reg [8:0]  word_in_line;
    reg [9:0]  remaining;
    reg [12:0] column_base;

    // pick out header words
    wire        at_word_3 = frame_word & (frame_count == 10'd3);
    wire        at_word_13 = frame_word & (frame_count == 10'd13);
    wire        at_word_22 = frame_word & (frame_count == 10'd22);
    wire        at_word_23 = frame_word & (frame_count == 10'd23);
    wire        at_word_28 = frame_word & (frame_count == 10'd28);
    wire        past_header = (frame_count[9:3] != 7'd0) | (frame_count[2:1] == 2'b11);

    // judge the frame that ends
    wire [9:0]  initial_total = 10'd29 + {5'd0, ancillary_words};
    wire        initial_good = current_initial & frame_eof & frame_crc_ok & ancillary_ok & (frame_length == initial_total);
    wire        fits_payload = ~header_two | (header_width <= 11'd1056);
    wire        container_ok = frame_end & initial_good & width_ok & height_ok & header_lines_ok & fits_payload;
    wire        video_end = frame_end & current_video;
    wire        video_good = frame_eof & frame_crc_ok & sequence_ok & (frame_length == frame_total);
    wire        ends_last = video_end & frame_eof & frame_eof_last;
    wire        closes = ends_last & current_last;
    wire        early_last = ends_last & ~current_last;
    wire        truncate = (frame_start & frame_initial & container_open) | early_last | initial_last;
    wire        open_after_end = container_open & frames_left & ~(video_end & current_last) & ~initial_last;
    wire        start_video = frame_start & ~frame_initial & open_after_end;

    // take new crop settings at container start
    wire        take_crop = container_ok & crop_request & ~crop_ack;
    wire        span_over = (SPAN_LOG2 == 2) & (crop_span == 2'd3);
    wire [1:0]  span_clamped = span_over ? 2'd2 : crop_span;
    wire [10:0] x0_new = take_crop ? crop_x0 : setting_x0;
    wire [10:0] y0_new = take_crop ? crop_y0 : setting_y0;
    wire [1:0]  span_new = take_crop ? span_clamped : setting_span;
    reg  [11:0] window_height_less;

    always @(*) begin
        case (span_new)
            2'd0: window_height_less = 12'd119;
            2'd1: window_height_less = 12'd239;
            2'd2: window_height_less = 12'd479;
            default: window_height_less = 12'd959;
        endcase
    end

    // derive the crop geometry after container start
    // The first video word reaches the lanes at least eight cycles after the
    // container start, so these values may take two cycles to settle.
    wire [11:0] width_left = {1'b0, width} - {1'b0, setting_x0};
    wire [11:0] span_less = (12'd1 << setting_span) - 12'd1;
    wire [11:0] width_rounded = width_left + span_less;
    wire [11:0] columns_full = width_rounded >> setting_span;
    wire        no_columns = width_left[11] | (width_left == 12'd0);
    wire [7:0]  columns_new = no_columns ? 8'd0 : ((columns_full >= 12'd160) ? 8'd160 : columns_full[7:0]);
    wire [5:0]  lane_quarter = setting_columns[7:2];
    wire [5:0]  lane_length_0 = lane_quarter + {5'd0, (setting_columns[1:0] != 2'd0)};
    wire [5:0]  lane_length_1 = lane_quarter + {5'd0, setting_columns[1]};
    wire [5:0]  lane_length_2 = lane_quarter + {5'd0, (setting_columns[1:0] == 2'd3)};

    // place the next video frame against the window
    wire        next_window = ({1'b0, next_first} <= window_last) & (next_last >= setting_y0) & (setting_y0 <= setting_last_line);
    wire        next_is_last = (next_last >= setting_last_line);
    wire        next_cover = next_window & (({1'b0, next_last} >= window_last) | next_is_last);
    wire [10:0] line_step = lines_two ? 11'd2 : 11'd1;

    // count video words
    wire        video_now = frame_word & current_video & sequence_ok & past_header & (remaining != 10'd0);
    wire        line_done = (word_in_line == line_words_last);

    // hand the packet words to the buffer
    assign packet_write = frame_word & current_initial & packet_ok & (frame_count >= 10'd29) & (frame_count <= 10'd36);
    assign packet_index = frame_count[2:0] + 3'd3;
    assign packet_data = frame_data;
    assign packet_commit = container_ok & packet_ok & (ancillary_words > {1'b0, packet_count});

    // capture the SOFi3 fields
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_initial <= 1'b0;
            header_sequence <= 16'd0;
            ancillary_words <= 5'd0;
            ancillary_ok <= 1'b0;
            header_width <= 11'd0;
            width_ok <= 1'b0;
            header_height <= 11'd0;
            height_ok <= 1'b0;
            header_two <= 1'b0;
            header_lines_ok <= 1'b0;
            packet_ok <= 1'b0;
            packet_count <= 4'd0;
        end else begin
            if (frame_start) begin
                current_initial <= frame_initial;
            end
            if (current_initial & at_word_3) begin
                header_sequence <= frame_data[15:0];
            end
            if (current_initial & at_word_13) begin
                ancillary_words <= frame_data[6:2];
                ancillary_ok <= (frame_data <= 32'd64) & (frame_data[1:0] == 2'b00);
            end
            if (current_initial & at_word_22) begin
                header_width <= frame_data[10:0];
                width_ok <= (frame_data[15:0] >= 16'd160) & (frame_data[15:0] <= 16'd1280) & (frame_data[2:0] == 3'd0);
                header_height <= frame_data[26:16];
                height_ok <= (frame_data[31:16] >= 16'd120) & (frame_data[31:16] <= 16'd1024);
            end
            if (current_initial & at_word_23) begin
                header_two <= frame_data[1];
                header_lines_ok <= (frame_data[7:0] == 8'd1) | (frame_data[7:0] == 8'd2);
            end
            if (current_initial & at_word_28) begin
                packet_ok <= (frame_data[31:16] == 16'h4D56) & (frame_data[15:4] == 12'd0) & (frame_data[3:0] != 4'd0) & (frame_data[3:0] <= 4'd8);
                packet_count <= frame_data[3:0];
            end
        end
    end

    // open and close the container
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            container_open <= 1'b0;
            frames_left <= 1'b0;
            width <= 11'd0;
            setting_last_line <= 11'd0;
            lines_two <= 1'b0;
            line_words_last <= 9'd0;
            frame_words <= 10'd0;
            frame_total <= 10'd0;
            sequence_next <= 16'd0;
            next_first <= 11'd0;
            next_last <= 11'd0;
            setting_x0 <= 11'd0;
            setting_y0 <= 11'd0;
            setting_span <= 2'd0;
            window_last <= 12'd0;
            column_start <= 13'd0;
            crop_ack <= 1'b0;
            initial_last <= 1'b0;
        end else begin
            // A SOFi3 frame that ends with EOFt starts its container, which
            // is then truncated in the next cycle
            initial_last <= container_ok & frame_eof_last;

            if (container_ok) begin
                container_open <= 1'b1;
            end else if (closes | truncate) begin
                container_open <= 1'b0;
            end

            // A last frame without EOFt leaves the container open, so the next
            // SOFi3 truncates it, but no later SOFn3 frame carries video.
            if (container_ok) begin
                frames_left <= 1'b1;
            end else if ((video_end & current_last) | truncate) begin
                frames_left <= 1'b0;
            end
            if (container_ok) begin
                width <= header_width;
                setting_last_line <= header_height - 11'd1;
                lines_two <= header_two;
                line_words_last <= header_width[10:2] - 9'd1;
                frame_words <= header_two ? header_width[10:1] : {1'b0, header_width[10:2]};
                frame_total <= (header_two ? header_width[10:1] : {1'b0, header_width[10:2]}) + 10'd7;
                setting_x0 <= x0_new;
                setting_y0 <= y0_new;
                setting_span <= span_new;
                window_last <= {1'b0, y0_new} + window_height_less;
                column_start <= 13'd0 - {2'b00, x0_new};
            end
            if (container_ok) begin
                sequence_next <= header_sequence + 16'd1;
            end else if (video_end) begin
                sequence_next <= sequence_next + 16'd1;
            end
            if (container_ok) begin
                next_first <= 11'd0;
                next_last <= header_two ? 11'd1 : 11'd0;
            end else if (start_video) begin
                next_first <= next_first + line_step;
                next_last <= next_last + line_step;
            end
            if (take_crop) begin
                crop_ack <= 1'b1;
            end else if (crop_ack & ~crop_request) begin
                crop_ack <= 1'b0;
            end
        end
    end

    // derive the column count, then the lane lengths
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            derive_late <= 1'b0;
            setting_columns <= 8'd0;
            setting_no_lines <= 1'b0;
            setting_past_source <= 1'b0;
            setting_lane_lengths <= 24'd0;
        end else begin
            derive_late <= event_start;
            if (event_start) begin
                setting_columns <= columns_new;
                setting_no_lines <= (setting_y0 > setting_last_line);
                setting_past_source <= (window_last > {1'b0, setting_last_line});
            end
            if (derive_late) begin
                setting_lane_lengths <= {lane_quarter, lane_length_2, lane_length_1, lane_length_0};
            end
        end
    end

    // follow the SOFn3 frame
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_video <= 1'b0;
            sequence_ok <= 1'b0;
            current_window <= 1'b0;
            current_cover <= 1'b0;
            current_last <= 1'b0;
            current_line <= 11'd0;
            word_in_line <= 9'd0;
            remaining <= 10'd0;
            column_base <= 13'd0;
        end else begin
            if (frame_start) begin
                current_video <= start_video;
                sequence_ok <= 1'b0;
            end else if (closes | truncate) begin
                current_video <= 1'b0;
            end
            if (current_video & at_word_3) begin
                sequence_ok <= (frame_data[15:0] == sequence_next);
            end
            if (start_video) begin
                current_window <= next_window;
                current_cover <= next_cover;
                current_last <= next_is_last;
                current_line <= next_first;
                word_in_line <= 9'd0;
                remaining <= frame_words;
                column_base <= column_start;
            end else if (video_now) begin
                remaining <= remaining - 10'd1;
                if (line_done) begin
                    word_in_line <= 9'd0;
                    current_line <= current_line + 11'd1;
                    column_base <= column_start;
                end else begin
                    word_in_line <= word_in_line + 9'd1;
                    column_base <= column_base + 13'd4;
                end
            end
        end
    end

    // pass words and events down the pipeline
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            video_valid <= 1'b0;
            event_start <= 1'b0;
            event_frame_end <= 1'b0;
            event_frame_good <= 1'b0;
            event_frame_window <= 1'b0;
            event_frame_cover <= 1'b0;
            event_source_end <= 1'b0;
            event_truncate <= 1'b0;
        end else begin
            video_valid <= video_now;
            event_start <= container_ok;
            event_frame_end <= video_end;
            event_frame_good <= video_end & video_good;
            event_frame_window <= video_end & current_window;
            event_frame_cover <= video_end & current_cover;
            event_source_end <= closes;
            event_truncate <= truncate;
        end
    end

    always @(posedge clk) begin
        if (video_now) begin
            video_data <= frame_data;
            video_line <= current_line;
            video_column <= column_base;
            video_first <= (word_in_line == 9'd0);
            video_last <= line_done;
        end
    end

endmodule
