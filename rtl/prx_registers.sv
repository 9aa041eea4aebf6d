// Register block

module prx_registers (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        wr_en,
    input  logic [7:0]  wr_addr,
    input  logic [15:0] wr_data,
    input  logic        rd_en,
    input  logic [7:0]  rd_addr,
    output logic        reply_valid,
    output logic [7:0]  reply_addr,
    output logic [15:0] reply_data,

    output logic        rx_enable,
    output logic        agc_enable,
    output logic        offset_enable,
    output logic        erasure_enable,
    output logic [4:0]  manual_gain,
    output logic [7:0]  threshold,
    output logic [15:0] agc_high,
    output logic [15:0] agc_low,
    output logic [7:0]  symbols_per_frame,
    output logic [1:0]  training_log2,
    output logic [9:0]  guard_len,
    output logic [3:0]  dc_shift,
    output logic [11:0] impulse_level,
    output logic [9:0]  impulse_count,
    output logic [3:0]  kick_shift,
    output logic [3:0]  integral_shift,
    output logic [3:0]  rotate_shift,

    output logic        soft_afe,
    output logic        soft_host,
    output logic        soft_core,
    output logic        soft_afe_late,
    output logic        soft_host_late,
    output logic        soft_core_late,
    output logic        snr_clear_start,
    input  logic        snr_clear_busy,

    input  logic        truncated,
    input  logic        rx_drop,
    input  logic        reply_drop,
    input  logic        frame_detected,
    input  logic        frame_active,
    input  logic        fft_busy,
    input  logic        est_busy,
    input  logic [2:0]  slot,
    input  logic [21:0] mains_period,
    input  logic        mains_valid,
    input  logic [23:0] step_delta,

    output logic        irq
);

    localparam logic [7:0] ADDR_ID            = 8'h00;
    localparam logic [7:0] ADDR_CONTROL       = 8'h01;
    localparam logic [7:0] ADDR_SOFT_RESET    = 8'h02;
    localparam logic [7:0] ADDR_GAIN          = 8'h03;
    localparam logic [7:0] ADDR_THRESHOLD     = 8'h04;
    localparam logic [7:0] ADDR_AGC_HIGH      = 8'h05;
    localparam logic [7:0] ADDR_AGC_LOW       = 8'h06;
    localparam logic [7:0] ADDR_FRAME         = 8'h07;
    localparam logic [7:0] ADDR_GUARD         = 8'h08;
    localparam logic [7:0] ADDR_DC_SHIFT      = 8'h09;
    localparam logic [7:0] ADDR_IMPULSE_LEVEL = 8'h0A;
    localparam logic [7:0] ADDR_IMPULSE_COUNT = 8'h0B;
    localparam logic [7:0] ADDR_OFFSET_GAIN   = 8'h0C;
    localparam logic [7:0] ADDR_IRQ_ENABLE    = 8'h0D;
    localparam logic [7:0] ADDR_IRQ_STATUS    = 8'h0E;
    localparam logic [7:0] ADDR_ROTATE_SHIFT  = 8'h0F;
    localparam logic [7:0] ADDR_TRUNC_COUNT   = 8'h10;
    localparam logic [7:0] ADDR_DROP_COUNT    = 8'h11;
    localparam logic [7:0] ADDR_FRAME_COUNT   = 8'h12;
    localparam logic [7:0] ADDR_MAINS_PERIOD  = 8'h13;
    localparam logic [7:0] ADDR_STEP_DELTA    = 8'h14;
    localparam logic [7:0] ADDR_STATUS        = 8'h15;
    localparam logic [7:0] ADDR_SNR_CLEAR     = 8'h16;

    // Soft reset pulse and the extra busy time for the synchronizers
    localparam int PULSE_CYCLES = 64;
    localparam int SETTLE_CYCLES = 16;

    logic [6:0]  irq_enable;
    logic [6:0]  irq_status;
    logic [6:0]  irq_set;
    logic [15:0] trunc_count;
    logic [15:0] drop_count;
    logic [15:0] frame_count;
    logic [16:0] drop_sum;
    logic [2:0]  soft_busy;
    logic [2:0]  soft_pulse;
    logic [2:0]  soft_late;
    logic [2:0]  soft_done;
    logic        clear_started;
    logic        clear_busy_prev;
    logic        clear_done;
    logic [15:0] read_value;
    logic        running;
    logic        config_clk;
    logic        trunc_count_clk;
    logic        frame_count_clk;
    logic        reply_clk;

    // Show the reset to the clock gates as data
    // Every gate stays open while rst_n is asserted and for one edge after, so that the gated registers take their
    // reset values in simulation too, where rst_n may have no falling edge at time zero.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
        end else begin
            running <= 1'b1;
        end
    end

    // Configuration registers, clocked on host writes
    prx_clock_gate u_config_gate (
        .clk,
        .enable  (wr_en | ~running),
        .scan_en,
        .gclk    (config_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_enable         <= 1'b0;
            agc_enable        <= 1'b0;
            offset_enable     <= 1'b0;
            erasure_enable    <= 1'b0;
            manual_gain       <= 5'h10;
            threshold         <= 8'h80;
            agc_high          <= 16'h2000;
            agc_low           <= 16'h0200;
            symbols_per_frame <= 8'h08;
            training_log2     <= 2'd2;
            guard_len         <= 10'h108;
            dc_shift          <= 4'hA;
            impulse_level     <= 12'h7FF;
            impulse_count     <= 10'h010;
            kick_shift        <= 4'h1;
            integral_shift    <= 4'hE;
            rotate_shift      <= 4'h4;
            irq_enable        <= '0;
        end else if (wr_en) begin
            case (wr_addr)
                ADDR_CONTROL: begin
                    rx_enable      <= wr_data[0];
                    agc_enable     <= wr_data[1];
                    offset_enable  <= wr_data[2];
                    erasure_enable <= wr_data[3];
                end
                ADDR_GAIN: begin
                    manual_gain <= wr_data[4:0];
                end
                ADDR_THRESHOLD: begin
                    threshold <= wr_data[7:0];
                end
                ADDR_AGC_HIGH: begin
                    agc_high <= wr_data;
                end
                ADDR_AGC_LOW: begin
                    agc_low <= wr_data;
                end
                ADDR_FRAME: begin
                    symbols_per_frame <= wr_data[7:0];
                    training_log2     <= wr_data[9:8];
                end
                ADDR_GUARD: begin
                    guard_len <= wr_data[9:0];
                end
                ADDR_DC_SHIFT: begin
                    dc_shift <= wr_data[3:0];
                end
                ADDR_IMPULSE_LEVEL: begin
                    impulse_level <= wr_data[11:0];
                end
                ADDR_IMPULSE_COUNT: begin
                    impulse_count <= wr_data[9:0];
                end
                ADDR_OFFSET_GAIN: begin
                    kick_shift     <= wr_data[3:0];
                    integral_shift <= wr_data[7:4];
                end
                ADDR_IRQ_ENABLE: begin
                    irq_enable <= wr_data[6:0];
                end
                ADDR_ROTATE_SHIFT: begin
                    rotate_shift <= wr_data[3:0];
                end
                default: begin
                end
            endcase
        end
    end

    // Soft resets, one counter per part
    for (genvar part = 0; part < 3; part++) begin : g_soft
        logic [6:0] remaining;
        logic       start;

        assign start           = wr_en & (wr_addr == ADDR_SOFT_RESET) & wr_data[part] & ~soft_busy[part];
        assign soft_busy[part] = remaining != '0;
        assign soft_done[part] = remaining == 7'd1;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                remaining        <= '0;
                soft_pulse[part] <= 1'b0;
                soft_late[part]  <= 1'b0;
            end else if (start) begin
                remaining        <= 7'(PULSE_CYCLES + SETTLE_CYCLES);
                soft_pulse[part] <= 1'b1;
                soft_late[part]  <= 1'b0;
            end else if (soft_busy[part]) begin
                remaining        <= remaining - 7'd1;
                soft_pulse[part] <= remaining > 7'(SETTLE_CYCLES + 1);
                soft_late[part]  <= remaining > 7'(SETTLE_CYCLES + 1)
                                    && remaining <= 7'(SETTLE_CYCLES + 1 + PULSE_CYCLES / 2);
            end
        end
    end

    // Drive the resets straight from flip-flops to keep them free of glitches
    assign soft_afe  = soft_pulse[0];
    assign soft_host = soft_pulse[1];
    assign soft_core = soft_pulse[2];

    // Late halves of the pulses, for the far-side holds
    assign soft_afe_late  = soft_late[0];
    assign soft_host_late = soft_late[1];
    assign soft_core_late = soft_late[2];

    // SNR clear
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snr_clear_start <= 1'b0;
            clear_started   <= 1'b0;
            clear_busy_prev <= 1'b0;
        end else begin
            snr_clear_start <= wr_en & (wr_addr == ADDR_SNR_CLEAR) & wr_data[0];
            clear_busy_prev <= snr_clear_busy;
            if (snr_clear_start) begin
                clear_started <= 1'b1;
            end else if (clear_done) begin
                clear_started <= 1'b0;
            end
        end
    end

    assign clear_done = clear_started & clear_busy_prev & ~snr_clear_busy;

    // Event counters
    assign drop_sum = {1'b0, drop_count} + {15'd0, rx_drop} + {15'd0, reply_drop};

    // Truncation count, clocked on truncated
    prx_clock_gate u_trunc_count_gate (
        .clk,
        .enable  (truncated | ~running),
        .scan_en,
        .gclk    (trunc_count_clk)
    );

    always_ff @(posedge trunc_count_clk or negedge rst_n) begin
        if (!rst_n) begin
            trunc_count <= '0;
        end else if (truncated & (trunc_count != 16'hFFFF)) begin
            trunc_count <= trunc_count + 16'd1;
        end
    end

    // Drop count
    // It loads its saturating sum in every cycle and has no enable of its own, so it stays on the free-running clock.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_count <= '0;
        end else begin
            drop_count <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
        end
    end

    // Frame count, clocked on frame_detected
    prx_clock_gate u_frame_count_gate (
        .clk,
        .enable  (frame_detected | ~running),
        .scan_en,
        .gclk    (frame_count_clk)
    );

    always_ff @(posedge frame_count_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_count <= '0;
        end else if (frame_detected) begin
            frame_count <= frame_count + 16'd1;
        end
    end

    // Interrupt status, where a new event wins over a clear in the same cycle
    assign irq_set = {clear_done, frame_detected, rx_drop | reply_drop, truncated, soft_done};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status <= '0;
            irq        <= 1'b0;
        end else begin
            if (wr_en & (wr_addr == ADDR_IRQ_STATUS)) begin
                irq_status <= (irq_status & ~wr_data[6:0]) | irq_set;
            end else begin
                irq_status <= irq_status | irq_set;
            end
            irq <= |(irq_status & irq_enable);
        end
    end

    // Read back
    always_comb begin
        case (rd_addr)
            ADDR_ID:            read_value = 16'h5052;
            ADDR_CONTROL:       read_value = {12'd0, erasure_enable, offset_enable, agc_enable, rx_enable};
            ADDR_SOFT_RESET:    read_value = {13'd0, soft_busy};
            ADDR_GAIN:          read_value = {11'd0, manual_gain};
            ADDR_THRESHOLD:     read_value = {8'd0, threshold};
            ADDR_AGC_HIGH:      read_value = agc_high;
            ADDR_AGC_LOW:       read_value = agc_low;
            ADDR_FRAME:         read_value = {6'd0, training_log2, symbols_per_frame};
            ADDR_GUARD:         read_value = {6'd0, guard_len};
            ADDR_DC_SHIFT:      read_value = {12'd0, dc_shift};
            ADDR_IMPULSE_LEVEL: read_value = {4'd0, impulse_level};
            ADDR_IMPULSE_COUNT: read_value = {6'd0, impulse_count};
            ADDR_OFFSET_GAIN:   read_value = {8'd0, integral_shift, kick_shift};
            ADDR_IRQ_ENABLE:    read_value = {9'd0, irq_enable};
            ADDR_IRQ_STATUS:    read_value = {9'd0, irq_status};
            ADDR_ROTATE_SHIFT:  read_value = {12'd0, rotate_shift};
            ADDR_TRUNC_COUNT:   read_value = trunc_count;
            ADDR_DROP_COUNT:    read_value = drop_count;
            ADDR_FRAME_COUNT:   read_value = frame_count;
            ADDR_MAINS_PERIOD:  read_value = mains_period[21:6];
            ADDR_STEP_DELTA:    read_value = step_delta[23:8];
            ADDR_STATUS:        read_value = {8'd0, snr_clear_busy, est_busy, fft_busy, frame_active, mains_valid, slot};
            default:            read_value = 16'd0;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reply_valid <= 1'b0;
        end else begin
            reply_valid <= rd_en;
        end
    end

    // Reply address and value, clocked on reads
    prx_clock_gate u_reply_gate (
        .clk,
        .enable  (rd_en | ~running),
        .scan_en,
        .gclk    (reply_clk)
    );

    always_ff @(posedge reply_clk or negedge rst_n) begin
        if (!rst_n) begin
            reply_addr <= '0;
            reply_data <= '0;
        end else if (rd_en) begin
            reply_addr <= rd_addr;
            reply_data <= read_value;
        end
    end

endmodule
