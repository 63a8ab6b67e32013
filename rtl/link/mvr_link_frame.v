// Frame checker

module mvr_link_frame (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [31:0] word_data,
    input  wire        word_valid,
    input  wire        start_frame,
    input  wire        start_initial,
    input  wire        end_frame,
    input  wire        end_last,
    input  wire        other,
    output reg         frame_word,
    output reg  [31:0] frame_data,
    output reg  [9:0]  frame_count,
    output reg         frame_start,
    output reg         frame_initial,
    output reg         frame_end,
    output reg         frame_eof,
    output reg         frame_eof_last,
    output reg         frame_crc_ok,
    output reg  [9:0]  frame_length
);

    reg        in_frame;
    reg [9:0]  count;
    reg [31:0] crc;
    reg [31:0] held_word;

    // advance CRC-32 by one word, byte [31:24] first, each byte LSB first
    function automatic [31:0] crc32_word(input [31:0] crc_in, input [31:0] word);
        reg [31:0] state;
        integer byte_index;
        integer bit_index;
        begin
            state = crc_in;
            for (byte_index = 3; byte_index >= 0; byte_index = byte_index - 1) begin
                for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
                    if (state[0] ^ word[8 * byte_index + bit_index]) begin
                        state = {1'b0, state[31:1]} ^ 32'hEDB88320;
                    end else begin
                        state = {1'b0, state[31:1]};
                    end
                end
            end
            crc32_word = state;
        end
    endfunction

    // hold back one word, since the last word before the EOF is the CRC
    wire        take_word = in_frame & word_valid;
    wire        close = in_frame & (start_frame | end_frame | other);
    wire [9:0]  count_next = (count == 10'h3FF) ? count : count + 10'd1;
    wire        crc_match = (~crc == held_word);

    // track the frame
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_frame <= 1'b0;
            count <= 10'd0;
        end else if (start_frame) begin
            in_frame <= 1'b1;
            count <= 10'd0;
        end else if (take_word) begin
            count <= count_next;
        end else if (close) begin
            in_frame <= 1'b0;
        end
    end

    // run the CRC over every word but the newest
    always @(posedge clk) begin
        if (start_frame) begin
            crc <= 32'hFFFFFFFF;
        end else if (take_word & (count != 10'd0)) begin
            crc <= crc32_word(crc, held_word);
        end
    end

    always @(posedge clk) begin
        if (take_word) begin
            held_word <= word_data;
        end
    end

    // register the frame events
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_word <= 1'b0;
            frame_start <= 1'b0;
            frame_initial <= 1'b0;
            frame_end <= 1'b0;
            frame_eof <= 1'b0;
            frame_eof_last <= 1'b0;
            frame_crc_ok <= 1'b0;
            frame_length <= 10'd0;
        end else begin
            frame_word <= take_word;
            frame_start <= start_frame;
            if (start_frame) begin
                frame_initial <= start_initial;
            end
            frame_end <= close;
            if (close) begin
                frame_eof <= end_frame;
                frame_eof_last <= end_last;
                frame_crc_ok <= crc_match;
                frame_length <= count;
            end
        end
    end

    always @(posedge clk) begin
        if (take_word) begin
            frame_data <= word_data;
            frame_count <= count;
        end
    end

endmodule
