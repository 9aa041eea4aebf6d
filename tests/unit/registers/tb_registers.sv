// Register block testbench

`timescale 1ps / 1ps

module tb_registers;

    localparam int BLOCKS_MAX = 2048;

    logic [111:0] stim [BLOCKS_MAX];
    logic [139:0] expected [BLOCKS_MAX];

    int errors = 0;
    int blocks = 0;
    int cycles = 0;

    logic clk = 1'b0;

    always begin
        #4166 clk = 1'b1;
        #4167 clk = 1'b0;
    end

    // Inputs
    logic        rst_n = 1'b0;
    logic        scan_en = 1'b0;
    logic        wr_en;
    logic [7:0]  wr_addr;
    logic [15:0] wr_data;
    logic        rd_en;
    logic [7:0]  rd_addr;
    logic        truncated;
    logic        rx_drop;
    logic        reply_drop;
    logic        frame_detected;
    logic        snr_clear_busy;
    logic        frame_active;
    logic        fft_busy;
    logic        est_busy;
    logic [2:0]  slot;
    logic [21:0] mains_period;
    logic        mains_valid;
    logic [23:0] step_delta;

    // Outputs
    logic        reply_valid;
    logic [7:0]  reply_addr;
    logic [15:0] reply_data;
    logic        rx_enable;
    logic        agc_enable;
    logic        offset_enable;
    logic        erasure_enable;
    logic [4:0]  manual_gain;
    logic [7:0]  threshold;
    logic [15:0] agc_high;
    logic [15:0] agc_low;
    logic [7:0]  symbols_per_frame;
    logic [1:0]  training_log2;
    logic [9:0]  guard_len;
    logic [3:0]  dc_shift;
    logic [11:0] impulse_level;
    logic [9:0]  impulse_count;
    logic [3:0]  kick_shift;
    logic [3:0]  integral_shift;
    logic [3:0]  rotate_shift;
    logic        soft_afe;
    logic        soft_host;
    logic        soft_core;
    logic        snr_clear_start;
    logic        irq;

    prx_registers dut (
        .clk,
        .rst_n,
        .scan_en,
        .wr_en,
        .wr_addr,
        .wr_data,
        .rd_en,
        .rd_addr,
        .reply_valid,
        .reply_addr,
        .reply_data,
        .rx_enable,
        .agc_enable,
        .offset_enable,
        .erasure_enable,
        .manual_gain,
        .threshold,
        .agc_high,
        .agc_low,
        .symbols_per_frame,
        .training_log2,
        .guard_len,
        .dc_shift,
        .impulse_level,
        .impulse_count,
        .kick_shift,
        .integral_shift,
        .rotate_shift,
        .soft_afe,
        .soft_host,
        .soft_core,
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

    logic [139:0] observed;

    assign observed = {3'd0, reply_valid, reply_addr, reply_data, soft_core, soft_host, soft_afe, snr_clear_start, irq,
                       rx_enable, agc_enable, offset_enable, erasure_enable, manual_gain, threshold, agc_high, agc_low,
                       symbols_per_frame, training_log2, guard_len, dc_shift, impulse_level, impulse_count,
                       kick_shift, integral_shift, rotate_shift};

    // Measure every soft reset pulse
    logic [2:0] soft_resets;
    int         pulse_length [3] = '{0, 0, 0};
    int         pulses = 0;

    assign soft_resets = {soft_core, soft_host, soft_afe};

    always @(posedge clk) begin
        for (int part = 0; part < 3; part++) begin
            if (soft_resets[part]) begin
                pulse_length[part]++;
            end else if (pulse_length[part] != 0) begin
                if (pulse_length[part] != 64 && rst_n) begin
                    errors++;
                    $display("FAIL: soft reset %0d pulse lasted %0d cycles, expected 64", part, pulse_length[part]);
                end
                if (rst_n) pulses++;
                pulse_length[part] = 0;
            end
        end
    end

    // Clock edges of the gated groups and the inputs that must open them
    // Every gate also opens while rst_n is low and at the first edge after its release.
    localparam int GATES = 4;
    localparam int SCAN_CYCLES = 50;

    string gate_names [GATES] = '{"u_config_gate", "u_trunc_count_gate", "u_frame_count_gate", "u_reply_gate"};
    int    gate_edges [GATES] = '{default: 0};
    int    gate_opens [GATES] = '{default: 0};
    int    gate_errors = 0;
    string gate_miscount = "";
    bit    reset_open;
    bit    rst_previous = 1'b0;

    always @(posedge dut.config_clk) gate_edges[0]++;
    always @(posedge dut.trunc_count_clk) gate_edges[1]++;
    always @(posedge dut.frame_count_clk) gate_edges[2]++;
    always @(posedge dut.reply_clk) gate_edges[3]++;

    always @(posedge clk) begin
        reset_open = !rst_n || !rst_previous;
        rst_previous = rst_n;
        if (wr_en | reset_open) gate_opens[0]++;
        if (truncated | reset_open) gate_opens[1]++;
        if (frame_detected | reset_open) gate_opens[2]++;
        if (rd_en | reset_open) gate_opens[3]++;
    end

    // Compare the edges since the last check with the count the inputs give, then clear both
    task automatic check_gates(input string where);
        int expected;
        $display("gates %s", where);
        for (int gate = 0; gate < GATES; gate++) begin
            expected = gate_opens[gate] + (gate_miscount == gate_names[gate] ? 1 : 0);
            if (gate_edges[gate] != expected) begin
                errors++;
                gate_errors++;
                $display("FAIL: %0d edges on %s %s, expected %0d", gate_edges[gate], gate_names[gate], where, expected);
            end
            $display("  %-20s %6d edges, expected %0d", gate_names[gate], gate_edges[gate], expected);
        end
        gate_edges = '{default: 0};
        gate_opens = '{default: 0};
    endtask

    // Register values by address and the configuration outputs they drive
    localparam int REGISTERS = 23;

    string       register_names [REGISTERS] = '{"ID", "CONTROL", "SOFT_RESET", "GAIN", "THRESHOLD", "AGC_HIGH",
                                                "AGC_LOW", "FRAME", "GUARD", "DC_SHIFT", "IMPULSE_LEVEL",
                                                "IMPULSE_COUNT", "OFFSET_GAIN", "IRQ_ENABLE", "IRQ_STATUS",
                                                "ROTATE_SHIFT", "TRUNC_COUNT", "DROP_COUNT", "FRAME_COUNT",
                                                "MAINS_PERIOD", "STEP_DELTA", "STATUS", "SNR_CLEAR"};
    logic [15:0] reset_values [REGISTERS] = '{16'h5052, 16'h0000, 16'h0000, 16'h0010, 16'h0080, 16'h2000,
                                              16'h0200, 16'h0208, 16'h0108, 16'h000A, 16'h07FF, 16'h0010,
                                              16'h00E1, 16'h0000, 16'h0000, 16'h0004, 16'h0000, 16'h0000,
                                              16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000};
    logic [7:0]  writable [13] = '{8'h01, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C,
                                   8'h0D, 8'h0F};
    logic [15:0] expected_values [REGISTERS];
    logic [15:0] read_values [REGISTERS];
    logic [106:0] configuration;
    logic [106:0] expected_configuration;
    bit          strobe_low = 1'b0;
    int          strobe_errors = 0;

    assign configuration = {rx_enable, agc_enable, offset_enable, erasure_enable, manual_gain, threshold, agc_high,
                            agc_low, symbols_per_frame, training_log2, guard_len, dc_shift, impulse_level,
                            impulse_count, kick_shift, integral_shift, rotate_shift};

    // Flag any soft reset or SNR clear started without a write
    always @(posedge clk) begin
        if (strobe_low && rst_n && (soft_afe || soft_host || soft_core || snr_clear_start)) begin
            errors++;
            strobe_errors++;
            $display("FAIL: soft reset %b or SNR clear %b started with wr_en low", {soft_core, soft_host, soft_afe},
                     snr_clear_start);
        end
    end

    // Read every register back, one read a cycle
    task automatic read_registers();
        for (int address = 0; address < REGISTERS; address++) begin
            rd_en = 1'b1;
            rd_addr = 8'(address);
            @(posedge clk);
            #1000;
            read_values[address] = reply_data;
        end
        rd_en = 1'b0;
        rd_addr = '0;
    endtask

    // Compare the registers read back and the configuration outputs with expected_values
    task automatic check_registers(input string where);
        expected_configuration = {expected_values[1][0], expected_values[1][1], expected_values[1][2],
                                  expected_values[1][3], expected_values[3][4:0], expected_values[4][7:0],
                                  expected_values[5], expected_values[6], expected_values[7][7:0],
                                  expected_values[7][9:8], expected_values[8][9:0], expected_values[9][3:0],
                                  expected_values[10][11:0], expected_values[11][9:0], expected_values[12][3:0],
                                  expected_values[12][7:4], expected_values[15][3:0]};
        read_registers();
        for (int address = 0; address < REGISTERS; address++) begin
            if (read_values[address] !== expected_values[address]) begin
                errors++;
                strobe_errors++;
                if (strobe_errors <= 20) begin
                    $display("FAIL: %s reads %04h %s, expected %04h", register_names[address], read_values[address],
                             where, expected_values[address]);
                end
            end
        end
        if (configuration !== expected_configuration) begin
            errors++;
            strobe_errors++;
            if (strobe_errors <= 20) begin
                $display("FAIL: configuration outputs %027h %s, expected %027h", configuration, where,
                         expected_configuration);
            end
        end
    endtask

    // Show every address with three data words for one cycle each, wr_en low
    task automatic sweep_bus();
        for (int address = 0; address < 256; address++) begin
            for (int pattern = 0; pattern < 3; pattern++) begin
                wr_addr = 8'(address);
                case (pattern)
                    0: wr_data = 16'hFFFF;
                    1: wr_data = 16'h0000;
                    default: wr_data = address < REGISTERS ? ~expected_values[address] : 16'h5AA5;
                endcase
                @(posedge clk);
                #1000;
            end
        end
        {wr_addr, wr_data} = '0;
    endtask

    // Watchdog
    initial begin
        #5ms;
        $display("FAIL: watchdog expired");
        $finish;
    end

    initial begin
        $readmemh({`VECTORS, "/host_link_registers.stim"}, stim);
        $readmemh({`VECTORS, "/host_link_registers.exp"}, expected);
        while (blocks < BLOCKS_MAX && stim[blocks][108:93] != 16'd0) begin
            blocks++;
        end
        $display("tb_registers: %0d blocks", blocks);
        void'($value$plusargs("gate_miscount=%s", gate_miscount));
        {wr_en, wr_addr, wr_data, rd_en, rd_addr, truncated, rx_drop, reply_drop, frame_detected, snr_clear_busy,
         frame_active, fft_busy, est_busy, slot, mains_period, mains_valid, step_delta} = '0;
        repeat (3) @(posedge clk);
        #1000;
        rst_n = 1'b1;

        for (int number = 0; number < blocks; number++) begin
            if (number % 200 == 0) begin
                check_gates(number == 0 ? "before block 0" : $sformatf("up to block %0d", number - 1));
                $display("block %0d, cycle %0d", number, cycles);
            end
            rst_n = ~stim[number][92];
            {wr_en, wr_addr, wr_data, rd_en, rd_addr, truncated, rx_drop, reply_drop, frame_detected, snr_clear_busy,
             frame_active, fft_busy, est_busy, slot, mains_period, mains_valid, step_delta} = stim[number][91:0];
            repeat (int'(stim[number][108:93])) begin
                @(posedge clk);
                cycles++;
            end
            #1000;
            if (observed !== expected[number]) begin
                errors++;
                if (errors <= 20) begin
                    $display("FAIL: block %0d outputs %035h, expected %035h", number, observed, expected[number]);
                end
            end
            rst_n = 1'b1;
        end

        check_gates($sformatf("up to block %0d", blocks - 1));

        // Hold scan_en high with every input low, which must open every gate in every cycle
        {wr_en, rd_en, truncated, frame_detected} = '0;
        repeat (4) @(posedge clk);
        #1000;
        check_gates("before the scan enable check");
        scan_en = 1'b1;
        repeat (SCAN_CYCLES) @(posedge clk);
        #1000;
        scan_en = 1'b0;
        repeat (4) @(posedge clk);
        for (int gate = 0; gate < GATES; gate++) gate_opens[gate] += SCAN_CYCLES;
        check_gates($sformatf("with scan_en high for %0d cycles", SCAN_CYCLES));

        // Release rst_n with a write on the bus but wr_en low, which must leave every register at its reset value
        // The first edge after the release opens every gate, so a register that ignores wr_en loads there.
        $display("strobe low: rst_n released with a write on the bus");
        {wr_en, wr_addr, wr_data, rd_en, rd_addr, truncated, rx_drop, reply_drop, frame_detected, snr_clear_busy,
         frame_active, fft_busy, est_busy, slot, mains_period, mains_valid, step_delta} = '0;
        #1000;
        strobe_low = 1'b1;
        expected_values = reset_values;
        for (int address = 0; address < 256; address++) begin
            for (int pattern = 0; pattern < 2; pattern++) begin
                wr_addr = 8'(address);
                wr_data = pattern == 0 ? 16'hFFFF : 16'h0000;
                rst_n = 1'b0;
                repeat (2) @(posedge clk);
                #1000;
                rst_n = 1'b1;
                repeat (3) @(posedge clk);
                #1000;
                check_registers($sformatf("after rst_n with %02h, %04h on the bus", address, wr_data));
            end
        end
        {wr_addr, wr_data} = '0;
        check_gates("after the reset releases with wr_en low");

        // Write a value other than the reset value into every writable register
        $display("strobe low: bus sweep with the gates closed");
        strobe_low = 1'b0;
        foreach (writable[index]) begin
            {wr_en, wr_addr, wr_data} = {1'b1, writable[index], ~reset_values[writable[index]]};
            @(posedge clk);
            #1000;
        end
        {wr_en, wr_addr, wr_data} = '0;
        strobe_low = 1'b1;
        read_registers();
        expected_values = read_values;
        foreach (writable[index]) begin
            if (expected_values[writable[index]] === reset_values[writable[index]]) begin
                errors++;
                $display("FAIL: %s kept its reset value through a write", register_names[writable[index]]);
            end
        end

        // Sweep the bus with wr_en low, first as in operation and then with every gate held open by scan_en
        sweep_bus();
        check_registers("after the bus sweep with wr_en low");
        check_gates("after the bus sweep with wr_en low");
        $display("strobe low: bus sweep with scan_en high");
        scan_en = 1'b1;
        sweep_bus();
        scan_en = 1'b0;
        for (int gate = 0; gate < GATES; gate++) gate_opens[gate] += 256 * 3;
        check_registers("after the bus sweep with wr_en low and scan_en high");
        check_gates("after the bus sweep with scan_en high");
        strobe_low = 1'b0;
        $display("tb_registers: %0d strobe low checks failed", strobe_errors);

        $display("tb_registers: %0d gate edge checks failed", gate_errors);
        $display("tb_registers: %0d cycles, %0d soft reset pulses", cycles, pulses);
        if (pulses != 6) begin
            errors++;
            $display("FAIL: %0d soft reset pulses, expected 6", pulses);
        end
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
