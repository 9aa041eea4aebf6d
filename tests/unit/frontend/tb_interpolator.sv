// Interpolator bench

`timescale 1ns / 1ps

module tb_interpolator;

    localparam int MAX_SAMPLES = 4096;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        s_valid = 1'b0;
    logic [11:0] s_data = '0;
    logic        s_ovr = 1'b0;
    logic        s_frame_start = 1'b0;
    logic        frame_active;
    logic        sym_boundary;
    logic [7:0]  sym_next_index;
    logic        offset_valid;
    logic [7:0]  offset_symbol;
    logic [23:0] offset_kick;
    logic [23:0] offset_delta;
    logic        o_valid;
    logic [11:0] o_data;
    logic        o_ovr;
    logic        o_frame_start;
    logic [23:0] step_delta;

    logic [31:0] config_words [2];
    logic [15:0] stream [MAX_SAMPLES];
    logic [39:0] expected [MAX_SAMPLES];
    int          stream_length;
    int          output_count;
    int          outputs = 0;
    int          errors = 0;
    string       case_dir;
    string       test;
    real         period_ns = 8.333;

    always #(period_ns / 2.0) clk = ~clk;

    prx_interpolator dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .s_valid        (s_valid),
        .s_data         (s_data),
        .s_ovr          (s_ovr),
        .s_frame_start  (s_frame_start),
        .frame_active   (frame_active),
        .sym_boundary   (sym_boundary),
        .sym_next_index (sym_next_index),
        .offset_valid   (offset_valid),
        .offset_symbol  (offset_symbol),
        .offset_kick    (offset_kick),
        .offset_delta   (offset_delta),
        .o_valid        (o_valid),
        .o_data         (o_data),
        .o_ovr          (o_ovr),
        .o_frame_start  (o_frame_start),
        .step_delta     (step_delta)
    );

    tb_framer u_framer (
        .clk            (clk),
        .rst_n          (rst_n),
        .afe_rst_busy   (1'b0),
        .s_valid        (o_valid),
        .s_frame_start  (o_frame_start),
        .frame_active   (frame_active),
        .sym_boundary   (sym_boundary),
        .sym_next_index (sym_next_index),
        .offset_valid   (offset_valid),
        .offset_symbol  (offset_symbol),
        .offset_kick    (offset_kick),
        .offset_delta   (offset_delta)
    );

    // Compare every output with the model
    always @(posedge clk) begin
        if (rst_n && o_valid) begin
            if (outputs >= output_count) begin
                $display("FAIL: output %0d is beyond the %0d the model gives", outputs, output_count);
                errors++;
            end else if ({step_delta, 2'b00, o_frame_start, o_ovr, o_data} != expected[outputs]) begin
                if (errors < 10) begin
                    $display("FAIL: output %0d is y %03x ovr %0d start %0d delta %06x, the model gives y %03x ovr %0d start %0d delta %06x",
                             outputs, o_data, o_ovr, o_frame_start, step_delta,
                             expected[outputs][11:0], expected[outputs][12], expected[outputs][13], expected[outputs][39:16]);
                end
                errors++;
            end
            outputs++;
            if (outputs % 500 == 0) begin
                $display("interpolator: %0d outputs checked", outputs);
            end
        end
    end

    // Count each clock gate's edges against its enable rule
    // The rule is evaluated on the pipeline valids before every rising edge. The multiplier gates use a bench copy of the
    // two-cycle product history, not the design's own.
    localparam int GATES  = 13;
    localparam int PHASES = 3;

    int          gate_phase = -1;
    logic [GATES-1:0] gate_clocks;
    logic [GATES-1:0] gate_plan;
    logic [1:0]  operand1_history = '0;
    logic [1:0]  operand2_history = '0;
    logic [1:0]  operand3_history = '0;
    logic [1:0]  reset_history = '0;
    logic        reset_recent;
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
            default: return "u_replay_gate";
        endcase
    endfunction

    function automatic string phase_name(int phase);
        case (phase)
            0:       return "reset";
            1:       return "stream";
            default: return "drain";
        endcase
    endfunction

    assign gate_clocks = {dut.u_replay_gate.gclk, dut.u_issue_gate.gclk, dut.u_emit_gate.gclk,
                          dut.u_horner3_gate.gclk, dut.u_stage10_gate.gclk, dut.u_horner2_gate.gclk,
                          dut.u_stage7_gate.gclk, dut.u_horner1_gate.gclk, dut.u_stage4_gate.gclk,
                          dut.u_stage3_gate.gclk, dut.u_fetch_gate.gclk, dut.u_pending_gate.gclk,
                          dut.u_buffer_gate.gclk};

    assign reset_recent = !rst_n | (|reset_history);
    assign gate_plan = {dut.stage_valid[13] & (dut.fall_seen | dut.boundary_seen),
                        (dut.issue_gap == 2'd0) | dut.stage_valid[13],
                        dut.stage_valid[13],
                        dut.stage_valid[10] | (|operand3_history) | reset_recent,
                        dut.stage_valid[10],
                        dut.stage_valid[7] | (|operand2_history) | reset_recent,
                        dut.stage_valid[7],
                        dut.stage_valid[3] | dut.stage_valid[4] | (|operand1_history) | reset_recent,
                        dut.stage_valid[4],
                        dut.stage_valid[3],
                        |dut.stage_valid[2:0],
                        offset_valid,
                        s_valid};

    always @(posedge clk) begin
        operand1_history <= {operand1_history[0], dut.stage_valid[3] | dut.stage_valid[4]};
        operand2_history <= {operand2_history[0], dut.stage_valid[7]};
        operand3_history <= {operand3_history[0], dut.stage_valid[10]};
        reset_history    <= {reset_history[0], !rst_n};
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

    // Compare the counts, with one edge more expected for the gate named by +gate_skew
    task automatic check_gates();
        string skewed = "";
        int    expected;
        void'($value$plusargs("gate_skew=%s", skewed));
        for (int gate = 0; gate < GATES; gate++) begin
            for (int phase = 0; phase < PHASES; phase++) begin
                expected = gate_planned[gate][phase] + ((gate_name(gate) == skewed && phase == 1) ? 1 : 0);
                $display("gates: %s, %s: %0d edges, %0d expected, %0d cycles, %0.0f%% closed", gate_name(gate), phase_name(phase),
                         gate_edges[gate][phase], expected, phase_cycles[phase],
                         100.0 * (1.0 - real'(gate_edges[gate][phase]) / real'(phase_cycles[phase] > 0 ? phase_cycles[phase] : 1)));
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

    // Feed the stream at the sample rate, with a fixed or a random spacing
    // Inputs change on the falling edge so that no process races the rising edge.
    initial begin
        int gap;
        int lfsr;
        if (!$value$plusargs("case=%s", case_dir)) begin
            $fatal(1, "FAIL: no +case given");
        end
        if (!$value$plusargs("test=%s", test)) begin
            test = "real";
        end
        void'($value$plusargs("period_ns=%f", period_ns));
        $readmemh({case_dir, "/config.hex"}, config_words);
        $readmemh({case_dir, "/stream.hex"}, stream);
        $readmemh({case_dir, "/interp_out.hex"}, expected);
        stream_length = int'(config_words[0]);
        output_count  = int'(config_words[1]);
        $display("interpolator: test %s, %0d samples, %0d outputs expected", test, stream_length, output_count);

        repeat (3) @(negedge clk);
        gate_phase = 0;
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        repeat (5) @(negedge clk);
        gate_phase = 1;

        lfsr = 32'h1ace;
        for (int index = 0; index < stream_length; index++) begin
            s_valid       = 1'b1;
            s_data        = stream[index][11:0];
            s_ovr         = stream[index][12];
            s_frame_start = stream[index][13];
            @(negedge clk);
            s_valid       = 1'b0;
            if (test == "jitter") begin
                lfsr = (lfsr >> 1) ^ ((lfsr & 1) != 0 ? 32'h8000_0057 : 0);
                gap  = (lfsr % 5 < 2) ? 4 : (lfsr % 5 < 4) ? 5 : 6;
            end else begin
                gap = (index % 5 == 4) ? 4 : 5;
            end
            repeat (gap - 1) @(negedge clk);
        end

        gate_phase = 2;
        repeat (200) @(negedge clk);
        if (outputs != output_count) begin
            $display("FAIL: %0d outputs, the model gives %0d", outputs, output_count);
            errors++;
        end
        check_gates();
        if (errors == 0) begin
            $display("PASS: interpolator %s, %0d outputs match the model", test, outputs);
        end else begin
            $display("FAIL: interpolator %s, %0d mismatches", test, errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #2ms;
        $display("FAIL: watchdog");
        $finish;
    end

endmodule
