// Restoring divider for the sample offset

module prx_estimator_divider (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               taken,
    input  logic               start,
    input  logic signed [47:0] numerator,
    input  logic [47:0]        denominator,
    output logic               done,
    output logic               negative,
    output logic               overflow,
    output logic [23:0]        quotient
);

    // |num| < 2**34 and den < 2**42, so the remainder needs 42 bits
    logic        busy;
    logic [4:0]  step;
    logic [33:0] magnitude;
    logic [41:0] remainder;
    logic [42:0] trial;
    logic [22:0] low_difference;
    logic [20:0] high_without_borrow;
    logic [20:0] high_with_borrow;
    logic [20:0] high_difference;
    logic [42:0] difference;
    logic        fits;
    logic        divide_enable;
    logic        divide_clk;

    assign magnitude = numerator[47] ? 34'(-numerator) : 34'(numerator);

    // Divide |num| * 2**31 by den. The first remainder is the dividend
    // without its 24 low bits, which are all zero, so a first remainder at or
    // above den means a quotient of 2**24 or more. The denominator input stays
    // still while the divider runs.
    assign trial = (step == 5'd0) ? {1'b0, remainder} : {remainder, 1'b0};

    // Subtract in two halves, the upper one for both borrows
    assign low_difference      = {1'b0, trial[21:0]} - {1'b0, denominator[21:0]};
    assign high_without_borrow = trial[42:22] - {1'b0, denominator[41:22]};
    assign high_with_borrow    = trial[42:22] - {1'b0, denominator[41:22]} - 21'd1;
    assign high_difference     = low_difference[22] ? high_with_borrow : high_without_borrow;
    assign difference          = {high_difference[20:0], low_difference[21:0]};
    assign fits                = (trial[42:22] > {1'b0, denominator[41:22]}) ||
                                 (trial[42:22] == {1'b0, denominator[41:22]} && !low_difference[22]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            step <= '0;
            done <= 1'b0;
        end else begin
            done <= busy & (step == 5'd24);
            if (start) begin
                busy <= 1'b1;
                step <= '0;
            end else if (busy) begin
                busy <= (step != 5'd24);
                step <= step + 5'd1;
            end
        end
    end

    // Clock the datapath from the cycle that takes the sums to the last step.
    // The enable uses taken rather than start, because start waits on the
    // 42-bit test of den.
    assign divide_enable = taken | busy;

    prx_clock_gate u_divide_gate (
        .clk,
        .enable (divide_enable),
        .scan_en,
        .gclk   (divide_clk)
    );

    always_ff @(posedge divide_clk) begin
        if (start) begin
            negative  <= numerator[47];
            remainder <= {1'b0, magnitude, 7'd0};
        end else if (busy && step == 5'd0) begin
            overflow <= fits;
        end else if (busy) begin
            if (fits) begin
                remainder <= difference[41:0];
                quotient  <= {quotient[22:0], 1'b1};
            end else begin
                remainder <= trial[41:0];
                quotient  <= {quotient[22:0], 1'b0};
            end
        end
    end

endmodule
