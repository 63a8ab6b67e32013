// Core-side flush request

module mvr_link_core_flush (
    input  wire clk,
    input  wire rst_n,
    input  wire acknowledge,
    output wire request,
    output wire running,
    output wire go
);

    localparam [1:0] RUN = 2'b00;
    localparam [1:0] REQUEST = 2'b01;
    localparam [1:0] DROP = 2'b10;

    reg  [1:0] state;
    wire       acknowledge_sync;

    mvr_sync2 u_acknowledge_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(acknowledge),
        .q(acknowledge_sync)
    );

    // request from reset, and again when the link side acknowledges on its own
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= REQUEST;
        end else begin
            case (state)
                RUN: begin
                    if (acknowledge_sync) begin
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

    assign request = state[0];
    assign running = (state == RUN);
    assign go = running & ~acknowledge_sync;

endmodule
