// Reset synchronizer

module prx_reset_sync (
    input  logic clk,
    input  logic arst_n,
    input  logic test_mode,
    input  logic request,
    output logic rst_n
);

    logic stage1;
    logic stage2;

    // Assert on arst_n at once, and on request at the second clk edge
    // request is a soft-reset level from another clock, so stage1 is its synchronizer's first stage. A soft reset
    // thereby clears the domain just after one of its own clock edges, never between them.
    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= ~request;
            stage2 <= stage1;
        end
    end

    // Let the reset pin drive every register directly in test mode
    assign rst_n = test_mode ? arst_n : stage2;

endmodule
