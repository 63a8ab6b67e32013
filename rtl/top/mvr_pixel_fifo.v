// Pixel FIFO from core clock to pixel clock

module mvr_pixel_fifo (
    input  wire        write_clk,
    input  wire        spine_clk,
    input  wire        write_rst_n,
    input  wire        write_enable,
    input  wire [64:0] write_data,
    output wire [3:0]  write_level,
    output wire        write_flush,
    output wire        flush_request,
    input  wire        read_clk,
    input  wire        read_rst_n,
    input  wire        read_enable,
    output wire [64:0] read_data,
    output wire        read_empty,
    output wire        read_running
);

    localparam [1:0] RUN = 2'd0;
    localparam [1:0] REQUEST = 2'd1;
    localparam [1:0] RELEASE = 2'd2;

    reg  [64:0] storage [0:7];
    reg  [3:0]  write_pointer;
    reg  [3:0]  write_gray;
    reg         write_reset_flag;
    reg         write_acknowledge;
    wire [3:0]  read_gray_sync;
    wire [3:0]  read_binary_sync;

    reg  [1:0]  read_state;
    reg  [3:0]  read_pointer;
    reg  [3:0]  read_gray;
    wire [3:0]  write_gray_sync;
    wire        reset_flag_sync;
    wire        acknowledge_sync;
    wire        accept;

    // Bit 0 of the read state is the request, so the crossing samples a
    // flop and never a decoded state. The flush flags sit on the spine clock
    // and wake the reader's gate, which then clears the write pointer. The
    // request synchroniser has no reset, so a core reset cannot hide it.
    mvr_sync2 u_request_sync (
        .clk(spine_clk),
        .rst_n(1'b1),
        .d(read_state[0]),
        .q(flush_request)
    );

    // set the reset flag at once, drop it once the crossing is cleared
    always @(posedge spine_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_reset_flag <= 1'b1;
        end else if (write_acknowledge) begin
            write_reset_flag <= 1'b0;
        end
    end

    // The acknowledge has no reset, so a reset never moves it. It rises with
    // the clear and falls only out of reset, after the request has gone.
    always @(posedge spine_clk) begin
        write_acknowledge <= flush_request | (write_acknowledge & write_reset_flag);
    end

    assign write_flush = write_reset_flag | flush_request | write_acknowledge;

    // write an entry unless flushing
    assign accept = write_enable & ~write_flush;

    always @(posedge write_clk) begin
        if (accept) begin
            storage[write_pointer[2:0]] <= write_data;
        end
    end

    // The pointers have no reset, so a core reset never moves what the raster
    // samples. They are cleared only while the raster requests a flush.
    always @(posedge write_clk) begin
        if (flush_request) begin
            write_pointer <= 4'd0;
        end else if (accept) begin
            write_pointer <= write_pointer + 4'd1;
        end
    end

    // The Gray pointer shows an entry a cycle after it is written, on the
    // ungated spine so that the last entry shows while the gate closes. It
    // holds while the write side flushes, so an entry cut by a reset is
    // never shown.
    always @(posedge spine_clk) begin
        if (flush_request) begin
            write_gray <= 4'd0;
        end else if (!write_flush) begin
            write_gray <= write_pointer ^ (write_pointer >> 1);
        end
    end

    // see the read pointer on the write side
    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_pointer
            mvr_sync2 u_read_sync (
                .clk(write_clk),
                .rst_n(write_rst_n),
                .d(read_gray[i]),
                .q(read_gray_sync[i])
            );

            mvr_sync2 u_write_sync (
                .clk(read_clk),
                .rst_n(read_rst_n),
                .d(write_gray[i]),
                .q(write_gray_sync[i])
            );
        end
    endgenerate

    assign read_binary_sync[3] = read_gray_sync[3];
    assign read_binary_sync[2] = read_binary_sync[3] ^ read_gray_sync[2];
    assign read_binary_sync[1] = read_binary_sync[2] ^ read_gray_sync[1];
    assign read_binary_sync[0] = read_binary_sync[1] ^ read_gray_sync[0];
    assign write_level = write_pointer - read_binary_sync;

    // run the read side's flush handshake
    mvr_sync2 u_reset_flag_sync (
        .clk(read_clk),
        .rst_n(read_rst_n),
        .d(write_reset_flag),
        .q(reset_flag_sync)
    );

    mvr_sync2 u_acknowledge_sync (
        .clk(read_clk),
        .rst_n(read_rst_n),
        .d(write_acknowledge),
        .q(acknowledge_sync)
    );

    always @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_state <= REQUEST;
        end else begin
            case (read_state)
                RUN: begin
                    if (reset_flag_sync) begin
                        read_state <= REQUEST;
                    end
                end
                REQUEST: begin
                    if (acknowledge_sync) begin
                        read_state <= RELEASE;
                    end
                end
                RELEASE: begin
                    if (!acknowledge_sync) begin
                        read_state <= RUN;
                    end
                end
                default: read_state <= REQUEST;
            endcase
        end
    end

    // stop reading in the cycle the reset flag is seen
    assign read_running = (read_state == RUN) & ~reset_flag_sync;
    assign read_empty = ~read_running | (read_gray == write_gray_sync);
    assign read_data = storage[read_pointer[2:0]];

    always @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_pointer <= 4'd0;
            read_gray <= 4'd0;
        end else if (!read_running) begin
            read_pointer <= 4'd0;
            read_gray <= 4'd0;
        end else if (read_enable & ~read_empty) begin
            read_pointer <= read_pointer + 4'd1;
            read_gray <= (read_pointer + 4'd1) ^ ((read_pointer + 4'd1) >> 1);
        end
    end

endmodule
