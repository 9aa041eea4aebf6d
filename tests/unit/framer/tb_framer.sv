// Framer unit testbench

module tb_framer;
    import prx_pkg::*;

    localparam int POINTS = 1024;
    localparam int MAX_EVENTS = 65536;
    localparam int MAX_SYMBOLS = 64;
    localparam int READY_DELAY = 3;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    // Unit
    logic        s_valid = 1'b0;
    logic [11:0] s_data = '0;
    logic        s_ovr = 1'b0;
    logic        s_frame_start = 1'b0;
    logic [9:0]  guard_len = '0;
    logic [7:0]  symbols_per_frame = '0;
    logic [1:0]  training_log2 = '0;
    logic [11:0] impulse_level = '0;
    logic [9:0]  impulse_count = '0;
    logic [4:0]  gain_acked = '0;
    logic [2:0]  slot = '0;
    logic        afe_rst_busy = 1'b0;
    logic        frame_active;
    logic        sym_boundary;
    logic [7:0]  sym_next_index;
    logic        ib_wr_en;
    logic [9:0]  ib_wr_addr;
    logic [15:0] ib_wr_data;
    logic        sym_ready;
    sym_info_t   sym_info;

    prx_framer dut (
        .clk,
        .rst_n,
        .scan_en (1'b0),
        .s_valid,
        .s_data,
        .s_ovr,
        .s_frame_start,
        .guard_len,
        .symbols_per_frame,
        .training_log2,
        .impulse_level,
        .impulse_count,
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

    // Vectors
    logic [47:0] stimulus [MAX_EVENTS];
    logic [23:0] trace [MAX_EVENTS];
    logic [21:0] symbols [MAX_SYMBOLS * (POINTS + 1)];
    int          event_count = 0;
    int          symbol_count = 0;
    string       stimulus_path;
    string       trace_path;
    string       symbols_path;

    // Bookkeeping
    int errors = 0;
    int cycle = 0;
    int sample_number = 0;
    int writes_expected = 0;
    int writes_seen = 0;
    int boundaries_expected = 0;
    int boundaries_seen = 0;
    int ready_seen = 0;
    int boundary_cycle = -1;
    logic [11:0] buffer [POINTS];

    task automatic error(string message);
        errors++;
        if (errors <= 20) begin
            $display("tb_framer: cycle %0d: %s", cycle, message);
        end
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Drive one sample at the falling edge and check what the framer made of it a cycle later
    task automatic drive_sample(logic [47:0] word);
        logic [23:0] expected;
        expected = trace[sample_number];
        @(negedge clk);
        s_valid       <= 1'b1;
        s_data        <= word[11:0];
        s_ovr         <= word[12];
        s_frame_start <= word[13];
        slot          <= word[16:14];
        gain_acked    <= word[21:17];
        @(negedge clk);
        s_valid       <= 1'b0;
        s_frame_start <= 1'b0;
        if (ib_wr_en !== expected[20] || (expected[20] && ib_wr_addr !== expected[19:10])) begin
            error($sformatf("sample %0d: write %0d at %0d, expected %0d at %0d",
                            sample_number, ib_wr_en, ib_wr_addr, expected[20], expected[19:10]));
        end
        if (ib_wr_en && ib_wr_data !== {word[11:0], 4'b0000}) begin
            error($sformatf("sample %0d: write data %04x", sample_number, ib_wr_data));
        end
        if (sym_boundary !== expected[9] || (expected[9] && sym_next_index !== expected[8:1])) begin
            error($sformatf("sample %0d: sym_boundary %0d next %0d, expected %0d next %0d",
                            sample_number, sym_boundary, sym_next_index, expected[9], expected[8:1]));
        end
        if (frame_active !== expected[0]) begin
            error($sformatf("sample %0d: frame_active %0d, expected %0d", sample_number, frame_active, expected[0]));
        end
        writes_expected += int'(expected[20]);
        boundaries_expected += int'(expected[9]);
        sample_number++;
    endtask

    // Play the stimulus
    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("trace=%s", trace_path)
                || !$value$plusargs("symbols=%s", symbols_path)) begin
            $display("FAIL: give +stimulus=, +trace= and +symbols=");
            $finish;
        end
        for (int i = 0; i < MAX_EVENTS; i++) begin
            stimulus[i] = '1;
        end
        for (int i = 0; i < MAX_SYMBOLS * (POINTS + 1); i++) begin
            symbols[i] = '1;
        end
        $readmemh(stimulus_path, stimulus);
        $readmemh(trace_path, trace);
        $readmemh(symbols_path, symbols);
        while (event_count < MAX_EVENTS && stimulus[event_count] != '1) begin
            event_count++;
        end
        while (symbol_count < MAX_SYMBOLS && symbols[symbol_count * (POINTS + 1)] != '1) begin
            symbol_count++;
        end
        $display("tb_framer: %0d events, %0d symbols expected", event_count, symbol_count);
        if (event_count == 0) begin
            $display("FAIL: no stimulus in %s", stimulus_path);
            $finish;
        end

        repeat (4) @(negedge clk);
        rst_n <= 1'b1;
        repeat (4) @(negedge clk);

        for (int e = 0; e < event_count; e++) begin
            case (stimulus[e][47:44])
                4'd0: begin
                    drive_sample(stimulus[e]);
                    repeat (2 + $urandom % 4) @(negedge clk);
                end
                4'd1: begin
                    repeat (4) @(negedge clk);
                    afe_rst_busy <= 1'b1;
                    repeat (3) @(negedge clk);
                    afe_rst_busy <= 1'b0;
                    repeat (2) @(negedge clk);
                end
                default: begin
                    repeat (4) @(negedge clk);
                    guard_len         <= stimulus[e][41:32];
                    symbols_per_frame <= stimulus[e][31:24];
                    training_log2     <= stimulus[e][23:22];
                    impulse_level     <= stimulus[e][21:10];
                    impulse_count     <= stimulus[e][9:0];
                    @(negedge clk);
                end
            endcase
            if (sample_number % 5000 == 0 && stimulus[e][47:44] == 4'd0) begin
                $display("tb_framer: %0d samples, %0d symbols so far", sample_number, ready_seen);
            end
        end
        repeat (20) @(negedge clk);
        check_gate("sample", sample_edges, sample_expected);
        check_gate("frame", frame_edges, frame_expected);
        check_gate("symbol", symbol_edges, symbol_expected);
        check_gate("info", info_edges, info_expected);

        $display("tb_framer: %0d samples, %0d writes (%0d expected), %0d boundaries (%0d expected), %0d symbols (%0d expected)",
                 sample_number, writes_seen, writes_expected, boundaries_seen, boundaries_expected,
                 ready_seen, symbol_count);
        if (writes_seen != writes_expected || boundaries_seen != boundaries_expected || ready_seen != symbol_count) begin
            error("counts differ");
        end
        if (errors == 0) begin
            $display("PASS: framer");
        end else begin
            $display("FAIL: framer, %0d errors", errors);
        end
        $finish;
    end

    // Collect the written symbol and check it at sym_ready
    always @(posedge clk) begin
        if (rst_n) begin
            if (ib_wr_en) begin
                buffer[ib_wr_addr] <= ib_wr_data[15:4];
                writes_seen <= writes_seen + 1;
            end
            if (sym_boundary) begin
                boundary_cycle <= cycle;
                boundaries_seen <= boundaries_seen + 1;
            end
            if (sym_ready) begin
                int base;
                int mismatches;
                base = ready_seen * (POINTS + 1);
                mismatches = 0;
                if (cycle - boundary_cycle != READY_DELAY) begin
                    error($sformatf("sym_ready %0d cycles after sym_boundary", cycle - boundary_cycle));
                end
                if (ready_seen >= symbol_count) begin
                    error("sym_ready for an unexpected symbol");
                end else begin
                    if (sym_info !== symbols[base]) begin
                        error($sformatf("symbol %0d: sym_info %06x, expected %06x", ready_seen, sym_info, symbols[base]));
                    end
                    for (int j = 0; j < POINTS; j++) begin
                        if (buffer[j] !== symbols[base + 1 + j][11:0]) begin
                            mismatches++;
                        end
                    end
                    if (mismatches != 0) begin
                        error($sformatf("symbol %0d: %0d samples differ", ready_seen, mismatches));
                    end
                end
                ready_seen <= ready_seen + 1;
            end
        end
    end

    // Count the edges of each gated clock by the phase of the cycle that ends with the edge, 0 between frames and 1
    // in a frame, and derive the expected counts from the ports
    int   sample_edges [2] = '{0, 0};
    int   frame_edges [2] = '{0, 0};
    int   symbol_edges [2] = '{0, 0};
    int   info_edges [2] = '{0, 0};
    int   sample_expected [2] = '{0, 0};
    int   frame_expected [2] = '{0, 0};
    int   symbol_expected [2] = '{0, 0};
    int   info_expected [2] = '{0, 0};
    logic frame_active_before = 1'b0;
    int   phase;

    assign phase = int'(frame_active === 1'b1);

    always @(posedge dut.sample_clk) sample_edges[phase]++;
    always @(posedge dut.frame_clk) frame_edges[phase]++;
    always @(posedge dut.symbol_clk) symbol_edges[phase]++;
    always @(posedge dut.info_clk) info_edges[phase]++;

    // One edge per sample, per frame start, per symbol end and per sym_ready, the last three seen a cycle later
    always @(posedge clk) begin
        sample_expected[phase] += int'(s_valid);
        if (frame_active && !frame_active_before) begin
            frame_expected[0]++;
        end
        if (sym_boundary) begin
            symbol_expected[1]++;
        end
        if (sym_ready) begin
            info_expected[int'(frame_active_before)]++;
        end
        frame_active_before <= frame_active;
    end

    // Compare one gate's counts, +miscount=NAME expects one edge too many to show that a wrong count fails
    task automatic check_gate(string name, int edges [2], int expected [2]);
        string miscount;
        if ($value$plusargs("miscount=%s", miscount) && miscount == name) begin
            expected[0]++;
        end
        $display("tb_framer: %s gate %0d edges between frames (%0d expected), %0d in frames (%0d expected)",
                 name, edges[0], expected[0], edges[1], expected[1]);
        if (edges[0] != expected[0] || edges[1] != expected[1]) begin
            error($sformatf("%s gate edges differ from the expected count", name));
        end
    endtask

    // Watchdog
    initial begin
        #(10 * 400000);
        $display("FAIL: framer timed out at cycle %0d", cycle);
        $finish;
    end

endmodule
