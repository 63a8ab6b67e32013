// Core-side packet sender

module mvr_link_core_config (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         running,
    input  wire         go,
    input  wire         held_toggle,
    input  wire [255:0] held_words,
    input  wire [3:0]   held_count,
    output reg          taken_toggle,
    output reg          cfg_pending,
    input  wire         cfg_take,
    output reg          cfg_valid,
    output reg  [31:0]  cfg_data,
    output reg          cfg_last,
    output reg          cfg_good
);

    reg        take;
    reg        sending;
    reg  [2:0] word_index;
    wire       held_sync;

    mvr_sync2 u_held_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(held_toggle),
        .q(held_sync)
    );

    // offer the packet while nothing else is under way
    wire       held = held_sync ^ taken_toggle;
    wire       start = go & take;
    wire       cut = ~go & (take | sending);
    wire [2:0] word_select = start ? 3'd0 : word_index;
    wire       final_word = ({1'b0, word_select} == held_count - 4'd1);
    wire       send = start | (go & sending);
    wire       offer = go & held & ~take & ~sending;

    // The raw take reaches the pending flag through one gate, so that the flag
    // falls in the cycle after the take as the interface requires.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            take <= 1'b0;
            cfg_pending <= 1'b0;
        end else begin
            take <= cfg_take & cfg_pending;
            cfg_pending <= offer & ~cfg_take;
        end
    end

    // send the words back to back
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sending <= 1'b0;
            word_index <= 3'd0;
            taken_toggle <= 1'b0;
            cfg_valid <= 1'b0;
            cfg_data <= 32'd0;
            cfg_last <= 1'b0;
            cfg_good <= 1'b0;
        end else begin
            cfg_valid <= send | cut;
            if (cut) begin
                sending <= 1'b0;
                cfg_data <= 32'd0;
                cfg_last <= 1'b1;
                cfg_good <= 1'b0;
            end else if (send) begin
                sending <= ~final_word;
                word_index <= word_select + 3'd1;
                cfg_data <= held_words[32*word_select +: 32];
                cfg_last <= final_word;
                cfg_good <= final_word;
            end else begin
                cfg_last <= 1'b0;
                cfg_good <= 1'b0;
            end
            if (!running) begin
                taken_toggle <= 1'b0;
            end else if (send & final_word) begin
                taken_toggle <= ~taken_toggle;
            end
        end
    end

endmodule
