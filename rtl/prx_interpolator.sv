// Sample-clock interpolator

module prx_interpolator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        s_valid,
    input  logic [11:0] s_data,
    input  logic        s_ovr,
    input  logic        s_frame_start,

    input  logic        frame_active,
    input  logic        sym_boundary,
    input  logic [7:0]  sym_next_index,
    input  logic        offset_valid,
    input  logic [7:0]  offset_symbol,
    input  logic [23:0] offset_kick,
    input  logic [23:0] offset_delta,

    output logic        o_valid,
    output logic [11:0] o_data,
    output logic        o_ovr,
    output logic        o_frame_start,
    output logic [23:0] step_delta
);

    // Sixteen buffered samples cover the outputs in flight plus a replay
    localparam int BUFFER_BITS = 4;
    localparam int DEPTH       = 2 ** BUFFER_BITS;
    localparam int LATENCY     = 14;

    typedef struct packed {
        logic              frame_start;
        logic              ovr;
        logic signed [11:0] data;
    } sample_t;

    logic                     buffer_clk;
    logic                     issue_clk;
    logic                     replay_clk;
    logic                     emit_clk;
    logic                     pending_clk;
    logic                     fetch_clk;
    logic                     stage3_clk;
    logic                     stage4_clk;
    logic                     stage7_clk;
    logic                     stage10_clk;
    logic                     horner1_clk;
    logic                     horner2_clk;
    logic                     horner3_clk;
    logic [1:0]               product1_valid;
    logic [1:0]               product2_valid;
    logic [1:0]               product3_valid;
    sample_t                  buffer [DEPTH];
    logic [BUFFER_BITS:0]     write_ptr;

    logic [BUFFER_BITS:0]     issue_index;
    logic [23:0]              issue_mu;
    logic signed [23:0]       delta;
    logic                     kick_armed;
    logic signed [23:0]       kick_delta;
    logic signed [23:0]       step_offset;
    logic [25:0]              position_sum;
    logic [BUFFER_BITS:0]     next_index;
    logic [BUFFER_BITS:0]     backlog;
    logic [1:0]               issue_gap;
    logic                     issue;
    logic [LATENCY-1:0]       stage_valid;

    logic [BUFFER_BITS:0]     last_index;
    logic [23:0]              last_mu;
    logic                     pending_valid;
    logic [7:0]               expected_symbol;
    logic                     offset_accept;
    logic [7:0]               pending_symbol;
    logic signed [23:0]       pending_kick;
    logic signed [23:0]       pending_delta;
    logic signed [24:0]       pending_sum;
    logic signed [23:0]       pending_step;
    logic                     boundary_seen;
    logic [7:0]               boundary_index;
    logic                     frame_active_q;
    logic                     fall_seen;
    logic                     correction_due;
    logic                     replay;
    logic                     emit;

    logic [BUFFER_BITS-1:0]   fetch_address;
    sample_t                  fetched;
    sample_t                  sample_m;
    sample_t                  sample_0;
    sample_t                  sample_1;
    sample_t                  sample_2;
    logic signed [15:0]       coeff2;
    logic signed [15:0]       coeff3;

    logic signed [12:0]       f_c1;
    logic signed [15:0]       f_c2;
    logic signed [15:0]       f_c3;
    logic signed [11:0]       f_x0;
    logic                     f_ovr;
    logic                     f_start;
    logic [11:0]              f_mu12;
    logic [BUFFER_BITS:0]     f_index;
    logic [23:0]              f_mu;

    logic signed [16:0]       a_sum;
    logic signed [12:0]       a_c1;
    logic signed [11:0]       a_x0;
    logic                     a_ovr;
    logic                     a_start;
    logic [11:0]              a_mu12;
    logic [BUFFER_BITS:0]     a_index;
    logic [23:0]              a_mu;

    logic signed [16:0]       b_sum;
    logic signed [11:0]       b_x0;
    logic                     b_ovr;
    logic                     b_start;
    logic [11:0]              b_mu12;
    logic [BUFFER_BITS:0]     b_index;
    logic [23:0]              b_mu;

    logic signed [29:0]       product1;
    logic signed [29:0]       product2;
    logic signed [29:0]       product3;
    logic signed [17:0]       term1;
    logic signed [17:0]       term2;
    logic signed [17:0]       term3;
    logic signed [12:0]       x0_double;
    logic signed [18:0]       y_wide;
    logic signed [17:0]       y_half;
    logic [11:0]              y;

    // Input buffer, clocked only on a new sample
    prx_clock_gate u_buffer_gate (
        .clk     (clk),
        .enable  (s_valid),
        .scan_en (scan_en),
        .gclk    (buffer_clk)
    );

    always_ff @(posedge buffer_clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer <= '{default: '0};
        end else begin
            buffer[write_ptr[BUFFER_BITS-1:0]] <= {s_frame_start, s_ovr, s_data};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= '0;
        end else if (s_valid) begin
            write_ptr <= write_ptr + 1'b1;
        end
    end

    // Advance the position by one step
    assign step_offset  = kick_armed ? kick_delta : delta;
    assign position_sum = {2'b00, issue_mu} + {2'b01, 24'd0} + 26'(step_offset);
    assign next_index   = issue_index + (BUFFER_BITS + 1)'(position_sum[25:24]);
    assign backlog      = write_ptr - next_index;

    // Issue once x[i+2] is in and four cycles have passed since the last issue
    assign issue = (issue_gap == 2'd0) & (backlog >= (BUFFER_BITS + 1)'(3)) & ~replay;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_gap <= '0;
        end else if (issue) begin
            issue_gap <= 2'd3;
        end else if (replay) begin
            issue_gap <= '0;
        end else if (issue_gap != 2'd0) begin
            issue_gap <= issue_gap - 2'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
        end else if (replay) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[LATENCY-2:0], issue};
        end
    end

    // Take a correction only in its own frame and only for the next boundary
    // A correction from symbol n arrives during symbol n+1 and names n+2. Any other one is late or belongs to an
    // earlier frame, whose last correction leaves the estimator after frame_active has fallen.
    assign expected_symbol = boundary_seen ? boundary_index : boundary_index + 8'd1;
    assign offset_accept   = offset_valid & frame_active & (offset_symbol == expected_symbol);

    // Watch for corrections, symbol boundaries and the end of the frame
    assign pending_sum    = 25'(pending_delta) + 25'(pending_kick);
    assign correction_due = boundary_seen & pending_valid & (boundary_index == pending_symbol);

    always_comb begin
        if (pending_sum > 25'sd8388607) begin
            pending_step = 24'sd8388607;
        end else if (pending_sum < -25'sd8388608) begin
            pending_step = -24'sd8388608;
        end else begin
            pending_step = pending_sum[23:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
        end else if (offset_accept) begin
            pending_valid <= 1'b1;
        end else if (replay || !frame_active) begin
            pending_valid <= 1'b0;
        end
    end

    // Store a correction only when the estimator sends one
    prx_clock_gate u_pending_gate (
        .clk     (clk),
        .enable  (offset_valid),
        .scan_en (scan_en),
        .gclk    (pending_clk)
    );

    always_ff @(posedge pending_clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_symbol <= '0;
            pending_kick   <= '0;
            pending_delta  <= '0;
        end else if (offset_accept) begin
            pending_symbol <= offset_symbol;
            pending_kick   <= offset_kick;
            pending_delta  <= offset_delta;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_active_q <= 1'b0;
            fall_seen      <= 1'b0;
            boundary_seen  <= 1'b0;
            boundary_index <= '0;
        end else begin
            frame_active_q <= frame_active;
            if (frame_active_q && !frame_active) begin
                fall_seen <= 1'b1;
            end else if (stage_valid[LATENCY-1]) begin
                fall_seen <= 1'b0;
            end
            if (sym_boundary && frame_active) begin
                boundary_seen  <= 1'b1;
                boundary_index <= sym_next_index;
            end else begin
                if (stage_valid[LATENCY-1]) begin
                    boundary_seen <= 1'b0;
                end
                if (!frame_active) begin
                    boundary_index <= '0;
                end
            end
        end
    end

    // Replay the next output from the last emitted position when its step has changed
    // Outputs are computed ahead with the current step; the framer's boundary for output k arrives only after output k+1 has entered the pipeline, so a correction or frame end discards the outputs in flight.
    assign replay = stage_valid[LATENCY-1] & (fall_seen | correction_due);
    assign emit   = stage_valid[LATENCY-1] & ~replay;

    // Clock the position at issues and replays, the step at replays and the last position at outputs
    // The issue and replay conditions are too deep for a gate enable, so each gate takes the registers they are built from, and the registers keep their own conditions.
    prx_clock_gate u_issue_gate (
        .clk     (clk),
        .enable  ((issue_gap == 2'd0) | stage_valid[LATENCY-1]),
        .scan_en (scan_en),
        .gclk    (issue_clk)
    );

    prx_clock_gate u_replay_gate (
        .clk     (clk),
        .enable  (stage_valid[LATENCY-1] & (fall_seen | boundary_seen)),
        .scan_en (scan_en),
        .gclk    (replay_clk)
    );

    prx_clock_gate u_emit_gate (
        .clk     (clk),
        .enable  (stage_valid[LATENCY-1]),
        .scan_en (scan_en),
        .gclk    (emit_clk)
    );

    always_ff @(posedge issue_clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_index <= '1;
            issue_mu    <= '0;
            kick_armed  <= 1'b0;
        end else if (replay) begin
            issue_index <= last_index;
            if (fall_seen) begin
                issue_mu   <= '0;
                kick_armed <= 1'b0;
            end else begin
                issue_mu   <= last_mu;
                kick_armed <= 1'b1;
            end
        end else if (issue) begin
            issue_index <= next_index;
            issue_mu    <= position_sum[23:0];
            kick_armed  <= 1'b0;
        end
    end

    always_ff @(posedge replay_clk or negedge rst_n) begin
        if (!rst_n) begin
            delta      <= '0;
            kick_delta <= '0;
        end else if (replay) begin
            if (fall_seen) begin
                delta <= '0;
            end else begin
                delta      <= pending_delta;
                kick_delta <= pending_step;
            end
        end
    end

    always_ff @(posedge emit_clk or negedge rst_n) begin
        if (!rst_n) begin
            last_mu <= '0;
        end else if (emit) begin
            last_mu <= b_mu;
        end
    end

    // Keep last_index on the free clock
    // Its reset value is all ones, and a simulator that starts with rst_n already low applies an asynchronous reset only at a clock edge.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_index <= '1;
        end else if (emit) begin
            last_index <= b_index;
        end
    end

    assign step_delta = delta;

    // Fetch x[i-1] to x[i+2] through one read port, one a cycle
    // Issues are at least four cycles apart, so the four reads of one output never overlap the next output's.
    always_comb begin
        fetch_address = issue_index[BUFFER_BITS-1:0] - BUFFER_BITS'(1);
        if (stage_valid[1]) begin
            fetch_address = issue_index[BUFFER_BITS-1:0];
        end else if (stage_valid[2]) begin
            fetch_address = issue_index[BUFFER_BITS-1:0] + BUFFER_BITS'(1);
        end else if (stage_valid[3]) begin
            fetch_address = issue_index[BUFFER_BITS-1:0] + BUFFER_BITS'(2);
        end
    end

    assign fetched = buffer[fetch_address];

    prx_clock_gate u_fetch_gate (
        .clk     (clk),
        .enable  (stage_valid[0] | stage_valid[1] | stage_valid[2]),
        .scan_en (scan_en),
        .gclk    (fetch_clk)
    );

    always_ff @(posedge fetch_clk) begin
        if (stage_valid[0]) begin
            sample_m <= fetched;
        end
        if (stage_valid[1]) begin
            sample_0 <= fetched;
        end
        if (stage_valid[2]) begin
            sample_1 <= fetched;
        end
    end

    // Clock each pipeline stage only when its output moves through it
    prx_clock_gate u_stage3_gate (
        .clk     (clk),
        .enable  (stage_valid[3]),
        .scan_en (scan_en),
        .gclk    (stage3_clk)
    );

    prx_clock_gate u_stage4_gate (
        .clk     (clk),
        .enable  (stage_valid[4]),
        .scan_en (scan_en),
        .gclk    (stage4_clk)
    );

    prx_clock_gate u_stage7_gate (
        .clk     (clk),
        .enable  (stage_valid[7]),
        .scan_en (scan_en),
        .gclk    (stage7_clk)
    );

    prx_clock_gate u_stage10_gate (
        .clk     (clk),
        .enable  (stage_valid[10]),
        .scan_en (scan_en),
        .gclk    (stage10_clk)
    );

    always_ff @(posedge stage3_clk) begin
        sample_2 <= fetched;
    end

    // Clock each Horner multiplier with its operand registers
    // The gate opens when an operand loads and for the two cycles after, in which the product forms. The valids are set by reset and are not cleared by a replay, so that the unreset stages still settle on operands that are already loaded.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product1_valid <= '1;
            product2_valid <= '1;
            product3_valid <= '1;
        end else begin
            product1_valid <= {product1_valid[0], stage_valid[3] | stage_valid[4]};
            product2_valid <= {product2_valid[0], stage_valid[7]};
            product3_valid <= {product3_valid[0], stage_valid[10]};
        end
    end

    prx_clock_gate u_horner1_gate (
        .clk     (clk),
        .enable  (stage_valid[3] | stage_valid[4] | product1_valid[0] | product1_valid[1]),
        .scan_en (scan_en),
        .gclk    (horner1_clk)
    );

    prx_clock_gate u_horner2_gate (
        .clk     (clk),
        .enable  (stage_valid[7] | product2_valid[0] | product2_valid[1]),
        .scan_en (scan_en),
        .gclk    (horner2_clk)
    );

    prx_clock_gate u_horner3_gate (
        .clk     (clk),
        .enable  (stage_valid[10] | product3_valid[0] | product3_valid[1]),
        .scan_en (scan_en),
        .gclk    (horner3_clk)
    );

    // Form the cubic's coefficients
    assign coeff2 = 16'(sample_m.data) * 16'sd2 - 16'(sample_0.data) * 16'sd5 + 16'(sample_1.data) * 16'sd4 - 16'(sample_2.data);
    assign coeff3 = 16'(sample_2.data) - 16'(sample_m.data) + 16'(sample_0.data) * 16'sd3 - 16'(sample_1.data) * 16'sd3;

    // Take the position before the next issue can replace it
    always_ff @(posedge stage3_clk) begin
        f_index <= issue_index;
        f_mu    <= issue_mu;
    end

    always_ff @(posedge stage4_clk) begin
        f_c1    <= 13'(sample_1.data) - 13'(sample_m.data);
        f_c2    <= coeff2;
        f_x0    <= sample_0.data;
        f_ovr   <= sample_0.ovr;
        f_start <= sample_0.frame_start;
    end

    always_ff @(posedge horner1_clk) begin
        if (stage_valid[3]) begin
            f_mu12 <= issue_mu[23:12];
        end
        if (stage_valid[4]) begin
            f_c3 <= coeff3;
        end
    end

    // Horner stage 1: a = c3 mu >>> 12, then a + c2
    prx_mult #(
        .A_WIDTH (17),
        .B_WIDTH (13)
    ) u_mult1 (
        .clk     (horner1_clk),
        .a       (17'(f_c3)),
        .b       ({1'b0, f_mu12}),
        .product (product1)
    );

    assign term1 = product1[29:12];

    always_ff @(posedge horner2_clk) begin
        if (stage_valid[7]) begin
            a_sum  <= 17'(term1) + 17'(f_c2);
            a_mu12 <= f_mu12;
        end
    end

    always_ff @(posedge stage7_clk) begin
        a_c1    <= f_c1;
        a_x0    <= f_x0;
        a_ovr   <= f_ovr;
        a_start <= f_start;
        a_index <= f_index;
        a_mu    <= f_mu;
    end

    // Horner stage 2: b = (a + c2) mu >>> 12, then b + c1
    prx_mult #(
        .A_WIDTH (17),
        .B_WIDTH (13)
    ) u_mult2 (
        .clk     (horner2_clk),
        .a       (a_sum),
        .b       ({1'b0, a_mu12}),
        .product (product2)
    );

    assign term2 = product2[29:12];

    always_ff @(posedge horner3_clk) begin
        if (stage_valid[10]) begin
            b_sum  <= 17'(term2) + 17'(a_c1);
            b_mu12 <= a_mu12;
        end
    end

    always_ff @(posedge stage10_clk) begin
        b_x0    <= a_x0;
        b_ovr   <= a_ovr;
        b_start <= a_start;
        b_index <= a_index;
        b_mu    <= a_mu;
    end

    // Horner stage 3: c = (b + c1) mu >>> 12, then round c / 2 + x0
    prx_mult #(
        .A_WIDTH (17),
        .B_WIDTH (13)
    ) u_mult3 (
        .clk     (horner3_clk),
        .a       (b_sum),
        .b       ({1'b0, b_mu12}),
        .product (product3)
    );

    assign term3     = product3[29:12];
    assign x0_double = {b_x0, 1'b0};
    assign y_wide    = 19'(term3) + 19'(x0_double) + 19'sd1;
    assign y_half    = y_wide[18:1];

    always_comb begin
        if (y_half > 18'sd2047) begin
            y = 12'h7ff;
        end else if (y_half < -18'sd2048) begin
            y = 12'h800;
        end else begin
            y = y_half[11:0];
        end
    end

    // Output register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            o_valid       <= 1'b0;
            o_frame_start <= 1'b0;
        end else begin
            o_valid       <= emit;
            o_frame_start <= emit & b_start;
        end
    end

    always_ff @(posedge emit_clk or negedge rst_n) begin
        if (!rst_n) begin
            o_data <= '0;
            o_ovr  <= 1'b0;
        end else if (emit) begin
            o_data <= y;
            o_ovr  <= b_ovr;
        end
    end

endmodule
