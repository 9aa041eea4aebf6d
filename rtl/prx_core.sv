// Receiver core

module prx_core
    import prx_pkg::*;
(
    input  logic        core_clk,
    input  logic        afe_clk,
    input  logic        host_clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        zc_in,

    input  logic [11:0] afe_data,
    input  logic        afe_ovr,
    output logic [4:0]  afe_gain,
    output logic        afe_rx_en,

    input  logic [3:0]  host_din,
    input  logic        host_din_valid,
    output logic [15:0] host_dout,
    output logic        host_dout_valid,
    output logic        host_frame_start,

    output logic        irq
);

    // Soft resets from the register block
    logic soft_afe;
    logic soft_host;
    logic soft_core;
    logic soft_afe_late;
    logic soft_host_late;
    logic soft_core_late;

    // Reset sources of the core_clk domains; the pin alone resets everything in test mode
    logic sample_fifo_arst_n;
    logic datapath_arst_n;
    logic link_tx_arst_n;

    assign sample_fifo_arst_n = test_mode ? rst_n : (rst_n & ~soft_afe & ~soft_core);
    assign datapath_arst_n    = test_mode ? rst_n : (rst_n & ~soft_core);
    assign link_tx_arst_n     = test_mode ? rst_n : (rst_n & ~soft_host & ~soft_core);

    logic core_rst_n;
    logic afe_rst_n;
    logic afe_fifo_rst_n;
    logic core_fifo_rst_n;
    logic dp_rst_n;
    logic tx_core_rst_n;
    logic tx_fifo_rst_n;
    logic tx_host_rst_n;
    logic rx_host_rst_n;
    logic afe_pin_rst_n;

    // Register the soft-reset requests for afe_clk and host_clk
    // Each request leaves core_clk from one flop, so that its synchronizer samples a single glitch-free level.
    logic afe_request;
    logic sample_request;
    logic link_request;
    logic afe_hold;
    logic sample_hold;
    logic link_hold;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            afe_request    <= 1'b0;
            sample_request <= 1'b0;
            link_request   <= 1'b0;
            afe_hold       <= 1'b0;
            sample_hold    <= 1'b0;
            link_hold      <= 1'b0;
        end else begin
            afe_request    <= soft_afe;
            sample_request <= soft_afe | soft_core;
            link_request   <= soft_host | soft_core;
            afe_hold       <= soft_afe_late;
            sample_hold    <= soft_afe_late | soft_core_late;
            link_hold      <= soft_host_late | soft_core_late;
        end
    end

    // Hold the far side in reset through the late half of the pulse
    // A request needs two edges of the far clock. The hold asserts the far synchronizer without them, so that a
    // stopped afe_clk or host_clk still leaves both sides of each FIFO in reset together.
    logic afe_arst_n;
    logic afe_fifo_arst_n;
    logic tx_host_arst_n;

    assign afe_arst_n      = test_mode ? rst_n : (rst_n & ~afe_hold);
    assign afe_fifo_arst_n = test_mode ? rst_n : (rst_n & ~sample_hold);
    assign tx_host_arst_n  = test_mode ? rst_n : (rst_n & ~link_hold);

    // Clear the output FIFO's write side with the hold, not at the start of the pulse
    // A write pointer cleared while host_clk still reads would show the read side a FIFO that is not empty, and
    // the read side could launch an old slot before its own reset. The builder and reader stop at the start of the
    // pulse, so nothing is written until then.
    logic tx_fifo_arst_n;

    assign tx_fifo_arst_n  = test_mode ? rst_n : (rst_n & ~link_hold);

    prx_reset_sync u_core_reset     (.clk(core_clk), .arst_n(rst_n),              .test_mode, .request(1'b0),           .rst_n(core_rst_n));
    prx_reset_sync u_afe_reset      (.clk(afe_clk),  .arst_n(afe_arst_n),         .test_mode, .request(afe_request),    .rst_n(afe_rst_n));
    prx_reset_sync u_afe_fifo_reset (.clk(afe_clk),  .arst_n(afe_fifo_arst_n),    .test_mode, .request(sample_request), .rst_n(afe_fifo_rst_n));
    prx_reset_sync u_afe_pin_reset  (.clk(afe_clk),  .arst_n(rst_n),              .test_mode, .request(1'b0),           .rst_n(afe_pin_rst_n));
    prx_reset_sync u_sample_reset   (.clk(core_clk), .arst_n(sample_fifo_arst_n), .test_mode, .request(1'b0),           .rst_n(core_fifo_rst_n));
    prx_reset_sync u_datapath_reset (.clk(core_clk), .arst_n(datapath_arst_n),    .test_mode, .request(1'b0),           .rst_n(dp_rst_n));
    prx_reset_sync u_tx_core_reset  (.clk(core_clk), .arst_n(link_tx_arst_n),     .test_mode, .request(1'b0),           .rst_n(tx_core_rst_n));
    prx_reset_sync u_tx_fifo_reset  (.clk(core_clk), .arst_n(tx_fifo_arst_n),     .test_mode, .request(1'b0),           .rst_n(tx_fifo_rst_n));
    prx_reset_sync u_tx_host_reset  (.clk(host_clk), .arst_n(tx_host_arst_n),     .test_mode, .request(link_request),   .rst_n(tx_host_rst_n));
    prx_reset_sync u_rx_host_reset  (.clk(host_clk), .arst_n(rst_n),              .test_mode, .request(1'b0),           .rst_n(rx_host_rst_n));

    // Configuration
    logic        cfg_rx_enable;
    logic        cfg_agc_enable;
    logic        cfg_offset_enable;
    logic        cfg_erasure_enable;
    logic [4:0]  cfg_manual_gain;
    logic [7:0]  cfg_threshold;
    logic [15:0] cfg_agc_high;
    logic [15:0] cfg_agc_low;
    logic [7:0]  cfg_symbols_per_frame;
    logic [1:0]  cfg_training_log2;
    logic [9:0]  cfg_guard_len;
    logic [3:0]  cfg_dc_shift;
    logic [11:0] cfg_impulse_level;
    logic [9:0]  cfg_impulse_count;
    logic [3:0]  cfg_kick_shift;
    logic [3:0]  cfg_integral_shift;
    logic [3:0]  cfg_rotate_shift;

    // AFE capture and sample FIFO
    logic        gain_req;
    logic [5:0]  gain_data;
    logic        gain_ack;
    logic        sample_wr_en;
    logic [12:0] sample_wr_data;
    logic        sample_full;
    logic        sample_rd_en;
    logic [12:0] sample_rd_data;
    logic        sample_empty;

    prx_afe_capture u_afe_capture (
        .clk          (afe_clk),
        .rst_n        (afe_rst_n),
        .pin_rst_n    (afe_pin_rst_n),
        .afe_data,
        .afe_ovr,
        .dc_shift     (cfg_dc_shift),
        .gain_req,
        .gain_data,
        .gain_ack,
        .afe_gain,
        .afe_rx_en,
        .fifo_wr_en   (sample_wr_en),
        .fifo_wr_data (sample_wr_data),
        .fifo_full    (sample_full)
    );

    prx_async_fifo #(
        .WIDTH     (13),
        .ADDR_BITS (4)
    ) u_sample_fifo (
        .wr_clk   (afe_clk),
        .wr_rst_n (afe_fifo_rst_n),
        .wr_en    (sample_wr_en),
        .wr_data  (sample_wr_data),
        .wr_full  (sample_full),
        .rd_clk   (core_clk),
        .rd_rst_n (core_fifo_rst_n),
        .rd_en    (sample_rd_en),
        .rd_data  (sample_rd_data),
        .rd_empty (sample_empty)
    );

    // Frame detection
    logic        afe_rst_busy;
    logic [4:0]  gain_acked;
    logic        frame_active;
    logic        frame_detected;
    logic        corr_valid;
    logic [11:0] corr_data;
    logic        corr_ovr;
    logic        corr_frame_start;

    assign afe_rst_busy = soft_afe;

    prx_correlator u_correlator (
        .clk           (core_clk),
        .rst_n         (dp_rst_n),
        .por_n         (core_rst_n),
        .scan_en,
        .fifo_rd_en    (sample_rd_en),
        .fifo_rd_data  (sample_rd_data),
        .fifo_empty    (sample_empty),
        .rx_enable     (cfg_rx_enable),
        .agc_enable    (cfg_agc_enable),
        .manual_gain   (cfg_manual_gain),
        .threshold     (cfg_threshold),
        .agc_high      (cfg_agc_high),
        .agc_low       (cfg_agc_low),
        .afe_rst_busy,
        .gain_req,
        .gain_data,
        .gain_ack,
        .gain_acked,
        .frame_active,
        .o_valid       (corr_valid),
        .o_data        (corr_data),
        .o_ovr         (corr_ovr),
        .o_frame_start (corr_frame_start),
        .frame_detected
    );

    // Sample-clock correction
    logic        sym_boundary;
    logic [7:0]  sym_next_index;
    logic        offset_valid;
    logic [7:0]  offset_symbol;
    logic [23:0] offset_kick;
    logic [23:0] offset_delta;
    logic [23:0] step_delta;
    logic        interp_valid;
    logic [11:0] interp_data;
    logic        interp_ovr;
    logic        interp_frame_start;

    prx_interpolator u_interpolator (
        .clk            (core_clk),
        .rst_n          (dp_rst_n),
        .scan_en,
        .s_valid        (corr_valid),
        .s_data         (corr_data),
        .s_ovr          (corr_ovr),
        .s_frame_start  (corr_frame_start),
        .frame_active,
        .sym_boundary,
        .sym_next_index,
        .offset_valid,
        .offset_symbol,
        .offset_kick,
        .offset_delta,
        .o_valid        (interp_valid),
        .o_data         (interp_data),
        .o_ovr          (interp_ovr),
        .o_frame_start  (interp_frame_start),
        .step_delta
    );

    // Symbol framing
    logic [2:0]  slot;
    logic        ib_wr_en;
    logic [9:0]  ib_wr_addr;
    logic [15:0] ib_wr_data;
    logic        sym_ready;
    sym_info_t   sym_info;

    prx_framer u_framer (
        .clk               (core_clk),
        .rst_n             (dp_rst_n),
        .scan_en,
        .s_valid           (interp_valid),
        .s_data            (interp_data),
        .s_ovr             (interp_ovr),
        .s_frame_start     (interp_frame_start),
        .guard_len         (cfg_guard_len),
        .symbols_per_frame (cfg_symbols_per_frame),
        .training_log2     (cfg_training_log2),
        .impulse_level     (cfg_impulse_level),
        .impulse_count     (cfg_impulse_count),
        .gain_acked,
        .slot,
        .afe_rst_busy,
        .frame_active,
        .sym_boundary,
        .sym_next_index,
        .ib_wr_en,
        .ib_wr_addr,
        .ib_wr_data,
        .sym_ready,
        .sym_info
    );

    // Memories
    logic        ibuf0_en, ibuf1_en, fft_a0_en, fft_a1_en, fft_b0_en, fft_b1_en;
    logic        ibuf0_we, ibuf1_we, fft_a0_we, fft_a1_we, fft_b0_we, fft_b1_we;
    logic [8:0]  ibuf0_addr, ibuf1_addr, fft_a0_addr, fft_a1_addr, fft_b0_addr, fft_b1_addr;
    logic [15:0] ibuf0_wdata, ibuf1_wdata, ibuf0_wmask, ibuf1_wmask, ibuf0_rdata, ibuf1_rdata;
    logic [31:0] fft_a0_wdata, fft_a1_wdata, fft_b0_wdata, fft_b1_wdata;
    logic [31:0] fft_a0_wmask, fft_a1_wmask, fft_b0_wmask, fft_b1_wmask;
    logic [31:0] fft_a0_rdata, fft_a1_rdata, fft_b0_rdata, fft_b1_rdata;
    logic        tone_map_en, chan_est_en, slot_snr_en;
    logic        tone_map_we, chan_est_we, slot_snr_we;
    logic [8:0]  tone_map_addr, chan_est_addr, slot_snr_addr;
    logic [63:0] tone_map_wdata, chan_est_wdata, slot_snr_wdata;
    logic [63:0] tone_map_wmask, chan_est_wmask, slot_snr_wmask;
    logic [63:0] tone_map_rdata, chan_est_rdata, slot_snr_rdata;

    prx_sram_512x16 ibuf0    (.clk(core_clk), .en(ibuf0_en),    .we(ibuf0_we),    .addr(ibuf0_addr),    .wdata(ibuf0_wdata),    .wmask(ibuf0_wmask),    .rdata(ibuf0_rdata));
    prx_sram_512x16 ibuf1    (.clk(core_clk), .en(ibuf1_en),    .we(ibuf1_we),    .addr(ibuf1_addr),    .wdata(ibuf1_wdata),    .wmask(ibuf1_wmask),    .rdata(ibuf1_rdata));
    prx_sram_512x32 fft_a0   (.clk(core_clk), .en(fft_a0_en),   .we(fft_a0_we),   .addr(fft_a0_addr),   .wdata(fft_a0_wdata),   .wmask(fft_a0_wmask),   .rdata(fft_a0_rdata));
    prx_sram_512x32 fft_a1   (.clk(core_clk), .en(fft_a1_en),   .we(fft_a1_we),   .addr(fft_a1_addr),   .wdata(fft_a1_wdata),   .wmask(fft_a1_wmask),   .rdata(fft_a1_rdata));
    prx_sram_512x32 fft_b0   (.clk(core_clk), .en(fft_b0_en),   .we(fft_b0_we),   .addr(fft_b0_addr),   .wdata(fft_b0_wdata),   .wmask(fft_b0_wmask),   .rdata(fft_b0_rdata));
    prx_sram_512x32 fft_b1   (.clk(core_clk), .en(fft_b1_en),   .we(fft_b1_we),   .addr(fft_b1_addr),   .wdata(fft_b1_wdata),   .wmask(fft_b1_wmask),   .rdata(fft_b1_rdata));
    prx_sram_512x64 tone_map (.clk(core_clk), .en(tone_map_en), .we(tone_map_we), .addr(tone_map_addr), .wdata(tone_map_wdata), .wmask(tone_map_wmask), .rdata(tone_map_rdata));
    prx_sram_512x64 chan_est (.clk(core_clk), .en(chan_est_en), .we(chan_est_we), .addr(chan_est_addr), .wdata(chan_est_wdata), .wmask(chan_est_wmask), .rdata(chan_est_rdata));
    prx_sram_512x64 slot_snr (.clk(core_clk), .en(slot_snr_en), .we(slot_snr_we), .addr(slot_snr_addr), .wdata(slot_snr_wdata), .wmask(slot_snr_wmask), .rdata(slot_snr_rdata));

    // FFT
    logic        est_busy;
    logic        est_b_rd_en;
    logic [9:0]  est_b_rd_addr;
    logic [31:0] est_b_rd_data;
    logic        p10_grant;
    logic        p10_issue;
    logic [8:0]  p10_issue_carrier;
    logic        p10_out_valid;
    logic [8:0]  p10_out_carrier;
    logic [31:0] p10_out_data;
    logic        fft_done;
    sym_info_t   fft_info;
    logic        fft_busy;

    prx_fft u_fft (
        .clk               (core_clk),
        .rst_n             (dp_rst_n),
        .scan_en,
        .ib_wr_en,
        .ib_wr_addr,
        .ib_wr_data,
        .sym_ready,
        .sym_info,
        .ibuf0_en, .ibuf0_we, .ibuf0_addr, .ibuf0_wdata, .ibuf0_wmask, .ibuf0_rdata,
        .ibuf1_en, .ibuf1_we, .ibuf1_addr, .ibuf1_wdata, .ibuf1_wmask, .ibuf1_rdata,
        .fft_a0_en, .fft_a0_we, .fft_a0_addr, .fft_a0_wdata, .fft_a0_wmask, .fft_a0_rdata,
        .fft_a1_en, .fft_a1_we, .fft_a1_addr, .fft_a1_wdata, .fft_a1_wmask, .fft_a1_rdata,
        .fft_b0_en, .fft_b0_we, .fft_b0_addr, .fft_b0_wdata, .fft_b0_wmask, .fft_b0_rdata,
        .fft_b1_en, .fft_b1_we, .fft_b1_addr, .fft_b1_wdata, .fft_b1_wmask, .fft_b1_rdata,
        .est_busy,
        .est_b_rd_en,
        .est_b_rd_addr,
        .est_b_rd_data,
        .p10_grant,
        .p10_issue,
        .p10_issue_carrier,
        .p10_out_valid,
        .p10_out_carrier,
        .p10_out_data,
        .fft_done,
        .fft_info,
        .fft_busy
    );

    // Channel estimation
    logic         pass_start;
    logic         pass_done;
    header_info_t header_info;
    logic         staged_req;
    logic [8:0]   staged_carrier;
    logic         staged_grant;
    logic         staged_valid;
    logic [31:0]  staged_data;
    logic         snr_req;
    logic [8:0]   snr_carrier;
    logic         snr_grant;
    logic         snr_valid;
    logic [63:0]  snr_data;
    logic         tm_wr_req;
    logic [2:0]   tm_wr_slot;
    logic [8:0]   tm_wr_carrier;
    logic [7:0]   tm_wr_entry;
    logic         tm_wr_ack;
    logic         snr_clear_start;
    logic         snr_clear_busy;

    prx_estimator u_estimator (
        .clk               (core_clk),
        .rst_n             (dp_rst_n),
        .scan_en,
        .chan_est_en, .chan_est_we, .chan_est_addr, .chan_est_wdata, .chan_est_wmask, .chan_est_rdata,
        .tone_map_en, .tone_map_we, .tone_map_addr, .tone_map_wdata, .tone_map_wmask, .tone_map_rdata,
        .slot_snr_en, .slot_snr_we, .slot_snr_addr, .slot_snr_wdata, .slot_snr_wmask, .slot_snr_rdata,
        .fft_done,
        .fft_info,
        .est_b_rd_en,
        .est_b_rd_addr,
        .est_b_rd_data,
        .p10_grant,
        .p10_issue,
        .p10_issue_carrier,
        .p10_out_valid,
        .p10_out_carrier,
        .p10_out_data,
        .offset_enable     (cfg_offset_enable),
        .erasure_enable    (cfg_erasure_enable),
        .rotate_shift      (cfg_rotate_shift),
        .kick_shift        (cfg_kick_shift),
        .integral_shift    (cfg_integral_shift),
        .est_busy,
        .pass_start,
        .pass_done,
        .header_info,
        .staged_req,
        .staged_carrier,
        .staged_grant,
        .staged_valid,
        .staged_data,
        .snr_req,
        .snr_carrier,
        .snr_grant,
        .snr_valid,
        .snr_data,
        .tm_wr_req,
        .tm_wr_slot,
        .tm_wr_carrier,
        .tm_wr_entry,
        .tm_wr_ack,
        .snr_clear_start,
        .snr_clear_busy,
        .offset_valid,
        .offset_symbol,
        .offset_kick,
        .offset_delta
    );

    // Mains slots
    logic [21:0] mains_period;
    logic        mains_valid;

    prx_slot_timer u_slot_timer (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .scan_en,
        .zc_in,
        .slot,
        .mains_period,
        .mains_valid
    );

    // Host link
    logic        reg_wr_en;
    logic [7:0]  reg_wr_addr;
    logic [15:0] reg_wr_data;
    logic        reg_rd_en;
    logic [7:0]  reg_rd_addr;
    logic        reg_reply_valid;
    logic [7:0]  reg_reply_addr;
    logic [15:0] reg_reply_data;
    logic        snr_read_req;
    logic [8:0]  snr_read_carrier;
    logic        rx_drop;
    logic        reply_drop;
    logic        truncated;

    prx_host_tx u_host_tx (
        .core_clk,
        .core_rst_n       (tx_core_rst_n),
        .scan_en,
        .por_n            (core_rst_n),
        .host_clk,
        .host_rst_n       (tx_host_rst_n),
        .host_pin_rst_n   (rx_host_rst_n),
        .fifo_rst_n       (tx_fifo_rst_n),
        .est_busy,
        .pass_start,
        .pass_done,
        .header_info,
        .staged_req,
        .staged_carrier,
        .staged_grant,
        .staged_valid,
        .staged_data,
        .reg_reply_valid,
        .reg_reply_addr,
        .reg_reply_data,
        .snr_read_req,
        .snr_read_carrier,
        .snr_req,
        .snr_carrier,
        .snr_grant,
        .snr_valid,
        .snr_data,
        .reply_drop,
        .truncated,
        .host_dout,
        .host_dout_valid,
        .host_frame_start
    );

    prx_host_rx u_host_rx (
        .host_clk,
        .host_rst_n       (rx_host_rst_n),
        .core_clk,
        .core_rst_n,
        .host_din,
        .host_din_valid,
        .reg_wr_en,
        .reg_wr_addr,
        .reg_wr_data,
        .reg_rd_en,
        .reg_rd_addr,
        .tm_wr_req,
        .tm_wr_slot,
        .tm_wr_carrier,
        .tm_wr_entry,
        .tm_wr_ack,
        .snr_read_req,
        .snr_read_carrier,
        .rx_drop
    );

    // Registers
    prx_registers u_registers (
        .clk                (core_clk),
        .rst_n              (core_rst_n),
        .scan_en,
        .wr_en              (reg_wr_en),
        .wr_addr            (reg_wr_addr),
        .wr_data            (reg_wr_data),
        .rd_en              (reg_rd_en),
        .rd_addr            (reg_rd_addr),
        .reply_valid        (reg_reply_valid),
        .reply_addr         (reg_reply_addr),
        .reply_data         (reg_reply_data),
        .rx_enable          (cfg_rx_enable),
        .agc_enable         (cfg_agc_enable),
        .offset_enable      (cfg_offset_enable),
        .erasure_enable     (cfg_erasure_enable),
        .manual_gain        (cfg_manual_gain),
        .threshold          (cfg_threshold),
        .agc_high           (cfg_agc_high),
        .agc_low            (cfg_agc_low),
        .symbols_per_frame  (cfg_symbols_per_frame),
        .training_log2      (cfg_training_log2),
        .guard_len          (cfg_guard_len),
        .dc_shift           (cfg_dc_shift),
        .impulse_level      (cfg_impulse_level),
        .impulse_count      (cfg_impulse_count),
        .kick_shift         (cfg_kick_shift),
        .integral_shift     (cfg_integral_shift),
        .rotate_shift       (cfg_rotate_shift),
        .soft_afe,
        .soft_host,
        .soft_core,
        .soft_afe_late,
        .soft_host_late,
        .soft_core_late,
        .snr_clear_start,
        .snr_clear_busy,
        .truncated,
        .rx_drop,
        .reply_drop,
        .frame_detected,
        .frame_active,
        .fft_busy,
        .est_busy,
        .slot,
        .mains_period,
        .mains_valid,
        .step_delta,
        .irq
    );

endmodule
