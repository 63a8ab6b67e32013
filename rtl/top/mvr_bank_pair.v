// Bank pair with capture and pair select

module mvr_bank_pair (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        low_enable,
    input  wire        low_write,
    input  wire [10:0] low_row,
    input  wire [63:0] low_data,
    input  wire        high_enable,
    input  wire        high_write,
    input  wire [10:0] high_row,
    input  wire [63:0] high_data,
    output reg  [63:0] read_data,
    output wire        busy
);

    wire [63:0] low_dout;
    wire [63:0] high_dout;
    reg         low_sampled;
    reg         high_sampled;
    reg  [63:0] low_capture;
    reg  [63:0] high_capture;
    reg         capture_valid;
    reg         capture_high;

    // banks k and k+5
    mvr_sram_1p_2048x64 u_low (
        .clk(clk),
        .enable(low_enable),
        .write(low_write),
        .addr(low_row),
        .write_data(low_data),
        .read_data(low_dout)
    );

    mvr_sram_1p_2048x64 u_high (
        .clk(clk),
        .enable(high_enable),
        .write(high_write),
        .addr(high_row),
        .write_data(high_data),
        .read_data(high_dout)
    );

    // mark the reads that each bank samples
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low_sampled <= 1'b0;
            high_sampled <= 1'b0;
        end else begin
            low_sampled <= low_enable & ~low_write;
            high_sampled <= high_enable & ~high_write;
        end
    end

    // capture each bank's output right at its pins
    always @(posedge clk) begin
        if (low_sampled) begin
            low_capture <= low_dout;
        end
    end

    always @(posedge clk) begin
        if (high_sampled) begin
            high_capture <= high_dout;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_valid <= 1'b0;
            capture_high <= 1'b0;
        end else begin
            capture_valid <= low_sampled | high_sampled;
            capture_high <= high_sampled;
        end
    end

    // select the bank that read
    always @(posedge clk) begin
        if (capture_valid) begin
            read_data <= capture_high ? high_capture : low_capture;
        end
    end

    assign busy = low_sampled | high_sampled | capture_valid;

endmodule
