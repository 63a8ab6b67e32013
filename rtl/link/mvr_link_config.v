// Configuration packet buffer

module mvr_link_config (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         flushing,
    input  wire         packet_write,
    input  wire [2:0]   packet_index,
    input  wire [31:0]  packet_data,
    input  wire         packet_commit,
    input  wire [3:0]   packet_count,
    input  wire         taken_toggle,
    output reg          held_toggle,
    output reg  [255:0] held_words,
    output reg  [3:0]   held_count,
    output wire         held
);

    reg  [255:0] staged_words;
    wire         taken_sync;

    // stage the words until the frame's CRC is known
    always @(posedge clk) begin
        for (integer k = 0; k < 8; k = k + 1) begin
            if (packet_write & (packet_index == k[2:0])) begin
                staged_words[32*k +: 32] <= packet_data;
            end
        end
    end

    mvr_sync2 u_taken_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(taken_toggle),
        .q(taken_sync)
    );

    // hold one checked packet for the core side
    assign held = held_toggle ^ taken_sync;

    wire accept = packet_commit & ~held & ~flushing;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_toggle <= 1'b0;
        end else if (flushing) begin
            held_toggle <= 1'b0;
        end else if (accept) begin
            held_toggle <= ~held_toggle;
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            held_words <= staged_words;
            held_count <= packet_count;
        end
    end

endmodule
