// Link-side flush acknowledge

module mvr_link_rx_flush (
    input  wire clk,
    input  wire rst_n,
    input  wire request,
    output reg  reset_flag,
    output reg  acknowledge,
    output wire clear,
    output wire flushing
);

    wire request_sync;
    reg  released;

    // A link reset must not hide a standing request, so this synchroniser
    // has no reset.
    mvr_sync2 u_request_sync (
        .clk(clk),
        .rst_n(1'b1),
        .d(request),
        .q(request_sync)
    );

    // set the flag at once in reset, drop it once the crossing is cleared
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_flag <= 1'b1;
        end else if (acknowledge) begin
            reset_flag <= 1'b0;
        end
    end

    // note the first edge after the reset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            released <= 1'b0;
        end else begin
            released <= 1'b1;
        end
    end

    // The acknowledge has no reset, so a reset never moves it. It rises with
    // the clear and is held through the reset. From the second edge after the
    // release it follows the request, so one that powered up high falls there.
    always @(posedge clk) begin
        acknowledge <= request_sync | (acknowledge & ~released);
    end

    // clear the link side while the request stands
    assign clear = request_sync;
    assign flushing = reset_flag | request_sync | acknowledge;

endmodule
