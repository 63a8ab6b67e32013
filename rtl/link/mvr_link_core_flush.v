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

    localparam [2:0] RUN = 3'b000;
    localparam [2:0] REQUEST = 3'b001;
    localparam [2:0] DROP = 3'b010;
    localparam [2:0] WAIT = 3'b100;

    reg  [2:0] state;
    wire       reset_flag_sync;
    wire       acknowledge_sync;

    mvr_sync2 u_reset_flag_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(reset_flag),
        .q(reset_flag_sync)
    );

    // The acknowledge powers up at random and stands still while the link
    // clock is stopped or its reset is held, so this synchroniser resets to
    // high and only a sampled low lets the request rise.
    mvr_sync2 #(
        .RESET_VALUE(1'b1)
    ) u_acknowledge_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(acknowledge),
        .q(acknowledge_sync)
    );

    // request once the acknowledge is seen low after reset, and again when
    // the link side reports its own reset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= WAIT;
        end else begin
            case (state)
                WAIT: begin
                    if (!acknowledge_sync) begin
                        state <= REQUEST;
                    end
                end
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
