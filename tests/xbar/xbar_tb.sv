// Crossbar rate testbench

`timescale 1ns/1ps

module xbar_tb;

    localparam int CYCLES = 2000;
    localparam int WARMUP = 8;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg read_valid = 1'b0;
    reg [9:0] read_bank = 10'd0;
    reg [10:0] read_row = 11'd0;
    reg [3:0] write_valid = 4'd0;
    reg [39:0] write_bank = 40'd0;
    reg [43:0] write_row = 44'd0;
    reg [255:0] write_data = 256'd0;
    wire [3:0] write_grant;
    wire [4:0] pair_grant;
    wire [9:0] bank_enable;
    wire [9:0] bank_write;
    wire [109:0] bank_row;
    wire [639:0] bank_data;

    mvr_crossbar dut (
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

    bit conflict = 1'b0;
    int target [4];
    int read_target;
    int cycle = 0;
    int accesses = 0;
    int errors = 0;
    int writes_done [4];

    // expected bank input registers after the next edge
    bit expect_enable [10];
    bit expect_write [10];
    reg [10:0] expect_row [10];
    reg [63:0] expect_data [10];

    always #(11.42857 / 2.0) clk = ~clk;

    // Present one read and four writes, each writer holding its request until granted
    task automatic present(int base);
        read_valid = 1'b1;
        read_target = base % 10;
        read_bank = 10'd1 << read_target;
        read_row = 11'(base * 7);
        write_valid = 4'b1111;
        for (int w = 0; w < 4; w++) begin
            if (writes_done[w] >= 0) begin
                target[w] = (base + w + 1) % 10;
                if (conflict && w == 1) target[w] = target[0];
                write_bank[10 * w +: 10] = 10'd1 << target[w];
                write_row[11 * w +: 11] = 11'(base * 13 + w);
                write_data[64 * w +: 64] = {32'(base), 32'(w + 100)};
            end
        end
    endtask

    initial begin
        if ($test$plusargs("conflict")) conflict = 1'b1;
        $display("crossbar rate run, %s", conflict ? "writers 0 and 1 on one bank" : "five different banks");
        for (int w = 0; w < 4; w++) writes_done[w] = 0;
        for (int k = 0; k < 10; k++) expect_enable[k] = 1'b0;
        #30;
        rst_n = 1'b1;
        @(negedge clk);
        present(0);
    end

    always @(posedge clk) begin
        if (rst_n) begin
            int served;
            bit granted_writer [4];

            // compare the registers captured at the last edge
            served = 0;
            for (int k = 0; k < 10; k++) begin
                if (bank_enable[k] != expect_enable[k]) begin
                    errors++;
                    if (errors < 5) $display("ERROR cycle %0d bank %0d enable %b, expected %b", cycle, k, bank_enable[k], expect_enable[k]);
                end else if (expect_enable[k]) begin
                    if (bank_write[k] != expect_write[k] || bank_row[11 * k +: 11] != expect_row[k]
                        || (expect_write[k] && bank_data[64 * k +: 64] != expect_data[k])) begin
                        errors++;
                        if (errors < 5) $display("ERROR cycle %0d bank %0d carries the wrong access", cycle, k);
                    end else begin
                        served++;
                    end
                end
            end
            if (cycle > WARMUP) accesses += served;

            // predict this edge's capture from the requests and grants
            for (int k = 0; k < 10; k++) expect_enable[k] = 1'b0;
            if (read_valid) begin
                expect_enable[read_target] = 1'b1;
                expect_write[read_target] = 1'b0;
                expect_row[read_target] = read_row;
            end
            for (int w = 0; w < 4; w++) begin
                granted_writer[w] = write_grant[w];
                if (write_grant[w]) begin
                    if (expect_enable[target[w]]) begin
                        errors++;
                        $display("ERROR cycle %0d writer %0d granted on a bank already served", cycle, w);
                    end
                    expect_enable[target[w]] = 1'b1;
                    expect_write[target[w]] = 1'b1;
                    expect_row[target[w]] = write_row[11 * w +: 11];
                    expect_data[target[w]] = write_data[64 * w +: 64];
                end
            end
            cycle++;
            if (cycle == CYCLES + WARMUP + 1) begin
                real rate;
                rate = real'(accesses) / real'(CYCLES);
                $display("FIGURE xbar_accesses_per_cycle %0.3f", rate);
                if (errors == 0 && rate >= 5.0) $display("XBAR PASS");
                else $display("XBAR FAIL (%0d errors, %0.3f accesses per cycle, 5.0 needed)", errors, rate);
                $finish;
            end
            @(negedge clk);
            for (int w = 0; w < 4; w++) writes_done[w] = granted_writer[w] ? 0 : -1;
            present(cycle);
        end
    end

    initial begin
        #100000;
        $display("XBAR FAIL (watchdog)");
        $finish;
    end

endmodule
