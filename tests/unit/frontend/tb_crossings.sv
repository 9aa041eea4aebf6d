// Clock crossing bench

`timescale 1ns / 1ps

module tb_crossings;

    localparam int DEPTH = 16;

    logic  core_clk = 1'b0;
    logic  afe_clk = 1'b0;
    bit    core_clock_on = 1'b1;
    string test = "";
    int    errors = 0;
    int    core_edges = 0;

    // Stop core_clk low while core_clock_on is clear
    always begin
        #(8.333 / 2.0);
        if (core_clock_on || core_clk) core_clk = ~core_clk;
    end

    initial begin
        #3.0;
        forever #20.0 afe_clk = ~afe_clk;
    end

    always @(posedge core_clk) core_edges++;

    function automatic void fail(string message);
        errors++;
        if (errors <= 20) $display("FAIL: [%0t] %s", $time, message);
    endfunction

    // -----------------------------------------------------------------------
    // Synchronizers
    // -----------------------------------------------------------------------

    logic       sync_rst_n = 1'b0;
    logic [5:0] sync_d = '0;
    logic       bit_q;
    logic [4:0] pointer_q;
    logic [5:0] sync_stages [2] = '{default: '0};
    int         edges_after_release = 0;

    prx_sync u_bit_sync (
        .clk   (core_clk),
        .rst_n (sync_rst_n),
        .d     (sync_d[5]),
        .q     (bit_q)
    );

    prx_sync #(
        .WIDTH (5)
    ) u_pointer_sync (
        .clk   (core_clk),
        .rst_n (sync_rst_n),
        .d     (sync_d[4:0]),
        .q     (pointer_q)
    );

    // Expect both stages cleared by the reset and d at q two edges later
    always @(posedge core_clk or negedge sync_rst_n) begin
        if (!sync_rst_n) begin
            sync_stages <= '{default: '0};
            edges_after_release <= 0;
        end else begin
            sync_stages[0] <= sync_d;
            sync_stages[1] <= sync_stages[0];
            edges_after_release <= edges_after_release + 1;
        end
    end

    always @(negedge core_clk) begin
        if (test == "sync" && {bit_q, pointer_q} !== sync_stages[1]) begin
            fail($sformatf("synchronizers show %b, expected %b, %0d edges after the reset release",
                           {bit_q, pointer_q}, sync_stages[1], edges_after_release));
        end
    end

    task automatic run_sync();
        int unsigned seed = 32'h2468_ace1;
        real         release_offsets [3] = '{1.0, 3.5, 6.5};

        repeat (3) @(posedge core_clk);
        #2.0;
        sync_rst_n = 1'b1;

        $display("crossings: random data through both synchronizers");
        repeat (300) begin
            @(negedge core_clk);
            seed = seed * 1103515245 + 12345;
            sync_d = 6'(seed >> 16);
        end

        // Hold d at all ones through each reset, which must not reach q before two edges after the release
        foreach (release_offsets[index]) begin
            $display("crossings: reset with d high, released %.1f ns after an edge", release_offsets[index]);
            @(negedge core_clk);
            sync_d = '1;
            @(posedge core_clk);
            #(release_offsets[index]);
            sync_rst_n = 1'b0;
            repeat (3) @(posedge core_clk);
            #(release_offsets[index]);
            sync_rst_n = 1'b1;
            repeat (5) @(posedge core_clk);
            repeat (50) begin
                @(negedge core_clk);
                seed = seed * 1103515245 + 12345;
                sync_d = 6'(seed >> 16);
            end
        end

        if (errors == 0) $display("PASS: sync, q follows d two edges late and stays clear for two edges after reset");
    endtask

    // -----------------------------------------------------------------------
    // Sample path, AFE capture into the sample FIFO at the chip's sizes
    // -----------------------------------------------------------------------

    logic        afe_rst_n = 1'b0;
    logic        sample_rst_n = 1'b0;
    logic [11:0] pad_data = '0;
    logic        afe_req = 1'b0;
    logic        afe_ack;
    logic [4:0]  afe_gain;
    logic        afe_rx_en;
    logic        sample_wr_en;
    logic [12:0] sample_wr_data;
    logic        sample_full;
    logic        sample_rd_en = 1'b0;
    logic [12:0] sample_rd_data;
    logic        sample_empty;

    prx_afe_capture u_afe_capture (
        .clk          (afe_clk),
        .rst_n        (afe_rst_n),
        .pin_rst_n    (afe_rst_n),
        .afe_data     (pad_data),
        .afe_ovr      (1'b0),
        .dc_shift     (4'd0),
        .gain_req     (afe_req),
        .gain_data    (6'b1_10000),
        .gain_ack     (afe_ack),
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
        .wr_rst_n (afe_rst_n),
        .wr_en    (sample_wr_en),
        .wr_data  (sample_wr_data),
        .wr_full  (sample_full),
        .wr_empty (),
        .rd_clk   (core_clk),
        .rd_rst_n (sample_rst_n),
        .rd_en    (sample_rd_en),
        .rd_data  (sample_rd_data),
        .rd_empty (sample_empty)
    );

    bit reader_on = 1'b0;
    bit holding = 1'b0;
    bit after_hold = 1'b0;
    int read_wait = 0;
    int writes = 0;
    int reads = 0;
    int last_word = -1;
    int reads_after_hold = 0;
    int hold_cycles = 0;
    int full_in_hold = 0;
    int gaps = 0;

    // Count the pads up, so that every word names the sample it came from
    always @(negedge afe_clk) begin
        pad_data <= pad_data + 12'd1;
    end

    always @(posedge afe_clk) begin
        if (afe_rst_n && sample_wr_en && !sample_full) writes++;
    end

    // Compare the words held with the full flag on every write edge
    always @(negedge afe_clk) begin
        int occupancy;
        if (test == "sample_fifo" && afe_rst_n) begin
            occupancy = writes - reads;
            if (occupancy > DEPTH) begin
                fail($sformatf("sample FIFO holds %0d words", occupancy));
            end
            if (holding) begin
                hold_cycles++;
                if (sample_full) full_in_hold++;
                // Start after four edges, once the read pointer of the last pop has crossed
                if (hold_cycles > 4 && sample_full !== (occupancy == DEPTH)) begin
                    fail($sformatf("wr_full is %b with %0d words held", sample_full, occupancy));
                end
            end
        end
    end

    // Check that the stream continues sample by sample, with one gap after the 16 words of each hold
    function automatic void check_word(logic [12:0] word);
        logic [12:0] expected;
        expected = {1'b0, 12'(last_word + 1)};
        if (after_hold) reads_after_hold++;
        if (last_word < 0) begin
            $display("crossings: first word %0d", word);
        end else if (after_hold && reads_after_hold == DEPTH + 1) begin
            if (word == expected) begin
                fail("no sample was lost although the FIFO was full");
            end else begin
                gaps++;
                $display("crossings: %0d words read after the hold, then %0d samples lost while full",
                         DEPTH, 12'(word[11:0] - expected[11:0]));
            end
            after_hold = 1'b0;
        end else if (word !== expected) begin
            fail($sformatf("word %0d read, expected %0d (%0d reads after the last hold)", word, expected,
                           reads_after_hold));
        end
        last_word = int'(word[11:0]);
    endfunction

    // Read like the correlator, one pop in four cycles at most
    always @(negedge core_clk) begin
        sample_rd_en = reader_on && !sample_empty && read_wait == 0;
    end

    always @(posedge core_clk) begin
        if (test == "sample_fifo" && sample_rst_n) begin
            if (sample_rd_en && !sample_empty) begin
                reads++;
                read_wait = 3;
                check_word(sample_rd_data);
            end else if (read_wait > 0) begin
                read_wait--;
            end
        end
    end

    task automatic stream(int cycles);
        repeat (cycles) @(negedge afe_clk);
    endtask

    task automatic hold(string how, int cycles);
        int full_before;
        $display("crossings: %s for %0d afe_clk cycles", how, cycles);
        @(negedge afe_clk);
        full_before = full_in_hold;
        hold_cycles = 0;
        holding = 1'b1;
        if (how == "reader held") reader_on = 1'b0;
        else core_clock_on = 1'b0;
        stream(cycles);
        holding = 1'b0;
        if (full_in_hold == full_before) fail($sformatf("wr_full never set while the %s", how));
        reads_after_hold = 0;
        after_hold = 1'b1;
        reader_on = 1'b1;
        core_clock_on = 1'b1;
    endtask

    task automatic run_sample_fifo();
        int waited = 0;

        // Reset both sides together, then enable receive through the gain handshake
        repeat (5) @(posedge afe_clk);
        #7.0;
        afe_rst_n = 1'b1;
        sample_rst_n = 1'b1;
        repeat (3) @(negedge afe_clk);
        if (!sample_empty || sample_full) fail($sformatf("after reset empty %b full %b", sample_empty, sample_full));
        afe_req = 1'b1;
        while (!afe_rx_en && waited < 8) begin
            @(negedge afe_clk);
            waited++;
        end
        if (!afe_rx_en) fail("afe_rx_en not set by the gain request");

        $display("crossings: reader at the correlator's rate");
        reader_on = 1'b1;
        stream(200);
        hold("reader held", 100);
        stream(200);
        hold("core clock stopped", 100);
        stream(200);

        $display("crossings: %0d words written, %0d read, %0d edges full in the holds", writes, reads, full_in_hold);
        if (gaps != 2) fail($sformatf("%0d gaps in the stream, expected one after each hold", gaps));
        if (reads < 400) fail($sformatf("only %0d words read", reads));
        if (errors == 0) $display("PASS: sample_fifo, full at %0d words, later samples lost, %0d words in order", DEPTH, reads);
    endtask

    // -----------------------------------------------------------------------
    // Gain handshake, with the bench as the AFE side
    // -----------------------------------------------------------------------

    logic       por_n = 1'b0;
    logic       datapath_rst_n = 1'b0;
    logic [4:0] manual_gain = 5'd9;
    logic       gain_req;
    logic [5:0] gain_data;
    logic       gain_ack = 1'b0;
    logic [4:0] gain_acked;

    prx_correlator u_correlator (
        .clk            (core_clk),
        .rst_n          (datapath_rst_n),
        .por_n          (por_n),
        .scan_en        (1'b0),
        .fifo_rd_en     (),
        .fifo_rd_data   (13'd0),
        .fifo_empty     (1'b1),
        .rx_enable      (1'b1),
        .agc_enable     (1'b0),
        .manual_gain    (manual_gain),
        .threshold      (8'h80),
        .agc_high       (16'h2000),
        .agc_low        (16'h0200),
        .afe_rst_busy   (1'b0),
        .gain_req       (gain_req),
        .gain_data      (gain_data),
        .gain_ack       (gain_ack),
        .gain_acked     (gain_acked),
        .frame_active   (1'b0),
        .o_valid        (),
        .o_data         (),
        .o_ovr          (),
        .o_frame_start  (),
        .frame_detected ()
    );

    // Count the edges from start until gain_acked shows the gain, which takes two for ack_sync and one to load
    task automatic expect_acked(string where, int start);
        while (gain_acked !== manual_gain && core_edges - start < 10) begin
            @(posedge core_clk);
            #1.0;
        end
        if (gain_acked !== manual_gain) begin
            fail($sformatf("gain_acked never took gain %0d %s", manual_gain, where));
        end else if (core_edges - start != 3) begin
            fail($sformatf("gain_acked took gain %0d at edge %0d %s, expected edge 3", manual_gain, core_edges - start,
                           where));
        end else begin
            $display("crossings: gain %0d acknowledged at edge 3 %s", manual_gain, where);
        end
    endtask

    // Answer the pending request between two edges
    task automatic acknowledge();
        int start;
        @(posedge core_clk);
        #3.3;
        gain_ack = gain_req;
        start = core_edges;
        expect_acked("after the acknowledge", start);
    endtask

    task automatic request(logic [4:0] gain);
        logic previous;
        previous = gain_req;
        @(negedge core_clk);
        manual_gain = gain;
        repeat (2) @(posedge core_clk);
        #1.0;
        if (gain_req === previous || gain_data !== {1'b1, gain}) begin
            fail($sformatf("no request for gain %0d: gain_req %b gain_data %b", gain, gain_req, gain_data));
        end
        acknowledge();
    endtask

    task automatic run_handshake();
        int release_edge;

        $display("crossings: por_n released with the acknowledge low");
        repeat (4) @(posedge core_clk);
        #2.0;
        por_n = 1'b1;
        datapath_rst_n = 1'b1;
        @(posedge core_clk);
        #1.0;
        if (gain_req !== 1'b1 || gain_data !== {1'b1, manual_gain}) begin
            fail($sformatf("first edge after por_n sent gain_req %b gain_data %b", gain_req, gain_data));
        end
        acknowledge();
        request(5'd21);
        request(5'd4);

        // Assert por_n while the AFE side still acknowledges, since gain_ack may stand at either level then
        $display("crossings: por_n asserted with the acknowledge high");
        if (gain_ack !== 1'b1) fail("the acknowledge is low before the reset");
        manual_gain = 5'd12;
        @(posedge core_clk);
        #2.0;
        por_n = 1'b0;
        datapath_rst_n = 1'b0;
        repeat (4) @(posedge core_clk);
        #1.0;
        if (gain_req !== 1'b0 || gain_acked !== 5'd0) begin
            fail($sformatf("in reset gain_req %b gain_acked %0d", gain_req, gain_acked));
        end
        #1.0;
        por_n = 1'b1;
        datapath_rst_n = 1'b1;
        release_edge = core_edges;
        @(posedge core_clk);
        #1.0;
        if (gain_req !== 1'b1 || gain_data !== {1'b1, manual_gain}) begin
            fail($sformatf("first edge after por_n sent gain_req %b gain_data %b", gain_req, gain_data));
        end
        expect_acked("after the release", release_edge);

        if (errors == 0) $display("PASS: handshake, gain_acked loads at edge 3 after each acknowledge and after por_n");
    endtask

    // -----------------------------------------------------------------------

    initial begin
        #2ms;
        $display("FAIL: watchdog, %s", test);
        $finish;
    end

    initial begin
        void'($value$plusargs("test=%s", test));
        case (test)
            "sync":        run_sync();
            "sample_fifo": run_sample_fifo();
            "handshake":   run_handshake();
            default:       fail($sformatf("unknown test '%s'", test));
        endcase
        if (errors != 0) $display("FAIL: %s, %0d errors", test, errors);
        $finish;
    end

endmodule
