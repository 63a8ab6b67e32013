// Configuration packet buffer

module mvr_link_config (
    input  wire         clk,
    input  wire         flushing,
    input  wire         clear,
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
    reg          held_state;
    wire         taken_sync;

    // stage the words until the frame's CRC is known
    always @(posedge clk) begin
        for (integer k = 0; k < 8; k = k + 1) begin
            if (packet_write & (packet_index == k[2:0])) begin
                staged_words[32*k +: 32] <= packet_data;
            end
        end
    end

    // The core side's toggle is synchronised without reset, so a link reset
    // cannot make a held packet look taken while its words are being sent.
    mvr_sync2 u_taken_sync (
        .clk(clk),
        .rst_n(1'b1),
        .d(taken_toggle),
        .q(taken_sync)
    );

    // hold one checked packet for the core side
    assign held = held_state ^ taken_sync;

    wire accept = packet_commit & ~held & ~flushing;

    // The toggle has no reset and shows a packet a cycle after its words, so
    // a reset can neither move it nor show words it has cut. It is cleared
    // only while the core side requests a flush.
    always @(posedge clk) begin
        if (clear) begin
            held_state <= 1'b0;
            held_toggle <= 1'b0;
        end else if (!flushing) begin
            held_toggle <= held_state;
            if (accept) begin
                held_state <= ~held_state;
            end
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            held_words <= staged_words;
            held_count <= packet_count;
        end
    end

endmodule
