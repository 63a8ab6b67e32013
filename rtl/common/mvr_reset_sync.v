// Reset synchroniser

module mvr_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire scan_mode,
    output wire rst_sync_n
);

    reg stage1;
    reg stage2;

    // assert at once, release after two edges
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // In scan mode the pin reset drives every register directly, so the
    // tester controls it and the synchroniser flops can shift.
    assign rst_sync_n = scan_mode ? rst_n : stage2;

endmodule
