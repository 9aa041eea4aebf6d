// Sample-offset sums over pass 10

module prx_estimator_accumulate (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               taken,
    input  logic               shift,
    input  logic [31:0]        estimate,
    input  logic               p10_out_valid,
    input  logic [8:0]         p10_out_carrier,
    input  logic [31:0]        p10_out_data,
    input  logic signed [32:0] product_combined,
    input  logic signed [32:0] product_real,
    output logic [31:0]        p10_x,
    output logic [31:0]        p10_h,
    output logic [2:1]         stage_valid,
    output logic signed [47:0] numerator,
    output logic [47:0]        denominator
);

    function automatic logic signed [16:0] saturate17(input logic signed [32:0] value);
        if (value[32:25] == {8{value[32]}}) begin
            return value[25:9];
        end
        return {value[32], {16{~value[32]}}};
    endfunction

    function automatic logic [16:0] magnitude(input logic signed [16:0] value);
        return value[16] ? 17'(-value) : 17'(value);
    endfunction

    logic [8:0]         carrier [1:5];
    logic [7:1]         valid;
    logic signed [16:0] z_real;
    logic signed [16:0] z_imag;
    logic [16:0]        real_size;
    logic [16:0]        imag_size;
    logic [17:0]        size_sum;
    logic signed [17:0] error;
    logic [15:0]        gain;
    logic [19:0]        carrier_square;
    logic signed [27:0] carrier_error;
    logic signed [35:0] square_gain;
    logic signed [35:0] error_sum;
    logic [41:0]        gain_sum;
    logic               restart;
    logic               sums_clk;
    logic               pipeline_enable;
    logic               pipeline_clk;

    // Delay the estimate read at issue until its carrier comes out of the FFT
    prx_estimator_fifo u_delay (
        .clk,
        .scan_en,
        .shift,
        .data_in  (estimate),
        .data_out (p10_h)
    );

    assign p10_x = p10_out_data;

    // Clock the carrier pipeline only while a pass-10 carrier is in it. Its
    // registers hold between carriers, because only the sums read the
    // pipeline, under valid[7], and valid[7] itself needs no pipeline edge.
    assign pipeline_enable = p10_out_valid | (|valid[6:1]);

    prx_clock_gate u_pipeline_gate (
        .clk,
        .enable (pipeline_enable),
        .scan_en,
        .gclk   (pipeline_clk)
    );

    // Follow each carrier through the shared products. Carriers 128 to 511
    // enter as carrier 0 and so add nothing to the sums, because off its
    // integer positions the cubic interpolator delays them unevenly.
    always_ff @(posedge pipeline_clk) begin
        carrier[1] <= (p10_out_carrier[8:7] == 2'd0) ? p10_out_carrier : 9'd0;
        for (int stage = 2; stage <= 5; stage++) begin
            carrier[stage] <= carrier[stage-1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= '0;
        end else begin
            valid <= {valid[6:1], p10_out_valid};
        end
    end

    assign stage_valid = valid[2:1];

    // Z = X conj(H) >>> 9, each part saturated to 17 bits
    always_ff @(posedge pipeline_clk) begin
        z_real <= saturate17(product_real);
        z_imag <= saturate17(product_combined);
    end

    // Decide the quadrant, a zero part counting as positive. The error is
    // si Zr - sr Zi, the negative of the phase error, so that a late window
    // gives a negative num; it equals |Zr| - |Zi| when the signs agree.
    assign real_size = magnitude(z_real);
    assign imag_size = magnitude(z_imag);
    assign size_sum  = 18'(real_size) + 18'(imag_size);

    always_ff @(posedge pipeline_clk) begin
        if (z_real[16] == z_imag[16]) begin
            error <= 18'(real_size) - 18'(imag_size);
        end else begin
            error <= 18'(imag_size) - 18'(real_size);
        end
        gain <= (size_sum > 18'd65535) ? 16'hffff : size_sum[15:0];
    end

    // Weight the error by k and the gain by k^2
    prx_mult #(.A_WIDTH(10), .B_WIDTH(10)) u_carrier_square (
        .clk     (pipeline_clk),
        .a       ({1'b0, carrier[3]}),
        .b       ({1'b0, carrier[3]}),
        .product (carrier_square)
    );

    prx_mult #(.A_WIDTH(18), .B_WIDTH(10)) u_carrier_error (
        .clk     (pipeline_clk),
        .a       (error),
        .b       ({1'b0, carrier[5]}),
        .product (carrier_error)
    );

    prx_mult #(.A_WIDTH(17), .B_WIDTH(19)) u_square_gain (
        .clk     (pipeline_clk),
        .a       ({1'b0, gain}),
        .b       ({1'b0, carrier_square[17:0]}),
        .product (square_gain)
    );

    // Restart the sums with the first carrier after they were taken, rather
    // than clearing them, because the divider reads den for 26 cycles after
    // it takes the sums. |num| stays below 2**29 and den below 2**36.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            restart <= 1'b0;
        end else if (taken) begin
            restart <= 1'b1;
        end else if (valid[7]) begin
            restart <= 1'b0;
        end
    end

    // Clock the sums only for a carrier that reaches them
    prx_clock_gate u_sums_gate (
        .clk,
        .enable (valid[7]),
        .scan_en,
        .gclk   (sums_clk)
    );

    always_ff @(posedge sums_clk or negedge rst_n) begin
        if (!rst_n) begin
            error_sum <= '0;
            gain_sum  <= '0;
        end else begin
            error_sum <= (restart ? 36'd0 : error_sum) + 36'(carrier_error);
            gain_sum  <= (restart ? 42'd0 : gain_sum) + 42'(square_gain[33:0]);
        end
    end

    assign numerator   = 48'(error_sum);
    assign denominator = {6'd0, gain_sum};

endmodule
