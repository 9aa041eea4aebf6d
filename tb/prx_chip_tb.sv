// Top-level testbench of prx_chip

`timescale 1ns/1ps

module prx_chip_tb;

    // Vector sizes
    localparam int SAMPLE_LINES = 8192;
    localparam int EXPECT_LINES = 16384;
    localparam int SCRIPT_WORDS = 16384;
    localparam int STREAM_MAX = SAMPLE_LINES * 16;
    localparam int RECORD_HEAD = 8;
    localparam int CARRIERS = 512;
    localparam int SLOTS = 6;

    // Clock phases and drive points in ns
    localparam real CORE_PHASE = 1.3;
    localparam real AFE_PHASE = 3.1;
    localparam real HOST_PHASE = 17.9;
    localparam real AFE_HALF = 20.0;
    localparam real HOST_HALF = 20.0;
    localparam real AFE_DRIVE = 9.0;
    localparam real HOST_DRIVE = 7.0;

    // Script operations
    localparam logic [7:0] OP_END = 8'h00;
    localparam logic [7:0] OP_WAIT_AFE = 8'h01;
    localparam logic [7:0] OP_STREAM = 8'h02;
    localparam logic [7:0] OP_REG_WRITE = 8'h03;
    localparam logic [7:0] OP_REG_READ = 8'h04;
    localparam logic [7:0] OP_TONE_WRITE = 8'h05;
    localparam logic [7:0] OP_TONE_LOAD = 8'h06;
    localparam logic [7:0] OP_SNR_READ = 8'h07;
    localparam logic [7:0] OP_RAW = 8'h08;
    localparam logic [7:0] OP_WAIT_SYMBOLS = 8'h09;
    localparam logic [7:0] OP_SOFT_RESET = 8'h0A;
    localparam logic [7:0] OP_PIN_RESET = 8'h0B;
    localparam logic [7:0] OP_HOST_STOP = 8'h0C;
    localparam logic [7:0] OP_WAIT_HOST = 8'h0D;
    localparam logic [7:0] OP_CHECK_PINS = 8'h0E;
    localparam logic [7:0] OP_CHECK_IRQ = 8'h0F;
    localparam logic [7:0] OP_WAIT_PACKET = 8'h10;
    localparam logic [7:0] OP_DRAIN = 8'h11;
    localparam logic [7:0] OP_IRQ_ENABLE = 8'h12;
    localparam logic [7:0] OP_SPACING = 8'h14;
    localparam logic [7:0] OP_REG_NEAR = 8'h15;
    localparam logic [7:0] OP_ZC_LEVEL = 8'h16;
    localparam logic [7:0] OP_RESET_STOP = 8'h17;

    // Record flags, bits 15:8 of record word 1
    localparam int FLAG_OPTIONAL = 8;
    localparam int FLAG_MAY_TRUNCATE = 9;
    localparam int FLAG_FIGURE = 12;
    localparam int FLAG_GAIN_NEAR = 14;

    // Run flags, script word 1
    localparam int RUN_AGC = 0;
    localparam int RUN_THROUGHPUT = 1;

    // Timing bounds in core cycles
    localparam int LATENCY_BOUND = 6650;
    localparam int TONE_INCLUDED = 4400;
    localparam int TONE_EXCLUDED = 5400;
    localparam int SYMBOL_SPACING_MAX = 6200;

    // Pins
    logic        core_clk = 1'b0;
    logic        afe_clk = 1'b0;
    logic        host_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        zc_in = 1'b0;
    logic [11:0] afe_data = '0;
    logic        afe_ovr = 1'b0;
    logic [4:0]  afe_gain;
    logic        afe_rx_en;
    logic [3:0]  host_din = '0;
    logic        host_din_valid = 1'b0;
    logic [15:0] host_dout;
    logic        host_dout_valid;
    logic        host_frame_start;
    logic        irq;

    prx_chip dut (
        .core_clk(core_clk),
        .afe_clk(afe_clk),
        .host_clk(host_clk),
        .rst_n(rst_n),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .zc_in(zc_in),
        .afe_data(afe_data),
        .afe_ovr(afe_ovr),
        .afe_gain(afe_gain),
        .afe_rx_en(afe_rx_en),
        .host_din(host_din),
        .host_din_valid(host_din_valid),
        .host_dout(host_dout),
        .host_dout_valid(host_dout_valid),
        .host_frame_start(host_frame_start),
        .irq(irq)
    );

    // Vectors
    logic [191:0] sample_lines [SAMPLE_LINES];
    logic [255:0] expect_lines [EXPECT_LINES];
    logic [31:0]  script [SCRIPT_WORDS];
    string        test_name;
    string        stream_name;
    int           run_flags;
    int           corr_taps;
    int           corr_delay;
    int           stream_length;
    int           record_count;
    int           superset_count;
    int           record_words;
    int           superset [CARRIERS];
    int           superset_slot [CARRIERS];
    int           zc_toggles [$];
    logic [31:0]  overrides [$];
    int           program_start;

    // Progress and errors
    int  error_count = 0;
    bit  finished = 1'b0;
    real core_period = 8.333;

    function automatic real now_us();
        return $realtime / 1000.0;
    endfunction

    task automatic fail(input string message);
        error_count++;
        $display("[%9.3f us] ERROR %s", now_us(), message);
        if (error_count >= 20) begin
            $display("[%9.3f us] too many errors, stopping", now_us());
            $display("BENCH FAIL");
            $finish;
            wait (1'b0);
        end
    endtask

    task automatic note(input string message);
        $display("[%9.3f us] %s", now_us(), message);
    endtask

    // Vector access
    function automatic int sample_at(input int index);
        logic [191:0] line;
        line = sample_lines[index / 16];
        return int'($signed(line[(index % 16) * 12 +: 12]));
    endfunction

    function automatic logic [15:0] expect_word(input int index);
        logic [255:0] line;
        line = expect_lines[index / 16];
        return line[(index % 16) * 16 +: 16];
    endfunction

    function automatic int record_base(input int record);
        return 3 + CARRIERS / 16 + record * record_words;
    endfunction

    function automatic logic [15:0] record_word(input int record, input int offset);
        return expect_word(record_base(record) + offset);
    endfunction

    function automatic int record_index(input int record, input int offset);
        return int'({record_word(record, offset + 1), record_word(record, offset)});
    endfunction

    function automatic bit record_flag(input int record, input int flag);
        return record_word(record, 1)[flag];
    endfunction

    // Clocks
    initial begin : core_clock
        realtime high;
        realtime low;
        if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.333;
        high = $floor(core_period * 500.0) / 1000.0;
        low = core_period - high;
        #(CORE_PHASE);
        forever begin
            core_clk = 1'b1;
            #(high);
            core_clk = 1'b0;
            #(low);
        end
    end

    bit afe_clock_run = 1'b1;

    initial begin : afe_clock
        #(AFE_PHASE);
        forever begin
            if (afe_clock_run) afe_clk = 1'b1;
            #(AFE_HALF);
            afe_clk = 1'b0;
            #(AFE_HALF);
        end
    end

    bit host_clock_run = 1'b1;

    initial begin : host_clock
        #(HOST_PHASE);
        forever begin
            if (host_clock_run) host_clk = 1'b1;
            #(HOST_HALF);
            host_clk = 1'b0;
            #(HOST_HALF);
        end
    end

    longint core_cycle = 0;
    longint release_cycle = 0;
    longint host_restart_cycle = 0;
    int     afe_cycle = 0;
    int     host_cycle = 0;

    always @(posedge core_clk) core_cycle <= core_cycle + 1;

    // Load the run
    initial begin : load
        int position;
        int count;
        string text;
        if (!$value$plusargs("test=%s", test_name)) begin
            $display("no +test given");
            $display("BENCH FAIL");
            $finish;
        end
        $readmemh($sformatf("tests/cases/bench_%s_script.hex", test_name), script);
        if (script[0] !== 32'h50525842) begin
            $display("script of %s missing or damaged", test_name);
            $display("BENCH FAIL");
            $finish;
        end
        run_flags = int'(script[1]);
        corr_taps = int'(script[3][15:0]);
        corr_delay = int'(script[3][31:16]);
        stream_name = "";
        for (int i = 0; i < 16; i++) begin
            logic [7:0] character;
            character = script[4 + i / 4][31 - 8 * (i % 4) -: 8];
            if (character != 0) stream_name = $sformatf("%s%c", stream_name, character);
        end
        stream_length = int'(script[8]);
        position = 9;
        count = int'(script[position]);
        for (int i = 0; i < count; i++) zc_toggles.push_back(int'(script[position + 1 + i]));
        position += count + 1;
        count = int'(script[position]);
        for (int i = 0; i < count; i++) overrides.push_back(script[position + 1 + i]);
        position += count + 1;
        program_start = position;
        if (stream_length > 0)
            $readmemh($sformatf("tests/cases/bench_%s_samples.hex", stream_name), sample_lines);
        $readmemh($sformatf("tests/cases/bench_%s_expect.hex", test_name), expect_lines);
        record_count = int'({expect_word(1), expect_word(0)});
        superset_count = int'(expect_word(2));
        record_words = RECORD_HEAD + 2 * superset_count;
        count = 0;
        for (int k = 0; k < CARRIERS; k++) begin
            superset_slot[k] = -1;
            if (expect_word(3 + k / 16)[k % 16]) begin
                superset[count] = k;
                superset_slot[k] = count;
                count++;
            end
        end
        if (count != superset_count) begin
            $display("expected packets of %s damaged", test_name);
            $display("BENCH FAIL");
            $finish;
        end
        note($sformatf("run %s: stream %s of %0d samples, %0d symbol packets expected, %0d carriers in the superset",
                       test_name, stream_name, stream_length, record_count, superset_count));
    end

    // AFE side: samples, zero crossings and the pin log
    int       stream_start = -1;
    logic [4:0] gain_log [STREAM_MAX];
    int       zc_next = 0;
    int       override_next = 0;
    realtime  capture_time [STREAM_MAX];
    longint   capture_cycle [STREAM_MAX];

    initial begin : afe_side
        forever begin
            int index;
            @(posedge afe_clk);
            afe_cycle++;
            #(AFE_DRIVE);
            index = afe_cycle - stream_start - 1;
            if (stream_start >= 0 && index >= 0 && index < stream_length) begin
                gain_log[index] = afe_gain;
                capture_time[index] = $realtime - AFE_DRIVE;
                capture_cycle[index] = core_cycle;
            end
            index = afe_cycle - stream_start;
            if (stream_start >= 0 && index >= 0 && index < stream_length) begin
                afe_data = 12'(sample_at(index));
                afe_ovr = 1'b0;

                // Replace the sample where the script puts an impulse or an overrange flag
                while (override_next < overrides.size() && int'(overrides[override_next][16:0]) < index)
                    override_next++;
                if (override_next < overrides.size() && int'(overrides[override_next][16:0]) == index) begin
                    afe_data = overrides[override_next][28:17];
                    afe_ovr = overrides[override_next][29];
                end
            end else begin
                afe_data = '0;
                afe_ovr = 1'b0;
            end
            if (zc_next < zc_toggles.size() && zc_toggles[zc_next] == afe_cycle) begin
                zc_in = ~zc_in;
                zc_next++;
            end
        end
    end

    // Host input packets
    typedef struct {
        int          length;
        logic [63:0] nibbles;
        int          kind;
        int          slot;
        int          serial;
        int          read;
    } host_packet_t;

    localparam int PACKET_OTHER = 0;
    localparam int PACKET_TONE = 1;

    host_packet_t host_queue [$];
    int      last_start = -1000;
    int      tone_spacing = 16;
    int      packet_spacing = 16;
    bit      host_busy = 1'b0;
    int      last_nibble_cycle;
    bit      hold_valid_over_reset = 1'b0;

    // Tone-map shadow, one snapshot of the active flags per write
    logic [7:0]   tone_shadow [SLOTS][CARRIERS];
    bit [CARRIERS-1:0] tone_history [SLOTS][256];
    longint       tone_done [SLOTS][256];
    int           tone_serial [SLOTS];
    int           tone_base [SLOTS];

    initial begin : host_input
        host_packet_t packet;
        int position;
        position = -1;
        forever begin
            @(posedge host_clk);
            host_cycle++;
            #(HOST_DRIVE);
            if (position >= 0) begin
                if (position < packet.length) begin
                    host_din = packet.nibbles[63 - 4 * position -: 4];
                    position++;
                end else begin
                    host_din_valid = 1'b0;
                    host_din = '0;
                    last_nibble_cycle = host_cycle;
                    if (packet.kind == PACKET_TONE)
                        tone_done[packet.slot][packet.serial % 256] = core_cycle + 4;
                    position = -1;
                    host_busy = (host_queue.size() != 0);
                end
            end else if (host_queue.size() != 0 && !hold_valid_over_reset
                         && host_cycle - last_start >= (host_queue[0].kind == PACKET_TONE ? tone_spacing
                                                                                           : packet_spacing)) begin
                packet = host_queue.pop_front();
                host_busy = 1'b1;
                last_start = host_cycle;
                host_din_valid = 1'b1;
                host_din = packet.nibbles[63 -: 4];
                position = 1;
            end
        end
    end

    task automatic send_packet(input logic [63:0] nibbles, input int length, input int kind,
                               input int slot, input int serial);
        host_packet_t packet;
        packet.nibbles = nibbles;
        packet.length = length;
        packet.kind = kind;
        packet.slot = slot;
        packet.serial = serial;
        packet.read = 0;
        host_busy = 1'b1;
        host_queue.push_back(packet);
    endtask

    task automatic wait_host_idle();
        while (host_busy || host_queue.size() != 0) @(negedge host_clk or negedge core_clk);
    endtask

    task automatic write_register(input logic [7:0] address, input logic [15:0] data);
        send_packet({4'h1, address, data, 36'h0}, 7, PACKET_OTHER, 0, 0);
    endtask

    task automatic write_tone(input int slot, input int carrier, input logic [7:0] entry,
                              input logic [2:0] ignored = 3'b000);
        int serial;
        serial = 0;
        if (slot < SLOTS) begin
            tone_shadow[slot][carrier] = entry;
            tone_serial[slot]++;
            serial = tone_serial[slot];
            for (int k = 0; k < CARRIERS; k++)
                tone_history[slot][serial % 256][k] = tone_shadow[slot][k][7];
            tone_done[slot][serial % 256] = 64'h7fffffffffffffff;
        end
        send_packet({4'h3, 4'(slot), ignored, 9'(carrier), entry, 36'h0}, 7,
                    slot < SLOTS ? PACKET_TONE : PACKET_OTHER, slot, serial);
    endtask

    function automatic logic [7:0] loading_entry(input int slot, input int carrier, input bit active);
        return {active, 3'b000, 4'((carrier * 7 + slot * 3) % 16)};
    endfunction

    task automatic reset_tone_counts();
        for (int s = 0; s < SLOTS; s++) begin
            tone_base[s] = tone_serial[s];
            for (int k = 0; k < CARRIERS; k++)
                tone_history[s][tone_serial[s] % 256][k] = tone_shadow[s][k][7];
            tone_done[s][tone_serial[s] % 256] = 0;
        end
    endtask

    // Output monitor state
    localparam int KIND_NONE = -1;
    localparam int KIND_SYMBOL = 0;
    localparam int KIND_REPLY = 1;
    localparam int KIND_SNR = 2;

    int         packet_kind = KIND_NONE;
    bit         packet_cut = 1'b0;
    bit         packet_complete = 1'b1;
    int         packet_words = 0;
    logic [15:0] packet_header;
    int         packet_record = -1;
    int         active_list [CARRIERS];
    int         active_count = 0;
    int         next_record = 0;
    int         received_records = 0;
    bit         previous_truncated = 1'b0;
    int         truncated_count = 0;
    realtime    header_time_of [int];
    int         record_frame [int];
    longint     interval_sum = 0;
    int         interval_count = 0;
    int         interval_max = 0;
    int         previous_record = -1;
    longint     previous_header_cycle = 0;
    int         frame_number = 0;

    // Outstanding read
    bit          read_pending = 1'b0;
    bit          read_is_snr = 1'b0;
    int          read_address = 0;
    logic [15:0] read_reply [4];
    bit          read_answered = 1'b0;
    int          headers_since_read = 0;
    bit          read_must_drop = 1'b0;
    int          idle_run = 0;
    int          idle_longest = 0;
    longint      idle_start_cycle = 0;
    bit          stray_watch = 1'b0;
    int          stray_words = 0;

    task automatic close_packet();
        if (packet_kind == KIND_SYMBOL && !packet_complete) begin
            if (packet_cut) begin
                note($sformatf("symbol packet %0d cut by the reset after %0d words", packet_record, packet_words));
            end else if (packet_record >= 0 && record_flag(packet_record, FLAG_MAY_TRUNCATE)) begin
                note($sformatf("symbol packet %0d truncated after %0d words", packet_record, packet_words));
                previous_truncated = 1'b1;
                truncated_count++;
            end else begin
                fail($sformatf("symbol packet %0d truncated after %0d words", packet_record, packet_words));
                previous_truncated = 1'b1;
                truncated_count++;
            end
        end else if (packet_kind != KIND_NONE && !packet_complete) begin
            if (packet_cut) note("reply packet cut by the reset");
            else fail($sformatf("reply packet cut after %0d words", packet_words));
        end
        packet_kind = KIND_NONE;
        packet_complete = 1'b1;
        packet_cut = 1'b0;
    endtask

    // Mark the launch of a symbol packet's last word and the latest fall of host_dout_valid
    realtime host_rise_time = 0;
    realtime last_word_launch = 0;
    realtime valid_fall_time = 0;

    always @(posedge host_clk) host_rise_time = $realtime;

    always @(negedge host_dout_valid) valid_fall_time = $realtime;

    // Mark the packet on the link as cut by a reset that starts after the last nibble of its write.
    // The reset clears host_dout_valid at a host_clk edge like any other change, so the bench takes the first fall
    // after the write with the symbol packet still open as the reset. A symbol packet is reported as cut unless the
    // host has sampled its last word before that fall. The report is not defined for a reset that clears the pins
    // after the last word, which the bench cannot see, so a packet that ends while the bench waits for the reset is
    // an error of the case.
    localparam int RESET_SEEN_LIMIT = 40;
    localparam int TAIL_WORDS = 32;

    task automatic cut_open_packet(input bit reported, input bit tail = 1'b0);
        int remaining;
        int limit;
        if (reported && packet_kind == KIND_SYMBOL && !packet_complete) begin
            // Wait for the reset, and see whether it clears the pins before the host samples the last word
            limit = host_cycle + RESET_SEEN_LIMIT;
            while (!packet_complete && !(idle_run > 0 && idle_start_cycle > last_nibble_cycle) && host_cycle < limit)
                @(negedge host_clk);
            remaining = (packet_words < 2) ? CARRIERS : 2 + 2 * active_count - packet_words;
            if (packet_complete) begin
                fail($sformatf("reset just after the end of symbol packet %0d, too close for a defined report",
                               packet_record));
            end else begin
                note($sformatf("symbol packet %0d cut by the reset with %0d words to go", packet_record,
                               packet_complete ? 1 : remaining));
                if (tail && (remaining > TAIL_WORDS || packet_words < 2))
                    fail($sformatf("reset %0d words before the end of symbol packet %0d, not in its last %0d",
                                   remaining, packet_record, TAIL_WORDS));
                packet_cut = 1'b1;
                packet_complete = 1'b0;
                previous_truncated = 1'b1;
                truncated_count++;
            end
        end else if (tail) begin
            fail("no symbol packet open at the reset");
        end else if (packet_kind != KIND_NONE && !packet_complete) begin
            packet_cut = 1'b1;
        end
        if (!reported) previous_truncated = 1'b0;
    endtask

    function automatic int tone_version(input int slot, input int count, input longint low_cycle,
                                        input longint high_cycle, output int serial);
        int first;
        int last;
        first = tone_base[slot];
        last = tone_base[slot];
        for (int s = tone_serial[slot]; s > tone_base[slot] && s > tone_serial[slot] - 255; s--) begin
            if (tone_done[slot][s % 256] <= high_cycle && last == tone_base[slot]) last = s;
        end
        for (int s = tone_serial[slot]; s > tone_base[slot] && s > tone_serial[slot] - 255; s--) begin
            if (tone_done[slot][s % 256] <= low_cycle) begin
                first = s;
                break;
            end
        end
        for (int s = first; s <= last; s++) begin
            if (((s - tone_base[slot]) & 255) == count) begin
                serial = s;
                return 1;
            end
        end
        serial = last;
        return 0;
    endfunction

    task automatic start_symbol(input logic [15:0] word1);
        int symbol;
        int count;
        int slot;
        int record;
        int serial;
        int first_useful;
        int last_sample;
        longint last_cycle;
        logic [15:0] expected;
        symbol = int'(word1[7:0]);
        count = int'(word1[15:8]);
        slot = int'(packet_header[9:7]);

        // Match the next record, skipping only optional ones
        record = next_record;
        while (record < record_count && record_flag(record, FLAG_OPTIONAL)
               && !(int'(record_word(record, 1)[7:0]) == symbol
                    && record_word(record, 0)[13] == packet_header[13]))
            record++;
        if (record >= record_count || int'(record_word(record, 1)[7:0]) != symbol
            || record_word(record, 0)[13] != packet_header[13]) begin
            fail($sformatf("unexpected symbol packet: header %04h %04h, next expected record %0d",
                           packet_header, word1, next_record));
            packet_record = -1;
            packet_complete = 1'b1;
            return;
        end
        for (int r = next_record; r < record; r++) begin
            if (record_flag(r, FLAG_MAY_TRUNCATE)) begin
                note($sformatf("symbol record %0d cut before its header (allowed)", r));
                previous_truncated = 1'b1;
                truncated_count++;
            end else begin
                note($sformatf("symbol record %0d not sent (allowed)", r));
            end
        end
        packet_record = record;
        next_record = record + 1;
        received_records++;
        headers_since_read++;

        // Header word 0
        expected = record_word(record, 0);
        expected[10] = previous_truncated;

        // Where the gain loop's window phase is not known, the model's gain may be one step off
        if (record_flag(record, FLAG_GAIN_NEAR) && (packet_header[6:2] == expected[6:2] + 5'd1
                                                  || packet_header[6:2] + 5'd1 == expected[6:2]))
            expected[6:2] = packet_header[6:2];
        if (packet_header !== expected)
            fail($sformatf("symbol %0d header word 0 is %04h, expected %04h", record, packet_header, expected));
        previous_truncated = 1'b0;
        first_useful = record_index(record, 2);
        last_sample = record_index(record, 4);
        if (first_useful < stream_length && gain_log[first_useful] !== packet_header[6:2])
            fail($sformatf("symbol %0d reports gain %0d, afe_gain was %0d at its first useful sample",
                           record, packet_header[6:2], gain_log[first_useful]));
        for (int i = first_useful; i <= last_sample - corr_delay - 2 && i < stream_length; i++) begin
            if (gain_log[i] !== packet_header[6:2]) begin
                fail($sformatf("afe_gain changed to %0d inside symbol %0d", gain_log[i], record));
                break;
            end
        end
        if (slot >= SLOTS) begin
            fail($sformatf("symbol %0d reports slot %0d", record, slot));
            slot = 0;
        end

        // Tone-map version from the write count
        last_cycle = capture_cycle[last_sample];
        if (!tone_version(slot, count, last_cycle + TONE_INCLUDED, last_cycle + TONE_EXCLUDED, serial))
            fail($sformatf("symbol %0d reports tone-map count %0d of slot %0d, not a version written in time",
                           record, count, slot));
        active_count = 0;
        for (int k = 0; k < CARRIERS; k++) begin
            if (tone_history[slot][serial % 256][k]) begin
                if (superset_slot[k] < 0)
                    fail($sformatf("carrier %0d active but not in the expected superset", k));
                active_list[active_count] = k;
                active_count++;
            end
        end
        if (symbol != int'(record_word(record, 1)[7:0]))
            fail($sformatf("symbol %0d numbered %0d", record, symbol));

        // Timing
        header_time_of[record] = $realtime;
        // A header that waited for a stopped host_clk has no bound
        if (core_cycle - last_cycle > LATENCY_BOUND && host_restart_cycle < last_cycle)
            fail($sformatf("symbol %0d header %0d core cycles after its last sample, bound %0d",
                           record, core_cycle - last_cycle, LATENCY_BOUND));
        if (packet_header[13]) frame_number++;
        record_frame[record] = frame_number;
        if (!packet_header[13] && previous_record == record - 1 && previous_record >= 0
            && record_frame[previous_record] == frame_number && !record_word(previous_record, 0)[13]) begin
            int interval;
            interval = int'(core_cycle - previous_header_cycle);
            interval_sum += interval;
            interval_count++;
            if (interval > interval_max) interval_max = interval;
        end
        previous_record = record;
        previous_header_cycle = core_cycle;
        note($sformatf("symbol %0d: frame %0d symbol %0d slot %0d gain %0d count %0d, %0d carriers, %0d cycles after its last sample",
                       record, frame_number, symbol, slot, packet_header[6:2], count, active_count,
                       core_cycle - last_cycle));
        packet_complete = (active_count == 0);
    endtask

    task automatic carrier_word(input logic [15:0] word);
        int position;
        int carrier;
        int offset;
        logic [15:0] expected;
        position = packet_words - 3;
        carrier = active_list[position / 2];
        offset = RECORD_HEAD + 2 * superset_slot[carrier] + (position % 2);
        expected = record_word(packet_record, offset);
        if (position % 2 == 1) expected[15] = (position / 2 == active_count - 1);
        if (word !== expected)
            fail($sformatf("symbol %0d carrier %0d word %0d is %04h, expected %04h",
                           packet_record, carrier, position % 2, word, expected));
        if (position + 1 == 2 * active_count) begin
            packet_complete = 1'b1;
            last_word_launch = host_rise_time;
        end
    endtask

    task automatic take_word(input logic [15:0] word, input logic start);
        if (start) begin
            close_packet();
            packet_words = 1;
            packet_header = word;
            packet_complete = 1'b0;
            case (word[15:14])
                2'b00: begin
                    packet_kind = KIND_SYMBOL;
                    packet_record = -1;
                    if (word[1:0] != 2'b00) fail($sformatf("symbol header word 0 %04h has bits 1:0 set", word));
                end
                2'b01: begin
                    packet_kind = KIND_REPLY;
                    if (read_must_drop)
                        fail($sformatf("reply %04h to a read that the reset should have dropped", word));
                    else if (!read_pending || read_is_snr)
                        fail($sformatf("register reply %04h without a pending read", word));
                    else if (word !== {2'b01, 6'b0, 8'(read_address)})
                        fail($sformatf("register reply header %04h, expected address %02h", word, read_address));
                end
                2'b10: begin
                    packet_kind = KIND_SNR;
                    if (!read_pending || !read_is_snr)
                        fail($sformatf("SNR reply %04h without a pending SNR read", word));
                    else if (word !== {2'b10, 5'b0, 9'(read_address)})
                        fail($sformatf("SNR reply header %04h, expected carrier %0d", word, read_address));
                end
                default: begin
                    fail($sformatf("packet of type 11: %04h", word));
                    packet_kind = KIND_NONE;
                end
            endcase
            return;
        end
        if (packet_kind == KIND_NONE || packet_complete) begin
            fail($sformatf("word %04h outside a packet", word));
            return;
        end
        packet_words++;
        case (packet_kind)
            KIND_SYMBOL: begin
                if (packet_words == 2) start_symbol(word);
                else if (packet_record >= 0) carrier_word(word);
            end
            KIND_REPLY: begin
                read_reply[0] = word;
                packet_complete = 1'b1;
                finish_read();
            end
            KIND_SNR: begin
                read_reply[packet_words - 2] = word;
                if (packet_words == 5) begin
                    packet_complete = 1'b1;
                    finish_read();
                end
            end
            default: ;
        endcase
    endtask

    task automatic finish_read();
        if (read_pending && headers_since_read > 1)
            fail($sformatf("reply to the read of %02h came after %0d symbol packets", read_address,
                           headers_since_read));
        read_pending = 1'b0;
        read_answered = 1'b1;
    endtask

    initial begin : host_output
        forever begin
            @(negedge host_clk);
            if (host_dout_valid === 1'b1) begin
                idle_run = 0;
                if (stray_watch && packet_kind == KIND_NONE && host_frame_start !== 1'b1) stray_words++;
                else take_word(host_dout, host_frame_start);
            end else begin
                if (idle_run == 0) idle_start_cycle = host_cycle;
                idle_run++;
                if (idle_run > idle_longest) idle_longest = idle_run;
                if (host_frame_start === 1'b1) fail("host_frame_start without host_dout_valid");
            end
        end
    end

    // Pin checks
    bit      pins_checked = 1'b0;
    int      last_gain_change = -100000;
    bit      afe_reset_expected = 1'b0;
    realtime afe_edge_time = 0;
    realtime host_edge_time = 0;
    realtime core_edge_time = 0;

    always @(posedge afe_clk) afe_edge_time = $realtime;
    always @(posedge host_clk) host_edge_time = $realtime;
    always @(posedge core_clk) core_edge_time = $realtime;

    // Require every pin change to come at a rising edge of the pin's clock, soft resets included
    // Only rst_n may change the pins between edges.
    always @(afe_gain or afe_rx_en) begin
        if (pins_checked && rst_n && $realtime != afe_edge_time)
            fail($sformatf("afe_gain or afe_rx_en changed away from an afe_clk edge (%0d, %0b)", afe_gain, afe_rx_en));
    end

    always @(host_dout or host_dout_valid or host_frame_start) begin
        if (pins_checked && rst_n && $realtime != host_edge_time)
            fail("host link outputs changed away from a host_clk edge");
    end

    always @(irq) begin
        if (pins_checked && rst_n && $realtime != core_edge_time)
            fail("irq changed away from a core_clk edge");
    end

    logic [4:0] previous_gain = '0;

    always @(negedge afe_clk) begin
        if (pins_checked && rst_n) begin
            if ($isunknown({afe_gain, afe_rx_en})) fail("afe_gain or afe_rx_en unknown");
            if (run_flags[RUN_AGC] && afe_rx_en && !afe_reset_expected && afe_gain !== previous_gain
                && previous_gain != 0) begin
                if (afe_gain != previous_gain + 1 && afe_gain != previous_gain - 1)
                    fail($sformatf("gain stepped from %0d to %0d", previous_gain, afe_gain));
                // Allow two cycles of handshake jitter between steps
                if (afe_cycle - last_gain_change < corr_taps - 2)
                    fail($sformatf("gain steps %0d afe_clk cycles apart", afe_cycle - last_gain_change));
                last_gain_change = afe_cycle;
            end
        end
        if (afe_rx_en === 1'b1) previous_gain = afe_gain;
    end

    always @(negedge host_clk) begin
        if (pins_checked && rst_n && $isunknown({host_dout, host_dout_valid, host_frame_start}))
            fail("host link outputs unknown");
    end

    bit [15:0] irq_enable = '0;

    always @(negedge core_clk) begin
        if (pins_checked && rst_n) begin
            if ($isunknown(irq)) fail("irq unknown");
            if (irq_enable == 0 && irq !== 1'b0) fail("irq high with every interrupt disabled");
        end
    end

    // Outputs held low while rst_n is low
    always @(negedge afe_clk or negedge host_clk or negedge core_clk) begin
        if (pins_checked && rst_n === 1'b0) begin
            if (afe_gain !== 5'd0 || afe_rx_en !== 1'b0 || host_dout_valid !== 1'b0
                || host_frame_start !== 1'b0 || irq !== 1'b0)
                fail("outputs not held low during rst_n");
        end
    end

    // Register access
    task automatic read_register(input int address, output logic [15:0] value, input bit second = 1'b0);
        longint limit;
        read_pending = 1'b1;
        read_is_snr = 1'b0;
        read_address = address;
        read_answered = 1'b0;
        send_packet({4'h2, 8'(address), 52'h0}, 3, PACKET_OTHER, 0, 0);

        // A second read while the reply is pending must be dropped without a reply
        if (second) send_packet({4'h2, 8'(address ^ 1), 52'h0}, 3, PACKET_OTHER, 0, 0);
        wait_host_idle();
        headers_since_read = 0;
        limit = core_cycle + 20000;
        while (!read_answered && core_cycle < limit) @(negedge core_clk);
        if (!read_answered) begin
            fail($sformatf("no reply to the read of register %02h", address));
            read_pending = 1'b0;
            value = 'x;
        end else begin
            value = read_reply[0];
        end
    endtask

    task automatic check_register(input int address, input logic [15:0] mask, input logic [15:0] expected,
                                  input bit second = 1'b0);
        logic [15:0] value;
        read_register(address, value, second);
        if ((value & mask) !== (expected & mask)) begin
            fail($sformatf("register %02h reads %04h, expected %04h under mask %04h", address, value,
                           expected, mask));
        end else begin
            note($sformatf("register %02h reads %04h as expected", address, value));
        end
    endtask

    // Read a register, compare it with the model and require it within tolerance of an ideal value
    task automatic check_register_near(input int address, input logic [15:0] mask, input logic [15:0] expected,
                                       input logic [15:0] ideal, input int tolerance);
        logic [15:0] value;
        int          distance;
        read_register(address, value);
        distance = int'($signed(value)) - int'($signed(ideal));
        if ((value & mask) !== (expected & mask)) begin
            fail($sformatf("register %02h reads %04h, expected %04h under mask %04h", address, value,
                           expected, mask));
        end else if (distance > tolerance || distance < -tolerance) begin
            fail($sformatf("register %02h reads %04h, more than %0d from the ideal %04h", address, value,
                           tolerance, ideal));
        end else begin
            note($sformatf("register %02h reads %04h as expected, %0d from the ideal %04h", address, value,
                           distance, ideal));
        end
    endtask

    task automatic check_snr(input int carrier, input logic [63:0] expected);
        longint limit;
        logic [63:0] value;
        read_pending = 1'b1;
        read_is_snr = 1'b1;
        read_address = carrier;
        read_answered = 1'b0;
        send_packet({4'h4, 3'b000, 9'(carrier), 48'h0}, 4, PACKET_OTHER, 0, 0);
        wait_host_idle();
        headers_since_read = 0;
        limit = core_cycle + 20000;
        while (!read_answered && core_cycle < limit) @(negedge core_clk);
        if (!read_answered) begin
            fail($sformatf("no reply to the SNR read of carrier %0d", carrier));
            read_pending = 1'b0;
            return;
        end
        value = {read_reply[0], read_reply[1], read_reply[2], read_reply[3]};
        if (value !== expected)
            fail($sformatf("SNR of carrier %0d is %016h, expected %016h", carrier, value, expected));
        else
            note($sformatf("SNR of carrier %0d is %016h as expected", carrier, value));
    endtask

    // AFE pins held through a datapath reset, the gain only while the AGC is off
    bit         afe_pins_held = 1'b0;
    logic [4:0] held_gain;
    logic       held_rx_en;

    always @(afe_gain or afe_rx_en) begin
        if (afe_pins_held && (afe_rx_en !== held_rx_en || (!run_flags[RUN_AGC] && afe_gain !== held_gain)))
            fail($sformatf("afe_gain %0d afe_rx_en %0b changed from %0d and %0b by the datapath reset", afe_gain, afe_rx_en,
                           held_gain, held_rx_en));
    end

    // A reset behind a whole packet must start well after the 6th core_clk edge from the launch of its last word,
    // while the next packet drains. The pins clear 11 to 16 core_clk edges after the reset starts (Interface, Resets),
    // so a clear at edge 35 to 62 puts the start between edges 19 and 51.
    localparam int BEHIND_EDGES_MIN = 35;
    localparam int BEHIND_EDGES_MAX = 62;

    // Soft resets and their port checks
    task automatic soft_reset(input logic [2:0] bits, input logic [4:0] gain, input bit drop_read, input bit tail,
                              input bit behind);
        int last_nibble;
        int edges;
        bit pins_cleared;
        logic [15:0] value;
        note($sformatf("SOFT_RESET %03b", bits));
        if (bits[0]) afe_reset_expected = 1'b1;

        // Hold the AFE pins from before the write to the end of the checks
        if (bits[2] && !bits[0]) begin
            held_gain = afe_gain;
            held_rx_en = afe_rx_en;
            afe_pins_held = 1'b1;
        end

        // A read whose reply is still waiting when the link reset drops it
        if (drop_read) begin
            read_pending = 1'b1;
            read_is_snr = 1'b0;
            read_address = 0;
            read_answered = 1'b0;
            read_must_drop = 1'b0;
            send_packet({4'h2, 8'h00, 52'h0}, 3, PACKET_OTHER, 0, 0);
            headers_since_read = 0;
        end
        write_register(8'h02, {13'b0, bits});
        wait_host_idle();
        last_nibble = last_nibble_cycle;
        if (bits[1] || bits[2]) cut_open_packet(1'b1, tail);

        // Count the core_clk edges from the launch of the last word of the whole packet ahead to the reset
        if (behind) begin
            edges = int'($floor((valid_fall_time - CORE_PHASE) / core_period + 0.001))
                  - int'($floor((last_word_launch - CORE_PHASE) / core_period + 0.001));
            if (valid_fall_time <= last_word_launch || last_word_launch == 0)
                fail("no reset seen behind a whole symbol packet");
            else if (edges < BEHIND_EDGES_MIN || edges > BEHIND_EDGES_MAX)
                fail($sformatf("pins cleared at core_clk edge %0d after the last word of the packet ahead, not %0d to %0d",
                               edges, BEHIND_EDGES_MIN, BEHIND_EDGES_MAX));
            else
                note($sformatf("pins cleared at core_clk edge %0d after the last word of the packet ahead", edges));
        end
        if (drop_read && !read_answered) read_must_drop = 1'b1;
        else if (drop_read) note("the read was answered before the reset");
        if (bits[2]) reset_tone_counts();
        idle_run = 0;
        idle_longest = 0;
        pins_cleared = 1'b0;
        while (host_cycle < last_nibble + 30) begin
            @(negedge afe_clk);
            if (afe_gain === 5'd0 && afe_rx_en === 1'b0) pins_cleared = 1'b1;
        end
        if (bits[0] && !pins_cleared) fail("afe_gain and afe_rx_en not cleared by the AFE reset");
        if ((bits[1] || bits[2]) && idle_longest < 10)
            fail($sformatf("host_dout_valid low for only %0d cycles during the reset", idle_longest));
        while (host_cycle < last_nibble + 30) @(negedge host_clk);

        // Read in the first cycle allowed after the reset
        read_must_drop = 1'b0;
        read_register(8'h02, value);
        if (value[2:0] !== 3'b000) fail($sformatf("SOFT_RESET busy flags %03b after the wait", value[2:0]));
        if (afe_rx_en !== 1'b1 || afe_gain !== gain)
            fail($sformatf("afe_gain %0d afe_rx_en %0b after the reset, expected %0d and 1", afe_gain, afe_rx_en,
                           gain));
        check_register(8'h0E, {13'b0, bits}, {13'b0, bits});
        if ((irq_enable[2:0] & bits) != 0 && irq !== 1'b1) fail("irq low with a reset done bit set and enabled");
        write_register(8'h0E, {13'b0, bits});
        wait_host_idle();
        repeat (60) @(posedge core_clk);
        if ((irq_enable[2:0] & bits) != 0 && irq !== 1'b0) fail("irq still high after the reset done bit was cleared");
        afe_pins_held = 1'b0;
        afe_reset_expected = 1'b0;
    endtask

    // Soft reset with the far clock stopped just after the write
    localparam int STRAY_WATCH_CYCLES = 200;
    localparam int AFE_CLEAR_CYCLES = 40;

    task automatic reset_with_stop(input logic [2:0] bits, input bit afe_side, input int delay, input int stopped,
                                   input logic [4:0] gain);
        bit pins_cleared;
        string clock_name;
        clock_name = afe_side ? "afe_clk" : "host_clk";
        note($sformatf("SOFT_RESET %03b with %s stopped %0d host_clk cycles after the write", bits, clock_name,
                       delay));
        if (bits[0]) afe_reset_expected = 1'b1;
        write_register(8'h02, {13'b0, bits});
        wait_host_idle();

        // Stop the far clock
        while (host_cycle < last_nibble_cycle + delay) @(negedge host_clk);
        if (afe_side) afe_clock_run = 1'b0;
        else host_clock_run = 1'b0;
        #1;

        // Close the open packet, so that any later word other than a header is an error
        if (!afe_side) begin
            if (packet_kind == KIND_SYMBOL && !packet_complete) begin
                previous_truncated = 1'b1;
                truncated_count++;
            end
            packet_cut = 1'b1;
            close_packet();
            stray_words = 0;
            stray_watch = 1'b1;
        end
        if (bits[2]) reset_tone_counts();
        note($sformatf("%s stopped for %0d core cycles", clock_name, stopped));
        repeat (stopped) @(posedge core_clk);

        // Run it again
        if (afe_side) afe_clock_run = 1'b1;
        else host_clock_run = 1'b1;
        host_restart_cycle = core_cycle;
        note($sformatf("%s runs again", clock_name));

        // Require quiet link pins until the next header
        if (!afe_side) begin
            repeat (STRAY_WATCH_CYCLES) @(negedge host_clk);
            stray_watch = 1'b0;
            if (stray_words != 0)
                fail($sformatf("%0d words without a header on the link after host_clk ran again", stray_words));
            else
                note("no words on the link after host_clk ran again");
        end

        // Require the AFE pins to clear, and the held gain to come back
        if (afe_side) begin
            pins_cleared = 1'b0;
            repeat (AFE_CLEAR_CYCLES) begin
                @(negedge afe_clk);
                if (afe_gain === 5'd0 && afe_rx_en === 1'b0) pins_cleared = 1'b1;
            end
            if (!pins_cleared) fail("afe_gain and afe_rx_en not cleared after afe_clk ran again");
            else note("afe_gain and afe_rx_en cleared after afe_clk ran again");
            if (afe_rx_en !== 1'b1 || afe_gain !== gain)
                fail($sformatf("afe_gain %0d afe_rx_en %0b after the reset, expected %0d and 1", afe_gain,
                               afe_rx_en, gain));
        end
        afe_reset_expected = 1'b0;
    endtask

    task automatic pin_reset(input int low_ns);
        int released;
        logic [15:0] value;
        note("rst_n low");
        afe_reset_expected = 1'b1;
        #(3.3);
        rst_n = 1'b0;
        irq_enable = '0;
        cut_open_packet(1'b0);
        if (read_pending) read_must_drop = 1'b1;
        #1;
        if (afe_gain !== 5'd0 || afe_rx_en !== 1'b0 || host_dout_valid !== 1'b0
            || host_frame_start !== 1'b0 || irq !== 1'b0)
            fail("outputs not cleared at once by rst_n");
        #(real'(low_ns) - 1.0);

        // Hold a read command on host_din across the release
        wait_host_idle();
        @(negedge host_clk);
        hold_valid_over_reset = 1'b1;
        host_din_valid = 1'b1;
        host_din = 4'h2;
        #(13.0);
        rst_n = 1'b1;
        released = host_cycle;
        release_cycle = core_cycle;
        reset_tone_counts();
        note("rst_n released");
        while (host_cycle < released + 2) @(negedge host_clk);
        host_din_valid = 1'b0;
        host_din = '0;
        hold_valid_over_reset = 1'b0;
        last_start = -1000;

        // First packet 8 host_clk cycles after the release
        while (host_cycle < released + 6) @(negedge host_clk);
        read_pending = 1'b0;
        read_must_drop = 1'b0;
        read_register(8'h00, value);
        if (value !== 16'h5052) fail($sformatf("ID reads %04h after rst_n", value));
        check_register(8'h11, 16'hffff, 16'h0000);
        afe_reset_expected = 1'b0;
        previous_truncated = 1'b0;
        truncated_count = 0;
    endtask

    // Script interpreter
    initial begin : run
        int pc;
        logic [31:0] word;
        logic [7:0] op;
        logic [23:0] argument;
        #0;
        for (int s = 0; s < SLOTS; s++) begin
            tone_serial[s] = 0;
            tone_base[s] = 0;
            for (int k = 0; k < CARRIERS; k++) tone_shadow[s][k] = 8'h00;
            tone_done[s][0] = 0;
            tone_history[s][0] = '0;
        end

        // Reset
        rst_n = 1'b0;
        #(200.0);
        pins_checked = 1'b1;
        rst_n = 1'b1;
        release_cycle = core_cycle;
        repeat (8) @(posedge host_clk);

        pc = program_start;
        forever begin
            word = script[pc];
            op = word[31:24];
            argument = word[23:0];
            pc++;
            case (op)
                OP_WAIT_AFE: begin
                    if (afe_cycle > int'(argument))
                        note($sformatf("script late: afe cycle %0d, wanted %0d", afe_cycle, argument));
                    while (afe_cycle < int'(argument)) @(negedge afe_clk);
                end
                OP_STREAM: begin
                    if (afe_cycle >= int'(argument))
                        fail($sformatf("script reached the stream start late, afe cycle %0d for %0d", afe_cycle, argument));
                    stream_start = int'(argument);
                    while (afe_cycle < stream_start) @(negedge afe_clk);
                    if (afe_rx_en !== 1'b1) fail("stream starts while afe_rx_en is low");
                    note($sformatf("stream starts at afe cycle %0d", stream_start));
                end
                OP_REG_WRITE: begin
                    write_register(argument[7:0], script[pc][15:0]);
                    pc++;
                end
                OP_REG_READ: begin
                    check_register(int'(argument[7:0]), script[pc][31:16], script[pc][15:0], argument[16]);
                    pc++;
                end
                OP_TONE_WRITE: begin
                    write_tone(int'(argument[20:17]), int'(argument[16:8]), argument[7:0], argument[23:21]);
                end
                OP_TONE_LOAD: begin
                    int slot;
                    slot = int'(argument[3:0]);
                    for (int k = 0; k < CARRIERS; k++)
                        write_tone(slot, k, loading_entry(slot, k, script[pc + k / 32][k % 32]));
                    pc += CARRIERS / 32;
                end
                OP_SNR_READ: begin
                    check_snr(int'(argument[8:0]), {script[pc], script[pc + 1]});
                    pc += 2;
                end
                OP_RAW: begin
                    logic [63:0] nibbles;
                    nibbles = {script[pc], script[pc + 1]};
                    send_packet(nibbles, int'(argument[4:0]), PACKET_OTHER, 0, 0);
                    pc += 2;
                end
                OP_WAIT_SYMBOLS: begin
                    longint limit;
                    limit = core_cycle + 40000 + 5 * (stream_length - (afe_cycle - stream_start));
                    while (next_record < int'(argument) && core_cycle < limit) @(negedge host_clk or negedge core_clk);
                    if (next_record < int'(argument))
                        fail($sformatf("symbol packet %0d did not arrive", argument));
                end
                OP_SOFT_RESET: begin
                    soft_reset(argument[2:0], argument[12:8], argument[16], argument[17], argument[18]);
                end
                OP_PIN_RESET: begin
                    pin_reset(int'(argument));
                end
                OP_HOST_STOP: begin
                    note($sformatf("host_clk stopped for %0d cycles", argument));
                    host_clock_run = 1'b0;
                    #(40.0 * real'(argument));
                    host_clock_run = 1'b1;
                    host_restart_cycle = core_cycle;
                    note("host_clk runs again");
                end
                OP_WAIT_HOST: begin
                    int target;
                    target = host_cycle + int'(argument);
                    while (host_cycle < target) @(negedge host_clk);
                end
                OP_CHECK_PINS: begin
                    if (afe_gain !== argument[4:0] || afe_rx_en !== argument[8])
                        fail($sformatf("afe_gain %0d afe_rx_en %0b, expected %0d and %0b", afe_gain, afe_rx_en,
                                       argument[4:0], argument[8]));
                end
                OP_CHECK_IRQ: begin
                    if (irq !== argument[0]) fail($sformatf("irq is %0b, expected %0b", irq, argument[0]));
                end
                OP_WAIT_PACKET: begin
                    longint limit;
                    limit = core_cycle + 40000 + 5 * (stream_length - (afe_cycle - stream_start));
                    while (!(packet_record == int'(argument) && packet_words >= int'(script[pc]))
                           && (next_record <= int'(argument) || (packet_record == int'(argument) && !packet_complete))
                           && core_cycle < limit)
                        @(negedge host_clk or negedge core_clk);
                    if (!(packet_record == int'(argument) && packet_words >= int'(script[pc])))
                        fail($sformatf("did not see word %0d of symbol packet %0d", script[pc], argument));
                    pc++;
                end
                OP_DRAIN: begin
                    wait_host_idle();
                end
                OP_IRQ_ENABLE: begin
                    if (argument[15:0] != 0) irq_enable = argument[15:0];
                    write_register(8'h0D, argument[15:0]);
                    wait_host_idle();
                    repeat (60) @(posedge core_clk);
                    irq_enable = argument[15:0];
                end
                OP_SPACING: begin
                    if (argument[23]) packet_spacing = int'(argument[15:0]);
                    else tone_spacing = int'(argument[15:0]);
                end
                OP_REG_NEAR: begin
                    check_register_near(int'(argument[7:0]), script[pc + 1][31:16], script[pc + 1][15:0],
                                        script[pc][15:0], int'(script[pc][31:16]));
                    pc += 2;
                end
                OP_ZC_LEVEL: begin
                    while (core_cycle < release_cycle + longint'(argument[22:0])) @(negedge core_clk);
                    @(negedge core_clk);
                    zc_in = argument[23];
                    note($sformatf("zc_in set to %0b %0d core cycles after the last release", argument[23],
                                   core_cycle - release_cycle));
                end
                OP_RESET_STOP: begin
                    reset_with_stop(argument[2:0], argument[3], int'(argument[7:4]), int'(script[pc]),
                                    argument[12:8]);
                    pc++;
                end
                OP_END: begin
                    finish_run();
                end
                default: begin
                    fail($sformatf("unknown script operation %02h at %0d", op, pc - 1));
                    finish_run();
                end
            endcase
        end
    end

    // End of the run
    task automatic finish_run();
        longint limit;
        limit = core_cycle + 60000;
        while ((next_record < record_count || !packet_complete) && core_cycle < limit)
            @(negedge host_clk or negedge core_clk);
        while (next_record < record_count && record_flag(next_record, FLAG_OPTIONAL)) next_record++;

        // Watch for stray packets a while longer
        limit = core_cycle + 8000;
        while (core_cycle < limit) @(negedge core_clk);
        if (next_record < record_count)
            fail($sformatf("only %0d of %0d symbol packets arrived", next_record, record_count));
        if (!packet_complete) fail("last packet incomplete");
        if (interval_count > 0) begin
            note($sformatf("%0d symbol intervals, mean %0d, longest %0d core cycles", interval_count,
                           (interval_sum + interval_count / 2) / interval_count, interval_max));
        end
        if (run_flags[RUN_THROUGHPUT]) begin
            if (interval_count == 0) fail("no symbol intervals to measure");
            else $display("FIGURE symbol_cycles%s %0d", test_name == "workload" ? "" : {"_", test_name},
                          (interval_sum + interval_count / 2) / interval_count);
            if (interval_max > SYMBOL_SPACING_MAX)
                fail($sformatf("symbol spacing up to %0d core cycles", interval_max));
            power_windows();
        end
        note($sformatf("%0d symbol packets received, %0d truncated, %0d errors", received_records,
                       truncated_count, error_count));
        finished = 1'b1;
        if (error_count == 0) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
        wait (1'b0);
    endtask

    // Link words of throughput runs, for the power windows
    localparam int LINK_IDLE_MAX = 32;

    realtime link_word_times [$];

    always @(negedge host_clk) begin
        if (run_flags[RUN_THROUGHPUT] && host_dout_valid === 1'b1) link_word_times.push_back($realtime);
    end

    function automatic int link_words(input realtime from_time, input realtime to_time);
        int count = 0;
        foreach (link_word_times[i])
            if (link_word_times[i] >= from_time && link_word_times[i] < to_time) count++;
        return count;
    endfunction

    // Longest time without a link word, in host_clk cycles
    function automatic int link_idle(input realtime from_time, input realtime to_time);
        realtime previous = from_time;
        realtime longest = 0;
        foreach (link_word_times[i]) begin
            if (link_word_times[i] >= from_time && link_word_times[i] < to_time) begin
                if (link_word_times[i] - previous > longest) longest = link_word_times[i] - previous;
                previous = link_word_times[i];
            end
        end
        if (to_time - previous > longest) longest = to_time - previous;
        return int'(longest / (2.0 * HOST_HALF));
    endfunction

    // Power windows around the marked symbol
    task automatic power_windows();
        for (int r = 0; r < record_count; r++) begin
            if (record_flag(r, FLAG_FIGURE) && !header_time_of.exists(r)) begin
                fail("no header of the symbol that marks the power windows");
                return;
            end
            if (record_flag(r, FLAG_FIGURE)) begin
                logic [15:0] header;
                realtime release_time;
                realtime fft_start;
                realtime fft_end;
                realtime est_start;
                realtime est_end;
                int      fft_words;
                int      est_idle;

                // Require the pass of an SNR symbol, which updates chan_est and writes slot_snr
                header = record_word(r, 0);
                if (!header[12] || header[13] || header[11])
                    fail($sformatf("symbol %0d marks the power windows but is not a training symbol after the first of its frame (header %04h)",
                                   r, header));

                // Passes 2 to 10 run from 532 to 5,320 cycles after the last sample, while the
                // previous packet drains until about 5,160
                release_time = capture_time[record_index(r, 4)];
                fft_start = release_time + 1000.0 * core_period;
                fft_end = fft_start + 1200.0 * core_period;
                $display("FIGURE fft_window_start_ns %0d", longint'(fft_start));
                $display("FIGURE fft_window_end_ns %0d", longint'(fft_end));

                // The estimator pass of at most 1,100 cycles ends a FIFO crossing before the header
                est_start = header_time_of[r] - 1150.0 * core_period;
                est_end = est_start + 1200.0 * core_period;
                $display("FIGURE est_window_start_ns %0d", longint'(est_start));
                $display("FIGURE est_window_end_ns %0d", longint'(est_end));
                if (fft_start < release_time + 532.0 * core_period || fft_end > release_time + 5320.0 * core_period
                    || fft_end > est_start)
                    fail("the FFT window leaves passes 2 to 10 of the marked symbol");

                // Check that the link streams in both windows
                fft_words = link_words(fft_start, fft_end);
                est_idle = link_idle(est_start, header_time_of[r]);
                note($sformatf("power windows on symbol %0d: %0d link words in the FFT window, the estimator window idle for at most %0d host cycles before the header",
                               r, fft_words, est_idle));
                if (fft_words < int'(1200.0 * core_period / (2.0 * HOST_HALF)))
                    fail("the link idles in the FFT window");
                if (est_idle > LINK_IDLE_MAX)
                    fail($sformatf("the link idles for %0d host cycles in the estimator window", est_idle));
                return;
            end
        end
    endtask

    // Watchdog
    initial begin : watchdog
        real limit_us;
        #1;
        limit_us = real'(script[2]);
        #(limit_us * 1000.0);
        if (!finished) begin
            $display("[%9.3f us] watchdog: run still going, next record %0d of %0d", now_us(), next_record,
                     record_count);
            $display("BENCH FAIL");
            $finish;
        end
    end

endmodule
