// Wake hold-off counter

module mvr_wake_hold (
    input  wire clk,
    input  wire rst_n,
    input  wire wake,
    output wire hold_wake
);

    reg [4:0] remaining;

    // keep the region awake for 16 cycles after its last wake term
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remaining <= 5'd16;
        end else if (wake) begin
            remaining <= 5'd16;
        end else if (remaining != 5'd0) begin
            remaining <= remaining - 5'd1;
        end
    end

    assign hold_wake = wake | (remaining != 5'd0);

endmodule
