// Frame store crossbar

module mvr_crossbar (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         read_valid,
    input  wire [9:0]   read_bank,
    input  wire [10:0]  read_row,
    input  wire [3:0]   write_valid,
    input  wire [39:0]  write_bank,
    input  wire [43:0]  write_row,
    input  wire [255:0] write_data,
    output wire [3:0]   write_grant,
    output wire [4:0]   pair_grant,
    output wire [9:0]   bank_enable,
    output wire [9:0]   bank_write,
    output wire [109:0] bank_row,
    output wire [639:0] bank_data
);

    wire [9:0]  bank_granted;
    wire [39:0] bank_write_grant;
    reg  [3:0]  grant_any;
    integer     b;

    genvar k;
    generate
        for (k = 0; k < 10; k = k + 1) begin : g_bank
            wire [3:0] write_request;

            // gather the writers that address this bank
            assign write_request[0] = write_valid[0] & write_bank[k];
            assign write_request[1] = write_valid[1] & write_bank[10 + k];
            assign write_request[2] = write_valid[2] & write_bank[20 + k];
            assign write_request[3] = write_valid[3] & write_bank[30 + k];

            mvr_bank_port u_port (
                .clk(clk),
                .rst_n(rst_n),
                .read_request(read_valid & read_bank[k]),
                .read_row(read_row),
                .write_request(write_request),
                .write_row(write_row),
                .write_data(write_data),
                .write_grant(bank_write_grant[4*k +: 4]),
                .granted(bank_granted[k]),
                .bank_enable(bank_enable[k]),
                .bank_write(bank_write[k]),
                .bank_row(bank_row[11*k +: 11]),
                .bank_data(bank_data[64*k +: 64])
            );
        end
    endgenerate

    // return each writer's grant from whichever bank it addressed
    always @(*) begin
        grant_any = 4'd0;
        for (b = 0; b < 10; b = b + 1) begin
            grant_any = grant_any | bank_write_grant[4*b +: 4];
        end
    end

    assign write_grant = grant_any;

    // wake a bank pair for every grant to either of its banks
    assign pair_grant = bank_granted[4:0] | bank_granted[9:5];

endmodule
