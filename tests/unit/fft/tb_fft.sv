// FFT unit testbench

module tb_fft;
    import prx_pkg::*;

    localparam int POINTS = 1024;
    localparam int MAX_SYMBOLS = 16;
    localparam int CYCLE_LIMIT = 5320;
    localparam int OUTSTANDING_LIMIT = 24;
    localparam int SEQUENCE_EDGES = 5211;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    // Unit and memories
    logic        ib_wr_en = 1'b0;
    logic [9:0]  ib_wr_addr = '0;
    logic [15:0] ib_wr_data = '0;
    logic        sym_ready = 1'b0;
    sym_info_t   sym_info = '0;
    logic        est_busy = 1'b0;
    logic        est_b_rd_en = 1'b0;
    logic [9:0]  est_b_rd_addr = '0;
    logic [31:0] est_b_rd_data;
    logic        p10_grant = 1'b1;
    logic        p10_issue;
    logic [8:0]  p10_issue_carrier;
    logic        p10_out_valid;
    logic [8:0]  p10_out_carrier;
    logic [31:0] p10_out_data;
    logic        fft_done;
    sym_info_t   fft_info;
    logic        fft_busy;

    logic        ibuf0_en, ibuf1_en, fft_a0_en, fft_a1_en, fft_b0_en, fft_b1_en;
    logic        ibuf0_we, ibuf1_we, fft_a0_we, fft_a1_we, fft_b0_we, fft_b1_we;
    logic [8:0]  ibuf0_addr, ibuf1_addr, fft_a0_addr, fft_a1_addr, fft_b0_addr, fft_b1_addr;
    logic [15:0] ibuf0_wdata, ibuf1_wdata, ibuf0_wmask, ibuf1_wmask, ibuf0_rdata, ibuf1_rdata;
    logic [31:0] fft_a0_wdata, fft_a1_wdata, fft_b0_wdata, fft_b1_wdata;
    logic [31:0] fft_a0_wmask, fft_a1_wmask, fft_b0_wmask, fft_b1_wmask;
    logic [31:0] fft_a0_rdata, fft_a1_rdata, fft_b0_rdata, fft_b1_rdata;

    prx_sram_512x16 ibuf0  (.clk, .en(ibuf0_en),  .we(ibuf0_we),  .addr(ibuf0_addr),  .wdata(ibuf0_wdata),  .wmask(ibuf0_wmask),  .rdata(ibuf0_rdata));
    prx_sram_512x16 ibuf1  (.clk, .en(ibuf1_en),  .we(ibuf1_we),  .addr(ibuf1_addr),  .wdata(ibuf1_wdata),  .wmask(ibuf1_wmask),  .rdata(ibuf1_rdata));
    prx_sram_512x32 fft_a0 (.clk, .en(fft_a0_en), .we(fft_a0_we), .addr(fft_a0_addr), .wdata(fft_a0_wdata), .wmask(fft_a0_wmask), .rdata(fft_a0_rdata));
    prx_sram_512x32 fft_a1 (.clk, .en(fft_a1_en), .we(fft_a1_we), .addr(fft_a1_addr), .wdata(fft_a1_wdata), .wmask(fft_a1_wmask), .rdata(fft_a1_rdata));
    prx_sram_512x32 fft_b0 (.clk, .en(fft_b0_en), .we(fft_b0_we), .addr(fft_b0_addr), .wdata(fft_b0_wdata), .wmask(fft_b0_wmask), .rdata(fft_b0_rdata));
    prx_sram_512x32 fft_b1 (.clk, .en(fft_b1_en), .we(fft_b1_we), .addr(fft_b1_addr), .wdata(fft_b1_wdata), .wmask(fft_b1_wmask), .rdata(fft_b1_rdata));

    prx_fft dut (
        .clk,
        .rst_n,
        .scan_en (1'b0),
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

    // Options
    int guard_cycles = 600;
    int start_gap = 600;
    int random_grant = 0;
    int random_reads = 0;
    int estimator_hold = 0;
    int check_cycles = 1;
    int ready_early = 0;
    int read_during = 0;
    string input_path;
    string expected_path;

    // Vectors
    logic [15:0] samples [MAX_SYMBOLS * POINTS];
    logic [31:0] expected [MAX_SYMBOLS * POINTS];
    int          symbol_count = 0;

    function automatic sym_info_t info_pattern(int symbol);
        return sym_info_t'(20'(symbol * 40503 + 12345));
    endfunction

    function automatic logic [9:0] bitrev10(logic [9:0] value);
        return {<<{value}};
    endfunction

    // Bookkeeping
    int cycle = 0;
    int errors = 0;
    int ready_count = 0;
    int finished = 0;
    int read_back = 0;
    int start_cycle [MAX_SYMBOLS];
    int first_read_cycle = -1;
    int first_write_cycle = -1;
    int longest = 0;

    task automatic error(string message);
        errors++;
        if (errors <= 20) begin
            $display("tb_fft: cycle %0d: %s", cycle, message);
        end
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Framer stand-in, one sample every 4 cycles
    // The stand-ins drive at the falling edge, so the unit takes their values at the next rising edge without a race.
    task automatic write_symbol(int symbol);
        for (int j = 0; j < POINTS; j++) begin
            @(negedge clk);
            ib_wr_en   <= 1'b1;
            ib_wr_addr <= 10'(j);
            ib_wr_data <= {samples[symbol * POINTS + j][11:0], 4'b0000};
            @(negedge clk);
            ib_wr_en <= 1'b0;
            repeat (2) @(negedge clk);
        end
    endtask

    // Sequence the symbols
    initial begin
        void'($value$plusargs("guard=%d", guard_cycles));
        void'($value$plusargs("gap=%d", start_gap));
        void'($value$plusargs("random_grant=%d", random_grant));
        void'($value$plusargs("random_reads=%d", random_reads));
        void'($value$plusargs("estimator_hold=%d", estimator_hold));
        void'($value$plusargs("check_cycles=%d", check_cycles));
        void'($value$plusargs("ready_early=%d", ready_early));
        void'($value$plusargs("read_during=%d", read_during));
        if (!$value$plusargs("input=%s", input_path) || !$value$plusargs("expected=%s", expected_path)) begin
            $display("FAIL: give +input= and +expected=");
            $finish;
        end
        for (int i = 0; i < MAX_SYMBOLS * POINTS; i++) begin
            samples[i] = '1;
        end
        $readmemh(input_path, samples);
        $readmemh(expected_path, expected);
        while (symbol_count < MAX_SYMBOLS && samples[symbol_count * POINTS] != '1) begin
            symbol_count++;
        end
        $display("tb_fft: %0d symbols, guard %0d cycles, gap %0d cycles, random grant %0d, random reads %0d, estimator hold %0d",
                 symbol_count, guard_cycles, start_gap, random_grant, random_reads, estimator_hold);
        if (symbol_count == 0) begin
            $display("FAIL: no symbols in %s", input_path);
            $finish;
        end

        repeat (4) @(negedge clk);
        rst_n <= 1'b1;
        repeat (4) @(negedge clk);
        write_symbol(0);

        for (int s = 0; s < symbol_count; s++) begin
            repeat (4) @(negedge clk);
            sym_ready <= 1'b1;
            sym_info  <= info_pattern(s);
            @(negedge clk);
            sym_ready <= 1'b0;
            if (s + 1 < symbol_count) begin
                repeat (guard_cycles) @(negedge clk);
                write_symbol(s + 1);
            end
            if (ready_early == 0) begin
                wait (finished == s + 1);
                repeat (start_gap) @(negedge clk);
            end
        end
        wait (read_back == symbol_count);
        repeat (10) @(negedge clk);

        $display("tb_fft: %0d symbols, longest %0d cycles from sym_ready to fft_done (limit %0d)",
                 finished, longest, CYCLE_LIMIT);
        $display("tb_fft: pass 2 held %0d cycles by est_busy, %0d pass 10 cycles without p10_grant",
                 held_cycles, bubble_cycles);
        check_gate("info", info_edges, info_expected);
        check_gate("sequence", sequence_edges, sequence_expected);
        check_gate("ibuf_data", ibuf_data_edges, ibuf_data_expected);
        if (errors == 0) begin
            $display("PASS: fft");
        end else begin
            $display("FAIL: fft, %0d errors", errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #(10 * 20000 * MAX_SYMBOLS);
        $display("FAIL: fft timed out at cycle %0d", cycle);
        $finish;
    end

    // Random grant for pass 10
    int bubble_cycles = 0;

    always @(posedge clk) begin
        if (rst_n && dut.issue_active && dut.issue_pass == 4'd10 && !p10_grant) begin
            bubble_cycles <= bubble_cycles + 1;
        end
        p10_grant <= random_grant != 0 ? ($urandom % 4 != 0) : 1'b1;
    end

    // Measure the schedule
    always @(posedge clk) begin
        if (rst_n) begin
            if (sym_ready) begin
                start_cycle[ready_count] = cycle;
                ready_count <= ready_count + 1;
            end
            if (ready_count == 1 && first_read_cycle < 0 && ibuf0_en && !ibuf0_we) begin
                first_read_cycle = cycle;
            end
            if (ready_count == 1 && first_write_cycle < 0 && ((fft_a0_en && fft_a0_we) || (fft_a1_en && fft_a1_we))) begin
                first_write_cycle = cycle;
                $display("tb_fft: pass pipeline p = %0d cycles from read request to write request",
                         first_write_cycle - first_read_cycle);
            end
            if (fft_done) begin
                int length;
                length = cycle - start_cycle[finished];
                $display("tb_fft: symbol %0d done, %0d cycles from sym_ready to fft_done", finished, length);
                if (length > longest) begin
                    longest = length;
                end
                if (check_cycles != 0 && length > CYCLE_LIMIT) begin
                    error($sformatf("symbol %0d took %0d cycles", finished, length));
                end
                if (fft_info !== info_pattern(finished)) begin
                    error($sformatf("fft_info %05x, expected %05x", fft_info, info_pattern(finished)));
                end
                finished <= finished + 1;
            end
        end
    end

    // Count the edges of each gated clock by the phase of the cycle that ends with the edge, 0 while idle and 1 from
    // sym_ready to fft_done
    int info_edges [2] = '{0, 0};
    int sequence_edges [2] = '{0, 0};
    int ibuf_data_edges [2] = '{0, 0};
    int info_expected [2] = '{0, 0};
    int sequence_expected [2] = '{0, 0};
    int ibuf_data_expected [2] = '{0, 0};
    int phase;

    assign phase = int'(sym_ready === 1'b1 || fft_busy === 1'b1);

    always @(posedge dut.info_clk) info_edges[phase]++;
    always @(posedge dut.sequence_clk) sequence_edges[phase]++;
    always @(posedge dut.ibuf_data_clk) ibuf_data_edges[phase]++;

    // One info edge per sym_ready and one data edge per framer write. The sequencer runs SEQUENCE_EDGES cycles per
    // symbol, one more for every cycle in which pass 2 waits for est_busy or pass 10 has no grant, and one less for
    // every such bubble in the eight cycles before the last issue, which leaves a hole in the drain.
    logic [7:0] recent_bubbles = '0;
    logic       bubble;

    assign bubble = dut.issue_active && dut.issue_pass == 4'd10 && !p10_grant;

    always @(posedge clk) begin
        info_expected[phase] += int'(sym_ready);
        ibuf_data_expected[phase] += int'(ib_wr_en);
        if (sym_ready) begin
            sequence_expected[1] += SEQUENCE_EDGES;
        end
        if (dut.next_pending || bubble) begin
            sequence_expected[1]++;
        end
        if (p10_issue && p10_issue_carrier == 9'd511) begin
            sequence_expected[1] -= $countones(recent_bubbles);
        end
        recent_bubbles <= {recent_bubbles[6:0], bubble};
    end

    // Compare one gate's counts, +miscount=NAME expects one edge too many to show that a wrong count fails
    task automatic check_gate(string name, int edges [2], int expected [2]);
        string miscount;
        if ($value$plusargs("miscount=%s", miscount) && miscount == name) begin
            expected[0]++;
        end
        $display("tb_fft: %s gate %0d edges while idle (%0d expected), %0d in symbols (%0d expected)",
                 name, edges[0], expected[0], edges[1], expected[1]);
        if (edges[0] != expected[0] || edges[1] != expected[1]) begin
            error($sformatf("%s gate edges differ from the expected count", name));
        end
    endtask

    // Check fft_busy from the cycle after sym_ready to fft_done
    logic busy_expected = 1'b0;

    always @(posedge clk) begin
        if (rst_n) begin
            if (fft_busy !== busy_expected) begin
                error($sformatf("fft_busy %0d, expected %0d", fft_busy, busy_expected));
            end
            if (sym_ready) begin
                busy_expected <= 1'b1;
            end else if (fft_done) begin
                busy_expected <= 1'b0;
            end
        end
    end

    // Check that set B is left alone while the estimator reads it
    int held_cycles = 0;

    always @(posedge clk) begin
        if (rst_n && dut.next_pending && est_busy) begin
            held_cycles <= held_cycles + 1;
        end
        if (rst_n && est_busy && ((fft_b0_en && fft_b0_we) || (fft_b1_en && fft_b1_we))) begin
            error("set B written while est_busy");
        end
    end

    // Check pass 10 issue and output order
    int issue_queue [$];
    int issue_count = 0;
    int out_count = 0;
    int out_symbol = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            if (p10_issue) begin
                if (!p10_grant) begin
                    error("p10_issue without p10_grant");
                end
                if (10'(p10_issue_carrier) !== bitrev10(10'(2 * issue_count))) begin
                    error($sformatf("p10_issue_carrier %0d for butterfly %0d", p10_issue_carrier, issue_count));
                end
                issue_queue.push_back(int'(p10_issue_carrier));
                issue_count = (issue_count + 1) % 512;
            end
            if (p10_out_valid) begin
                int carrier;
                if (issue_queue.size() == 0) begin
                    error("p10_out_valid without an issued butterfly");
                end else begin
                    carrier = issue_queue.pop_front();
                    if (p10_out_carrier !== 9'(carrier)) begin
                        error($sformatf("p10_out_carrier %0d, expected %0d", p10_out_carrier, carrier));
                    end
                    if (p10_out_data !== expected[out_symbol * POINTS + carrier]) begin
                        error($sformatf("p10_out_data carrier %0d: %08x, expected %08x",
                                        carrier, p10_out_data, expected[out_symbol * POINTS + carrier]));
                    end
                end
                out_count++;
                if (out_count == 512) begin
                    out_count = 0;
                    out_symbol++;
                end
            end
            if (issue_queue.size() > OUTSTANDING_LIMIT) begin
                error($sformatf("%0d butterflies between issue and out", issue_queue.size()));
            end
        end
    end

    // Estimator stand-in, reads all of set B after every symbol
    int pending_address [$];

    initial begin
        wait (rst_n);
        forever begin
            @(negedge clk);
            est_b_rd_en <= 1'b0;
            if (read_during != 0 && ready_count == 1 && cycle == start_cycle[0] + 1000) begin
                est_b_rd_en <= 1'b1;
            end
            if (fft_done) begin
                int symbol;
                int errors_before;
                symbol = read_back;
                errors_before = errors;
                est_busy <= 1'b1;
                for (int k = 0; k < POINTS; k++) begin
                    if (random_reads != 0) begin
                        while ($urandom % 3 == 0) begin
                            est_b_rd_en <= 1'b0;
                            @(negedge clk);
                        end
                    end
                    est_b_rd_en   <= 1'b1;
                    est_b_rd_addr <= bitrev10(10'(k));
                    pending_address.push_back(symbol * POINTS + k);
                    @(negedge clk);
                end
                est_b_rd_en <= 1'b0;
                wait (pending_address.size() == 0);
                repeat (estimator_hold) @(negedge clk);
                est_busy <= 1'b0;
                $display("tb_fft: symbol %0d read back from set B, %0d mismatches", symbol, errors - errors_before);
                read_back++;
            end
        end
    end

    // Compare the read data B_READ_LATENCY cycles after each request
    logic [B_READ_LATENCY-1:0] read_issued = '0;

    always @(posedge clk) begin
        read_issued <= {read_issued[B_READ_LATENCY-2:0], est_b_rd_en};
        if (read_issued[B_READ_LATENCY-1]) begin
            int index;
            index = pending_address.pop_front();
            if (est_b_rd_data !== expected[index]) begin
                error($sformatf("set B carrier %0d of symbol %0d: %08x, expected %08x",
                                index % POINTS, index / POINTS, est_b_rd_data, expected[index]));
            end
        end
    end

endmodule
