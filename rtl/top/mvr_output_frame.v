// Output frame start on the core side

module mvr_output_frame (
    input  wire clk,
    input  wire rst_n,
    input  wire frame_toggle,
    input  wire flush_request,
    input  wire flush_acknowledge,
    input  wire reader_take,
    output wire frame_start,
    output reg  frame_pending
);

    wire toggle_sync;
    reg  toggle_seen;

    mvr_sync2 u_toggle_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(frame_toggle),
        .q(toggle_sync)
    );

    // The raster's toggle never moves in a reset, but this synchroniser
    // clears in a core reset and can then show one change. The flush that a
    // core reset starts covers it, so a change is taken only while the
    // crossing runs.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            toggle_seen <= 1'b0;
        end else begin
            toggle_seen <= toggle_sync;
        end
    end

    assign frame_start = (toggle_sync ^ toggle_seen) & ~flush_request & ~flush_acknowledge;

    // hold the start for the reader until it takes it
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_pending <= 1'b0;
        end else if (frame_start) begin
            frame_pending <= 1'b1;
        end else if (reader_take | flush_acknowledge) begin
            frame_pending <= 1'b0;
        end
    end

endmodule
