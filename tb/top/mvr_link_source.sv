// Link stream source

module mvr_link_source #(
    parameter int LINK = 0
) (
    input  wire        clk,
    output reg  [31:0] rx_data,
    output reg  [5:0]  rx_ctrl
);

    `include "mvr_bench_picture.svh"

    localparam logic [5:0] DATA_CTRL = 6'b100000;
    localparam logic [5:0] ORDERED_CTRL = 6'b101000;
    localparam logic [31:0] IDLE = 32'hBC95B5B5;
    localparam logic [31:0] SOFI3 = 32'hBCB55656;
    localparam logic [31:0] SOFN3 = 32'hBCB53636;
    localparam logic [31:0] EOFN = 32'hBC95D5D5;
    localparam logic [31:0] EOFT = 32'hBC957575;
    localparam int GAP_WORDS = 2;

    logic [37:0] words [$];
    logic [31:0] crc_state;
    logic [15:0] sequence_count = 16'd0;

    initial begin
        rx_data = IDLE;
        rx_ctrl = ORDERED_CTRL;
    end

    // Launch each word from the clock edge, as the PHY does
    always @(posedge clk) begin
        if (words.size() != 0) begin
            {rx_ctrl, rx_data} <= words.pop_front();
        end else begin
            rx_ctrl <= ORDERED_CTRL;
            rx_data <= IDLE;
        end
    end

    function automatic bit busy();
        return words.size() != 0;
    endfunction

    function automatic int queued();
        return words.size();
    endfunction

    // advance CRC-32 by one word, byte [31:24] first
    function automatic logic [31:0] crc_word(logic [31:0] state, logic [31:0] word);
        for (int byte_index = 3; byte_index >= 0; byte_index--) begin
            for (int bit_index = 0; bit_index < 8; bit_index++) begin
                if (state[0] ^ word[8 * byte_index + bit_index])
                    state = {1'b0, state[31:1]} ^ 32'hEDB88320;
                else
                    state = {1'b0, state[31:1]};
            end
        end
        return state;
    endfunction

    task automatic push_ordered(logic [31:0] word);
        words.push_back({ORDERED_CTRL, word});
    endtask

    task automatic push_data(logic [31:0] word);
        words.push_back({DATA_CTRL, word});
        crc_state = crc_word(crc_state, word);
    endtask

    task automatic idle(int count);
        for (int i = 0; i < count; i++)
            push_ordered(IDLE);
    endtask

    task automatic frame_start(logic [31:0] sof);
        push_ordered(sof);
        crc_state = 32'hFFFFFFFF;
        for (int i = 0; i < 6; i++)
            push_data(i == 3 ? {16'd0, sequence_count} : 32'd0);
        sequence_count++;
    endtask

    task automatic frame_end(logic [31:0] eof);
        words.push_back({DATA_CTRL, ~crc_state});
        push_ordered(eof);
        idle(GAP_WORDS);
    endtask

    // Queue one container. Registers holds {address, value} words. A cut
    // frame above 0 stops the container after cut_word payload words of that
    // video frame, with no CRC and no EOF, so the next SOFi3 truncates it.
    task automatic send_container(int width, int height, int lines, int frame, int block_log2,
                                  logic [31:0] registers [$], int cut_frame = 0, int cut_word = 0);
        int line_words;
        int frames;
        int ancillary;
        ancillary = registers.size() == 0 ? 0 : registers.size() + 1;
        line_words = width / 4;
        frames = height / lines;

        // container header and configuration packet
        frame_start(SOFI3);
        for (int i = 0; i < 22; i++) begin
            case (i)
                7: push_data(32'(4 * ancillary));
                16: push_data({16'(height), 16'(width)});
                17: push_data(32'(lines));
                default: push_data(32'd0);
            endcase
        end
        if (ancillary != 0) begin
            push_data({16'h4D56, 12'd0, 4'(registers.size())});
            foreach (registers[i])
                push_data(registers[i]);
        end
        frame_end(EOFN);

        // video frames
        for (int k = 1; k <= frames; k++) begin
            frame_start(SOFN3);
            for (int w = 0; w < line_words * lines; w++) begin
                int line;
                int column;
                logic [31:0] word;
                if (k == cut_frame && w == cut_word)
                    return;
                line = (k - 1) * lines + w / line_words;
                column = 4 * (w % line_words);
                for (int b = 0; b < 4; b++)
                    word[31 - 8 * b -: 8] = picture_pixel(LINK, frame, line, column + b, block_log2);
                push_data(word);
            end
            frame_end(k == frames ? EOFT : EOFN);
        end
    endtask

    // Number of words that send_container queues for a whole container
    function automatic int container_words(int width, int height, int lines, int registers);
        int ancillary;
        ancillary = registers == 0 ? 0 : registers + 1;
        return (31 + ancillary + GAP_WORDS) + (height / lines) * (9 + GAP_WORDS + width / 4 * lines);
    endfunction

endmodule
