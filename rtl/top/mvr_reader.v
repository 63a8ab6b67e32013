// Window reader

module mvr_reader (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [7:0]   active_background,
    input  wire [71:0]  active_window,
    input  wire         frame_pending,
    output reg          frame_take,
    input  wire         flush,
    output wire [3:0]   front_request,
    output wire [3:0]   front_first,
    input  wire [3:0]   front_valid,
    input  wire [3:0]   front_buffer,
    output wire [3:0]   release_bar,
    output reg          read_valid,
    output reg  [9:0]   read_bank,
    output reg  [10:0]  read_row,
    input  wire [319:0] pair_data,
    output wire         fifo_write,
    output wire [64:0]  fifo_data,
    input  wire [3:0]   fifo_level,
    output wire         busy
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] COVER = 3'd1;
    localparam [2:0] ASK = 3'd2;
    localparam [2:0] ROWS = 3'd3;
    localparam [2:0] GROUPS = 3'd4;
    localparam [2:0] DRAIN = 3'd5;

    reg  [2:0]  state;
    reg  [8:0]  line;
    reg  [6:0]  group;
    reg  [3:0]  in_flight;

    // window settings
    wire [3:0]  window_enable;
    wire [3:0]  window_zoom;
    wire [35:0] window_top;
    wire [27:0] window_column;

    // per-window line state
    reg  [9:0]  relative_line [0:3];
    reg  [7:0]  relative_column [0:3];
    reg  [6:0]  window_line [0:3];
    reg  [7:0]  row_offset [0:3];
    reg  [3:0]  line_covers;
    reg  [3:0]  line_first;
    reg  [3:0]  line_last;
    reg  [3:0]  line_front_valid;
    reg  [3:0]  line_front_buffer;

    // group selection
    reg  [3:0]  column_covers;
    reg  [1:0]  top_window;
    reg         top_found;
    wire        space;
    wire        issue;
    wire        take_now;
    wire        abort;
    wire        discard;
    reg  [2:0]  purge;
    wire        frame_enabled;
    wire        drained;
    integer     n_line;
    integer     n_window;
    integer     n_row;
    integer     n_column;

    // address stage
    reg         select_valid;
    reg         select_read;
    reg  [1:0]  select_window;
    reg  [4:0]  select_column;
    reg         select_half;
    reg         select_zoom;
    reg         select_flag;
    wire [4:0]  bank_sum;
    wire [3:0]  bank_index;
    wire [9:0]  bank_onehot;

    // tag pipeline, stages 0 to 5
    reg  [5:0]  tag_valid;
    reg  [5:0]  tag_read;
    reg  [5:0]  tag_zoom;
    reg  [5:0]  tag_half;
    reg  [5:0]  tag_flag;
    reg  [4:0]  tag_pair [0:4];
    reg  [63:0] collect;
    reg  [63:0] pair_pick;
    wire [63:0] zoomed;
    wire [63:0] background;
    wire [63:0] entry;
    integer     p_tag;
    integer     p_pick;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_window
            assign window_enable[k] = active_window[18*k + 17];
            assign window_zoom[k] = active_window[18*k + 16];
            assign window_top[9*k +: 9] = active_window[18*k + 7 +: 9];
            assign window_column[7*k +: 7] = active_window[18*k +: 7];
        end
    endgenerate

    // take each output frame start once, and give up a frame still running
    assign take_now = frame_pending & ~flush & ~frame_take & (state == IDLE) & drained & (purge == 3'd0);
    assign abort = frame_pending & ~flush & ~frame_take & ((state != IDLE) | ~drained);
    assign discard = flush | abort;
    assign frame_enabled = |window_enable;

    // Discarded reads still pass the bank pipeline, so wait until they
    // have left it before a new output frame starts.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            purge <= 3'd0;
        end else if (discard) begin
            purge <= 3'd7;
        end else if (purge != 3'd0) begin
            purge <= purge - 3'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_take <= 1'b0;
        end else begin
            frame_take <= take_now;
        end
    end

    // step the line sequence
    assign drained = in_flight == 4'd0;
    assign space = ({1'b0, in_flight} + {1'b0, fifo_level}) < 5'd8;
    assign issue = (state == GROUPS) & space & ~discard;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            line <= 9'd0;
            group <= 7'd0;
        end else if (discard) begin
            state <= IDLE;
        end else if (take_now) begin
            state <= frame_enabled ? COVER : IDLE;
            line <= 9'd0;
        end else begin
            case (state)
                COVER: state <= ASK;
                ASK: state <= ROWS;
                ROWS: begin
                    state <= GROUPS;
                    group <= 7'd0;
                end
                GROUPS: begin
                    if (issue) begin
                        group <= group + 7'd1;
                        if (group == 7'd79) begin
                            state <= DRAIN;
                        end
                    end
                end
                DRAIN: begin
                    if (drained) begin
                        if (line == 9'd479) begin
                            state <= IDLE;
                        end else begin
                            state <= COVER;
                            line <= line + 9'd1;
                        end
                    end
                end
                default: state <= IDLE;
            endcase
        end
    end

    // track each window's line relative to its top
    always @(posedge clk) begin
        for (n_line = 0; n_line < 4; n_line = n_line + 1) begin
            if (take_now) begin
                relative_line[n_line] <= 10'd0 - {1'b0, window_top[9*n_line +: 9]};
            end else if ((state == DRAIN) & drained) begin
                relative_line[n_line] <= relative_line[n_line] + 10'd1;
            end
        end
    end

    // find the windows that cover this line
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_cover
            wire       covered;
            wire [8:0] height;

            assign height = window_zoom[k] ? 9'd240 : 9'd120;
            assign covered = window_enable[k] & ~relative_line[k][9] & (relative_line[k][8:0] < height);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    line_covers[k] <= 1'b0;
                    line_first[k] <= 1'b0;
                    line_last[k] <= 1'b0;
                end else if (take_now | discard) begin
                    line_covers[k] <= 1'b0;
                    line_first[k] <= 1'b0;
                    line_last[k] <= 1'b0;
                end else if (state == COVER) begin
                    line_covers[k] <= covered;
                    line_first[k] <= covered & (relative_line[k][8:0] == 9'd0);
                    line_last[k] <= covered & ((relative_line[k][8:0] == height - 9'd1) | (line == 9'd479));
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (state == COVER) begin
            for (n_window = 0; n_window < 4; n_window = n_window + 1) begin
                window_line[n_window] <= window_zoom[n_window] ? relative_line[n_window][7:1] : relative_line[n_window][6:0];
            end
        end
    end

    // ask the manager for every covering window's front
    assign front_request = (state == ASK) ? line_covers : 4'd0;
    assign front_first = (state == ASK) ? line_first : 4'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_front_valid <= 4'd0;
            line_front_buffer <= 4'd0;
        end else if (state == ASK) begin
            line_front_valid <= front_valid & line_covers;
            line_front_buffer <= front_buffer;
        end
    end

    // form each window's row offset within its bank rows for this line
    always @(posedge clk) begin
        for (n_row = 0; n_row < 4; n_row = n_row + 1) begin
            if (state == ROWS) begin
                row_offset[n_row] <= (line_front_buffer[n_row] ? 8'd120 : 8'd0) + {1'b0, window_line[n_row]};
                relative_column[n_row] <= 8'd0 - {1'b0, window_column[7*n_row +: 7]};
            end else if (issue) begin
                relative_column[n_row] <= relative_column[n_row] + 8'd1;
            end
        end
    end

    // release the bar of each window whose last line has returned
    assign release_bar = ((state == DRAIN) & drained & ~discard) ? line_last : {4{discard}};

    // pick the top window of this group
    always @(*) begin
        for (n_column = 0; n_column < 4; n_column = n_column + 1) begin
            column_covers[n_column] = line_covers[n_column] & ~relative_column[n_column][7]
                               & (relative_column[n_column][6:0] < (window_zoom[n_column] ? 7'd40 : 7'd20));
        end
        top_found = |column_covers;
        top_window = column_covers[0] ? 2'd0 : (column_covers[1] ? 2'd1 : (column_covers[2] ? 2'd2 : 2'd3));
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_valid <= 1'b0;
        end else begin
            select_valid <= issue & ~discard;
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            select_read <= top_found & line_front_valid[top_window];
            select_window <= top_window;
            select_column <= window_zoom[top_window] ? relative_column[top_window][5:1] : relative_column[top_window][4:0];
            select_half <= relative_column[top_window][0];
            select_zoom <= top_found & window_zoom[top_window];
            select_flag <= (line == 9'd0) & (group == 7'd0);
        end
    end

    // map window column to bank and row
    assign bank_sum = select_column + {2'd0, select_window, 1'b0} + {3'd0, select_window};
    assign bank_index = (bank_sum >= 5'd20) ? bank_sum[3:0] - 4'd4 : ((bank_sum >= 5'd10) ? bank_sum[3:0] - 4'd10 : bank_sum[3:0]);
    assign bank_onehot = 10'd1 << bank_index;

    // load the request register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= select_valid & select_read & ~discard;
        end
    end

    always @(posedge clk) begin
        if (select_valid & select_read) begin
            read_bank <= bank_onehot;
            read_row <= {10'd240 * {8'd0, select_window} + {2'd0, row_offset[select_window]}, select_column >= 5'd10};
        end
    end

    // carry each slot's tag alongside its read
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid <= 6'd0;
        end else if (discard) begin
            tag_valid <= 6'd0;
        end else begin
            tag_valid <= {tag_valid[4:0], select_valid};
        end
    end

    always @(posedge clk) begin
        tag_read <= {tag_read[4:0], select_read};
        tag_zoom <= {tag_zoom[4:0], select_zoom};
        tag_half <= {tag_half[4:0], select_half};
        tag_flag <= {tag_flag[4:0], select_flag};
        tag_pair[0] <= bank_onehot[4:0] | bank_onehot[9:5];
        for (p_tag = 1; p_tag < 5; p_tag = p_tag + 1) begin
            tag_pair[p_tag] <= tag_pair[p_tag - 1];
        end
    end

    // collect the read word from its bank pair
    always @(*) begin
        pair_pick = 64'd0;
        for (p_pick = 0; p_pick < 5; p_pick = p_pick + 1) begin
            if (tag_pair[4][p_pick]) begin
                pair_pick = pair_pick | pair_data[64*p_pick +: 64];
            end
        end
    end

    always @(posedge clk) begin
        if (tag_valid[4] & tag_read[4]) begin
            collect <= pair_pick;
        end
    end

    // zoom and fill the entry
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_pixel
            assign zoomed[8*k +: 8] = tag_half[5] ? collect[8*(4 + k/2) +: 8] : collect[8*(k/2) +: 8];
            assign background[8*k +: 8] = active_background;
        end
    endgenerate

    assign entry = ~tag_read[5] ? background : (tag_zoom[5] ? zoomed : collect);
    assign fifo_write = tag_valid[5] & ~flush;
    assign fifo_data = {tag_flag[5], entry};

    // count slots from selection to the FIFO write
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_flight <= 4'd0;
        end else if (discard) begin
            in_flight <= 4'd0;
        end else if (issue != fifo_write) begin
            in_flight <= issue ? in_flight + 4'd1 : in_flight - 4'd1;
        end
    end

    assign busy = (state != IDLE) | ~drained | frame_take | (purge != 3'd0);

endmodule
