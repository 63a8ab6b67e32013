// Pixel packer and FIFO writer

module mvr_link_pack #(
    parameter SUM_WIDTH = 14
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   flushing,
    input  wire                   clear,
    input  wire [1:0]             setting_span,
    input  wire [7:0]             setting_columns,
    input  wire                   setting_no_lines,
    input  wire                   setting_past_source,
    input  wire [3:0]             lane_valid,
    input  wire [4*SUM_WIDTH-1:0] lane_sum,
    input  wire                   line_end_in,
    input  wire [6:0]             events_in,
    input  wire [8:0]             read_gray,
    input  wire [2:0]             frame_gray,
    output reg                    sram_write,
    output reg  [7:0]             sram_address,
    output reg  [63:0]            sram_data,
    output reg  [8:0]             write_gray,
    output reg  [2:0]             start_gray,
    output reg  [2:0]             end_gray,
    output reg  [35:0]            start_positions,
    output reg  [35:0]            end_positions,
    output reg  [3:0]             end_goods,
    output wire                   unread
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] RUN = 2'd1;
    localparam [1:0] FILL = 2'd2;
    localparam [1:0] DONE = 2'd3;

    localparam EVENT_START = 0;
    localparam EVENT_END = 1;
    localparam EVENT_GOOD = 2;
    localparam EVENT_WINDOW = 3;
    localparam EVENT_COVER = 4;
    localparam EVENT_SOURCE = 5;
    localparam EVENT_TRUNCATE = 6;

    // align the crop flags with the lane outputs
    reg       lane_line_end;
    reg [6:0] lane_events;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_line_end <= 1'b0;
            lane_events <= 7'd0;
        end else begin
            lane_line_end <= line_end_in;
            lane_events <= events_in;
        end
    end

    // round each column sum to its mean
    reg  [15:0] round_half;
    reg  [15:0] rounded [0:3];

    always @(*) begin
        case (setting_span)
            2'd0: round_half = 16'd0;
            2'd1: round_half = 16'd2;
            2'd2: round_half = 16'd8;
            default: round_half = 16'd32;
        endcase
    end

    reg  [31:0]          means;

    always @(*) begin
        for (integer i = 0; i < 4; i = i + 1) begin
            rounded[i] = {{(16-SUM_WIDTH){1'b0}}, lane_sum[SUM_WIDTH*i +: SUM_WIDTH]} + round_half;
            means[8*i +: 8] = rounded[i][2*setting_span +: 8];
        end
    end

    reg        mean_line_end;
    reg [6:0]  mean_events;
    reg [3:0]  mean_valid;
    reg [31:0] mean_bytes;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mean_line_end <= 1'b0;
            mean_events <= 7'd0;
            mean_valid <= 4'd0;
        end else begin
            mean_line_end <= lane_line_end;
            mean_events <= lane_events;
            mean_valid <= lane_valid;
        end
    end

    always @(posedge clk) begin
        if (|lane_valid) begin
            mean_bytes <= means;
        end
    end

    // hold the window frame state
    reg [1:0]  state;
    reg [2:0]  column_position;
    reg [63:0] assembly;
    reg [6:0]  row;
    reg [4:0]  word_in_row;
    reg        tail_active;
    reg        tail_first;
    reg [63:0] queue_head;
    reg [63:0] queue_next;
    reg [1:0]  queue_count;
    reg        lines_ok;
    reg [8:0]  write_pointer;
    reg [2:0]  start_index;
    reg [2:0]  end_index;

    // count the means that arrive
    wire [2:0]  mean_count = {2'b00, mean_valid[0]} + {2'b00, mean_valid[1]} + {2'b00, mean_valid[2]} + {2'b00, mean_valid[3]};
    wire [3:0]  position_sum = {1'b0, column_position} + {1'b0, mean_count};

    // choose the word to write
    // The row tail is filled first, and a real word that completes meanwhile
    // waits in the queue. Only the window's last row can follow a row tail at
    // once (spans 2 to 8, two lines per FC frame, the last source line starting
    // the row), and then at most two of its words complete before the tail ends.
    wire running = (state == RUN);
    wire real_ready = running & position_sum[3];
    wire fill_emit = (running & tail_active) | (state == FILL);
    wire queue_emit = running & ~tail_active & (queue_count != 2'd0);
    wire real_emit = real_ready & ~fill_emit & ~queue_emit;
    wire enqueue = real_ready & (fill_emit | queue_emit);
    wire emit = fill_emit | queue_emit | real_emit;

    // place up to four means after the columns already held
    // The first fill word carries the row's last columns, and the next row's
    // first columns can arrive with it, so they are placed over an empty word.
    wire [63:0] kept = tail_first ? 64'd0 : assembly;
    // Slot j takes the mean of lane j modulo 4. Each slot is written at a fixed
    // index, because a variable part-select write reads back wrong through Yosys.
    reg  [95:0] extended;
    reg  [3:0]  slot_offset;

    always @(*) begin
        extended = {32'd0, kept};
        for (integer j = 0; j < 11; j = j + 1) begin
            slot_offset = j[3:0] - {1'b0, column_position};
            if ((j[3:0] >= {1'b0, column_position}) & (slot_offset < {1'b0, mean_count})) begin
                extended[8*j +: 8] = mean_bytes[8*(j%4) +: 8];
            end
        end
    end

    wire [63:0] fill_word = tail_first ? assembly : 64'd0;
    wire [63:0] emit_word = fill_emit ? fill_word : (queue_emit ? queue_head : extended[63:0]);

    // judge the window frame
    wire [2:0] frame_sync;
    wire [8:0] read_sync;
    wire [8:0] write_pointer_gray = write_pointer ^ (write_pointer >> 1);
    wire [2:0] start_now_gray = start_index ^ (start_index >> 1);
    wire       fifo_full = (write_pointer_gray == {~read_sync[8:7], read_sync[6:0]});
    wire       queue_full = (start_now_gray == {~frame_sync[2:1], frame_sync[0]});
    wire       open = (state != IDLE);
    wire       bad_frame = mean_events[EVENT_END] & mean_events[EVENT_WINDOW] & ~mean_events[EVENT_GOOD];
    wire       lines_now = lines_ok | (mean_events[EVENT_END] & mean_events[EVENT_COVER] & mean_events[EVENT_GOOD]);
    // A truncation after the window's last line has arrived leaves the window
    // good, unless the window reaches past the source and still waits for the fill.
    wire       late_truncate = lines_now & ~setting_past_source;
    wire       bad_truncate = mean_events[EVENT_TRUNCATE] & ~late_truncate;
    wire       bad_event = open & (bad_frame | bad_truncate | mean_events[EVENT_START]);
    wire       overflow = emit & fifo_full;
    wire       write = ~flushing & emit & ~fifo_full & ~bad_event;
    wire       final_word = write & (row == 7'd119) & (word_in_row == 5'd19);
    wire       end_bad = bad_event | overflow;
    wire       end_good = ~end_bad & lines_now & (final_word | (state == DONE));
    wire       finish = ~flushing & open & (end_bad | end_good);
    wire       begin_window = ~flushing & mean_events[EVENT_START] & ~queue_full;
    wire       full_width = (setting_columns == 8'd160);
    wire [2:0] start_next = start_index + 3'd1;
    wire [2:0] end_next = end_index + 3'd1;
    wire [8:0] write_after = write_pointer + {8'd0, write};

    // bring the core pointers over
    // These synchronisers have no reset, so a link reset cannot make the FIFO
    // or the frame queue look free while the core side still reads them.
    genvar g;
    generate
        for (g = 0; g < 9; g = g + 1) begin : g_read_sync
            mvr_sync2 u_sync (
                .clk(clk),
                .rst_n(1'b1),
                .d(read_gray[g]),
                .q(read_sync[g])
            );
        end
        for (g = 0; g < 3; g = g + 1) begin : g_frame_sync
            mvr_sync2 u_sync (
                .clk(clk),
                .rst_n(1'b1),
                .d(frame_gray[g]),
                .q(frame_sync[g])
            );
        end
    endgenerate

    assign unread = (write_gray != read_sync) | (start_gray != frame_sync);

    // step the window frame
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            column_position <= 3'd0;
            assembly <= 64'd0;
            row <= 7'd0;
            word_in_row <= 5'd0;
            tail_active <= 1'b0;
            tail_first <= 1'b0;
            queue_count <= 2'd0;
            lines_ok <= 1'b0;
        end else if (flushing) begin
            state <= IDLE;
            tail_active <= 1'b0;
            tail_first <= 1'b0;
            queue_count <= 2'd0;
        end else if (begin_window) begin
            state <= RUN;
            column_position <= 3'd0;
            assembly <= 64'd0;
            row <= 7'd0;
            word_in_row <= 5'd0;
            tail_active <= 1'b0;
            tail_first <= 1'b0;
            queue_count <= 2'd0;
            lines_ok <= setting_no_lines;
        end else if (finish) begin
            state <= IDLE;
            tail_active <= 1'b0;
            tail_first <= 1'b0;
            queue_count <= 2'd0;
        end else begin
            if (final_word) begin
                state <= DONE;
            end else if (mean_events[EVENT_SOURCE] & running) begin
                state <= FILL;
            end
            if (lines_now) begin
                lines_ok <= 1'b1;
            end
            if (running) begin
                if (mean_line_end) begin
                    column_position <= 3'd0;
                end else begin
                    column_position <= position_sum[2:0];
                end
            end
            if (running) begin
                assembly <= real_ready ? {32'd0, extended[95:64]} : extended[63:0];
            end
            if (enqueue & ~queue_emit) begin
                queue_count <= queue_count + 2'd1;
            end else if (queue_emit & ~enqueue) begin
                queue_count <= queue_count - 2'd1;
            end
            if (write) begin
                if (word_in_row == 5'd19) begin
                    word_in_row <= 5'd0;
                    row <= row + 7'd1;
                    tail_active <= 1'b0;
                end else begin
                    word_in_row <= word_in_row + 5'd1;
                end
            end
            if (running & mean_line_end & ~full_width) begin
                tail_active <= 1'b1;
            end
            tail_first <= running & mean_line_end & ~full_width;
        end
    end

    // hold the words that wait for the row tail
    wire enqueue_head = enqueue & ((queue_count == 2'd0) | ((queue_count == 2'd1) & queue_emit));

    always @(posedge clk) begin
        if (enqueue_head) begin
            queue_head <= extended[63:0];
        end else if (queue_emit) begin
            queue_head <= queue_next;
        end
        if (enqueue & ~enqueue_head) begin
            queue_next <= extended[63:0];
        end
    end

    // write the FIFO
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_write <= 1'b0;
        end else begin
            sram_write <= write;
        end
    end

    always @(posedge clk) begin
        if (write) begin
            sram_address <= write_pointer[7:0];
            sram_data <= emit_word;
        end
    end

    // step the FIFO and frame queue pointers
    // These registers have no reset, so a link reset never moves what the
    // core side samples. Each Gray pointer shows a word or a queue entry a
    // cycle after it is written and holds while the link side flushes, so a
    // write cut by a reset is never shown. They are cleared only while the
    // core side requests a flush.
    always @(posedge clk) begin
        if (clear) begin
            write_pointer <= 9'd0;
            write_gray <= 9'd0;
            start_index <= 3'd0;
            end_index <= 3'd0;
            start_gray <= 3'd0;
            end_gray <= 3'd0;
        end else if (!flushing) begin
            write_pointer <= write_after;
            write_gray <= write_pointer_gray;
            start_gray <= start_now_gray;
            end_gray <= end_index ^ (end_index >> 1);
            if (begin_window) begin
                start_index <= start_next;
            end
            if (finish) begin
                end_index <= end_next;
            end
        end
    end

    // fill the frame queue entries
    always @(posedge clk) begin
        for (integer k = 0; k < 4; k = k + 1) begin
            if (begin_window & (start_index[1:0] == k[1:0])) begin
                start_positions[9*k +: 9] <= write_pointer;
            end
            if (finish & (end_index[1:0] == k[1:0])) begin
                end_positions[9*k +: 9] <= write_after;
                end_goods[k] <= end_good;
            end
        end
    end

endmodule
