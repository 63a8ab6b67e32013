// Regional clock gate with enable register

module mvr_region_gate #(
    parameter RESET_OPEN = 1'b0
) (
    input  wire clk,
    input  wire rst_n,
    input  wire wake,
    input  wire scan_en,
    output wire gated_clk
);

    reg enable;

    // The register sits beside the gate on the ungated leaf clock, so its
    // launch matches every other sink and the gate sees it one cycle later.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable <= RESET_OPEN;
        end else begin
            enable <= wake;
        end
    end

    mvr_clock_gate u_gate (
        .clk(clk),
        .enable(enable),
        .scan_en(scan_en),
        .gated_clk(gated_clk)
    );

endmodule
