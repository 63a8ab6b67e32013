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

    // The acknowledge has no reset, so a reset never moves it. It rises with
    // the clear and falls only out of reset, after the request has gone.
    always @(posedge clk) begin
        acknowledge <= request_sync | (acknowledge & reset_flag);
    end

    // clear the link side while the request stands
    assign clear = request_sync;
    assign flushing = reset_flag | request_sync | acknowledge;

endmodule
