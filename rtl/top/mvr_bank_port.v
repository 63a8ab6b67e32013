// Bank arbiter and input register

module mvr_bank_port (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         read_request,
    input  wire [10:0]  read_row,
    input  wire [3:0]   write_request,
    input  wire [43:0]  write_row,
    input  wire [255:0] write_data,
    output wire [3:0]   write_grant,
    output wire         granted,
    output reg          bank_enable,
    output reg          bank_write,
    output reg  [10:0]  bank_row,
    output reg  [63:0]  bank_data
);

    reg  [1:0]  last_writer;
    reg  [3:0]  rotation_pick;
    reg  [1:0]  candidate;
    reg         found;
    reg  [1:0]  winner;
    reg  [10:0] writer_row;
    reg  [63:0] writer_data;
    integer     step;
    integer     w;

    // pick the first requesting writer after the last winner
    always @(*) begin
        rotation_pick = 4'd0;
        found = 1'b0;
        candidate = 2'd0;
        for (step = 1; step <= 4; step = step + 1) begin
            candidate = last_writer + step[1:0];
            if (!found && write_request[candidate]) begin
                rotation_pick[candidate] = 1'b1;
                found = 1'b1;
            end
        end
    end

    // let the reader win its bank
    assign write_grant = read_request ? 4'd0 : rotation_pick;
    assign granted = read_request | (|rotation_pick);

    // select the winning writer's row and data
    always @(*) begin
        writer_row = 11'd0;
        writer_data = 64'd0;
        winner = 2'd0;
        for (w = 0; w < 4; w = w + 1) begin
            if (rotation_pick[w]) begin
                writer_row = writer_row | write_row[11*w +: 11];
                writer_data = writer_data | write_data[64*w +: 64];
                winner = w[1:0];
            end
        end
    end

    // advance the round robin on every writer win
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_writer <= 2'd3;
        end else if (|write_grant) begin
            last_writer <= winner;
        end
    end

    // capture the winner in the input register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_enable <= 1'b0;
        end else begin
            bank_enable <= granted;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_write <= 1'b0;
            bank_row <= 11'd0;
        end else if (granted) begin
            bank_write <= ~read_request;
            bank_row <= read_request ? read_row : writer_row;
        end
    end

    always @(posedge clk) begin
        if (|write_grant) begin
            bank_data <= writer_data;
        end
    end

endmodule
