// Partial-sum lane

module mvr_link_lane #(
    parameter BOX_WIDTH = 11,
    parameter SUM_WIDTH = 14
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire [5:0]           length,
    input  wire                 valid,
    input  wire [BOX_WIDTH-1:0] value,
    input  wire                 sub_first,
    input  wire                 sub_last,
    output reg                  out_valid,
    output reg  [SUM_WIDTH-1:0] out_sum
);

    localparam ENTRIES = 40;

    // add the new span sum to the column in entry 0
    reg  [ENTRIES*SUM_WIDTH-1:0] entries;
    wire [SUM_WIDTH-1:0] head = entries[SUM_WIDTH-1:0];
    wire [SUM_WIDTH-1:0] base = sub_first ? {SUM_WIDTH{1'b0}} : head;
    wire [SUM_WIDTH-1:0] sum = base + {{(SUM_WIDTH-BOX_WIDTH){1'b0}}, value};

    // rotate, putting the new sum back at the lane's length
    wire [ENTRIES*SUM_WIDTH-1:0] rotated;

    genvar k;
    generate
        for (k = 0; k < ENTRIES - 1; k = k + 1) begin : g_entry
            localparam [5:0] POSITION = k + 1;
            assign rotated[SUM_WIDTH*k +: SUM_WIDTH] = (length == POSITION) ? sum : entries[SUM_WIDTH*(k+1) +: SUM_WIDTH];
        end
    endgenerate

    assign rotated[SUM_WIDTH*(ENTRIES-1) +: SUM_WIDTH] = sum;

    always @(posedge clk) begin
        if (valid) begin
            entries <= rotated;
        end
    end

    // hand the finished column to the packer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= valid & sub_last;
        end
    end

    always @(posedge clk) begin
        if (valid & sub_last) begin
            out_sum <= sum;
        end
    end

endmodule
