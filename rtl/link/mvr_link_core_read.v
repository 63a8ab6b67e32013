// Core-side frame reader

module mvr_link_core_read (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        go,
    input  wire [8:0]  write_gray,
    input  wire [2:0]  start_gray,
    input  wire [2:0]  end_gray,
    input  wire [35:0] start_positions,
    input  wire [35:0] end_positions,
    input  wire [3:0]  end_goods,
    output reg  [8:0]  read_gray,
    output reg  [2:0]  frame_gray,
    output wire        sram_read,
    output wire [7:0]  sram_address,
    input  wire [63:0] sram_data,
    output reg         wr_valid,
    output reg  [63:0] wr_data,
    output reg  [11:0] wr_index,
    output reg         wr_first,
    output reg         wr_last,
    output reg         wr_good,
    input  wire        wr_credit
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] ACTIVE = 2'd1;
    localparam [1:0] ABORT = 2'd2;

    reg  [1:0]  state;
    reg  [8:0]  read_pointer;
    reg  [2:0]  frame_index;
    reg         end_known;
    reg  [8:0]  end_position;
    reg         end_good;
    reg  [11:0] out_index;
    reg         pending_valid;
    reg         ahead_valid;
    reg  [63:0] ahead_data;
    reg  [2:0]  credit;
    reg         credit_return;

    // bring the link pointers over
    wire [8:0] write_sync;
    wire [2:0] start_sync;
    wire [2:0] end_sync;

    genvar g;
    generate
        for (g = 0; g < 9; g = g + 1) begin : g_write_sync
            mvr_sync2 u_sync (
                .clk(clk),
                .rst_n(rst_n),
                .d(write_gray[g]),
                .q(write_sync[g])
            );
        end
        for (g = 0; g < 3; g = g + 1) begin : g_frame_sync
            mvr_sync2 u_start_sync (
                .clk(clk),
                .rst_n(rst_n),
                .d(start_gray[g]),
                .q(start_sync[g])
            );
            mvr_sync2 u_end_sync (
                .clk(clk),
                .rst_n(rst_n),
                .d(end_gray[g]),
                .q(end_sync[g])
            );
        end
    endgenerate

    // look at the head of the frame queue
    wire [1:0] head = frame_index[1:0];
    wire [8:0] head_start = start_positions[9*head +: 9];
    wire       start_seen = (start_sync != frame_gray);
    wire       end_seen = (end_sync != frame_gray);
    wire       words_seen = (write_sync != read_gray);
    wire       active = (state == ACTIVE);
    wire       at_end = end_known & (read_pointer == end_position);

    // send a beat when a credit is left
    wire       credit_ok = (credit != 3'd0);
    wire       need_status = (out_index == 12'd2399);
    wire       last_good = need_status & end_known & end_good;
    wire       beat_data = go & active & ahead_valid & (~need_status | end_known) & credit_ok;
    wire       drained = at_end & ~pending_valid & ~ahead_valid;
    wire       beat_fail = credit_ok & ((go & active & drained) | (state == ABORT));
    wire       beat = beat_data | beat_fail;
    wire       frame_done = (beat_data & last_good) | beat_fail;

    // read ahead of the beat
    // The SRAM keeps its output until its next read, so a word may wait there
    // while the read-ahead register is full.
    wire       load_ahead = pending_valid & (~ahead_valid | beat_data);
    wire       issue = go & active & words_seen & ~at_end & (~pending_valid | load_ahead);
    wire [8:0] read_next = read_pointer + 9'd1;
    wire [2:0] frame_next = frame_index + 3'd1;

    assign sram_read = issue;
    assign sram_address = read_pointer[7:0];

    // follow the frame
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            read_pointer <= 9'd0;
            read_gray <= 9'd0;
            frame_index <= 3'd0;
            frame_gray <= 3'd0;
            end_known <= 1'b0;
            end_position <= 9'd0;
            end_good <= 1'b0;
            out_index <= 12'd0;
            pending_valid <= 1'b0;
            ahead_valid <= 1'b0;
        end else if (!go) begin
            read_pointer <= 9'd0;
            read_gray <= 9'd0;
            frame_index <= 3'd0;
            frame_gray <= 3'd0;
            end_known <= 1'b0;
            pending_valid <= 1'b0;
            ahead_valid <= 1'b0;
            if (state == ACTIVE) begin
                state <= ABORT;
            end else if (beat_fail) begin
                state <= IDLE;
            end
            if (beat) begin
                out_index <= out_index + 12'd1;
            end
        end else begin
            case (state)
                IDLE: begin
                    if (start_seen) begin
                        if (read_pointer == head_start) begin
                            state <= ACTIVE;
                            out_index <= 12'd0;
                            end_known <= 1'b0;
                        end else begin
                            read_pointer <= read_next;
                            read_gray <= read_next ^ (read_next >> 1);
                        end
                    end
                end
                ACTIVE: begin
                    if (issue) begin
                        read_pointer <= read_next;
                        read_gray <= read_next ^ (read_next >> 1);
                    end
                    if (~end_known & end_seen) begin
                        end_known <= 1'b1;
                        end_position <= end_positions[9*head +: 9];
                        end_good <= end_goods[head];
                    end
                    pending_valid <= issue | (pending_valid & ~load_ahead);
                    if (load_ahead) begin
                        ahead_valid <= 1'b1;
                    end else if (beat_data) begin
                        ahead_valid <= 1'b0;
                    end
                    if (beat) begin
                        out_index <= out_index + 12'd1;
                    end
                    if (frame_done) begin
                        state <= IDLE;
                        frame_index <= frame_next;
                        frame_gray <= frame_next ^ (frame_next >> 1);
                        pending_valid <= 1'b0;
                        ahead_valid <= 1'b0;
                    end
                end
                default: begin
                    if (beat_fail) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (load_ahead) begin
            ahead_data <= sram_data;
        end
    end

    // count credits
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_return <= 1'b0;
            credit <= 3'd4;
        end else begin
            credit_return <= wr_credit;
            credit <= credit - {2'b00, beat} + {2'b00, credit_return};
        end
    end

    // drive the write port
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_valid <= 1'b0;
            wr_data <= 64'd0;
            wr_index <= 12'd0;
            wr_first <= 1'b0;
            wr_last <= 1'b0;
            wr_good <= 1'b0;
        end else begin
            wr_valid <= beat;
            if (beat) begin
                wr_data <= beat_data ? ahead_data : 64'd0;
                wr_index <= out_index;
                wr_first <= (out_index == 12'd0);
                wr_last <= beat_fail | last_good;
                wr_good <= beat_data & last_good;
            end
        end
    end

endmodule
