// Link-side flush acknowledge

module mvr_link_rx_flush (
    input  wire clk,
    input  wire rst_n,
    input  wire request,
    output reg  acknowledge
);

    wire request_sync;

    mvr_sync2 u_request_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(request),
        .q(request_sync)
    );

    // raise in reset and on request, drop once the request is gone
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge <= 1'b1;
        end else begin
            acknowledge <= request_sync;
        end
    end

endmodule
