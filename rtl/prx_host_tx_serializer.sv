// Output serializer

module prx_host_tx_serializer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pin_rst_n,
    output logic        fifo_rd_en,
    input  logic [16:0] fifo_rd_data,
    input  logic        fifo_empty,
    output logic [15:0] host_dout,
    output logic        host_dout_valid,
    output logic        host_frame_start
);

    assign fifo_rd_en = ~fifo_empty;

    // Launch every output from a register at the pads
    // Only rst_n clears them at once. A soft reset clears them at a host_clk edge, so that the change is a timed path.
    always_ff @(posedge clk or negedge pin_rst_n) begin
        if (!pin_rst_n) begin
            host_dout        <= '0;
            host_dout_valid  <= 1'b0;
            host_frame_start <= 1'b0;
        end else if (!rst_n) begin
            host_dout        <= '0;
            host_dout_valid  <= 1'b0;
            host_frame_start <= 1'b0;
        end else begin
            host_dout        <= fifo_empty ? 16'd0 : fifo_rd_data[15:0];
            host_dout_valid  <= ~fifo_empty;
            host_frame_start <= ~fifo_empty & fifo_rd_data[16];
        end
    end

endmodule
