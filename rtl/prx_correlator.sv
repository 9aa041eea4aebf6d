// Preamble correlator and gain control

module prx_correlator
    import prx_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        por_n,
    input  logic        scan_en,

    output logic        fifo_rd_en,
    input  logic [12:0] fifo_rd_data,
    input  logic        fifo_empty,

    input  logic        rx_enable,
    input  logic        agc_enable,
    input  logic [4:0]  manual_gain,
    input  logic [7:0]  threshold,
    input  logic [15:0] agc_high,
    input  logic [15:0] agc_low,
    input  logic        afe_rst_busy,

    output logic        gain_req,
    output logic [5:0]  gain_data,
    input  logic        gain_ack,
    output logic [4:0]  gain_acked,

    input  logic        frame_active,
    output logic        o_valid,
    output logic [11:0] o_data,
    output logic        o_ovr,
    output logic        o_frame_start,
    output logic        frame_detected
);

    function automatic int ceil_log2(int value);
        int bits;
        bits = 0;
        for (int power = 1; power < value; power = power * 2) begin
            bits++;
        end
        return bits;
    endfunction

    // Pipeline shape, all in samples
    localparam int LEVELS        = ceil_log2(CORR_TAPS);
    localparam int TREE_STAGES   = (LEVELS + 1) / 2;
    localparam int POWER_LAG     = TREE_STAGES - 2;
    localparam int WINDOW_LENGTH = CORR_TAPS + POWER_LAG + 1;
    localparam int DECISION_LAG  = TREE_STAGES + 1;
    localparam int TAG_OFFSET    = CORR_DELAY + 2 - PEAK_WINDOW - DECISION_LAG;

    // Word widths
    localparam int SUM_WIDTH     = LEVELS + 13;
    localparam int POWER_WIDTH   = LEVELS + 23;
    localparam int ENERGY_WIDTH  = 2 * SUM_WIDTH;
    localparam int LIMIT_WIDTH   = POWER_WIDTH + 17;
    localparam int COMPARE_WIDTH = (ENERGY_WIDTH + 8 > LIMIT_WIDTH) ? ENERGY_WIDTH + 8 : LIMIT_WIDTH;
    localparam int PEAK_BITS     = ceil_log2(PEAK_WINDOW);
    localparam int COUNTDOWN_BITS = ceil_log2(CORR_DELAY + 2);
    localparam int LEVEL_WIDTH   = (POWER_WIDTH - 13 > 16) ? POWER_WIDTH - 13 : 16;

    localparam logic [127:0]      SIGNS        = preamble_signs();
    localparam logic signed [8:0] TAPS_OPERAND = 9'(CORR_TAPS);

    logic                            accept;
    logic [1:0]                      read_wait;
    logic                            sample_clk;
    logic                            product_clk;
    logic                            search_clk;
    logic [1:0]                      product_valid;
    logic signed [11:0]              window [WINDOW_LENGTH];
    logic [CORR_DELAY:0]             ovr_line;
    logic signed [11:0]              taps [CORR_TAPS];
    logic signed [SUM_WIDTH-1:0]     correlation;
    logic signed [12:0]              power_diff;
    logic signed [12:0]              power_sum;
    logic signed [25:0]              power_change;
    logic signed [POWER_WIDTH:0]     power_wide;
    logic signed [POWER_WIDTH:0]     power_next;
    logic [POWER_WIDTH-1:0]          power;
    logic [7:0]                      threshold_reg;
    logic signed [8:0]               threshold_operand;
    logic signed [17:0]              ratio;
    logic signed [15:0]              ratio_operand;
    logic signed [LIMIT_WIDTH-1:0]   limit;
    logic signed [ENERGY_WIDTH-1:0]  energy;
    logic [COMPARE_WIDTH-1:0]        energy_scaled;
    logic [COMPARE_WIDTH-1:0]        limit_wide;
    logic                            hit;

    logic [2:0]                      fill;
    logic                            decide;
    logic [LEVELS-1:0]               agc_phase;
    logic                            armed_flag;
    logic                            armed;
    logic                            searching;
    logic [PEAK_BITS-1:0]            search_index;
    logic [PEAK_BITS-1:0]            best_index;
    logic [PEAK_BITS-1:0]            peak_index;
    logic [ENERGY_WIDTH-1:0]         best_energy;
    logic                            better;
    logic                            search_last;
    logic [COUNTDOWN_BITS-1:0]       tag_countdown;
    logic                            tag_sent;
    logic                            frame_active_q;
    logic                            busy_q;
    logic                            frame_fall;
    logic                            busy_fall;

    logic [LEVEL_WIDTH-1:0]          power_level;
    logic [4:0]                      gain;
    logic [4:0]                      wanted_gain;
    logic [5:0]                      wanted;
    logic                            ack_sync;
    logic                            idle;
    logic                            resend;
    logic                            agc_step;

    // Pop at most one sample every four cycles
    // The spacing keeps the multipliers settled between sample edges and gives the interpolator its input rate.
    assign accept     = ~fifo_empty & (read_wait == 2'd0);
    assign fifo_rd_en = accept;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_wait <= '0;
        end else if (accept) begin
            read_wait <= 2'd3;
        end else if (read_wait != 2'd0) begin
            read_wait <= read_wait - 2'd1;
        end
    end

    // Clock the windows and the tree only on a new sample
    prx_clock_gate u_sample_gate (
        .clk     (clk),
        .enable  (accept),
        .scan_en (scan_en),
        .gclk    (sample_clk)
    );

    // Sample window and output delay line
    always_ff @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            window   <= '{default: '0};
            ovr_line <= '0;
        end else begin
            window[0] <= fifo_rd_data[11:0];
            for (int index = 1; index < WINDOW_LENGTH; index++) begin
                window[index] <= window[index-1];
            end
            ovr_line <= {ovr_line[CORR_DELAY-1:0], fifo_rd_data[12]};
        end
    end

    // Correlate against the preamble, oldest tap first
    for (genvar index = 0; index < CORR_TAPS; index++) begin : g_tap
        assign taps[index] = window[CORR_TAPS-1-index];
    end

    // Clock the power and energy multipliers with their operand registers
    // The gate stays open for the two cycles in which the products form, and through the datapath reset so that the unreset stages settle on the cleared operands.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= '1;
        end else begin
            product_valid <= {product_valid[0], accept};
        end
    end

    prx_clock_gate u_product_gate (
        .clk     (clk),
        .enable  (accept | product_valid[0] | product_valid[1]),
        .scan_en (scan_en),
        .gclk    (product_clk)
    );

    prx_correlator_tree #(
        .TAPS   (CORR_TAPS),
        .SIGNS  (SIGNS),
        .LEVELS (LEVELS)
    ) u_tree (
        .clk       (sample_clk),
        .root_clk  (product_clk),
        .root_load (accept),
        .rst_n     (rst_n),
        .taps      (taps),
        .sum       (correlation)
    );

    // Slide the power window by the difference of two squares
    // The operands lag the window by POWER_LAG samples so that the power lines up with the correlation at the decision.
    always_ff @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
            power_diff <= '0;
            power_sum  <= '0;
        end else if (accept) begin
            power_diff <= 13'(window[POWER_LAG]) - 13'(window[POWER_LAG+CORR_TAPS]);
            power_sum  <= 13'(window[POWER_LAG]) + 13'(window[POWER_LAG+CORR_TAPS]);
        end
    end

    always_ff @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            power <= '0;
        end else begin
            power <= power_next[POWER_WIDTH-1:0];
        end
    end

    prx_mult #(
        .A_WIDTH (13),
        .B_WIDTH (13)
    ) u_power_mult (
        .clk     (product_clk),
        .a       (power_diff),
        .b       (power_sum),
        .product (power_change)
    );

    assign power_wide = {1'b0, power};
    assign power_next = power_wide + (POWER_WIDTH + 1)'(power_change);

    // Scale the threshold by the tap count
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            threshold_reg <= '0;
        end else begin
            threshold_reg <= threshold;
        end
    end

    assign threshold_operand = {1'b0, threshold_reg};

    prx_mult #(
        .A_WIDTH (9),
        .B_WIDTH (9)
    ) u_ratio_mult (
        .clk     (clk),
        .a       (threshold_operand),
        .b       (TAPS_OPERAND),
        .product (ratio)
    );

    assign ratio_operand = ratio[15:0];

    // Compare 256 c^2 with threshold N P
    prx_mult #(
        .A_WIDTH (POWER_WIDTH + 1),
        .B_WIDTH (16)
    ) u_limit_mult (
        .clk     (clk),
        .a       (power_wide),
        .b       (ratio_operand),
        .product (limit)
    );

    prx_mult #(
        .A_WIDTH (SUM_WIDTH),
        .B_WIDTH (SUM_WIDTH)
    ) u_energy_mult (
        .clk     (product_clk),
        .a       (correlation),
        .b       (correlation),
        .product (energy)
    );

    assign energy_scaled = COMPARE_WIDTH'({energy, 8'd0});
    assign limit_wide    = COMPARE_WIDTH'(limit);
    assign hit           = (power != '0) & (energy_scaled >= limit_wide);

    // Skip decisions until the first sample reaches the end of the pipeline
    assign decide = accept & (fill == 3'(DECISION_LAG));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill      <= '0;
            agc_phase <= '0;
        end else begin
            if (accept && fill != 3'(DECISION_LAG)) begin
                fill <= fill + 3'd1;
            end
            if (decide) begin
                agc_phase <= (agc_phase == LEVELS'(CORR_TAPS - 1)) ? '0 : agc_phase + 1'b1;
            end
        end
    end

    // Detection and peak search
    assign armed       = armed_flag & rx_enable & ~frame_active;
    assign better      = energy > best_energy;
    assign search_last = search_index == PEAK_BITS'(PEAK_WINDOW - 1);
    assign peak_index  = better ? search_index : best_index;
    assign frame_fall  = frame_active_q & ~frame_active;
    assign busy_fall   = busy_q & ~afe_rst_busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_active_q <= 1'b0;
            armed_flag     <= 1'b1;
            searching      <= 1'b0;
            frame_detected <= 1'b0;
        end else begin
            frame_active_q <= frame_active;
            frame_detected <= 1'b0;
            if (busy_fall) begin
                armed_flag <= 1'b1;
                searching  <= 1'b0;
            end else begin
                if (frame_fall && tag_sent) begin
                    armed_flag <= 1'b1;
                end
                if (decide && searching) begin
                    if (search_last) begin
                        searching      <= 1'b0;
                        frame_detected <= 1'b1;
                    end
                end else if (decide && armed && hit) begin
                    armed_flag <= 1'b0;
                    searching  <= 1'b1;
                end
            end
        end
    end

    // Clock the peak search only at decisions
    prx_clock_gate u_search_gate (
        .clk     (clk),
        .enable  (decide),
        .scan_en (scan_en),
        .gclk    (search_clk)
    );

    always_ff @(posedge search_clk or negedge rst_n) begin
        if (!rst_n) begin
            search_index <= '0;
            best_index   <= '0;
            best_energy  <= '0;
        end else if (!busy_fall) begin
            if (decide && searching) begin
                search_index <= search_index + 1'b1;
                if (better) begin
                    best_energy <= energy;
                    best_index  <= search_index;
                end
            end else if (decide && armed && hit) begin
                search_index <= PEAK_BITS'(1);
                best_index   <= '0;
                best_energy  <= energy;
            end
        end
    end

    // Tag the sample after the peak as it leaves the delay line
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_countdown <= '0;
            tag_sent      <= 1'b0;
            o_frame_start <= 1'b0;
            o_valid       <= 1'b0;
        end else begin
            o_valid       <= accept;
            o_frame_start <= accept & (tag_countdown == COUNTDOWN_BITS'(1));
            if (busy_fall) begin
                tag_countdown <= '0;
            end else if (decide && searching && search_last) begin
                tag_countdown <= COUNTDOWN_BITS'(peak_index) + COUNTDOWN_BITS'(TAG_OFFSET);
            end else if (accept && tag_countdown != '0) begin
                tag_countdown <= tag_countdown - 1'b1;
            end
            if (accept && tag_countdown == COUNTDOWN_BITS'(1)) begin
                tag_sent <= 1'b1;
            end else if (decide && armed && hit && !searching) begin
                tag_sent <= 1'b0;
            end
        end
    end

    assign o_data = window[CORR_DELAY];
    assign o_ovr  = ovr_line[CORR_DELAY];

    // Step the gain on whole windows while waiting for a preamble
    assign power_level = LEVEL_WIDTH'(power[POWER_WIDTH-1:13]);
    assign agc_step    = decide & (agc_phase == '0) & armed & ~searching & idle;

    // Keep the gain through a datapath reset, like the AFE pins it drives
    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            gain <= '0;
        end else if (!agc_enable) begin
            gain <= manual_gain;
        end else if (agc_step) begin
            if (power_level > LEVEL_WIDTH'(agc_high) && gain != 5'd0) begin
                gain <= gain - 5'd1;
            end else if (power_level < LEVEL_WIDTH'(agc_low) && gain != 5'd31) begin
                gain <= gain + 5'd1;
            end
        end
    end

    assign wanted_gain = agc_enable ? gain : manual_gain;
    assign wanted      = {rx_enable, wanted_gain};

    // Gain handshake
    // The core side is reset by rst_n alone, so that a datapath reset leaves the handshake idle and the AFE pins as they are.
    prx_sync u_ack_sync (
        .clk   (clk),
        .rst_n (por_n),
        .d     (gain_ack),
        .q     (ack_sync)
    );

    assign idle = ack_sync == gain_req;

    // Follow the AFE soft reset
    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            busy_q <= 1'b0;
        end else begin
            busy_q <= afe_rst_busy;
        end
    end

    // Hold the request low while the AFE domain is in reset, then send the held gain again
    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            gain_req   <= 1'b0;
            gain_data  <= '0;
            gain_acked <= '0;
            resend     <= 1'b1;
        end else if (afe_rst_busy) begin
            gain_req <= 1'b0;
        end else if (busy_q) begin
            gain_req  <= 1'b1;
            gain_data <= wanted;
            resend    <= 1'b0;
        end else if (idle) begin
            gain_acked <= gain_data[4:0];
            if (resend || wanted != gain_data) begin
                gain_req  <= ~gain_req;
                gain_data <= wanted;
                resend    <= 1'b0;
            end
        end
    end

endmodule
