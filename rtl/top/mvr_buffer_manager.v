// Buffer manager of one source

module mvr_buffer_manager (
    input  wire clk,
    input  wire rst_n,
    input  wire frame_start,
    output wire frame_accept,
    output wire frame_buffer,
    input  wire frame_end_good,
    input  wire frame_end_bad,
    input  wire front_request,
    input  wire front_first,
    output wire front_valid,
    output wire front_buffer,
    input  wire release_bar
);

    localparam [1:0] FREE = 2'd0;
    localparam [1:0] WRITING = 2'd1;
    localparam [1:0] COMPLETE = 2'd2;

    reg        front;
    reg        front_complete;
    reg  [1:0] back_state;
    reg        bar;

    wire       barred;
    wire [1:0] back_ended;
    wire       swap;
    wire       front_after;
    wire [1:0] back_swapped;
    wire [1:0] back_next;
    wire       update;

    // Every step below is combinational within one cycle and in this order:
    // the writer's frame end, the swap, the writer's frame start, then the
    // reader's answer. A registered swap or an earlier answer lets the
    // reader miss the newest complete frame.
    assign barred = bar & ~release_bar;

    // end the writer's frame
    assign back_ended = frame_end_good ? COMPLETE : (frame_end_bad ? FREE : back_state);

    // swap a complete back unless the reader bars it
    assign swap = (back_ended == COMPLETE) & ~barred;
    assign front_after = swap ? ~front : front;
    assign back_swapped = swap ? FREE : back_ended;

    // start a frame on a free back, else drop it
    assign frame_accept = back_swapped == FREE;
    assign frame_buffer = ~front_after;
    assign back_next = (frame_start & frame_accept) ? WRITING : back_swapped;

    // answer the reader after the swap
    assign front_valid = front_complete | swap;
    assign front_buffer = front_after;

    // hold the state between events
    assign update = frame_start | frame_end_good | frame_end_bad | front_request | release_bar | swap;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            front <= 1'b1;
            front_complete <= 1'b0;
            back_state <= FREE;
            bar <= 1'b0;
        end else if (update) begin
            front <= front_after;
            front_complete <= front_complete | swap;
            back_state <= back_next;
            bar <= (bar | (front_request & front_first)) & ~release_bar;
        end
    end

endmodule
