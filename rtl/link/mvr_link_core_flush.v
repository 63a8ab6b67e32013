// Core-side flush request

module mvr_link_core_flush (
    input  wire clk,
    input  wire rst_n,
    input  wire reset_flag,
    input  wire acknowledge,
    output wire request,
    output wire running,
    output wire go
);

    localparam [1:0] RUN = 2'b00;
    localparam [1:0] REQUEST = 2'b01;
    localparam [1:0] DROP = 2'b10;

    reg  [1:0] state;
    wire       reset_flag_sync;
    wire       acknowledge_sync;

    mvr_sync2 u_reset_flag_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(reset_flag),
        .q(reset_flag_sync)
    );

    mvr_sync2 u_acknowledge_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(acknowledge),
        .q(acknowledge_sync)
    );

    // request from reset, and again when the link side reports its own reset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= REQUEST;
        end else begin
            case (state)
                RUN: begin
                    if (reset_flag_sync) begin
                        state <= REQUEST;
                    end
                end
                REQUEST: begin
                    if (acknowledge_sync) begin
                        state <= DROP;
                    end
                end
                default: begin
                    if (!acknowledge_sync) begin
                        state <= RUN;
                    end
                end
            endcase
        end
    end

    // stop using the link pointers in the cycle the reset flag is seen
    assign request = state[0];
    assign running = (state == RUN);
    assign go = running & ~reset_flag_sync;

endmodule
