// Crop settings handshake of one link

module mvr_crop_channel (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        commit,
    input  wire [23:0] commit_value,
    input  wire        link_running,
    input  wire        crop_ack,
    output reg         crop_req,
    output wire [10:0] crop_x0,
    output wire [10:0] crop_y0,
    output wire [1:0]  crop_span
);

    reg  [23:0] pending;
    reg         pending_new;
    reg  [23:0] held;
    reg         loaded;
    reg         resend;
    wire        ack_sync;
    wire        idle;
    wire        send;

    mvr_sync2 u_ack_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(crop_ack),
        .q(ack_sync)
    );

    // A commit always lands in the pending register, so it never waits for
    // a link that does not answer.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 24'd0;
        end else if (commit) begin
            pending <= commit_value;
        end
    end

    // move the newest value to the held register between handshakes
    assign idle = ~crop_req & ~ack_sync & ~loaded;
    assign send = idle & (pending_new | (resend & link_running));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held <= 24'd0;
        end else if (send & pending_new) begin
            held <= pending;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_new <= 1'b0;
            resend <= 1'b1;
            loaded <= 1'b0;
            crop_req <= 1'b0;
        end else begin
            if (commit) begin
                pending_new <= 1'b1;
            end else if (send) begin
                pending_new <= 1'b0;
            end

            // send the held value again after a core or link reset
            if (!link_running) begin
                resend <= 1'b1;
            end else if (send) begin
                resend <= 1'b0;
            end

            // raise the request a cycle after the settings change
            loaded <= send;
            if (loaded) begin
                crop_req <= 1'b1;
            end else if (ack_sync) begin
                crop_req <= 1'b0;
            end
        end
    end

    assign crop_x0 = held[10:0];
    assign crop_y0 = held[21:11];
    assign crop_span = held[23:22];

endmodule
