// Ordered-set decoder

module mvr_link_decode (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [31:0] port_data,
    input  wire [5:0]  port_ctrl,
    output reg  [31:0] word_data,
    output reg         word_valid,
    output reg         start_frame,
    output reg         start_initial,
    output reg         end_frame,
    output reg         end_last,
    output reg         other
);

    // classify the word
    wire clean = port_ctrl[5] & ~port_ctrl[4];
    wire plain = clean & (port_ctrl[3:0] == 4'b0000);
    wire ordered = clean & (port_ctrl[3:0] == 4'b1000) & (port_data[31:24] == 8'hBC);
    wire end_lead = (port_data[23:16] == 8'h95) | (port_data[23:16] == 8'hB5);
    wire sof_initial = ordered & (port_data[23:0] == 24'hB55656);
    wire sof_normal = ordered & (port_data[23:0] == 24'hB53636);
    wire eof_normal = ordered & end_lead & (port_data[15:0] == 16'hD5D5);
    wire eof_last = ordered & end_lead & (port_data[15:0] == 16'h7575);
    wire known = plain | sof_initial | sof_normal | eof_normal | eof_last;

    // register the class
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            start_frame <= 1'b0;
            start_initial <= 1'b0;
            end_frame <= 1'b0;
            end_last <= 1'b0;
            other <= 1'b0;
        end else begin
            word_valid <= plain;
            start_frame <= sof_initial | sof_normal;
            start_initial <= sof_initial;
            end_frame <= eof_normal | eof_last;
            end_last <= eof_last;
            other <= ~known;
        end
    end

    // register the data word
    always @(posedge clk) begin
        if (plain) begin
            word_data <= port_data;
        end
    end

endmodule
