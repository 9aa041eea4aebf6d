// FFT radix-2 butterfly

module prx_fft_butterfly (
    input  logic        clk,
    input  logic [31:0] top_in,
    input  logic [31:0] bottom_in,
    input  logic [15:0] twiddle_re,
    input  logic [15:0] twiddle_im,
    output logic [31:0] top_out,
    output logic [31:0] bottom_out
);

    // Operand registers
    logic signed [15:0] top_re;
    logic signed [15:0] top_im;
    logic signed [15:0] bottom_re;
    logic signed [15:0] bottom_im;

    always_ff @(posedge clk) begin
        top_re    <= top_in[31:16];
        top_im    <= top_in[15:0];
        bottom_re <= bottom_in[31:16];
        bottom_im <= bottom_in[15:0];
    end

    // Add with the rounding carry, and subtract
    // Each multiplier gets its own copy of the difference, kept apart in synthesis, so that no operand net has to span
    // two multipliers. A shared register drove 267 fF across both in r12 and missed setup by 1.35 ns.
    logic signed [16:0] sum_re;
    logic signed [16:0] sum_im;
    (* keep *) logic signed [16:0] diff_re_rr;
    (* keep *) logic signed [16:0] diff_re_ri;
    (* keep *) logic signed [16:0] diff_im_ii;
    (* keep *) logic signed [16:0] diff_im_ir;

    always_ff @(posedge clk) begin
        sum_re     <= 17'(top_re) + 17'(bottom_re) + 17'sd1;
        sum_im     <= 17'(top_im) + 17'(bottom_im) + 17'sd1;
        diff_re_rr <= 17'(top_re) - 17'(bottom_re);
        diff_re_ri <= 17'(top_re) - 17'(bottom_re);
        diff_im_ii <= 17'(top_im) - 17'(bottom_im);
        diff_im_ir <= 17'(top_im) - 17'(bottom_im);
    end

    // Delay the top output to the bottom output
    logic [31:0] top_delay [4];

    always_ff @(posedge clk) begin
        top_delay[0] <= {sum_re[16:1], sum_im[16:1]};
        top_delay[1] <= top_delay[0];
        top_delay[2] <= top_delay[1];
        top_delay[3] <= top_delay[2];
    end

    assign top_out = top_delay[3];

    // Rotate the difference
    logic signed [32:0] product_rr;
    logic signed [32:0] product_ii;
    logic signed [32:0] product_ri;
    logic signed [32:0] product_ir;

    prx_mult #(.A_WIDTH(17), .B_WIDTH(16)) u_mult_rr (.clk, .a(diff_re_rr), .b(twiddle_re), .product(product_rr));
    prx_mult #(.A_WIDTH(17), .B_WIDTH(16)) u_mult_ii (.clk, .a(diff_im_ii), .b(twiddle_im), .product(product_ii));
    prx_mult #(.A_WIDTH(17), .B_WIDTH(16)) u_mult_ri (.clk, .a(diff_re_ri), .b(twiddle_im), .product(product_ri));
    prx_mult #(.A_WIDTH(17), .B_WIDTH(16)) u_mult_ir (.clk, .a(diff_im_ir), .b(twiddle_re), .product(product_ir));

    // Sum the low and high halves separately, adding the rounding half to the low half
    // Only the carry of the low sum is kept, -1 to 1 for the real part and 0 to 2 for the imaginary part.
    logic [17:0]        low_re;
    logic [17:0]        low_im;
    logic signed [1:0]  carry_re;
    logic [1:0]         carry_im;
    logic signed [17:0] high_re;
    logic signed [17:0] high_im;

    assign low_re = {1'b0, product_rr[15], ~product_rr[15], product_rr[14:0]} - {2'b00, product_ii[15:0]};
    assign low_im = {1'b0, product_ri[15], ~product_ri[15], product_ri[14:0]} + {2'b00, product_ir[15:0]};

    always_ff @(posedge clk) begin
        carry_re <= low_re[17:16];
        carry_im <= low_im[17:16];
        high_re  <= 18'(product_rr >>> 16) - 18'(product_ii >>> 16);
        high_im  <= 18'(product_ri >>> 16) + 18'(product_ir >>> 16);
    end

    // Add the carry
    logic signed [17:0] round_re;
    logic signed [17:0] round_im;

    always_ff @(posedge clk) begin
        round_re <= high_re + 18'(carry_re);
        round_im <= high_im + signed'(18'(carry_im));
    end

    // Saturate to 16 bits
    function automatic logic [15:0] saturate(logic signed [17:0] value);
        if (value > 18'sd32767) begin
            return 16'h7fff;
        end else if (value < -18'sd32768) begin
            return 16'h8000;
        end
        return value[15:0];
    endfunction

    assign bottom_out = {saturate(round_re), saturate(round_im)};

endmodule
