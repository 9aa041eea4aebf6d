// AFE sample capture

module prx_afe_capture (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pin_rst_n,

    input  logic [11:0] afe_data,
    input  logic        afe_ovr,
    input  logic [3:0]  dc_shift,

    input  logic        gain_req,
    input  logic [5:0]  gain_data,
    output logic        gain_ack,
    output logic [4:0]  afe_gain,
    output logic        afe_rx_en,

    output logic        fifo_wr_en,
    output logic [12:0] fifo_wr_data,
    input  logic        fifo_full
);

    logic [3:0]         loop_shift;
    logic signed [11:0] data_in;
    logic               ovr_in;
    logic signed [23:0] dc;
    logic signed [11:0] dc_whole;
    logic signed [12:0] difference;
    logic signed [11:0] corrected;
    logic signed [23:0] scaled;
    logic signed [23:0] feedback;
    logic signed [24:0] dc_sum;
    logic signed [23:0] dc_next;
    logic [12:0]        sample;
    logic               req_sync;
    logic               ack;

    // Register dc_shift once in afe_clk. It is a quasi-static crossing from
    // core_clk, changed only while receive is off, so a plain register serves.
    always_ff @(posedge clk) begin
        loop_shift <= dc_shift;
    end

    // Capture the pads
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_in <= '0;
            ovr_in  <= 1'b0;
        end else begin
            data_in <= afe_data;
            ovr_in  <= afe_ovr;
        end
    end

    // Subtract the integer part of the DC estimate
    assign dc_whole   = dc[23:12];
    assign difference = 13'(data_in) - 13'(dc_whole);

    always_comb begin
        if (loop_shift == 4'd0) begin
            corrected = data_in;
        end else if (difference > 13'sd2047) begin
            corrected = 12'sd2047;
        end else if (difference < -13'sd2048) begin
            corrected = -12'sd2048;
        end else begin
            corrected = difference[11:0];
        end
    end

    // Integrate the corrected sample into the estimate
    assign scaled   = {corrected, 12'd0};
    assign feedback = scaled >>> loop_shift;
    assign dc_sum   = 25'(dc) + 25'(feedback);

    always_comb begin
        if (loop_shift == 4'd0) begin
            dc_next = '0;
        end else if (dc_sum > 25'sd8388607) begin
            dc_next = 24'sd8388607;
        end else if (dc_sum < -25'sd8388608) begin
            dc_next = -24'sd8388608;
        end else begin
            dc_next = dc_sum[23:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dc     <= '0;
            sample <= '0;
        end else begin
            dc     <= dc_next;
            sample <= {ovr_in, corrected};
        end
    end

    // Write every sample while receive is enabled
    assign fifo_wr_en   = afe_rx_en & ~fifo_full;
    assign fifo_wr_data = sample;

    // Gain handshake
    prx_sync u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (gain_req),
        .q     (req_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack <= 1'b0;
        end else if (req_sync != ack) begin
            ack <= req_sync;
        end
    end

    // Clear the pads at an afe_clk edge on a soft reset, and at once only on rst_n
    always_ff @(posedge clk or negedge pin_rst_n) begin
        if (!pin_rst_n) begin
            afe_rx_en <= 1'b0;
            afe_gain  <= '0;
        end else if (!rst_n) begin
            afe_rx_en <= 1'b0;
            afe_gain  <= '0;
        end else if (req_sync != ack) begin
            afe_rx_en <= gain_data[5];
            afe_gain  <= gain_data[4:0];
        end
    end

    assign gain_ack = ack;

endmodule
