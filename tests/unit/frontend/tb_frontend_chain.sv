// Front-end chain bench

`timescale 1ns / 1ps

module tb_frontend_chain;

    localparam int MAX_SAMPLES = 4096;
    localparam int MAX_EVENTS  = 64;

    logic        core_clk = 1'b0;
    logic        afe_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        soft_afe = 1'b0;
    logic        soft_core = 1'b0;

    logic [11:0] afe_data = '0;
    logic        afe_ovr = 1'b0;
    logic [4:0]  afe_gain;
    logic        afe_rx_en;

    logic        cfg_rx_enable = 1'b1;
    logic        cfg_agc_enable = 1'b0;
    logic [4:0]  cfg_manual_gain = '0;
    logic [7:0]  cfg_threshold = '0;
    logic [15:0] cfg_agc_high = '0;
    logic [15:0] cfg_agc_low = '0;
    logic [3:0]  cfg_dc_shift = '0;

    logic        afe_rst_n;
    logic        afe_fifo_rst_n;
    logic        afe_pin_rst_n;
    logic        core_fifo_rst_n;
    logic        dp_rst_n;
    logic        core_rst_n;
    logic        por_n;

    logic        gain_req;
    logic [5:0]  gain_data;
    logic        gain_ack;
    logic        sample_wr_en;
    logic [12:0] sample_wr_data;
    logic        sample_full;
    logic        sample_rd_en;
    logic [12:0] sample_rd_data;
    logic        sample_empty;
    logic [4:0]  gain_acked;
    logic        frame_active;
    logic        frame_detected;
    logic        corr_valid;
    logic [11:0] corr_data;
    logic        corr_ovr;
    logic        corr_frame_start;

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

    logic [31:0] config_words [16];
    logic [15:0] afe_in [MAX_SAMPLES];
    logic [15:0] fifo_words [MAX_SAMPLES];
    logic [15:0] corr_out [MAX_SAMPLES];
    logic [39:0] interp_out [MAX_SAMPLES];
    logic [31:0] detections [MAX_EVENTS];
    logic [31:0] requests [MAX_EVENTS];

    string       case_dir;
    string       test;
    real         core_period_ns = 8.333;
    real         afe_period_ns = 40.0;
    int          errors = 0;
    int          lag;
    int          afe_count;
    int          word_count;
    int          interp_count;
    int          request_count;
    int          detection_count;
    int          second_part;
    int          held_gain;

    int          writes = 0;
    int          accepts = 0;
    int          corr_outputs = 0;
    int          interp_outputs = 0;
    int          requests_seen = 0;
    int          detections_seen = 0;
    logic        gain_req_q = 1'b0;
    logic        checking_after_reset = 1'b0;
    logic        marker_found = 1'b0;
    int          marker_outputs = 0;
    int          writes_after_reset = 0;
    logic        watch_pins = 1'b0;
    logic [5:0]  held_pins;
    logic        held_req;

    always #(core_period_ns / 2.0) core_clk = ~core_clk;
    always #(afe_period_ns / 2.0) afe_clk = ~afe_clk;

    // Resets as prx_core derives them, the AFE and datapath soft resets included
    // The far-side holds are left out, because afe_clk never stops in this bench.
    logic afe_request;
    logic sample_request;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            afe_request    <= 1'b0;
            sample_request <= 1'b0;
        end else begin
            afe_request    <= soft_afe;
            sample_request <= soft_afe | soft_core;
        end
    end

    prx_reset_sync u_core_reset     (.clk(core_clk), .arst_n(rst_n),                          .test_mode(1'b0), .request(1'b0),           .rst_n(core_rst_n));
    prx_reset_sync u_afe_reset      (.clk(afe_clk),  .arst_n(rst_n),                          .test_mode(1'b0), .request(afe_request),    .rst_n(afe_rst_n));
    prx_reset_sync u_afe_fifo_reset (.clk(afe_clk),  .arst_n(rst_n),                          .test_mode(1'b0), .request(sample_request), .rst_n(afe_fifo_rst_n));
    prx_reset_sync u_afe_pin_reset  (.clk(afe_clk),  .arst_n(rst_n),                          .test_mode(1'b0), .request(1'b0),           .rst_n(afe_pin_rst_n));
    prx_reset_sync u_sample_reset   (.clk(core_clk), .arst_n(rst_n & ~soft_afe & ~soft_core), .test_mode(1'b0), .request(1'b0),           .rst_n(core_fifo_rst_n));
    prx_reset_sync u_datapath_reset (.clk(core_clk), .arst_n(rst_n & ~soft_core),             .test_mode(1'b0), .request(1'b0),           .rst_n(dp_rst_n));

    // The must-fail build puts the handshake back into the datapath reset
`ifdef HANDSHAKE_ON_DATAPATH_RESET
    assign por_n = dp_rst_n;
`else
    assign por_n = core_rst_n;
`endif

    prx_afe_capture u_afe_capture (
        .clk          (afe_clk),
        .rst_n        (afe_rst_n),
        .pin_rst_n    (afe_pin_rst_n),
        .afe_data     (afe_data),
        .afe_ovr      (afe_ovr),
        .dc_shift     (cfg_dc_shift),
        .gain_req     (gain_req),
        .gain_data    (gain_data),
        .gain_ack     (gain_ack),
        .afe_gain     (afe_gain),
        .afe_rx_en    (afe_rx_en),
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

    prx_correlator u_correlator (
        .clk            (core_clk),
        .rst_n          (dp_rst_n),
        .por_n          (por_n),
        .scan_en        (1'b0),
        .fifo_rd_en     (sample_rd_en),
        .fifo_rd_data   (sample_rd_data),
        .fifo_empty     (sample_empty),
        .rx_enable      (cfg_rx_enable),
        .agc_enable     (cfg_agc_enable),
        .manual_gain    (cfg_manual_gain),
        .threshold      (cfg_threshold),
        .agc_high       (cfg_agc_high),
        .agc_low        (cfg_agc_low),
        .afe_rst_busy   (soft_afe),
        .gain_req       (gain_req),
        .gain_data      (gain_data),
        .gain_ack       (gain_ack),
        .gain_acked     (gain_acked),
        .frame_active   (frame_active),
        .o_valid        (corr_valid),
        .o_data         (corr_data),
        .o_ovr          (corr_ovr),
        .o_frame_start  (corr_frame_start),
        .frame_detected (frame_detected)
    );

    prx_interpolator u_interpolator (
        .clk            (core_clk),
        .rst_n          (dp_rst_n),
        .scan_en        (1'b0),
        .s_valid        (corr_valid),
        .s_data         (corr_data),
        .s_ovr          (corr_ovr),
        .s_frame_start  (corr_frame_start),
        .frame_active   (frame_active),
        .sym_boundary   (sym_boundary),
        .sym_next_index (sym_next_index),
        .offset_valid   (offset_valid),
        .offset_symbol  (offset_symbol),
        .offset_kick    (offset_kick),
        .offset_delta   (offset_delta),
        .o_valid        (interp_valid),
        .o_data         (interp_data),
        .o_ovr          (interp_ovr),
        .o_frame_start  (interp_frame_start),
        .step_delta     (step_delta)
    );

    tb_framer #(
        .MAX_EVENTS (MAX_EVENTS)
    ) u_framer (
        .clk            (core_clk),
        .rst_n          (dp_rst_n),
        .afe_rst_busy   (soft_afe),
        .s_valid        (interp_valid),
        .s_frame_start  (interp_frame_start),
        .frame_active   (frame_active),
        .sym_boundary   (sym_boundary),
        .sym_next_index (sym_next_index),
        .offset_valid   (offset_valid),
        .offset_symbol  (offset_symbol),
        .offset_kick    (offset_kick),
        .offset_delta   (offset_delta)
    );

    function automatic void fail(string message);
        if (errors < 12) begin
            $display("FAIL: %s", message);
        end
        errors++;
    endfunction

    // Check the FIFO writes against the DC removal model
    always @(posedge afe_clk) begin
        if (afe_rst_n && sample_wr_en) begin
            if (test == "chain" && writes < word_count && {3'b000, sample_wr_data} != fifo_words[writes]) begin
                fail($sformatf("FIFO word %0d is %04x, the model gives %04x", writes, sample_wr_data, fifo_words[writes]));
            end
            if (test == "afe_reset" && checking_after_reset && writes_after_reset == 0
                && (afe_gain != cfg_manual_gain || !afe_rx_en)) begin
                fail($sformatf("first write after the AFE reset with gain %0d, rx_en %0d", afe_gain, afe_rx_en));
            end
            writes++;
            if (checking_after_reset) begin
                writes_after_reset++;
            end
        end
    end

    // Check the correlator's samples, tags, detections and gain requests
    always @(posedge core_clk) begin
        if (dp_rst_n) begin
            if (sample_rd_en) begin
                accepts++;
            end
            if (corr_valid) begin
                if (test == "chain" && corr_outputs < word_count
                    && {2'b00, corr_frame_start, corr_ovr, corr_data} != corr_out[corr_outputs]) begin
                    fail($sformatf("correlator output %0d is %04x, the model gives %04x", corr_outputs,
                                   {corr_frame_start, corr_ovr, corr_data}, corr_out[corr_outputs]));
                end
                if (test != "chain" && checking_after_reset && (marker_found || corr_ovr)) begin
                    if (marker_outputs < word_count
                        && {2'b00, corr_frame_start, corr_ovr, corr_data} != corr_out[marker_outputs]) begin
                        fail($sformatf("correlator output %0d after the marker is %04x, the model gives %04x", marker_outputs,
                                       {corr_frame_start, corr_ovr, corr_data}, corr_out[marker_outputs]));
                    end
                    marker_found <= 1'b1;
                    marker_outputs++;
                end
                corr_outputs++;
            end
            if (frame_detected) begin
                if (test == "chain" && accepts <= word_count + lag) begin
                    if (detections_seen >= detection_count || detections[detections_seen] != accepts) begin
                        fail($sformatf("detection %0d after %0d samples", detections_seen, accepts));
                    end
                end
                $display("chain: frame detected after %0d samples", accepts);
                detections_seen++;
            end
            gain_req_q <= gain_req;
            if (gain_req != gain_req_q && test == "chain" && accepts <= word_count + lag) begin
                if (requests_seen >= request_count || requests[requests_seen] != {accepts[23:0], 2'b00, gain_data}) begin
                    fail($sformatf("gain request %0d of %02x after %0d samples", requests_seen, gain_data, accepts));
                end
                requests_seen++;
            end
        end
    end

    // Hold the AFE pins and the gain request through a datapath reset
    always @(posedge core_clk) begin
        if (watch_pins) begin
            if ({afe_rx_en, afe_gain} !== held_pins) begin
                fail($sformatf("AFE pins changed to gain %0d, rx_en %0d across the datapath reset", afe_gain, afe_rx_en));
            end
            if (gain_req !== held_req) begin
                fail($sformatf("gain request of %02x across the datapath reset", gain_data));
            end
        end
    end

    // Check the interpolator's output
    always @(posedge core_clk) begin
        if (dp_rst_n && interp_valid) begin
            if (test == "chain" && interp_outputs < interp_count
                && {step_delta, 2'b00, interp_frame_start, interp_ovr, interp_data} != interp_out[interp_outputs]) begin
                fail($sformatf("interpolator output %0d is %03x start %0d delta %06x, the model gives %010x", interp_outputs,
                               interp_data, interp_frame_start, step_delta, interp_out[interp_outputs]));
            end
            interp_outputs++;
            if (interp_outputs % 500 == 0) begin
                $display("chain: %0d interpolator outputs", interp_outputs);
            end
        end
    end

    // Count each clock gate's edges against its enable rule
    // The rule is evaluated before every rising edge, on the FIFO read for the correlator and on the pipeline valids for the
    // interpolator. The multiplier gates use a bench copy of the two-cycle product history, not the design's own.
    localparam int GATES  = 16;
    localparam int PHASES = 4;
    localparam int DECISION_LAG = (prx_pkg::CORR_TAPS > 64) ? 5 : 4;

    int          gate_phase = -1;
    logic [GATES-1:0] gate_clocks;
    logic [GATES-1:0] gate_plan;
    logic [1:0]  accept_history = '0;
    logic [1:0]  operand1_history = '0;
    logic [1:0]  operand2_history = '0;
    logic [1:0]  operand3_history = '0;
    logic [1:0]  reset_history = '0;
    logic        reset_recent;
    int          accepts_since_reset = 0;
    int          gate_edges [GATES][PHASES];
    int          gate_planned [GATES][PHASES];
    int          phase_cycles [PHASES];

    function automatic string gate_name(int gate);
        case (gate)
            0:       return "u_buffer_gate";
            1:       return "u_pending_gate";
            2:       return "u_fetch_gate";
            3:       return "u_stage3_gate";
            4:       return "u_stage4_gate";
            5:       return "u_horner1_gate";
            6:       return "u_stage7_gate";
            7:       return "u_horner2_gate";
            8:       return "u_stage10_gate";
            9:       return "u_horner3_gate";
            10:      return "u_emit_gate";
            11:      return "u_issue_gate";
            12:      return "u_replay_gate";
            13:      return "u_sample_gate";
            14:      return "u_product_gate";
            default: return "u_search_gate";
        endcase
    endfunction

    function automatic string phase_name(int phase);
        case (phase)
            0:       return "reset";
            1:       return "stream";
            2:       return test == "dp_reset" ? "datapath reset" : "AFE reset";
            default: return "resume";
        endcase
    endfunction

    assign gate_clocks = {u_correlator.u_search_gate.gclk, u_correlator.u_product_gate.gclk, u_correlator.u_sample_gate.gclk,
                          u_interpolator.u_replay_gate.gclk, u_interpolator.u_issue_gate.gclk, u_interpolator.u_emit_gate.gclk,
                          u_interpolator.u_horner3_gate.gclk, u_interpolator.u_stage10_gate.gclk,
                          u_interpolator.u_horner2_gate.gclk, u_interpolator.u_stage7_gate.gclk,
                          u_interpolator.u_horner1_gate.gclk, u_interpolator.u_stage4_gate.gclk,
                          u_interpolator.u_stage3_gate.gclk, u_interpolator.u_fetch_gate.gclk,
                          u_interpolator.u_pending_gate.gclk, u_interpolator.u_buffer_gate.gclk};

    assign reset_recent = !dp_rst_n | (|reset_history);
    assign gate_plan = {sample_rd_en && accepts_since_reset >= DECISION_LAG,
                        sample_rd_en | (|accept_history) | reset_recent,
                        sample_rd_en,
                        u_interpolator.stage_valid[13] & (u_interpolator.fall_seen | u_interpolator.boundary_seen),
                        (u_interpolator.issue_gap == 2'd0) | u_interpolator.stage_valid[13],
                        u_interpolator.stage_valid[13],
                        u_interpolator.stage_valid[10] | (|operand3_history) | reset_recent,
                        u_interpolator.stage_valid[10],
                        u_interpolator.stage_valid[7] | (|operand2_history) | reset_recent,
                        u_interpolator.stage_valid[7],
                        u_interpolator.stage_valid[3] | u_interpolator.stage_valid[4] | (|operand1_history) | reset_recent,
                        u_interpolator.stage_valid[4],
                        u_interpolator.stage_valid[3],
                        |u_interpolator.stage_valid[2:0],
                        offset_valid,
                        corr_valid};

    always @(posedge core_clk) begin
        accept_history   <= {accept_history[0], sample_rd_en};
        operand1_history <= {operand1_history[0], u_interpolator.stage_valid[3] | u_interpolator.stage_valid[4]};
        operand2_history <= {operand2_history[0], u_interpolator.stage_valid[7]};
        operand3_history <= {operand3_history[0], u_interpolator.stage_valid[10]};
        reset_history    <= {reset_history[0], !dp_rst_n};
        if (!dp_rst_n) begin
            accepts_since_reset <= 0;
        end else if (sample_rd_en) begin
            accepts_since_reset <= accepts_since_reset + 1;
        end
        if (gate_phase >= 0) begin
            phase_cycles[gate_phase]++;
            for (int gate = 0; gate < GATES; gate++) begin
                if (gate_plan[gate]) begin
                    gate_planned[gate][gate_phase]++;
                end
            end
        end
    end

    for (genvar gate = 0; gate < GATES; gate++) begin : g_gate_count
        always @(posedge gate_clocks[gate]) begin
            if (gate_phase >= 0) begin
                gate_edges[gate][gate_phase]++;
            end
        end
    end

    // Start the counts at the third falling edge, once the reset has reached the registers
    initial begin
        repeat (3) @(negedge core_clk);
        gate_phase = 0;
    end

    // Compare the counts, with one edge more expected for the gate named by +gate_skew
    task automatic check_gates();
        string skewed = "";
        int    expected;
        void'($value$plusargs("gate_skew=%s", skewed));
        for (int gate = 0; gate < GATES; gate++) begin
            for (int phase = 0; phase < PHASES; phase++) begin
                if (phase_cycles[phase] == 0) begin
                    continue;
                end
                expected = gate_planned[gate][phase] + ((gate_name(gate) == skewed && phase == 1) ? 1 : 0);
                $display("gates: %s, %s: %0d edges, %0d expected, %0d cycles, %0.0f%% closed", gate_name(gate), phase_name(phase),
                         gate_edges[gate][phase], expected, phase_cycles[phase],
                         100.0 * (1.0 - real'(gate_edges[gate][phase]) / real'(phase_cycles[phase])));
                if (gate_edges[gate][phase] != expected) begin
                    $display("FAIL: %s counts %0d edges in the %s phase, %0d expected", gate_name(gate), gate_edges[gate][phase],
                             phase_name(phase), expected);
                    errors++;
                end
            end
        end
        if (phase_cycles[1] == 0) begin
            $display("FAIL: no cycles counted in the stream phase");
            errors++;
        end
    endtask

    // Present samples from the first falling edge after the AFE enables receive
    task automatic feed(int first, int count);
        while (!afe_rx_en) begin
            @(negedge afe_clk);
        end
        for (int index = first; index < first + count; index++) begin
            afe_data = afe_in[index][11:0];
            afe_ovr  = afe_in[index][12];
            @(negedge afe_clk);
        end
        afe_data = '0;
        afe_ovr  = 1'b0;
    endtask

    task automatic wait_core(int cycles);
        repeat (cycles) @(negedge core_clk);
    endtask

    task automatic run_chain();
        gate_phase = 1;
        feed(0, afe_count);
        while (interp_outputs < interp_count || accepts <= word_count + lag) begin
            wait_core(1);
        end
        wait_core(50);
        if (corr_outputs < word_count) begin
            fail($sformatf("%0d correlator outputs, the model gives %0d", corr_outputs, word_count));
        end
        if (requests_seen != request_count) begin
            fail($sformatf("%0d gain requests, the model gives %0d", requests_seen, request_count));
        end
        if (detections_seen < detection_count) begin
            fail($sformatf("%0d detections, the model gives %0d", detections_seen, detection_count));
        end
        $display("chain: %0d FIFO words, %0d correlator outputs, %0d gain requests, %0d detections, %0d interpolator outputs",
                 writes, corr_outputs, requests_seen, detections_seen, interp_outputs);
    endtask

    task automatic run_afe_reset();
        gate_phase = 1;
        feed(0, afe_count);
        wait_core(1000);
        if (detections_seen != 1) begin
            fail($sformatf("%0d detections before the AFE reset, expected 1", detections_seen));
        end
        if (gain_acked != cfg_manual_gain) begin
            fail($sformatf("gain_acked is %0d before the AFE reset", gain_acked));
        end

        // Reset the AFE domain and the sample FIFO
        soft_afe = 1'b1;
        gate_phase = 2;
        wait_core(4);
        checking_after_reset = 1'b1;
        for (int cycle = 0; cycle < 200; cycle++) begin
            if (gain_req) begin
                fail("gain request held during the AFE reset");
            end
            wait_core(1);
        end
        if (afe_rx_en || afe_gain != 0) begin
            fail("AFE outputs not reset");
        end
        soft_afe = 1'b0;
        gate_phase = 3;
        wait_core(3);
        if (!gain_req || gain_data != {1'b1, cfg_manual_gain}) begin
            fail($sformatf("request after the AFE reset is %0d with %02x", gain_req, gain_data));
        end

        // Resume with the marked samples
        feed(afe_count, second_part);
        while (marker_outputs < word_count) begin
            wait_core(1);
        end
        wait_core(50);
        if (detections_seen != 2) begin
            fail($sformatf("%0d detections in all, expected 2", detections_seen));
        end
        if (gain_acked != cfg_manual_gain) begin
            fail($sformatf("gain_acked is %0d after the AFE reset", gain_acked));
        end
        $display("chain: %0d correlator outputs checked after the AFE reset", marker_outputs);
    endtask

    task automatic run_dp_reset();
        gate_phase = 1;
        feed(0, afe_count);
        wait_core(1500);
        if (detections_seen != 0) begin
            fail($sformatf("%0d detections before the datapath reset, expected none", detections_seen));
        end
        if (gain_acked != held_gain || afe_gain != held_gain || !afe_rx_en) begin
            fail($sformatf("gain_acked %0d and afe_gain %0d before the datapath reset, the model holds %0d",
                           gain_acked, afe_gain, held_gain));
        end

        // Reset the datapath for 64 cycles and watch the pins well beyond it
        held_pins  = {afe_rx_en, afe_gain};
        held_req   = gain_req;
        watch_pins = 1'b1;
        soft_core  = 1'b1;
        gate_phase = 2;
        wait_core(64);
        soft_core = 1'b0;
        gate_phase = 3;
        checking_after_reset = 1'b1;
        wait_core(400);

        // Resume with the marked samples, the AGC held by the quiet frame
        feed(afe_count, second_part);
        while (marker_outputs < word_count) begin
            wait_core(1);
        end
        wait_core(50);
        watch_pins = 1'b0;
        if (detections_seen != 1) begin
            fail($sformatf("%0d detections after the datapath reset, expected 1", detections_seen));
        end
        if (gain_acked != held_gain) begin
            fail($sformatf("gain_acked is %0d after the datapath reset, expected %0d", gain_acked, held_gain));
        end
        $display("chain: gain %0d held, %0d correlator outputs checked after the datapath reset", held_gain, marker_outputs);
    endtask

    initial begin
        if (!$value$plusargs("case=%s", case_dir)) begin
            $fatal(1, "FAIL: no +case given");
        end
        if (!$value$plusargs("test=%s", test)) begin
            test = "chain";
        end
        void'($value$plusargs("period_ns=%f", core_period_ns));
        for (int index = 0; index < MAX_EVENTS; index++) begin
            detections[index] = '0;
            requests[index]   = '0;
        end
        $readmemh({case_dir, "/config.hex"}, config_words);
        $readmemh({case_dir, "/afe_in.hex"}, afe_in);
        $readmemh({case_dir, "/corr_out.hex"}, corr_out);
        cfg_dc_shift    = config_words[0][3:0];
        cfg_threshold   = config_words[1][7:0];
        cfg_agc_high    = config_words[3][15:0];
        cfg_agc_low     = config_words[4][15:0];
        cfg_manual_gain = config_words[5][4:0];
        afe_count       = int'(config_words[6]);
        if (test == "chain") begin
            $readmemh({case_dir, "/fifo_words.hex"}, fifo_words);
            $readmemh({case_dir, "/interp_out.hex"}, interp_out);
            $readmemh({case_dir, "/detections.hex"}, detections);
            $readmemh({case_dir, "/requests.hex"}, requests);
            word_count      = int'(config_words[7]);
            interp_count    = int'(config_words[8]);
            request_count   = int'(config_words[9]);
            detection_count = int'(config_words[10]);
            lag             = int'(config_words[11]);
        end else begin
            second_part = int'(config_words[7]);
            word_count  = int'(config_words[8]);
            lag         = int'(config_words[9]);
            held_gain   = int'(config_words[10]);
        end
        $display("chain: test %s, %0d AFE samples", test, afe_count);

        // Hold the AGC off through reset so that the gain starts from the manual value
        #100;
        rst_n = 1'b1;
        wait_core(10);
        cfg_agc_enable = config_words[2][0];

        if (test == "chain") begin
            run_chain();
        end else if (test == "dp_reset") begin
            run_dp_reset();
        end else begin
            run_afe_reset();
        end

        check_gates();
        if (errors == 0) begin
            $display("PASS: chain %s matches the model", test);
        end else begin
            $display("FAIL: chain %s, %0d mismatches", test, errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #1ms;
        $display("FAIL: watchdog, chain %s", test);
        $finish;
    end

endmodule
