// Sample-offset loop

module prx_estimator_correction
    import prx_pkg::*;
(
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               symbol_done,
    input  sym_info_t          sym,
    input  logic               offset_enable,
    input  logic [3:0]         kick_shift,
    input  logic [3:0]         integral_shift,
    input  logic signed [47:0] numerator,
    input  logic [47:0]        denominator,
    output logic               taken,
    output logic               offset_valid,
    output logic [7:0]         offset_symbol,
    output logic [23:0]        offset_kick,
    output logic [23:0]        offset_delta
);

    localparam logic [3:0] SETTLE_CYCLES = 4'd8;

    logic [3:0]         settle;
    logic               start;
    logic               divide_done;
    logic               negative;
    logic               overflow;
    logic [23:0]        quotient;
    logic               tau_valid;
    logic signed [23:0] tau;
    logic signed [23:0] delta_previous;
    logic signed [23:0] integral_step;
    logic signed [24:0] delta_sum;
    logic signed [23:0] delta_next;
    logic               tau_clk;
    logic               offset_clk;
    logic               delta_enable;
    logic               delta_clk;

    // Wait for the last pass-10 carrier to reach the sums
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle <= '0;
        end else if (symbol_done) begin
            settle <= 4'd1;
        end else if (settle == SETTLE_CYCLES) begin
            settle <= '0;
        end else if (settle != 4'd0) begin
            settle <= settle + 4'd1;
        end
    end

    assign taken = (settle == SETTLE_CYCLES);
    assign start = taken & offset_enable & ~sym.training & ~sym.impulse & (denominator != 48'd0);

    prx_estimator_divider u_divider (
        .clk,
        .rst_n,
        .scan_en,
        .taken,
        .start,
        .numerator,
        .denominator,
        .done      (divide_done),
        .negative,
        .overflow,
        .quotient
    );

    // Clamp to 24 bits with the sign of num
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tau_valid <= 1'b0;
        end else begin
            tau_valid <= divide_done;
        end
    end

    prx_clock_gate u_tau_gate (
        .clk,
        .enable (divide_done),
        .scan_en,
        .gclk   (tau_clk)
    );

    always_ff @(posedge tau_clk) begin
        if (!negative) begin
            tau <= (overflow | quotient[23]) ? 24'sh7fffff : quotient;
        end else begin
            tau <= (overflow | (quotient[23] & (quotient[22:0] != 23'd0))) ? 24'sh800000 : -quotient;
        end
    end

    // Kick and integral
    assign integral_step = tau >>> integral_shift;
    assign delta_sum     = 25'(delta_previous) + 25'(integral_step);
    assign delta_next    = (delta_sum[24] != delta_sum[23]) ? {delta_sum[24], {23{~delta_sum[24]}}} : delta_sum[23:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offset_valid <= 1'b0;
        end else begin
            offset_valid <= tau_valid;
        end
    end

    // Integral, cleared by the first symbol of a frame
    assign delta_enable = tau_valid | (taken & sym.first_of_frame);

    prx_clock_gate u_delta_gate (
        .clk,
        .enable (delta_enable),
        .scan_en,
        .gclk   (delta_clk)
    );

    always_ff @(posedge delta_clk or negedge rst_n) begin
        if (!rst_n) begin
            delta_previous <= '0;
        end else if (taken && sym.first_of_frame) begin
            delta_previous <= '0;
        end else begin
            delta_previous <= delta_next;
        end
    end

    // Outputs
    prx_clock_gate u_offset_gate (
        .clk,
        .enable (tau_valid),
        .scan_en,
        .gclk   (offset_clk)
    );

    always_ff @(posedge offset_clk or negedge rst_n) begin
        if (!rst_n) begin
            offset_symbol <= '0;
            offset_kick   <= '0;
            offset_delta  <= '0;
        end else begin
            offset_symbol <= sym.index + 8'd2;
            offset_kick   <= tau >>> kick_shift;
            offset_delta  <= delta_next;
        end
    end

endmodule
