// Writer queue of one link

module mvr_writer_queue #(
    parameter SOURCE = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        wr_valid,
    input  wire [63:0] wr_data,
    input  wire        wr_first,
    input  wire        wr_last,
    input  wire        wr_good,
    output reg         wr_credit,
    output wire        frame_start,
    input  wire        frame_accept,
    input  wire        frame_buffer,
    output reg         frame_end_good,
    output reg         frame_end_bad,
    output wire        write_valid,
    output wire [9:0]  write_bank,
    output wire [10:0] write_row,
    output wire [63:0] write_data,
    input  wire        write_grant,
    output wire        busy
);

    localparam [3:0]  FIRST_BANK = (3 * SOURCE) % 10;
    localparam [10:0] BUFFER0_ROW = 240 * (2 * SOURCE);
    localparam [10:0] BUFFER1_ROW = 240 * (2 * SOURCE + 1);

    // entry fields
    reg  [63:0] entry_data [0:3];
    reg  [9:0]  entry_bank [0:3];
    reg  [10:0] entry_row0 [0:3];
    reg  [10:0] entry_row1 [0:3];
    reg  [3:0]  entry_first;
    reg  [3:0]  entry_last_good;
    reg  [3:0]  entry_fail;

    reg  [1:0]  write_pointer;
    reg  [1:0]  read_pointer;
    reg  [2:0]  count;

    // beat position in the window frame
    reg  [4:0]  next_column;
    reg  [9:0]  next_bank;
    reg  [10:0] next_row0;
    reg  [10:0] next_row1;
    wire [4:0]  beat_column;
    wire [9:0]  beat_bank;
    wire [10:0] beat_row0;
    wire [10:0] beat_row1;
    wire        line_step;
    wire        beat_fail;

    // head state
    reg         head_resolved;
    reg         writing;
    reg         buffer;
    wire        head_valid;
    wire        head_first;
    wire        head_last_good;
    wire        head_fail;
    wire        head_ready;
    wire        head_write;
    wire        end_pending;
    wire        pop;

    // place the beat in its bank and row
    assign beat_column = wr_first ? 5'd0 : next_column;
    assign beat_bank = wr_first ? (10'd1 << FIRST_BANK) : next_bank;
    assign beat_row0 = wr_first ? BUFFER0_ROW : next_row0;
    assign beat_row1 = wr_first ? BUFFER1_ROW : next_row1;
    assign line_step = (beat_column == 5'd9) | (beat_column == 5'd19);
    assign beat_fail = wr_last & ~wr_good;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_column <= 5'd0;
            next_bank <= 10'd1;
            next_row0 <= 11'd0;
            next_row1 <= 11'd0;
        end else if (wr_valid) begin
            next_column <= (beat_column == 5'd19) ? 5'd0 : beat_column + 5'd1;
            next_bank <= {beat_bank[8:0], beat_bank[9]};
            next_row0 <= beat_row0 + {10'd0, line_step};
            next_row1 <= beat_row1 + {10'd0, line_step};
        end
    end

    // store the beat
    always @(posedge clk) begin
        if (wr_valid) begin
            entry_data[write_pointer] <= wr_data;
            entry_bank[write_pointer] <= beat_bank;
            entry_row0[write_pointer] <= beat_row0;
            entry_row1[write_pointer] <= beat_row1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_first <= 4'd0;
            entry_last_good <= 4'd0;
            entry_fail <= 4'd0;
        end else if (wr_valid) begin
            entry_first[write_pointer] <= wr_first & ~beat_fail;
            entry_last_good[write_pointer] <= wr_last & wr_good;
            entry_fail[write_pointer] <= beat_fail;
        end
    end

    // move the pointers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 3'd0;
        end else begin
            if (wr_valid) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            if (wr_valid != pop) begin
                count <= wr_valid ? count + 3'd1 : count - 3'd1;
            end
        end
    end

    // read the head
    assign head_valid = count != 3'd0;
    assign head_first = entry_first[read_pointer];
    assign head_last_good = entry_last_good[read_pointer];
    assign head_fail = entry_fail[read_pointer];

    // A frame start waits one cycle behind a frame end, so the manager
    // takes one writer event per cycle and in queue order.
    assign end_pending = frame_end_good | frame_end_bad;
    assign frame_start = head_valid & head_first & ~head_resolved & ~end_pending;
    assign head_ready = head_valid & (~head_first | head_resolved);
    assign head_write = head_ready & ~head_fail & writing;
    assign pop = head_write ? write_grant : head_ready;

    // track the frame that the head belongs to
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_resolved <= 1'b0;
            writing <= 1'b0;
            buffer <= 1'b0;
        end else begin
            if (frame_start) begin
                head_resolved <= 1'b1;
                writing <= frame_accept;
                buffer <= frame_buffer;
            end else if (pop) begin
                head_resolved <= 1'b0;
                if (head_fail | head_last_good) begin
                    writing <= 1'b0;
                end
            end
        end
    end

    // report frame ends after their last write is granted
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_end_good <= 1'b0;
            frame_end_bad <= 1'b0;
            wr_credit <= 1'b0;
        end else begin
            frame_end_good <= pop & head_write & head_last_good;
            frame_end_bad <= pop & writing & head_fail;
            wr_credit <= pop;
        end
    end

    // request the bank
    assign write_valid = head_write;
    assign write_bank = entry_bank[read_pointer];
    assign write_row = buffer ? entry_row1[read_pointer] : entry_row0[read_pointer];
    assign write_data = entry_data[read_pointer];

    assign busy = head_valid | wr_credit | end_pending;

endmodule
