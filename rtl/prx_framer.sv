// Symbol framer

module prx_framer
    import prx_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        s_valid,
    input  logic [11:0] s_data,
    input  logic        s_ovr,
    input  logic        s_frame_start,

    input  logic [9:0]  guard_len,
    input  logic [7:0]  symbols_per_frame,
    input  logic [1:0]  training_log2,
    input  logic [11:0] impulse_level,
    input  logic [9:0]  impulse_count,
    input  logic [4:0]  gain_acked,
    input  logic [2:0]  slot,
    input  logic        afe_rst_busy,

    output logic        frame_active,
    output logic        sym_boundary,
    output logic [7:0]  sym_next_index,

    output logic        ib_wr_en,
    output logic [9:0]  ib_wr_addr,
    output logic [15:0] ib_wr_data,

    output logic        sym_ready,
    output sym_info_t   sym_info
);

    // Register the settings locally, they change only between frames
    logic [9:0]  guard_setting;
    logic        guard_setting_zero;
    logic [7:0]  last_index_setting;
    logic [11:0] level_setting;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            guard_setting      <= '0;
            guard_setting_zero <= 1'b1;
            last_index_setting <= '0;
            level_setting      <= '0;
        end else begin
            guard_setting      <= guard_len;
            guard_setting_zero <= guard_len == 10'd0;
            last_index_setting <= symbols_per_frame == 8'd0 ? 8'd0 : symbols_per_frame - 8'd1;
            level_setting      <= impulse_level;
        end
    end

    // Frame settings, latched at the frame start
    logic [9:0] frame_guard;
    logic       frame_guard_zero;
    logic [7:0] frame_last_index;
    logic [1:0] frame_training_log2;

    // Position in the frame, with flags for the next sample
    logic [9:0] guard_left;
    logic       guard_empty;
    logic [9:0] useful_index;
    logic       useful_final;
    logic [7:0] symbol_index;
    logic       symbol_final;

    // Take the tagged sample as the first guard sample of symbol 0
    logic       starting;
    logic       accepted;
    logic [9:0] current_guard_left;
    logic       useful;
    logic       symbol_end;
    logic       frame_end;

    assign starting           = s_valid & s_frame_start & ~frame_active & ~afe_rst_busy;
    assign accepted           = s_valid & (frame_active | starting) & ~afe_rst_busy;
    assign current_guard_left = frame_active ? guard_left : guard_setting;
    assign useful             = accepted & (frame_active ? guard_empty : guard_setting_zero);
    assign symbol_end         = useful & frame_active & useful_final;
    assign frame_end          = symbol_end & symbol_final;

    // Clock gates for samples, frame starts and symbol ends
    // The symbol gate opens on every sample that can end a symbol, and symbol_end still selects the load, because
    // its full cone through useful is too deep for a gate enable.
    logic symbol_enable;
    logic sample_clk;
    logic frame_clk;
    logic symbol_clk;

    assign symbol_enable = s_valid & frame_active & useful_final & ~afe_rst_busy;

    prx_clock_gate u_sample_gate (
        .clk,
        .enable  (s_valid),
        .scan_en,
        .gclk    (sample_clk)
    );

    prx_clock_gate u_frame_gate (
        .clk,
        .enable  (starting),
        .scan_en,
        .gclk    (frame_clk)
    );

    prx_clock_gate u_symbol_gate (
        .clk,
        .enable  (symbol_enable),
        .scan_en,
        .gclk    (symbol_clk)
    );

    // Frame state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_active <= 1'b0;
        end else begin
            if (starting) begin
                frame_active <= 1'b1;
            end
            if (afe_rst_busy | frame_end) begin
                frame_active <= 1'b0;
            end
        end
    end

    always_ff @(posedge frame_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_guard         <= '0;
            frame_last_index    <= '0;
            frame_training_log2 <= '0;
        end else begin
            frame_guard         <= guard_setting;
            frame_last_index    <= last_index_setting;
            frame_training_log2 <= training_log2;
        end
    end

    // Position in the frame
    always_ff @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            guard_left   <= '0;
            useful_index <= '0;
            useful_final <= 1'b0;
            symbol_index <= '0;
            symbol_final <= 1'b0;
        end else begin
            if (starting) begin
                useful_index <= 10'd0;
                useful_final <= 1'b0;
                symbol_index <= 8'd0;
                symbol_final <= last_index_setting == 8'd0;
            end
            if (accepted && !useful) begin
                guard_left <= current_guard_left - 10'd1;
            end else if (symbol_end) begin
                guard_left   <= frame_guard;
                useful_index <= 10'd0;
                useful_final <= 1'b0;
                symbol_index <= symbol_index + 8'd1;
                symbol_final <= symbol_index + 8'd1 == frame_last_index;
            end else if (useful) begin
                guard_left   <= 10'd0;
                useful_index <= frame_active ? useful_index + 10'd1 : 10'd1;
                useful_final <= frame_active && useful_index == 10'd1022;
            end
        end
    end

    // Keep the flags that reset to 1 on clk
    // A register behind a closed gate takes its asynchronous reset only from a falling edge of rst_n in simulation,
    // and the chip testbench holds rst_n low from time zero.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_guard_zero <= 1'b1;
            guard_empty      <= 1'b1;
        end else begin
            if (starting) begin
                frame_guard_zero <= guard_setting_zero;
            end
            if (accepted && !useful) begin
                guard_empty <= current_guard_left == 10'd1;
            end else if (symbol_end) begin
                guard_empty <= frame_guard_zero;
            end else if (useful) begin
                guard_empty <= 1'b1;
            end
        end
    end

    // Write useful samples and mark the symbol end
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ib_wr_en     <= 1'b0;
            sym_boundary <= 1'b0;
        end else begin
            ib_wr_en     <= useful;
            sym_boundary <= symbol_end;
        end
    end

    always_ff @(posedge sample_clk) begin
        if (useful) begin
            ib_wr_addr <= frame_active ? useful_index : 10'd0;
            ib_wr_data <= {s_data, 4'b0000};
        end
    end

    always_ff @(posedge symbol_clk) begin
        if (symbol_end) begin
            sym_next_index <= symbol_index + 8'd1;
        end
    end

    // Latch gain and slot at the first useful sample
    logic [4:0] symbol_gain;
    logic [2:0] symbol_slot;

    always_ff @(posedge sample_clk) begin
        if (useful && (!frame_active || useful_index == 10'd0)) begin
            symbol_gain <= gain_acked;
            symbol_slot <= slot;
        end
    end

    // Hold the finished symbol's description until the impulse count is final
    logic [7:0] finished_index;
    logic       finished_training;
    logic [1:0] finished_training_log2;
    logic [4:0] finished_gain;
    logic [2:0] finished_slot;

    always_ff @(posedge symbol_clk) begin
        if (symbol_end) begin
            finished_index         <= symbol_index;
            finished_training      <= (symbol_index >> frame_training_log2) == 8'd0;
            finished_training_log2 <= frame_training_log2;
            finished_gain          <= symbol_gain;
            finished_slot          <= symbol_slot;
        end
    end

    // Count impulse samples, one stage for the magnitude and one for the count
    logic        sample_useful;
    logic        sample_first;
    logic        sample_last;
    logic        sample_ovr;
    logic [11:0] sample_data;
    logic        magnitude_useful;
    logic        magnitude_first;
    logic        magnitude_last;
    logic        magnitude_ovr;
    logic [11:0] magnitude;
    logic        count_last;
    logic [10:0] hit_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_useful    <= 1'b0;
            sample_last      <= 1'b0;
            magnitude_useful <= 1'b0;
            magnitude_last   <= 1'b0;
            count_last       <= 1'b0;
        end else begin
            sample_useful    <= useful;
            sample_last      <= symbol_end;
            magnitude_useful <= sample_useful;
            magnitude_last   <= sample_last;
            count_last       <= magnitude_last;
        end
    end

    always_ff @(posedge clk) begin
        sample_first    <= !frame_active || useful_index == 10'd0;
        sample_ovr      <= s_ovr;
        sample_data     <= s_data;
        magnitude_first <= sample_first;
        magnitude_ovr   <= sample_ovr;
        magnitude       <= sample_data[11] ? 12'd0 - sample_data : sample_data;
        if (magnitude_useful) begin
            hit_count <= (magnitude_first ? 11'd0 : hit_count) + 11'(magnitude_ovr | (magnitude >= level_setting));
        end
    end

    // Hand the symbol to the FFT
    logic info_clk;

    prx_clock_gate u_info_gate (
        .clk,
        .enable  (count_last),
        .scan_en,
        .gclk    (info_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sym_ready <= 1'b0;
        end else begin
            sym_ready <= count_last;
        end
    end

    always_ff @(posedge info_clk or negedge rst_n) begin
        if (!rst_n) begin
            sym_info <= '0;
        end else begin
            sym_info.training_log2  <= finished_training_log2;
            sym_info.first_of_frame <= finished_index == 8'd0;
            sym_info.training       <= finished_training;
            sym_info.first_training <= finished_index == 8'd0;
            sym_info.index          <= finished_index;
            sym_info.gain           <= finished_gain;
            sym_info.slot           <= finished_slot;
            sym_info.impulse        <= impulse_count != 10'd0 && hit_count >= 11'(impulse_count);
        end
    end

endmodule
