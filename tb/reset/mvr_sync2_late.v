// Synchroniser model with late capture

// The reset sweep builds the design with this model in place of the RTL's
// two-stage synchroniser. An input bit that changes less than APERTURE_NS
// before a clock edge is taken at that edge or one edge later, at random, as
// a first stage that goes metastable can resolve either way. A crossing that
// changes more than one bit at a time then shows the reading side a value
// that never stood.
module mvr_sync2 #(
    parameter RESET_VALUE = 1'b0
) (
    input  wire clk,
    input  wire rst_n,
    input  wire d,
    output wire q
);

    localparam realtime APERTURE_NS = 1.0;

    reg stage1;
    reg stage2;
    reg late;
    realtime changed_ns = -1.0e9;

    always @(d) begin
        changed_ns = $realtime;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= RESET_VALUE;
            stage2 <= RESET_VALUE;
            late <= 1'b0;
        end else begin
            if ((d != stage1) && !late && ($realtime - changed_ns < APERTURE_NS) && ($urandom % 2 == 1)) begin
                late <= 1'b1;
            end else begin
                stage1 <= d;
                late <= 1'b0;
            end
            stage2 <= stage1;
        end
    end

    assign q = stage2;

endmodule
