// Channel estimator

module prx_estimator
    import prx_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    output logic         chan_est_en,
    output logic         chan_est_we,
    output logic [8:0]   chan_est_addr,
    output logic [63:0]  chan_est_wdata,
    output logic [63:0]  chan_est_wmask,
    input  logic [63:0]  chan_est_rdata,
    output logic         tone_map_en,
    output logic         tone_map_we,
    output logic [8:0]   tone_map_addr,
    output logic [63:0]  tone_map_wdata,
    output logic [63:0]  tone_map_wmask,
    input  logic [63:0]  tone_map_rdata,
    output logic         slot_snr_en,
    output logic         slot_snr_we,
    output logic [8:0]   slot_snr_addr,
    output logic [63:0]  slot_snr_wdata,
    output logic [63:0]  slot_snr_wmask,
    input  logic [63:0]  slot_snr_rdata,

    input  logic         fft_done,
    input  sym_info_t    fft_info,
    output logic         est_b_rd_en,
    output logic [9:0]   est_b_rd_addr,
    input  logic [31:0]  est_b_rd_data,
    output logic         p10_grant,
    input  logic         p10_issue,
    input  logic [8:0]   p10_issue_carrier,
    input  logic         p10_out_valid,
    input  logic [8:0]   p10_out_carrier,
    input  logic [31:0]  p10_out_data,

    input  logic         offset_enable,
    input  logic         erasure_enable,
    input  logic [3:0]   rotate_shift,
    input  logic [3:0]   kick_shift,
    input  logic [3:0]   integral_shift,

    output logic         est_busy,
    output logic         pass_start,
    output logic         pass_done,
    output header_info_t header_info,
    input  logic         staged_req,
    input  logic [8:0]   staged_carrier,
    output logic         staged_grant,
    output logic         staged_valid,
    output logic [31:0]  staged_data,
    input  logic         snr_req,
    input  logic [8:0]   snr_carrier,
    output logic         snr_grant,
    output logic         snr_valid,
    output logic [63:0]  snr_data,
    input  logic         tm_wr_req,
    input  logic [2:0]   tm_wr_slot,
    input  logic [8:0]   tm_wr_carrier,
    input  logic [7:0]   tm_wr_entry,
    output logic         tm_wr_ack,
    input  logic         snr_clear_start,
    output logic         snr_clear_busy,

    output logic         offset_valid,
    output logic [7:0]   offset_symbol,
    output logic [23:0]  offset_kick,
    output logic [23:0]  offset_delta
);

    // Pass schedule, counted from the pass start: carrier k is read at 2k + 1,
    // reaches the multipliers at 2k + 8 and 2k + 9 and is written at 2k + 12
    localparam logic [10:0] LAST_READ   = 11'd1022;
    localparam logic [10:0] FIRST_LOAD  = 11'd7;
    localparam logic [10:0] LAST_LOAD   = 11'd1030;
    localparam logic [10:0] FIRST_WRITE = 11'd11;
    localparam logic [10:0] LAST_WRITE  = 11'd1033;
    localparam logic [10:0] FIRST_SUM   = 11'd10;
    localparam logic [10:0] LAST_SUM    = 11'd1032;
    localparam logic [10:0] PASS_END    = 11'd1034;
    localparam logic [10:0] FIRST_STEP  = 11'd4;

    // The FFT hands carrier k over exactly P10_LATENCY cycles after its issue
    localparam int P10_LATENCY = 11;

    function automatic logic [9:0] bit_reverse(input logic [9:0] value);
        logic [9:0] result;
        for (int bit_index = 0; bit_index < 10; bit_index++) begin
            result[bit_index] = value[9 - bit_index];
        end
        return result;
    endfunction

    logic         pass_request;
    logic [10:0]  pass_cycle;
    sym_info_t    sym;
    logic         read_step;
    logic         write_step;
    logic         first_load;
    logic         second_load;
    logic [8:0]   read_carrier;
    logic [8:0]   write_carrier;
    logic [8:0]   signs_state;
    logic         load_estimate;
    logic         update_estimate;
    logic         tone_map_open;
    logic [7:0]   write_count [6];
    logic         p10_accept;
    logic [P10_LATENCY:1] p10_tag;
    logic         p10_shift;
    logic [2:1]   staged_tag;
    logic [2:1]   snr_tag;
    logic         clear_step;
    logic [8:0]   clear_carrier;
    logic         snr_write_step;
    logic         tone_map_write;
    logic         even_clk;
    logic         odd_clk;
    logic         even_enable;
    logic         odd_enable;
    logic         symbol_clk;
    logic         header_clk;
    logic         map_write_enable;
    logic         map_write_clk;
    logic         chan_write_clk;
    logic         snr_data_enable;
    logic         snr_data_clk;
    logic         products_enable;
    logic         products_clk;
    logic [2:1]   stage_valid;
    logic [31:0]  pass_x;
    logic [31:0]  pass_h;
    logic [63:0]  chan_est_word;
    logic [9:0]   accumulator;
    logic [31:0]  p10_x;
    logic [31:0]  p10_h;
    logic         product_add;
    logic signed [32:0] product_combined;
    logic signed [32:0] product_real;
    logic signed [47:0] numerator;
    logic [47:0]  denominator;
    logic         sums_taken;

    // Start a pass the cycle after fft_done
    assign pass_request = fft_done & ~est_busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            est_busy   <= 1'b0;
            pass_cycle <= '0;
            pass_start <= 1'b0;
            pass_done  <= 1'b0;
        end else begin
            pass_start <= pass_request;
            pass_done  <= est_busy & (pass_cycle == PASS_END - 11'd1);
            if (pass_request) begin
                est_busy   <= 1'b1;
                pass_cycle <= '0;
            end else if (est_busy) begin
                est_busy   <= (pass_cycle != PASS_END);
                pass_cycle <= pass_cycle + 11'd1;
            end
        end
    end

    // Symbol register
    prx_clock_gate u_symbol_gate (
        .clk,
        .enable  (pass_request),
        .scan_en,
        .gclk    (symbol_clk)
    );

    always_ff @(posedge symbol_clk) begin
        sym <= fft_info;
    end

    assign load_estimate   = sym.training & sym.first_training;
    assign update_estimate = sym.training & ~sym.first_training & ~sym.impulse;

    // Report the symbol and the map's write count at the pass start
    prx_clock_gate u_header_gate (
        .clk,
        .enable  (pass_start),
        .scan_en,
        .gclk    (header_clk)
    );

    always_ff @(posedge header_clk or negedge rst_n) begin
        if (!rst_n) begin
            header_info <= '0;
        end else begin
            header_info.sym            <= sym;
            header_info.tone_map_count <= (sym.slot < 3'd6) ? write_count[sym.slot] : 8'd0;
        end
    end

    // Steps of the pass
    assign read_step     = est_busy & ~pass_cycle[0] & (pass_cycle <= LAST_READ);
    assign write_step    = est_busy & pass_cycle[0] & (pass_cycle >= FIRST_WRITE) & (pass_cycle <= LAST_WRITE);
    assign first_load    = est_busy & pass_cycle[0] & (pass_cycle >= FIRST_LOAD) & (pass_cycle <= LAST_LOAD);
    assign second_load   = est_busy & ~pass_cycle[0] & (pass_cycle >= FIRST_LOAD) & (pass_cycle <= LAST_LOAD);
    assign read_carrier  = pass_cycle[9:1];
    assign write_carrier = pass_cycle[9:1] - 9'd5;

    // Decide the shared adder's add steps one cycle ahead, because the
    // rotation's shift and saturation follow the adder in the same cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_add <= 1'b0;
        end else begin
            product_add <= est_busy & pass_cycle[0] & (pass_cycle >= FIRST_SUM - 11'd1) & (pass_cycle <= LAST_SUM - 11'd1);
        end
    end

    // Training signs, one step per carrier so that T_k meets set B data
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            signs_state <= '1;
        end else if (!est_busy) begin
            signs_state <= '1;
        end else if (!pass_cycle[0] && pass_cycle >= FIRST_STEP) begin
            signs_state <= {signs_state[7:0], signs_state[8] ^ signs_state[4]};
        end
    end

    // Grants
    assign staged_grant = staged_req & ~est_busy;
    assign p10_grant    = ~staged_req & ~est_busy;
    assign p10_accept   = p10_issue & p10_grant;
    assign snr_grant    = snr_req & ~est_busy;
    assign clear_step   = snr_clear_busy & ~est_busy & ~snr_req;
    assign tm_wr_ack    = tm_wr_req & tone_map_open & ~est_busy & ~p10_issue;

    // Hold tone-map writes from pass 10 to the end of the pass
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tone_map_open <= 1'b1;
        end else if (p10_issue) begin
            tone_map_open <= 1'b0;
        end else if (est_busy && pass_cycle == PASS_END) begin
            tone_map_open <= 1'b1;
        end
    end

    assign tone_map_write = tm_wr_ack & (tm_wr_slot < 3'd6);

    // Write counts and tone-map data, clocked for a pending write while the
    // map is open. The enable leaves out p10_issue, which comes back through
    // the FFT, and the slot, so the registers keep their own condition.
    assign map_write_enable = tm_wr_req & tone_map_open & ~est_busy;

    prx_clock_gate u_map_write_gate (
        .clk,
        .enable  (map_write_enable),
        .scan_en,
        .gclk    (map_write_clk)
    );

    always_ff @(posedge map_write_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int slot = 0; slot < 6; slot++) begin
                write_count[slot] <= '0;
            end
        end else if (tone_map_write) begin
            write_count[tm_wr_slot] <= write_count[tm_wr_slot] + 8'd1;
        end
    end

    // chan_est requests
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chan_est_en <= 1'b0;
            chan_est_we <= 1'b0;
        end else begin
            chan_est_en <= read_step | write_step | staged_grant | p10_accept;
            chan_est_we <= write_step;
        end
    end

    always_ff @(posedge clk) begin
        if (read_step) begin
            chan_est_addr <= read_carrier;
        end else if (write_step) begin
            chan_est_addr <= write_carrier;
        end else if (staged_grant) begin
            chan_est_addr <= staged_carrier;
        end else if (p10_accept) begin
            chan_est_addr <= p10_issue_carrier;
        end
    end

    // Write data, clocked in odd pass cycles
    prx_clock_gate u_chan_write_gate (
        .clk,
        .enable  (odd_enable),
        .scan_en,
        .gclk    (chan_write_clk)
    );

    always_ff @(posedge chan_write_clk) begin
        if (write_step) begin
            chan_est_wdata <= chan_est_word;
        end
    end

    assign chan_est_wmask = '1;

    // tone_map requests
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tone_map_en <= 1'b0;
            tone_map_we <= 1'b0;
        end else begin
            tone_map_en <= read_step | tone_map_write;
            tone_map_we <= tone_map_write;
        end
    end

    // Write one slot byte, clearing bits 6:4 and the unused top bits; the
    // entry goes to every byte and the mask picks the slot
    always_ff @(posedge clk) begin
        if (read_step) begin
            tone_map_addr <= read_carrier;
        end else if (tone_map_write) begin
            tone_map_addr <= tm_wr_carrier;
        end
    end

    always_ff @(posedge map_write_clk) begin
        if (tone_map_write) begin
            tone_map_wdata <= {16'd0, {6{tm_wr_entry[7], 3'b000, tm_wr_entry[3:0]}}};
            tone_map_wmask <= {16'hffff, 48'(8'hff) << {tm_wr_slot, 3'd0}};
        end
    end

    // slot_snr requests
    logic [63:0] snr_field_mask;

    assign snr_write_step = write_step & update_estimate & (sym.slot < 3'd6);

    always_comb begin
        case (sym.slot)
            3'd0:    snr_field_mask = 64'h0000_0000_0000_03ff;
            3'd1:    snr_field_mask = 64'h0000_0000_000f_fc00;
            3'd2:    snr_field_mask = 64'h0000_0000_3ff0_0000;
            3'd3:    snr_field_mask = 64'h0000_00ff_c000_0000;
            3'd4:    snr_field_mask = 64'h0003_ff00_0000_0000;
            3'd5:    snr_field_mask = 64'h0ffc_0000_0000_0000;
            default: snr_field_mask = '0;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_snr_en <= 1'b0;
            slot_snr_we <= 1'b0;
        end else begin
            slot_snr_en <= read_step | snr_write_step | snr_grant | clear_step;
            slot_snr_we <= snr_write_step | clear_step;
        end
    end

    always_ff @(posedge clk) begin
        if (read_step) begin
            slot_snr_addr <= read_carrier;
        end else if (snr_write_step) begin
            slot_snr_addr <= write_carrier;
        end else if (snr_grant) begin
            slot_snr_addr <= snr_carrier;
        end else if (clear_step) begin
            slot_snr_addr <= clear_carrier;
        end
    end

    // Write data, clocked in odd cycles of an SNR pass and throughout a clear
    assign snr_data_enable = (odd_enable & update_estimate) | snr_clear_busy;

    prx_clock_gate u_snr_data_gate (
        .clk,
        .enable  (snr_data_enable),
        .scan_en,
        .gclk    (snr_data_clk)
    );

    always_ff @(posedge snr_data_clk) begin
        if (snr_write_step) begin
            slot_snr_wdata <= {4'd0, {6{accumulator}}};
            slot_snr_wmask <= snr_field_mask;
        end else if (clear_step) begin
            slot_snr_wdata <= '0;
            slot_snr_wmask <= '1;
        end
    end

    // SNR clear, one word a cycle outside passes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snr_clear_busy <= 1'b0;
            clear_carrier  <= '0;
        end else if (snr_clear_start) begin
            snr_clear_busy <= 1'b1;
            clear_carrier  <= '0;
        end else if (clear_step) begin
            snr_clear_busy <= (clear_carrier != 9'd511);
            clear_carrier  <= clear_carrier + 9'd1;
        end
    end

    // Set B reads
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            est_b_rd_en <= 1'b0;
        end else begin
            est_b_rd_en <= read_step;
        end
    end

    always_ff @(posedge clk) begin
        if (read_step) begin
            est_b_rd_addr <= bit_reverse({1'b0, read_carrier});
        end
    end

    // Read returns, three cycles after the grant
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            staged_tag   <= '0;
            staged_valid <= 1'b0;
            snr_tag      <= '0;
            snr_valid    <= 1'b0;
            p10_tag      <= '0;
        end else begin
            staged_tag   <= {staged_tag[1], staged_grant};
            staged_valid <= staged_tag[2];
            snr_tag      <= {snr_tag[1], snr_grant};
            snr_valid    <= snr_tag[2];
            p10_tag      <= {p10_tag[P10_LATENCY-1:1], p10_accept};
        end
    end

    assign staged_data = chan_est_rdata[63:32];
    assign snr_data    = slot_snr_rdata;

    // Carrier pipeline on two gated clocks, ticking in alternate pass cycles
    assign even_enable = est_busy & ~pass_cycle[0];
    assign odd_enable  = est_busy & pass_cycle[0];

    prx_clock_gate u_even_gate (
        .clk,
        .enable  (even_enable),
        .scan_en,
        .gclk    (even_clk)
    );

    prx_clock_gate u_odd_gate (
        .clk,
        .enable  (odd_enable),
        .scan_en,
        .gclk    (odd_clk)
    );

    prx_estimator_pass u_pass (
        .even_clk,
        .odd_clk,
        .chan_est_h         (chan_est_rdata[31:0]),
        .tone_map_rdata,
        .slot_snr_rdata,
        .b_data             (est_b_rd_data),
        .sign               (signs_state[8]),
        .slot               (sym.slot),
        .load               (load_estimate),
        .update             (update_estimate),
        .impulse            (sym.impulse),
        .erasure_enable,
        .training_log2      (sym.training_log2),
        .rotate_shift,
        .product_combined,
        .operand_x          (pass_x),
        .operand_h          (pass_h),
        .chan_est_word,
        .accumulator
    );

    // Shared products, clocked through the pass and the pass-10 hand-over.
    // The pass latches the products from its first cycle, which come from
    // operands loaded up to three cycles before it, so the enable takes the
    // hand-over tags as well as the pass-10 output and its first two stages.
    // p10_out_valid stands for the last tag, which equals it.
    assign products_enable = est_busy | (|p10_tag[P10_LATENCY-1:1]) | p10_out_valid | (|stage_valid);

    prx_clock_gate u_products_gate (
        .clk,
        .enable  (products_enable),
        .scan_en,
        .gclk    (products_clk)
    );

    prx_estimator_products u_products (
        .clk                (products_clk),
        .first_load,
        .second_load,
        .pass_x,
        .pass_h,
        .p10_x,
        .p10_h,
        .add                (product_add),
        .product_combined,
        .product_real
    );

    // Sample-offset sums, with the estimate of each issue read three cycles
    // later and delayed to meet its carrier
    assign p10_shift = |p10_tag[P10_LATENCY-1:3];

    prx_estimator_accumulate u_accumulate (
        .clk,
        .rst_n,
        .scan_en,
        .taken              (sums_taken),
        .shift              (p10_shift),
        .estimate           (chan_est_rdata[31:0]),
        .p10_out_valid,
        .p10_out_carrier,
        .p10_out_data,
        .product_combined,
        .product_real,
        .p10_x,
        .p10_h,
        .stage_valid,
        .numerator,
        .denominator
    );

    prx_estimator_correction u_correction (
        .clk,
        .rst_n,
        .scan_en,
        .symbol_done        (pass_request),
        .sym,
        .offset_enable,
        .kick_shift,
        .integral_shift,
        .numerator,
        .denominator,
        .taken              (sums_taken),
        .offset_valid,
        .offset_symbol,
        .offset_kick,
        .offset_delta
    );

    // Protocol checks
    p10_output_latency: assert property (@(posedge clk) disable iff (!rst_n) p10_out_valid == p10_tag[P10_LATENCY]);

endmodule
