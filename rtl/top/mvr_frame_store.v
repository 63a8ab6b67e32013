// Frame store banks and crossbar

module mvr_frame_store (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         read_valid,
    input  wire [9:0]   read_bank,
    input  wire [10:0]  read_row,
    input  wire [3:0]   write_valid,
    input  wire [39:0]  write_bank,
    input  wire [43:0]  write_row,
    input  wire [255:0] write_data,
    output wire [3:0]   write_grant,
    output wire [319:0] pair_data
);

    wire [4:0]   pair_grant;
    wire [9:0]   bank_enable;
    wire [9:0]   bank_write;
    wire [109:0] bank_row;
    wire [639:0] bank_data;

    mvr_crossbar u_crossbar (
        .clk(clk),
        .rst_n(rst_n),
        .read_valid(read_valid),
        .read_bank(read_bank),
        .read_row(read_row),
        .write_valid(write_valid),
        .write_bank(write_bank),
        .write_row(write_row),
        .write_data(write_data),
        .write_grant(write_grant),
        .pair_grant(pair_grant),
        .bank_enable(bank_enable),
        .bank_write(bank_write),
        .bank_row(bank_row),
        .bank_data(bank_data)
    );

    genvar k;
    generate
        for (k = 0; k < 5; k = k + 1) begin : g_pair
            wire pair_clk;
            wire pair_busy;
            wire pair_wake;

            // open the pair from a grant until its last read is selected
            assign pair_wake = pair_grant[k] | bank_enable[k] | bank_enable[k + 5] | pair_busy;

            mvr_region_gate #(
                .RESET_OPEN(1'b0)
            ) u_gate (
                .clk(clk),
                .rst_n(rst_n),
                .wake(pair_wake),
                .scan_en(scan_en),
                .gated_clk(pair_clk)
            );

            mvr_bank_pair u_pair (
                .clk(pair_clk),
                .rst_n(rst_n),
                .low_enable(bank_enable[k]),
                .low_write(bank_write[k]),
                .low_row(bank_row[11*k +: 11]),
                .low_data(bank_data[64*k +: 64]),
                .high_enable(bank_enable[k + 5]),
                .high_write(bank_write[k + 5]),
                .high_row(bank_row[11*(k + 5) +: 11]),
                .high_data(bank_data[64*(k + 5) +: 64]),
                .read_data(pair_data[64*k +: 64]),
                .busy(pair_busy)
            );
        end
    endgenerate

endmodule
