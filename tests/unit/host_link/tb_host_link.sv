// Host link testbench

`timescale 1ps / 1ps

module tb_host_link;

    import prx_pkg::*;

    localparam int SYMBOLS = 16;
    localparam int CARRIERS = 512;
    localparam int STIM_STRIDE = CARRIERS + 1;
    localparam int EXP_STRIDE = 2 + 2 * CARRIERS + 2;
    localparam int PACKETS_MAX = 256;
    localparam int REPLY_WORDS_MAX = 1024;
    localparam int TAIL_CASES_MAX = 24;

    // Vectors from the reference model
    logic [31:0] symbol_stim [SYMBOLS * STIM_STRIDE];
    logic [16:0] symbol_exp [SYMBOLS * EXP_STRIDE];
    logic [63:0] snr_table [CARRIERS];
    logic [39:0] packet_stim [PACKETS_MAX];
    logic [31:0] action_exp [PACKETS_MAX];
    logic [16:0] reply_exp [REPLY_WORDS_MAX];
    logic [47:0] tail_exp [TAIL_CASES_MAX];

    int errors = 0;
    int packet_count = 0;
    int reply_word_count = 0;

    // Clocks, the host clock with a stop control
    logic core_clk = 1'b0;
    logic host_clk = 1'b0;
    logic host_clk_run = 1'b1;

    always begin
        #4166 core_clk = 1'b1;
        #4167 core_clk = 1'b0;
    end

    always begin
        #20000 host_clk = host_clk_run;
        #20000 host_clk = 1'b0;
    end

    // Resets wired as in the core
    logic rst_n = 1'b0;
    logic soft_afe;
    logic soft_host;
    logic soft_core;
    logic soft_host_late;
    logic soft_core_late;
    logic link_tx_arst_n;
    logic tx_host_arst_n;
    logic core_rst_n;
    logic tx_core_rst_n;
    logic tx_fifo_rst_n;
    logic tx_host_rst_n;
    logic rx_host_rst_n;

    logic link_request;
    logic link_hold;

    assign link_tx_arst_n = rst_n & ~soft_host & ~soft_core;
    assign tx_host_arst_n = rst_n & ~link_hold;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            link_request <= 1'b0;
            link_hold    <= 1'b0;
        end else begin
            link_request <= soft_host | soft_core;
            link_hold    <= soft_host_late | soft_core_late;
        end
    end

    prx_reset_sync u_core_reset    (.clk(core_clk), .arst_n(rst_n),          .test_mode(1'b0), .request(1'b0),         .rst_n(core_rst_n));
    prx_reset_sync u_tx_core_reset (.clk(core_clk), .arst_n(link_tx_arst_n), .test_mode(1'b0), .request(1'b0),         .rst_n(tx_core_rst_n));
    prx_reset_sync u_tx_fifo_reset (.clk(core_clk), .arst_n(tx_host_arst_n), .test_mode(1'b0), .request(1'b0),         .rst_n(tx_fifo_rst_n));
    prx_reset_sync u_tx_host_reset (.clk(host_clk), .arst_n(tx_host_arst_n), .test_mode(1'b0), .request(link_request), .rst_n(tx_host_rst_n));
    prx_reset_sync u_rx_host_reset (.clk(host_clk), .arst_n(rst_n),          .test_mode(1'b0), .request(1'b0),         .rst_n(rx_host_rst_n));

    // Units under test
    logic         est_busy = 1'b0;
    logic         pass_start = 1'b0;
    logic         pass_done = 1'b0;
    header_info_t header_info = '0;
    logic         staged_req;
    logic [8:0]   staged_carrier;
    logic         staged_grant;
    logic         staged_valid = 1'b0;
    logic [31:0]  staged_data = '0;
    logic         snr_req;
    logic [8:0]   snr_carrier;
    logic         snr_grant;
    logic         snr_valid = 1'b0;
    logic [63:0]  snr_data = '0;
    logic         reg_wr_en;
    logic [7:0]   reg_wr_addr;
    logic [15:0]  reg_wr_data;
    logic         reg_rd_en;
    logic [7:0]   reg_rd_addr;
    logic         reg_reply_valid;
    logic [7:0]   reg_reply_addr;
    logic [15:0]  reg_reply_data;
    logic         snr_read_req;
    logic [8:0]   snr_read_carrier;
    logic         tm_wr_req;
    logic [2:0]   tm_wr_slot;
    logic [8:0]   tm_wr_carrier;
    logic [7:0]   tm_wr_entry;
    logic         tm_wr_ack;
    logic         rx_drop;
    logic         reply_drop;
    logic         truncated;
    logic [3:0]   host_din = '0;
    logic         host_din_valid = 1'b0;
    logic [15:0]  host_dout;
    logic         host_dout_valid;
    logic         host_frame_start;
    logic         irq;
    logic         snr_clear_start;
    logic         scan_en = 1'b0;

    // The must-fail build resets the truncation tracker with the link, as before it had its own reset
    logic tracker_rst_n;

`ifdef TRACKER_ON_LINK_RESET
    assign tracker_rst_n = tx_core_rst_n;
`else
    assign tracker_rst_n = core_rst_n;
`endif

    prx_host_tx u_host_tx (
        .core_clk,
        .core_rst_n (tx_core_rst_n),
        .scan_en,
        .por_n      (tracker_rst_n),
        .host_clk,
        .host_rst_n (tx_host_rst_n),
        .host_pin_rst_n (rx_host_rst_n),
        .fifo_rst_n     (tx_fifo_rst_n),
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
        .host_rst_n (rx_host_rst_n),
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

    // Write SOFT_RESET and read ID straight at the register block at a chosen core edge,
    // since a packet over the link lands with the jitter of its crossings
    logic        direct_wr_en = 1'b0;
    logic [15:0] direct_wr_data = '0;
    logic        direct_rd_en = 1'b0;

    prx_registers u_registers (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .scan_en,
        .wr_en             (reg_wr_en | direct_wr_en),
        .wr_addr           (direct_wr_en ? 8'h02 : reg_wr_addr),
        .wr_data           (direct_wr_en ? direct_wr_data : reg_wr_data),
        .rd_en             (reg_rd_en | direct_rd_en),
        .rd_addr           (direct_rd_en ? 8'h00 : reg_rd_addr),
        .reply_valid       (reg_reply_valid),
        .reply_addr        (reg_reply_addr),
        .reply_data        (reg_reply_data),
        .rx_enable         (),
        .agc_enable        (),
        .offset_enable     (),
        .erasure_enable    (),
        .manual_gain       (),
        .threshold         (),
        .agc_high          (),
        .agc_low           (),
        .symbols_per_frame (),
        .training_log2     (),
        .guard_len         (),
        .dc_shift          (),
        .impulse_level     (),
        .impulse_count     (),
        .kick_shift        (),
        .integral_shift    (),
        .soft_afe,
        .soft_host,
        .soft_core,
        .soft_afe_late  (),
        .soft_host_late,
        .soft_core_late,
        .snr_clear_start,
        .snr_clear_busy    (1'b0),
        .truncated,
        .rx_drop,
        .reply_drop,
        .frame_detected    (1'b0),
        .frame_active      (1'b0),
        .fft_busy          (1'b0),
        .est_busy          (1'b0),
        .slot              (3'd0),
        .mains_period      (22'd0),
        .mains_valid       (1'b0),
        .step_delta        (24'd0),
        .irq
    );

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("FAIL: %0t ps: %s", $time, message);
        end
    endtask

    // Estimator side: staged words with a latency of 2 or 3 cycles
    int          current_symbol = 0;
    int          staged_latency = 3;
    logic        grant_deny = 1'b0;
    logic [31:0] staged_pipe [3];
    logic [2:0]  staged_pipe_valid = '0;

    assign staged_grant = staged_req & ~est_busy & ~grant_deny;

    always @(posedge core_clk) begin
        grant_deny <= ($urandom_range(0, 9) == 0);
        staged_pipe_valid <= {staged_pipe_valid[1:0], staged_grant};
        staged_pipe[0] <= symbol_stim[current_symbol * STIM_STRIDE + 1 + int'(staged_carrier)];
        staged_pipe[1] <= staged_pipe[0];
        staged_pipe[2] <= staged_pipe[1];
    end

    always_comb begin
        if (staged_latency == 2) begin
            staged_valid = staged_pipe_valid[1];
            staged_data  = staged_pipe_valid[1] ? staged_pipe[1] : 32'hDEAD_BEEF;
        end else begin
            staged_valid = staged_pipe_valid[2];
            staged_data  = staged_pipe_valid[2] ? staged_pipe[2] : 32'hDEAD_BEEF;
        end
    end

    // Estimator side: SNR words two cycles after the grant
    logic [1:0] snr_pipe_valid = '0;
    logic [8:0] snr_pipe_carrier [2];

    assign snr_grant = snr_req & ~est_busy;

    always @(posedge core_clk) begin
        snr_pipe_valid      <= {snr_pipe_valid[0], snr_grant};
        snr_pipe_carrier[0] <= snr_carrier;
        snr_pipe_carrier[1] <= snr_pipe_carrier[0];
        snr_valid           <= snr_pipe_valid[1];
        snr_data            <= snr_pipe_valid[1] ? snr_table[snr_pipe_carrier[1]] : 64'hDEAD;
    end

    // Estimator side: tone-map writes, held during a pass or on request
    logic tm_hold = 1'b0;
    logic tm_req_prev = 1'b0;
    logic [19:0] tm_fields_prev;

    assign tm_wr_ack = tm_wr_req & ~est_busy & ~tm_hold & ($urandom_range(0, 3) == 0);

    always @(posedge core_clk) begin
        tm_req_prev    <= tm_wr_req & ~tm_wr_ack;
        tm_fields_prev <= {tm_wr_slot, tm_wr_carrier, tm_wr_entry};
        if (tm_req_prev & core_rst_n & ~tm_wr_req) begin
            fail("tone-map write request fell without an acknowledge");
        end
        if (tm_req_prev & tm_wr_req & (tm_fields_prev != {tm_wr_slot, tm_wr_carrier, tm_wr_entry})) begin
            fail("tone-map write fields changed while held");
        end
        if (tm_wr_ack & est_busy) begin
            fail("tone-map write acknowledged during a pass");
        end
    end

    // Decoder actions in order, against an expectation queue
    logic [31:0] actions_expected [$];
    int          actions_seen = 0;

    task automatic check_action(input logic [31:0] action);
        logic [31:0] expected;
        actions_seen++;
        if (actions_expected.size() == 0) begin
            fail($sformatf("unexpected decoder action %08h", action));
        end else begin
            expected = actions_expected.pop_front();
            if (expected != action) begin
                fail($sformatf("decoder action %08h, expected %08h", action, expected));
            end
        end
    endtask

    always @(posedge core_clk) begin
        if (core_rst_n) begin
            if (reg_wr_en) check_action({4'd1, 4'd0, reg_wr_addr, reg_wr_data});
            if (reg_rd_en) check_action({4'd2, 20'd0, reg_rd_addr});
            if (snr_read_req) check_action({4'd4, 19'd0, snr_read_carrier});
            if (rx_drop) check_action(32'd0);
            if (tm_wr_req & ~tm_req_prev) check_action({4'd3, 5'd0, tm_wr_slot, 3'd0, tm_wr_carrier, tm_wr_entry});
        end
    end

    // Event counts on the core side
    int soft_host_cycles = 0;
    int truncated_count = 0;
    int reply_drop_count = 0;
    int rx_drop_count = 0;

    always @(posedge core_clk) begin
        if (soft_host) soft_host_cycles++;
        if (truncated) truncated_count++;
        if (reply_drop) reply_drop_count++;
        if (rx_drop) rx_drop_count++;
    end

    // Host side receiver: split words into packets and check them
    logic [16:0] reply_expected [$];
    int          replies_received = 0;
    int          symbols_received = 0;
    int          symbols_complete = 0;
    int          symbols_cut = 0;
    logic [16:0] words [$];
    int          symbol_words = 0;
    int          last_symbol = -1;
    logic        last_complete = 1'b1;
    int          flag_expected = -1;

    task automatic check_packet();
        int symbol;
        int length;
        logic expect_flag;
        logic [16:0] expected;
        if (words.size() == 0) return;
        if (words[0][15:14] == 2'b00) begin
            symbols_received++;
            symbol_words = words.size();
            if (words.size() < 2) begin
                symbols_cut++;
                last_complete = 1'b0;
                words.delete();
                return;
            end
            symbol = int'(words[1][7:0]);
            if (symbol >= SYMBOLS || symbol <= last_symbol) begin
                fail($sformatf("symbol packet with index %0d after %0d", symbol, last_symbol));
                words.delete();
                return;
            end
            expect_flag = ~last_complete | (symbol != last_symbol + 1);
            if (flag_expected >= 0) expect_flag = flag_expected[0];
            flag_expected = -1;
            if (words[0][10] != expect_flag) begin
                fail($sformatf("symbol %0d truncation flag %0d, expected %0d", symbol, words[0][10], expect_flag));
            end
            length = int'(symbol_exp[symbol * EXP_STRIDE]);
            if (words.size() > length) begin
                fail($sformatf("symbol %0d packet has %0d words, expected %0d", symbol, words.size(), length));
            end
            for (int position = 0; position < words.size() && position < length; position++) begin
                expected = symbol_exp[symbol * EXP_STRIDE + 1 + position];
                if (position == 0) expected[10] = expect_flag;
                if (words[position] != expected) begin
                    fail($sformatf("symbol %0d word %0d is %05h, expected %05h", symbol, position, words[position], expected));
                    break;
                end
            end
            last_complete = words.size() == length;
            if (last_complete) begin
                symbols_complete++;
                complete_active += active_carriers[symbol];
            end
            else symbols_cut++;
            last_symbol = symbol;
        end else begin
            replies_received++;
            for (int position = 0; position < words.size(); position++) begin
                if (reply_expected.size() == 0) begin
                    fail($sformatf("unexpected reply word %05h", words[position]));
                    break;
                end
                expected = reply_expected.pop_front();
                if (words[position] != expected) begin
                    fail($sformatf("reply word %0d is %05h, expected %05h", position, words[position], expected));
                end
            end
        end
        words.delete();
    endtask

    // Require the outputs clear from the edge after the link reset asserts, where the serializer clears them
    logic link_reset_taken = 1'b0;

    always @(posedge host_clk) begin
        if (link_reset_taken) begin
            if (host_dout_valid | host_frame_start | (host_dout != '0)) begin
                fail("output active during link reset");
            end
        end else if (host_dout_valid) begin
            if (host_frame_start) check_packet();
            words.push_back({host_frame_start, host_dout});
        end else if (host_frame_start | (host_dout != '0)) begin
            fail("frame start or data without valid");
        end
        link_reset_taken = !tx_host_rst_n;
    end

    // Host side sender
    task automatic send_nibbles(input logic [3:0] nibbles [$]);
        @(posedge host_clk);
        foreach (nibbles[position]) begin
            host_din       <= nibbles[position];
            host_din_valid <= 1'b1;
            @(posedge host_clk);
        end
        host_din_valid <= 1'b0;
        host_din       <= $urandom_range(0, 15);
        repeat (16) @(posedge host_clk);
    endtask

    task automatic send_stim_packet(input int number);
        logic [3:0] packet [$];
        int length;
        length = int'(packet_stim[number][39:36]);
        for (int position = 0; position < length; position++) begin
            packet.push_back(packet_stim[number][35 - 4 * position -: 4]);
        end
        send_nibbles(packet);
    endtask

    task automatic wait_replies(input int count);
        int guard = 0;
        while (replies_received < count && guard < 4000) begin
            @(posedge host_clk);
            guard++;
        end
        // Close the reply packet, since its end shows only at the next packet start
        repeat (4) @(posedge host_clk);
        if (words.size() != 0 && words[0][15:14] != 2'b00) check_packet();
        if (replies_received < count) fail("reply did not arrive");
    endtask

    task automatic expect_reply(input logic [7:0] address, input logic [15:0] value);
        reply_expected.push_back({1'b1, 2'b01, 6'd0, address});
        reply_expected.push_back({1'b0, value});
    endtask

    task automatic read_register(input logic [7:0] address, input logic [15:0] value);
        logic [3:0] packet [$];
        int replies_at_start;
        replies_at_start = replies_received;
        actions_expected.push_back({4'd2, 20'd0, address});
        expect_reply(address, value);
        packet = {4'd2, address[7:4], address[3:0]};
        send_nibbles(packet);
        wait_replies(replies_at_start + 1);
    endtask

    task automatic write_register(input logic [7:0] address, input logic [15:0] value);
        logic [3:0] packet [$];
        actions_expected.push_back({4'd1, 4'd0, address, value});
        packet = {4'd1, address[7:4], address[3:0], value[15:12], value[11:8], value[7:4], value[3:0]};
        send_nibbles(packet);
    endtask

    // Estimator pass: busy for a while, then the symbol is ready
    task automatic run_pass(input int symbol, input int busy_cycles);
        @(posedge core_clk);
        pass_start  <= 1'b1;
        est_busy    <= 1'b1;
        header_info <= header_info_t'(28'($urandom));
        @(posedge core_clk);
        pass_start <= 1'b0;
        repeat (busy_cycles) @(posedge core_clk);
        current_symbol <= symbol;
        staged_latency <= (symbol % 2 == 0) ? 3 : 2;
        header_info    <= header_info_t'(symbol_stim[symbol * STIM_STRIDE][27:0]);
        pass_done      <= 1'b1;
        passes_done++;
        passes_active += active_carriers[symbol];
        est_busy       <= 1'b0;
        @(posedge core_clk);
        pass_done <= 1'b0;
    endtask

    // Wait until the reader has had time to pass all 512 carriers and the link is quiet
    task automatic wait_host_idle(input int cycles);
        int quiet = 0;
        repeat (1500) @(posedge core_clk);
        while (quiet < cycles) begin
            @(posedge host_clk);
            quiet = host_dout_valid ? 0 : quiet + 1;
        end
    endtask

    task automatic flush_packet();
        check_packet();
    endtask

    // Use the symbol set again from one symbol on
    task automatic restart_symbols(input int first);
        last_symbol = first - 1;
    endtask

    // Count core edges, and find the first one at which the tracker samples a link reset.
    // The bench reads and drives the core side at falling edges, clear of the design's own updates.
    int core_edge = 0;
    int reset_sample_edge = -1;
    bit reset_watch = 1'b0;

    int reply_write_edge = -1;
    int capture_edge [64];
    logic [5:0] stage1_previous = '0;
    realtime core_rise_time = 0;
    realtime host_rise_time = 0;

    always @(posedge core_clk) begin
        core_edge++;
        core_rise_time = $realtime;
    end

    always @(posedge host_clk) host_rise_time = $realtime;

    always @(negedge core_clk) begin
        if (reset_watch && reset_sample_edge < 0 && !u_host_tx.running) reset_sample_edge = core_edge + 1;
        if (reset_watch && reply_write_edge < 0 && u_host_tx.fifo_wr_en && u_host_tx.u_builder.state == u_host_tx.u_builder.BUILD_REPLY)
            reply_write_edge = core_edge + 1;
        if (u_host_tx.u_out_fifo.u_rd_ptr_sync.stage1 != stage1_previous)
            capture_edge[u_host_tx.u_out_fifo.u_rd_ptr_sync.stage1] = core_edge;
        stage1_previous = u_host_tx.u_out_fifo.u_rd_ptr_sync.stage1;
    end

    // Soft resets near the end of a symbol packet
    localparam int ANCHOR_WORD = 0;
    localparam int ANCHOR_DRAIN = 1;
    localparam int ANCHOR_REPLY = 2;
    localparam int ANCHOR_RACE = 3;

    // The reply slot and the builder write a reply's first word 3 edges after the register block takes the read
    localparam int REPLY_LATENCY = 3;
    localparam realtime CORE_PERIOD = 8333;

    int tail_case_count = 0;
    int tail_truncations = 0;

    // Start at a falling edge, so that the register block takes the write at the next rising edge
    task automatic write_soft_reset(input logic [2:0] bits);
        direct_wr_data = {13'd0, bits};
        direct_wr_en   = 1'b1;
        @(negedge core_clk);
        direct_wr_en = 1'b0;
    endtask

    task automatic tail_case(input int number, input int symbol, input int next_symbol);
        logic [47:0] expected;
        logic [2:0]  bits;
        int          anchor;
        int          position;
        int          lost;
        int          pulses;
        logic [5:0]  final_pointer;
        int          drained_edge;
        int          length;
        int          truncations_before;
        int          received;
        string       where;
        string       kind;
        realtime     pop_time;
        logic [3:0]  packet [$];

        expected = tail_exp[number];
        bits     = expected[34:32];
        anchor   = int'(expected[27:24]);
        position = int'(expected[23:16]);
        lost     = int'(expected[15:8]);
        pulses   = int'(expected[7:4]);
        length   = int'(symbol_exp[symbol * EXP_STRIDE]);
        truncations_before = truncated_count;
        drained_edge = -1;
        reset_sample_edge = -1;
        reply_write_edge = -1;
        reset_watch = 1'b1;
        restart_symbols(symbol);
        run_pass(symbol, 300);

        case (anchor)
            ANCHOR_WORD: begin
                // Write when the word is on host_dout
                do @(negedge core_clk);
                while (!(host_dout_valid && words.size() == length - position));
                write_soft_reset(bits);
                where = $sformatf("at word %0d from the end", position);
            end
            ANCHOR_DRAIN: begin
                // Take the read pointer of the last pop and wait for its first capture, c1
                do @(negedge core_clk);
                while (!(host_dout_valid && words.size() == length - 1));
                final_pointer = u_host_tx.u_out_fifo.rd_ptr_gray;
                while (u_host_tx.u_out_fifo.u_rd_ptr_sync.stage1 != final_pointer) @(negedge core_clk);
                drained_edge = core_edge;

                // Write so that the tracker samples the reset at c1 + position
                repeat (position - 2) @(negedge core_clk);
                write_soft_reset(bits);
                where = $sformatf("at c1+%0d", position);
            end
            ANCHOR_RACE: begin
                // Predict the last pop one host cycle ahead, c1 as the first core edge after it, and
                // time a read of ID so that the reply's first word is written at c1 + position
                do @(negedge core_clk);
                while (!(host_dout_valid && words.size() == length - 2));
                pop_time = host_rise_time + 40000;
                while (!(core_rise_time + CORE_PERIOD * (REPLY_LATENCY - position) < pop_time
                         && pop_time <= core_rise_time + CORE_PERIOD * (REPLY_LATENCY - position + 1)))
                    @(negedge core_clk);
                expect_reply(8'h00, 16'h5052);
                direct_rd_en = 1'b1;
                @(negedge core_clk);
                direct_rd_en = 1'b0;

                // Take c1 from the edge at which the synchronizer captured the last pop
                while (!(host_dout_valid && words.size() == length - 1)) @(negedge core_clk);
                final_pointer = u_host_tx.u_out_fifo.rd_ptr_gray;
                while (u_host_tx.u_out_fifo.u_rd_ptr_sync.stage1 != final_pointer) @(negedge core_clk);
                #1;
                drained_edge = capture_edge[final_pointer];

                // Write when the reply starts on host_dout
                do @(negedge core_clk);
                while (!(host_dout_valid && host_frame_start && host_dout[15:14] == 2'b01));
                write_soft_reset(bits);
                where = $sformatf("at the reply written at c1+%0d", reply_write_edge - drained_edge);
            end
            default: begin
                // Queue a register reply behind the packet, and write when its second word is on host_dout
                repeat (40) @(posedge host_clk);
                actions_expected.push_back({4'd2, 20'd0, 8'h00});
                expect_reply(8'h00, 16'h5052);
                packet = {4'd2, 4'd0, 4'd0};
                send_nibbles(packet);
                do @(negedge core_clk);
                while (!(host_dout_valid && host_frame_start && host_dout[15:14] == 2'b01));
                do @(negedge core_clk);
                while (!(host_dout_valid && !host_frame_start));
                write_soft_reset(bits);
                where = "at the second word of the reply behind the packet";
            end
        endcase

        // Let the reset end, then check the packet and the pulses
        // The reply on host_dout at the write still reaches the host whole, since the link pins clear three host_clk
        // edges later
        repeat (200) @(posedge core_clk);
        reset_watch = 1'b0;
        flush_packet();
        received = symbol_words;
        kind = "datapath";
        if (bits[1]) kind = "link";
        $display("tail case %0d: %s reset %s%s, %0d of %0d words received, %0d truncated pulses, expected %0d with bit 10 = %0d",
                 number, kind, where,
                 anchor == ANCHOR_DRAIN ? $sformatf(" (sampled at c1+%0d)", reset_sample_edge - drained_edge) : "",
                 received, length, truncated_count - truncations_before, pulses, expected[0]);
        if (received != length - lost) fail($sformatf("tail case %0d: %0d of %0d words received, expected %0d", number,
                                                       received, length, length - lost));
        if (truncated_count - truncations_before != pulses)
            fail($sformatf("tail case %0d: %0d truncated pulses, expected %0d", number,
                           truncated_count - truncations_before, pulses));
        if (anchor == ANCHOR_DRAIN && reset_sample_edge - drained_edge != position)
            fail($sformatf("tail case %0d: reset sampled at c1+%0d instead of c1+%0d", number,
                           reset_sample_edge - drained_edge, position));
        if (anchor == ANCHOR_RACE && reply_write_edge - drained_edge != position)
            fail($sformatf("tail case %0d: reply written at c1+%0d instead of c1+%0d", number,
                           reply_write_edge - drained_edge, position));
        if (anchor != ANCHOR_DRAIN && reset_sample_edge < 0) fail($sformatf("tail case %0d: no reset seen", number));
        tail_truncations += pulses;

        // Check bit 10 of the next header, then read and clear IRQ_STATUS over the link
        flag_expected = int'(expected[0]);
        restart_symbols(next_symbol);
        run_pass(next_symbol, 300);
        wait_host_idle(8);
        flush_packet();
        if (last_symbol != next_symbol || !last_complete) fail($sformatf("tail case %0d: symbol %0d missing or incomplete",
                                                                         number, next_symbol));
        read_register(8'h0E, {9'd0, expected[46:40]});
        write_register(8'h0E, 16'h007F);
    endtask

    // Clock edges of the gated groups and the events that must open them
    typedef enum int {GATE_QUEUE, GATE_HOLD, GATE_DATA, GATE_CONFIG, GATE_REPLY, GATE_TRUNC_COUNT, GATE_FRAME_COUNT}
        gate_t;

    localparam int GATES = 7;
    localparam int SCAN_CYCLES = 50;

    string gate_names [GATES] = '{"u_reader.u_queue_gate", "u_builder.u_hold_gate", "u_reply.u_data_gate",
                                  "u_config_gate", "u_reply_gate", "u_trunc_count_gate", "u_frame_count_gate"};
    int    gate_edges [GATES] = '{default: 0};
    int    active_carriers [SYMBOLS];
    int    passes_done = 0;
    int    passes_active = 0;
    int    complete_active = 0;
    int    write_events = 0;
    int    read_events = 0;
    int    reply_events = 0;
    int    truncation_events = 0;
    int    reset_events = 0;
    bit    reset_open;
    bit    core_rst_previous = 1'b0;
    int    phase_number = 0;
    int    phase_truncations = 0;
    int    phase_complete = 0;
    int    gate_errors = 0;
    string gate_miscount = "";

    always @(posedge u_host_tx.u_reader.queue_clk) gate_edges[GATE_QUEUE]++;
    always @(posedge u_host_tx.u_builder.hold_clk) gate_edges[GATE_HOLD]++;
    always @(posedge u_host_tx.u_reply.data_clk) gate_edges[GATE_DATA]++;
    always @(posedge u_registers.config_clk) gate_edges[GATE_CONFIG]++;
    always @(posedge u_registers.reply_clk) gate_edges[GATE_REPLY]++;
    always @(posedge u_registers.trunc_count_clk) gate_edges[GATE_TRUNC_COUNT]++;
    always @(posedge u_registers.frame_count_clk) gate_edges[GATE_FRAME_COUNT]++;

    // The register block's gates also open while core_rst_n is low and at the first edge after its release
    always @(posedge core_clk) begin
        reset_open = !core_rst_n || !core_rst_previous;
        core_rst_previous = core_rst_n;
        if (reg_wr_en | direct_wr_en | reset_open) write_events++;
        if (reg_rd_en | direct_rd_en | reset_open) read_events++;
        if (reg_reply_valid | snr_valid) reply_events++;
        if (truncated | reset_open) truncation_events++;
        if (reset_open) reset_events++;
    end

    // Compare one gate's edges with its exact count, or with its bounds
    task automatic check_gate(input gate_t gate, input int low, input int high);
        string range;
        if (gate_miscount == gate_names[gate]) begin
            low++;
            high++;
        end
        range = low == high ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high);
        if (gate_edges[gate] < low || gate_edges[gate] > high) begin
            gate_errors++;
            fail($sformatf("phase %0d: %0d edges on %s, expected %s", phase_number, gate_edges[gate],
                           gate_names[gate], range));
        end
        $display("  %-22s %6d edges, expected %s", gate_names[gate], gate_edges[gate], range);
    endtask

    // Check the edges of the phase that ends here, then clear the counts
    // A phase with a cut reads part of a symbol, so the carrier gates get bounds: at least the complete symbols'
    // count, and at most a whole symbol for each pass.
    task automatic check_gates();
        int truncations;
        int complete;
        truncations = truncated_count - phase_truncations;
        complete = symbols_complete - phase_complete;
        $display("gates after phase %0d: %0d passes, %0d complete symbols, %0d truncations", phase_number,
                 passes_done, complete, truncations);
        if (truncations == 0 && complete == passes_done) begin
            check_gate(GATE_QUEUE, 512 * passes_done, 512 * passes_done);
            check_gate(GATE_HOLD, passes_active, passes_active);
        end else begin
            check_gate(GATE_QUEUE, 512 * complete, 512 * passes_done);
            check_gate(GATE_HOLD, complete_active, passes_active);
        end
        check_gate(GATE_DATA, reply_events, reply_events);
        check_gate(GATE_CONFIG, write_events, write_events);
        check_gate(GATE_REPLY, read_events, read_events);
        check_gate(GATE_TRUNC_COUNT, truncation_events, truncation_events);
        check_gate(GATE_FRAME_COUNT, reset_events, reset_events);
        gate_edges = '{default: 0};
        passes_done = 0;
        passes_active = 0;
        complete_active = 0;
        write_events = 0;
        read_events = 0;
        reply_events = 0;
        truncation_events = 0;
        reset_events = 0;
        phase_truncations = truncated_count;
        phase_complete = symbols_complete;
        phase_number++;
    endtask

    // Hold scan_en high on an idle link, which must open every gate in every cycle
    task automatic check_scan_enable();
        @(negedge core_clk);
        gate_edges = '{default: 0};
        scan_en = 1'b1;
        repeat (SCAN_CYCLES) @(negedge core_clk);
        scan_en = 1'b0;
        repeat (4) @(negedge core_clk);
        $display("gates with scan_en high for %0d cycles", SCAN_CYCLES);
        for (int gate = 0; gate < GATES; gate++) check_gate(gate_t'(gate), SCAN_CYCLES, SCAN_CYCLES);
    endtask

    // Watchdog
    initial begin
        #50ms;
        $display("FAIL: watchdog expired");
        $display("FAIL");
        $finish;
    end

    int expected_truncations;
    int expected_drops;
    int replies_before;
    int drops_before;
    logic [3:0] nibbles [$];
    int tail_symbols [4] = '{5, 15, 11, 9};

    initial begin
        $readmemh({`VECTORS, "/host_link_symbols.stim"}, symbol_stim);
        $readmemh({`VECTORS, "/host_link_symbols.exp"}, symbol_exp);
        $readmemh({`VECTORS, "/host_link_snr.stim"}, snr_table);
        $readmemh({`VECTORS, "/host_link_packets.stim"}, packet_stim);
        $readmemh({`VECTORS, "/host_link_actions.exp"}, action_exp);
        $readmemh({`VECTORS, "/host_link_replies.exp"}, reply_exp);
        $readmemh({`VECTORS, "/host_link_reset_tail.exp"}, tail_exp);
        for (int number = 0; number < TAIL_CASES_MAX && tail_exp[number][34:32] != 3'd0; number++) begin
            tail_case_count = number + 1;
        end
        for (int number = 0; number < PACKETS_MAX && packet_stim[number][39:36] != 4'd0; number++) begin
            packet_count = number + 1;
        end
        reply_word_count = int'(reply_exp[0]);
        for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
            active_carriers[symbol] = 0;
            for (int carrier = 0; carrier < CARRIERS; carrier++) begin
                if (symbol_stim[symbol * STIM_STRIDE + 1 + carrier][31]) active_carriers[symbol]++;
            end
        end
        void'($value$plusargs("gate_miscount=%s", gate_miscount));

        // Reset with host_din_valid already high, which must not start a packet
        host_din_valid = 1'b1;
        repeat (10) @(posedge host_clk);
        rst_n = 1'b1;
        repeat (4) @(posedge host_clk);
        host_din_valid = 1'b0;
        repeat (8) @(posedge host_clk);
        if (actions_seen != 0) fail("valid high at reset release started a packet");

        check_gates();

        // Decoder: every packet from the model in order, waiting for each reply
        $display("phase 1: %0d configuration packets", packet_count);
        for (int position = 1; position <= reply_word_count; position++) begin
            reply_expected.push_back(reply_exp[position]);
        end
        for (int number = 0; number < packet_count; number++) begin
            actions_expected.push_back(action_exp[number]);
        end
        expected_drops = 0;
        for (int number = 0; number < packet_count; number++) begin
            replies_before = replies_received;
            send_stim_packet(number);
            if (action_exp[number][31:28] == 4'd0) expected_drops++;
            if (action_exp[number][31:28] == 4'd2 || action_exp[number][31:28] == 4'd4) begin
                wait_replies(replies_before + 1);
            end
        end
        repeat (20) @(posedge host_clk);
        if (actions_expected.size() != 0) fail($sformatf("%0d decoder actions missing", actions_expected.size()));
        if (reply_expected.size() != 0) fail($sformatf("%0d reply words missing", reply_expected.size()));
        if (rx_drop_count != expected_drops) fail($sformatf("%0d input drops, expected %0d", rx_drop_count, expected_drops));

        check_gates();

        // Symbols with enough time between passes for every packet
        $display("phase 2: symbol packets 0 to 5");
        for (int symbol = 0; symbol < 6; symbol++) begin
            run_pass(symbol, 400 + 100 * symbol);
            wait_host_idle(8);
        end
        flush_packet();
        if (symbols_complete != 6) fail($sformatf("%0d complete symbol packets, expected 6", symbols_complete));

        check_gates();

        // Stopped host clock: the reader stops on a full FIFO and the next pass truncates
        $display("phase 3: stopped host clock");
        @(posedge host_clk);
        host_clk_run = 1'b0;
        run_pass(6, 300);
        repeat (2000) @(posedge core_clk);
        if (staged_req) fail("reader still requesting with a full output FIFO");
        if (truncated_count != 0) fail("truncation before the next pass");
        run_pass(7, 300);
        if (truncated_count != 1) fail($sformatf("%0d truncations, expected 1", truncated_count));
        host_clk_run = 1'b1;
        wait_host_idle(8);
        flush_packet();
        if (symbols_cut != 1 || last_symbol != 7 || !last_complete) fail("symbol 6 not cut or symbol 7 incomplete");

        check_gates();

        // Pass start mid-packet, then a symbol cut before its header leaves
        $display("phase 4: truncation by pass start");
        run_pass(8, 300);
        repeat (3000) @(posedge core_clk);
        run_pass(9, 300);
        if (truncated_count != 2) fail($sformatf("%0d truncations, expected 2", truncated_count));
        @(posedge host_clk);
        host_clk_run = 1'b0;
        repeat (800) @(posedge core_clk);
        run_pass(10, 300);
        repeat (100) @(posedge core_clk);
        run_pass(11, 300);
        if (truncated_count != 4) fail($sformatf("%0d truncations, expected 4", truncated_count));
        host_clk_run = 1'b1;
        wait_host_idle(8);
        flush_packet();
        if (symbols_cut != 3 || last_symbol != 11 || !last_complete) fail("symbols 8 and 9 not cut or symbol 11 incomplete");

        check_gates();

        // A read during a symbol packet waits for its end, and a second read is dropped
        $display("phase 5: replies and symbol packets");
        replies_before = replies_received;
        run_pass(12, 300);
        repeat (40) @(posedge host_clk);
        actions_expected.push_back({4'd2, 20'd0, 8'h10});
        expect_reply(8'h10, 16'(truncated_count));
        nibbles = {4'd2, 4'd1, 4'd0};
        send_nibbles(nibbles);
        actions_expected.push_back({4'd4, 19'd0, 9'd300});
        nibbles = {4'd4, 4'd1, 4'd2, 4'hC};
        send_nibbles(nibbles);
        if (replies_received != replies_before) fail("reply overtook the symbol packet");
        wait_replies(replies_before + 1);
        if (last_symbol != 12 || !last_complete) fail("reply came before the end of symbol 12");
        if (reply_drop_count != 1) fail($sformatf("%0d reply drops, expected 1", reply_drop_count));

        // An SNR read during a pass is answered before that pass's symbol packet
        replies_before = replies_received;
        fork
            run_pass(13, 600);
        join_none
        repeat (20) @(posedge host_clk);
        actions_expected.push_back({4'd4, 19'd0, 9'd300});
        reply_expected.push_back({1'b1, 2'b10, 5'd0, 9'd300});
        for (int position = 3; position >= 0; position--) begin
            reply_expected.push_back({1'b0, snr_table[300][16 * position +: 16]});
        end
        nibbles = {4'd4, 4'd1, 4'd2, 4'hC};
        send_nibbles(nibbles);
        wait_replies(replies_before + 1);
        if (last_symbol != 12) fail("symbol 13 overtook the pending reply");
        wait_host_idle(8);
        flush_packet();
        if (last_symbol != 13 || !last_complete) fail("symbol 13 missing or incomplete after the reply");

        check_gates();

        // Full input FIFO: hold a tone-map write at the head and queue 16 more packets
        $display("phase 6: full input FIFO");
        tm_hold = 1'b1;
        actions_expected.push_back({4'd3, 5'd0, 3'd2, 3'd0, 9'd257, 8'h85});
        nibbles = {4'd3, 4'd2, 4'd1, 4'd0, 4'd1, 4'd8, 4'd5};
        send_nibbles(nibbles);
        actions_expected.push_back(32'd0);
        for (int number = 0; number < 15; number++) begin
            actions_expected.push_back({4'd1, 4'd0, 8'h04, 16'(number)});
            nibbles = {4'd1, 4'd0, 4'd4, 4'd0, 4'd0, 4'(number >> 4), 4'(number)};
            send_nibbles(nibbles);
        end
        nibbles = {4'd1, 4'd0, 4'd4, 4'd0, 4'd0, 4'hF, 4'hF};
        send_nibbles(nibbles);
        repeat (20) @(posedge core_clk);
        if (rx_drop_count != expected_drops + 1) fail("packet on a full input FIFO not dropped");
        tm_hold = 1'b0;
        repeat (100) @(posedge host_clk);
        if (actions_expected.size() != 0) fail($sformatf("%0d decoder actions missing after the FIFO drained", actions_expected.size()));
        read_register(8'h04, 16'd14);

        check_gates();

        // Link reset during a packet, with a read whose reply waits behind it
        $display("phase 7: link soft reset");
        write_register(8'h0D, 16'h0002);
        write_register(8'h0E, 16'h007F);
        run_pass(14, 300);
        repeat (100) @(posedge host_clk);
        actions_expected.push_back({4'd2, 20'd0, 8'h10});
        nibbles = {4'd2, 4'd1, 4'd0};
        send_nibbles(nibbles);
        replies_before = replies_received;
        drops_before = reply_drop_count;
        actions_expected.push_back({4'd1, 4'd0, 8'h02, 16'h0002});
        soft_host_cycles = 0;
        nibbles = {4'd1, 4'd0, 4'd2, 4'd0, 4'd0, 4'd0, 4'd2};
        send_nibbles(nibbles);
        repeat (200) @(posedge core_clk);
        if (soft_host_cycles != 64) fail($sformatf("link soft reset lasted %0d core cycles, expected 64", soft_host_cycles));
        if (!irq) fail("irq low after the link reset finished");
        check_packet();
        if (symbols_cut != 4) fail("symbol 14 not cut by the link reset");
        if (truncated_count != 5) fail($sformatf("%0d truncations after the link reset, expected 5", truncated_count));
        if (replies_received != replies_before) fail("reply sent although the link reset dropped it");
        if (reply_drop_count != drops_before) fail("reply dropped by the link reset counted as a drop");
        read_register(8'h0E, 16'h000A);
        read_register(8'h02, 16'h0000);
        run_pass(15, 300);
        wait_host_idle(8);
        flush_packet();
        if (last_symbol != 15 || !last_complete) fail("symbol 15 missing or incomplete after the link reset");

        check_gates();

        // Datapath reset during a packet
        $display("phase 8: datapath soft reset");
        restart_symbols(0);
        run_pass(0, 300);
        repeat (100) @(posedge host_clk);
        actions_expected.push_back({4'd1, 4'd0, 8'h02, 16'h0004});
        nibbles = {4'd1, 4'd0, 4'd2, 4'd0, 4'd0, 4'd0, 4'd4};
        send_nibbles(nibbles);
        repeat (200) @(posedge core_clk);
        check_packet();
        if (symbols_cut != 5) fail("symbol 0 not cut by the datapath reset");
        if (truncated_count != 6) fail($sformatf("%0d truncations after the datapath reset, expected 6", truncated_count));
        read_register(8'h0E, 16'h000E);
        run_pass(1, 300);
        wait_host_idle(8);
        flush_packet();
        if (last_symbol != 1 || !last_complete) fail("symbol 1 missing or incomplete after the datapath reset");

        check_gates();

        // A flag set by pass_start survives a link reset before the next header, counted once
        $display("phase 9: truncation flag across a link reset");
        restart_symbols(4);
        run_pass(4, 300);
        repeat (60) @(posedge host_clk);
        fork
            run_pass(5, 2500);
        join_none
        repeat (4) @(posedge core_clk);
        if (truncated_count != 7) fail($sformatf("%0d truncations after pass 5 started, expected 7", truncated_count));
        actions_expected.push_back({4'd1, 4'd0, 8'h02, 16'h0002});
        nibbles = {4'd1, 4'd0, 4'd2, 4'd0, 4'd0, 4'd0, 4'd2};
        send_nibbles(nibbles);
        repeat (2600) @(posedge core_clk);
        wait_host_idle(8);
        flush_packet();
        if (truncated_count != 7) fail($sformatf("%0d truncations after the link reset, expected 7", truncated_count));
        if (symbols_cut != 6 || last_symbol != 5 || !last_complete) fail("symbol 4 not cut or symbol 5 incomplete");
        run_pass(6, 300);
        wait_host_idle(8);
        flush_packet();
        if (last_symbol != 6 || !last_complete) fail("symbol 6 missing or incomplete");

        check_gates();

        // Link and datapath resets near the end of a packet, against the model
        $display("phase 10: %0d soft resets near the end of a packet", tail_case_count);
        write_register(8'h0E, 16'h007F);
        for (int number = 0; number < tail_case_count; number++) begin
            tail_case(number, tail_symbols[number % 4], 7);
        end
        if (truncated_count != 7 + tail_truncations)
            fail($sformatf("%0d truncations after the resets near the end, expected %0d", truncated_count,
                           7 + tail_truncations));

        check_gates();

        // Counters seen by the host
        $display("phase 11: counters");
        read_register(8'h10, 16'(truncated_count));
        read_register(8'h11, 16'(rx_drop_count + reply_drop_count));
        if (truncated_count != 7 + tail_truncations)
            fail($sformatf("%0d truncations, expected %0d", truncated_count, 7 + tail_truncations));

        check_gates();

        // Scan enable over every gate
        $display("phase 12: scan enable");
        check_scan_enable();

        $display("tb_host_link: %0d gate edge checks failed", gate_errors);
        $display("tb_host_link: %0d symbol packets (%0d complete, %0d cut), %0d replies, %0d truncations, %0d input drops, %0d reply drops",
                 symbols_received, symbols_complete, symbols_cut, replies_received, truncated_count, rx_drop_count, reply_drop_count);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
