// Estimator testbench

`timescale 1ns / 1ps

module tb_estimator;

    import prx_pkg::*;

    localparam int MAX_SYMBOLS    = 64;
    localparam int MAX_WRITES     = 8192;
    localparam int PASS_LENGTH    = 1035;
    localparam int OFFSET_LATENCY = 36;
    localparam int P10_LATENCY    = 11;
    localparam int PHASE_GAP      = 0;
    localparam int PHASE_PASS10   = 1;
    localparam int PHASE_PASS     = 2;

    logic clk = 1'b0;
    logic rst_n;

    always #4 clk = ~clk;

    // Memories
    logic         chan_est_en, tone_map_en, slot_snr_en;
    logic         chan_est_we, tone_map_we, slot_snr_we;
    logic [8:0]   chan_est_addr, tone_map_addr, slot_snr_addr;
    logic [63:0]  chan_est_wdata, tone_map_wdata, slot_snr_wdata;
    logic [63:0]  chan_est_wmask, tone_map_wmask, slot_snr_wmask;
    logic [63:0]  chan_est_rdata, tone_map_rdata, slot_snr_rdata;

    prx_sram_512x64 u_chan_est (.clk, .en(chan_est_en), .we(chan_est_we), .addr(chan_est_addr), .wdata(chan_est_wdata), .wmask(chan_est_wmask), .rdata(chan_est_rdata));
    prx_sram_512x64 u_tone_map (.clk, .en(tone_map_en), .we(tone_map_we), .addr(tone_map_addr), .wdata(tone_map_wdata), .wmask(tone_map_wmask), .rdata(tone_map_rdata));
    prx_sram_512x64 u_slot_snr (.clk, .en(slot_snr_en), .we(slot_snr_we), .addr(slot_snr_addr), .wdata(slot_snr_wdata), .wmask(slot_snr_wmask), .rdata(slot_snr_rdata));

    // Unit under test
    logic         fft_done;
    sym_info_t    fft_info;
    logic         est_b_rd_en;
    logic [9:0]   est_b_rd_addr;
    logic [31:0]  est_b_rd_data;
    logic         p10_grant;
    logic         p10_issue;
    logic         p10_want;
    logic [8:0]   p10_issue_carrier;
    logic         p10_out_valid;
    logic [8:0]   p10_out_carrier;
    logic [31:0]  p10_out_data;
    logic         offset_enable;
    logic         erasure_enable;
    logic [3:0]   rotate_shift;
    logic [3:0]   kick_shift;
    logic [3:0]   integral_shift;
    logic         est_busy;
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
    logic         offset_valid;
    logic [7:0]   offset_symbol;
    logic [23:0]  offset_kick;
    logic [23:0]  offset_delta;

    // The FFT issues only in a cycle with the grant
    assign p10_issue = p10_want & p10_grant;

    prx_estimator dut (
        .clk,
        .rst_n,
        .scan_en (1'b0),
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
        .offset_enable,
        .erasure_enable,
        .rotate_shift,
        .kick_shift,
        .integral_shift,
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

    // Vectors from the model
    logic [47:0] symbol_vector [MAX_SYMBOLS];
    logic [31:0] setb_vector   [MAX_SYMBOLS * 1024];
    logic [63:0] chan_vector   [MAX_SYMBOLS * 512];
    logic [63:0] snr_vector    [MAX_SYMBOLS * 512];
    logic [29:0] header_vector [MAX_SYMBOLS];
    logic [56:0] offset_vector [MAX_SYMBOLS];
    logic [31:0] tone_vector   [MAX_WRITES];
    logic [31:0] counts        [2];

    integer symbol_count;
    integer write_count;
    integer errors = 0;
    longint cycle = 0;

    always @(posedge clk) cycle <= cycle + 1;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) $display("cycle %0d: ERROR %s", cycle, message);
    endtask

    // Shared state between the processes
    integer current = -1;
    integer passes_done = 0;
    longint done_cycle = -1;
    logic   hold_expected = 1'b0;
    logic   update_symbol = 1'b0;
    logic   clear_pending = 1'b0;
    logic   clear_straddled = 1'b0;

    // Set B behind the FFT, three cycles from request to data
    logic [31:0] setb_word [1024];
    logic        b_valid [1:3];
    logic [31:0] b_data [1:3];

    always @(posedge clk) begin
        b_valid[1] <= est_b_rd_en;
        b_data[1]  <= est_b_rd_en ? setb_word[est_b_rd_addr] : $urandom;
        b_valid[2] <= b_valid[1];
        b_data[2]  <= b_data[1];
        b_valid[3] <= b_valid[2];
        b_data[3]  <= b_data[2];
    end

    assign est_b_rd_data = b_valid[3] ? b_data[3] : 32'hdead_beef;

    // Tone-map write queue, served in order
    integer tone_queue [$];
    integer tone_acked = 0;

    task automatic enqueue_writes(input integer target, input integer phase);
        for (int index = 0; index < write_count; index++) begin
            if (tone_vector[index][31:24] == 8'(target) && tone_vector[index][23:20] == 4'(phase)) begin
                tone_queue.push_back(index);
            end
        end
    endtask

    initial begin : tone_writer
        tm_wr_req = 1'b0;
        forever begin
            @(posedge clk);
            #1;
            if (tone_queue.size() > 0) begin
                tm_wr_req     = 1'b1;
                tm_wr_slot    = tone_vector[tone_queue[0]][19:17];
                tm_wr_carrier = tone_vector[tone_queue[0]][16:8];
                tm_wr_entry   = tone_vector[tone_queue[0]][7:0];
            end else begin
                tm_wr_req = 1'b0;
            end
            @(negedge clk);
            if (tm_wr_req && tm_wr_ack) begin
                void'(tone_queue.pop_front());
                tone_acked++;
            end
        end
    end

    // Host link reads of staged words and SNR words
    longint staged_due [$];
    logic [31:0] staged_expected [$];
    longint snr_due [$];
    logic [63:0] snr_expected [$];
    integer staged_reads = 0;
    integer staged_in_pass10 = 0;
    integer snr_reads = 0;
    logic   in_pass10 = 1'b0;
    logic   reads_paused = 1'b0;

    initial begin : staged_reader
        logic granted;
        granted = 1'b0;
        staged_req = 1'b0;
        staged_carrier = '0;
        forever begin
            @(posedge clk);
            #1;
            if (granted) staged_req = 1'b0;
            if (!staged_req && passes_done > 0 && !reads_paused && ($urandom % 100) < (in_pass10 ? 30 : 8)) begin
                staged_req = 1'b1;
                staged_carrier = 9'($urandom);
            end
            @(negedge clk);
            granted = staged_req & staged_grant;
            if (granted) begin
                staged_due.push_back(cycle + 3);
                staged_expected.push_back(chan_vector[(passes_done - 1) * 512 + staged_carrier][63:32]);
                staged_reads++;
                if (in_pass10) staged_in_pass10++;
            end
        end
    end

    initial begin : snr_reader
        logic granted;
        granted = 1'b0;
        snr_req = 1'b0;
        snr_carrier = '0;
        forever begin
            @(posedge clk);
            #1;
            if (granted) snr_req = 1'b0;
            if (!snr_req && passes_done > 0 && !reads_paused && !clear_pending && !snr_clear_busy && ($urandom % 100) < 6) begin
                snr_req = 1'b1;
                snr_carrier = 9'($urandom);
            end
            @(negedge clk);
            granted = snr_req & snr_grant;
            if (granted) begin
                if (snr_clear_busy || clear_pending) fail("SNR read granted during a clear");
                snr_due.push_back(cycle + 3);
                snr_expected.push_back(snr_vector[(passes_done - 1) * 512 + snr_carrier]);
                snr_reads++;
            end
        end
    end

    // Checks every cycle
    integer offsets_seen = 0;
    logic   offset_expected_pending = 1'b0;

    always @(negedge clk) begin
        if (rst_n) begin
            // Grants
            if (staged_grant && est_busy) fail("staged read granted during the pass");
            if (snr_grant && est_busy) fail("SNR read granted during the pass");
            if (p10_grant !== (!staged_req && !est_busy)) fail("p10_grant does not follow the reader and the pass");
            if (staged_grant !== (staged_req && !est_busy)) fail("staged_grant rule");
            if (tm_wr_ack && (hold_expected || est_busy || p10_issue)) fail("tone-map write acknowledged while held");
            if (chan_est_en && chan_est_we && !est_busy) fail("chan_est written outside the pass");
            if (est_busy && cycle > done_cycle + 1 && slot_snr_en && slot_snr_we && !update_symbol) fail("slot_snr written during a pass without SNR update");
            if (est_busy && snr_clear_busy) clear_straddled = 1'b1;

            // Hold window from the first hand-over to the end of the pass
            if (p10_issue) hold_expected = 1'b1;
            if (pass_done) hold_expected = 1'b0;

            // Pass timing against fft_done
            if (done_cycle >= 0) begin
                if (est_busy !== (cycle >= done_cycle + 1 && cycle <= done_cycle + PASS_LENGTH)) fail("est_busy timing");
                if (pass_start !== (cycle == done_cycle + 1)) fail("pass_start timing");
                if (pass_done !== (cycle == done_cycle + PASS_LENGTH)) fail("pass_done timing");
            end
            if (pass_done) begin
                if (header_info !== header_vector[current]) begin
                    fail($sformatf("symbol %0d header %h, expected %h", current, header_info, header_vector[current]));
                end
                passes_done = current + 1;
            end

            // Read returns
            if (staged_valid) begin
                if (staged_due.size() == 0 || staged_due[0] != cycle) begin
                    fail("staged_valid without a read due");
                end else begin
                    if (staged_data !== staged_expected[0]) fail($sformatf("staged word %h, expected %h", staged_data, staged_expected[0]));
                    void'(staged_due.pop_front());
                    void'(staged_expected.pop_front());
                end
            end else if (staged_due.size() > 0 && staged_due[0] <= cycle) begin
                fail("staged read not returned after three cycles");
                void'(staged_due.pop_front());
                void'(staged_expected.pop_front());
            end
            if (snr_valid) begin
                if (snr_due.size() == 0 || snr_due[0] != cycle) begin
                    fail("snr_valid without a read due");
                end else begin
                    if (snr_data !== snr_expected[0]) fail($sformatf("SNR word %h, expected %h", snr_data, snr_expected[0]));
                    void'(snr_due.pop_front());
                    void'(snr_expected.pop_front());
                end
            end else if (snr_due.size() > 0 && snr_due[0] <= cycle) begin
                fail("SNR read not returned after three cycles");
                void'(snr_due.pop_front());
                void'(snr_expected.pop_front());
            end

            // Corrections, exactly OFFSET_LATENCY cycles after fft_done
            if (offset_valid) begin
                if (!offset_expected_pending || cycle != done_cycle + OFFSET_LATENCY) begin
                    fail($sformatf("unexpected correction for symbol %0d", current));
                end else if ({offset_symbol, offset_kick, offset_delta} !== offset_vector[current][55:0]) begin
                    fail($sformatf("symbol %0d correction %h %h %h, expected %h", current, offset_symbol,
                                   offset_kick, offset_delta, offset_vector[current][55:0]));
                end
                offsets_seen++;
                offset_expected_pending = 1'b0;
            end
            if (offset_expected_pending && cycle > done_cycle + OFFSET_LATENCY) begin
                fail($sformatf("symbol %0d correction missing", current));
                offset_expected_pending = 1'b0;
            end
            if (clear_pending && snr_clear_busy) clear_pending = 1'b0;
        end
    end

    // Clock gate edges by phase. Each edge is counted in the phase of the
    // cycle whose enable it takes, and so is each expected edge.
    localparam int GATES           = 12;
    localparam int GATE_SYMBOL     = 0;
    localparam int GATE_HEADER     = 1;
    localparam int GATE_MAP_WRITE  = 2;
    localparam int GATE_CHAN_WRITE = 3;
    localparam int GATE_SNR_DATA   = 4;
    localparam int GATE_SUMS       = 5;
    localparam int GATE_TAU        = 6;
    localparam int GATE_OFFSET     = 7;
    localparam int GATE_DELTA      = 8;
    localparam int GATE_DIVIDE     = 9;
    localparam int GATE_PRODUCTS   = 10;
    localparam int GATE_PIPELINE   = 11;
    localparam int SETTLE_CYCLES   = 8;
    localparam int DIVIDE_STEPS    = 25;
    localparam int ODD_PASS_CYCLES = 517;

    function automatic string gate_name(input integer gate);
        case (gate)
            GATE_SYMBOL:     return "u_symbol_gate";
            GATE_HEADER:     return "u_header_gate";
            GATE_MAP_WRITE:  return "u_map_write_gate";
            GATE_CHAN_WRITE: return "u_chan_write_gate";
            GATE_SNR_DATA:   return "u_snr_data_gate";
            GATE_SUMS:       return "u_accumulate.u_sums_gate";
            GATE_TAU:        return "u_correction.u_tau_gate";
            GATE_OFFSET:     return "u_correction.u_offset_gate";
            GATE_DELTA:      return "u_correction.u_delta_gate";
            GATE_PRODUCTS:   return "u_products_gate";
            GATE_PIPELINE:   return "u_accumulate.u_pipeline_gate";
            default:         return "u_correction.u_divider.u_divide_gate";
        endcase
    endfunction

    longint gate_edges    [GATES][3];
    longint gate_expected [GATES][3];
    integer cycle_phase = PHASE_GAP;
    logic   pass10_phase = 1'b0;
    logic   map_open = 1'b1;
    logic [7:1] hand_over_delay = '0;
    logic [P10_LATENCY:1] issue_delay = '0;
    integer passes_run = 0;
    integer frame_starts = 0;
    integer snr_passes = 0;
    integer clears_started = 0;
    logic   clear_start_seen = 1'b0;

    initial begin
        for (int gate = 0; gate < GATES; gate++) begin
            for (int phase = 0; phase < 3; phase++) begin
                gate_edges[gate][phase] = 0;
                gate_expected[gate][phase] = 0;
            end
        end
    end

    always @(posedge dut.u_symbol_gate.gclk)                         if (rst_n) gate_edges[GATE_SYMBOL][cycle_phase]++;
    always @(posedge dut.u_header_gate.gclk)                         if (rst_n) gate_edges[GATE_HEADER][cycle_phase]++;
    always @(posedge dut.u_map_write_gate.gclk)                      if (rst_n) gate_edges[GATE_MAP_WRITE][cycle_phase]++;
    always @(posedge dut.u_chan_write_gate.gclk)                     if (rst_n) gate_edges[GATE_CHAN_WRITE][cycle_phase]++;
    always @(posedge dut.u_snr_data_gate.gclk)                       if (rst_n) gate_edges[GATE_SNR_DATA][cycle_phase]++;
    always @(posedge dut.u_accumulate.u_sums_gate.gclk)              if (rst_n) gate_edges[GATE_SUMS][cycle_phase]++;
    always @(posedge dut.u_correction.u_tau_gate.gclk)               if (rst_n) gate_edges[GATE_TAU][cycle_phase]++;
    always @(posedge dut.u_correction.u_offset_gate.gclk)            if (rst_n) gate_edges[GATE_OFFSET][cycle_phase]++;
    always @(posedge dut.u_correction.u_delta_gate.gclk)             if (rst_n) gate_edges[GATE_DELTA][cycle_phase]++;
    always @(posedge dut.u_correction.u_divider.u_divide_gate.gclk)  if (rst_n) gate_edges[GATE_DIVIDE][cycle_phase]++;
    always @(posedge dut.u_products_gate.gclk)                       if (rst_n) gate_edges[GATE_PRODUCTS][cycle_phase]++;
    always @(posedge dut.u_accumulate.u_pipeline_gate.gclk)          if (rst_n) gate_edges[GATE_PIPELINE][cycle_phase]++;

    // Expect the edges from the bench's own view of the pass and the requests
    always @(negedge clk) begin
        logic   in_pass;
        logic   odd_cycle;
        longint offset_cycle;
        if (rst_n) begin
            in_pass      = (done_cycle >= 0) && (cycle > done_cycle) && (cycle <= done_cycle + PASS_LENGTH);
            odd_cycle    = in_pass && ((cycle - done_cycle - 1) % 2 == 1);
            offset_cycle = done_cycle + OFFSET_LATENCY;
            cycle_phase  = (fft_done || in_pass) ? PHASE_PASS : pass10_phase ? PHASE_PASS10 : PHASE_GAP;

            if (fft_done && !in_pass) begin
                gate_expected[GATE_SYMBOL][cycle_phase]++;
                passes_run++;
                if (fft_info.first_of_frame) frame_starts++;
                if (update_symbol) snr_passes++;
            end
            if (done_cycle >= 0 && cycle == done_cycle + 1) gate_expected[GATE_HEADER][cycle_phase]++;
            if (tm_wr_req && map_open && !in_pass) gate_expected[GATE_MAP_WRITE][cycle_phase]++;
            if (odd_cycle) gate_expected[GATE_CHAN_WRITE][cycle_phase]++;
            if ((odd_cycle && update_symbol) || snr_clear_busy) gate_expected[GATE_SNR_DATA][cycle_phase]++;
            if (hand_over_delay[7]) gate_expected[GATE_SUMS][cycle_phase]++;
            if (offset_expected_pending && cycle == offset_cycle - 2) gate_expected[GATE_TAU][cycle_phase]++;
            if (offset_expected_pending && cycle == offset_cycle - 1) gate_expected[GATE_OFFSET][cycle_phase]++;
            if ((offset_expected_pending && cycle == offset_cycle - 1) ||
                (done_cycle >= 0 && cycle == done_cycle + SETTLE_CYCLES && fft_info.first_of_frame)) begin
                gate_expected[GATE_DELTA][cycle_phase]++;
            end
            if ((done_cycle >= 0 && cycle == done_cycle + SETTLE_CYCLES) ||
                (offset_expected_pending && cycle > done_cycle + SETTLE_CYCLES && cycle <= done_cycle + SETTLE_CYCLES + DIVIDE_STEPS)) begin
                gate_expected[GATE_DIVIDE][cycle_phase]++;
            end
            if (in_pass || (|issue_delay[P10_LATENCY-1:1]) || p10_out_valid || (|hand_over_delay[2:1])) gate_expected[GATE_PRODUCTS][cycle_phase]++;
            if (p10_out_valid || (|hand_over_delay[6:1])) gate_expected[GATE_PIPELINE][cycle_phase]++;
            if (snr_clear_start && !clear_start_seen) clears_started++;
            clear_start_seen = snr_clear_start;

            // Follow the map's hold and the hand-over for the next cycles
            if (p10_issue) begin
                map_open = 1'b0;
            end else if (pass_done) begin
                map_open = 1'b1;
            end
            hand_over_delay = {hand_over_delay[6:1], p10_out_valid};
            issue_delay = {issue_delay[P10_LATENCY-1:1], p10_issue};
        end
    end

    // Compare every gate and phase, then the totals that the plan derives
    task automatic check_gate_edges();
        integer skew;
        longint total;
        if ($value$plusargs("gate_skew=%d", skew)) begin
            $display("tb: expected edges of u_chan_write_gate in the pass raised by %0d", skew);
            gate_expected[GATE_CHAN_WRITE][PHASE_PASS] += skew;
        end
        for (int gate = 0; gate < GATES; gate++) begin
            $display("gate %s: gap %0d/%0d, pass 10 %0d/%0d, pass %0d/%0d (edges/expected)", gate_name(gate),
                     gate_edges[gate][PHASE_GAP], gate_expected[gate][PHASE_GAP],
                     gate_edges[gate][PHASE_PASS10], gate_expected[gate][PHASE_PASS10],
                     gate_edges[gate][PHASE_PASS], gate_expected[gate][PHASE_PASS]);
            for (int phase = 0; phase < 3; phase++) begin
                if (gate_edges[gate][phase] != gate_expected[gate][phase]) begin
                    fail($sformatf("gate %s has %0d edges in the %s phase, expected %0d", gate_name(gate),
                                   gate_edges[gate][phase], phase == PHASE_GAP ? "gap" : phase == PHASE_PASS10 ? "pass 10" : "pass",
                                   gate_expected[gate][phase]));
                end
            end
        end

        // Totals over the run
        total = gate_edges[GATE_SYMBOL][PHASE_PASS] + gate_edges[GATE_SYMBOL][PHASE_PASS10] + gate_edges[GATE_SYMBOL][PHASE_GAP];
        if (total != passes_run) fail($sformatf("u_symbol_gate %0d edges for %0d passes", total, passes_run));
        if (gate_edges[GATE_HEADER][PHASE_PASS] != passes_run) fail("u_header_gate not one edge per pass");
        if (gate_edges[GATE_CHAN_WRITE][PHASE_PASS] != ODD_PASS_CYCLES * passes_run) fail("u_chan_write_gate not 517 edges per pass");
        total = gate_edges[GATE_SUMS][PHASE_PASS] + gate_edges[GATE_SUMS][PHASE_PASS10];
        if (total != 512 * passes_run || gate_edges[GATE_SUMS][PHASE_GAP] != 0) fail("u_sums_gate not one edge per pass-10 carrier");
        if (gate_edges[GATE_TAU][PHASE_PASS] != offsets_seen) fail("u_tau_gate not one edge per correction");
        if (gate_edges[GATE_OFFSET][PHASE_PASS] != offsets_seen) fail("u_offset_gate not one edge per correction");
        if (gate_edges[GATE_DELTA][PHASE_PASS] != offsets_seen + frame_starts) fail("u_delta_gate not one edge per correction and frame start");
        if (gate_edges[GATE_DIVIDE][PHASE_PASS] != passes_run + DIVIDE_STEPS * offsets_seen) fail("u_divide_gate not 1 + 25 edges per division");
        if (gate_edges[GATE_PRODUCTS][PHASE_PASS] != (PASS_LENGTH + 1) * passes_run || gate_edges[GATE_PRODUCTS][PHASE_GAP] != 0 ||
            gate_edges[GATE_PRODUCTS][PHASE_PASS10] < 512 * passes_run) begin
            fail("u_products_gate not 1036 edges per pass, none in the gap and one or more per pass-10 carrier");
        end
        total = gate_edges[GATE_PIPELINE][PHASE_PASS] + gate_edges[GATE_PIPELINE][PHASE_PASS10];
        if (total < 518 * passes_run || total > 7 * 512 * passes_run || gate_edges[GATE_PIPELINE][PHASE_GAP] != 0) begin
            fail("u_pipeline_gate outside 518 to 3584 edges per pass-10 round");
        end
        total = gate_edges[GATE_MAP_WRITE][PHASE_GAP] + gate_edges[GATE_MAP_WRITE][PHASE_PASS10] + gate_edges[GATE_MAP_WRITE][PHASE_PASS];
        if (total < tone_acked || total > tone_acked + passes_run) fail("u_map_write_gate outside writes to writes + passes");
        total = gate_edges[GATE_SNR_DATA][PHASE_GAP] + gate_edges[GATE_SNR_DATA][PHASE_PASS10] + gate_edges[GATE_SNR_DATA][PHASE_PASS];
        if (total < ODD_PASS_CYCLES * snr_passes || total < 512 * clears_started) fail("u_snr_data_gate below 517 per SNR pass or 512 per clear");
        $display("tb: %0d passes, %0d SNR passes, %0d frame starts, %0d SNR clears", passes_run, snr_passes, frame_starts, clears_started);
    endtask

    // FFT pass 10: hand over every carrier in butterfly order, a fixed number
    // of cycles after its issue (+p10_latency overrides it for the bad run)
    function automatic logic [9:0] bit_reverse(input logic [9:0] value);
        logic [9:0] result;
        for (int index = 0; index < 10; index++) result[index] = value[9 - index];
        return result;
    endfunction

    integer most_outstanding = 0;
    integer p10_latency = P10_LATENCY;

    task automatic run_pass10(input integer number, input logic start_clear, input logic last);
        longint due [$];
        integer carriers [$];
        integer issued;
        integer outputs;
        integer delay;
        issued = 0;
        outputs = 0;
        in_pass10 = 1'b1;
        pass10_phase = 1'b1;
        while (outputs < 512) begin
            @(posedge clk);
            #1;
            p10_out_valid = 1'b0;
            if (due.size() > 0 && due[0] == cycle) begin
                p10_out_valid   = 1'b1;
                p10_out_carrier = 9'(carriers[0]);
                p10_out_data    = setb_word[bit_reverse(10'(carriers[0]))];
                void'(due.pop_front());
                void'(carriers.pop_front());
                outputs++;
            end
            p10_want = (issued < 512) && (($urandom % 10) < 8);
            p10_issue_carrier = 9'(bit_reverse(10'(2 * issued)));
            if (start_clear && issued == 450) begin
                snr_clear_start = 1'b1;
                clear_pending = 1'b1;
            end else begin
                snr_clear_start = 1'b0;
            end
            @(negedge clk);
            if (p10_issue) begin
                due.push_back(cycle + p10_latency);
                carriers.push_back(int'(p10_issue_carrier));
                issued++;
                if (issued == 1 && last) enqueue_writes(number + 1, PHASE_PASS10);
                if (issued - outputs > most_outstanding) most_outstanding = issued - outputs;
            end
        end
        in_pass10 = 1'b0;
        p10_want = 1'b0;
        snr_clear_start = 1'b0;

        // fft_done with the last output or up to two cycles after it
        delay = $urandom % 3;
        if (delay == 0) begin
            fft_done = 1'b1;
        end else begin
            @(posedge clk);
            #1;
            p10_out_valid = 1'b0;
            repeat (delay - 1) begin
                @(posedge clk);
                #1;
            end
            fft_done = 1'b1;
        end
        fft_info = {symbol_vector[number][23:22], symbol_vector[number][19:0]};
        done_cycle = cycle;
        pass10_phase = 1'b0;
        update_symbol = fft_info.training & ~fft_info.first_training & ~fft_info.impulse;
        offset_expected_pending = offset_vector[number][56];
        @(posedge clk);
        #1;
        fft_done = 1'b0;
        p10_out_valid = 1'b0;
    endtask

    // Compare the memories with the model after a pass
    task automatic check_memories(input integer number);
        integer mismatches;
        mismatches = 0;
        for (int k = 0; k < 512; k++) begin
            if (u_chan_est.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[k] !== chan_vector[number * 512 + k]) begin
                mismatches++;
                if (mismatches <= 5) begin
                    fail($sformatf("symbol %0d chan_est[%0d] %h, expected %h", number, k,
                                   u_chan_est.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[k], chan_vector[number * 512 + k]));
                end
            end
        end
        for (int k = 0; k < 512; k++) begin
            if (u_slot_snr.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[k] !== snr_vector[number * 512 + k]) begin
                mismatches++;
                if (mismatches <= 5) begin
                    fail($sformatf("symbol %0d slot_snr[%0d] %h, expected %h", number, k,
                                   u_slot_snr.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[k], snr_vector[number * 512 + k]));
                end
            end
        end
        $display("symbol %0d: chan_est and slot_snr %s", number, mismatches == 0 ? "match the model" : "MISMATCH");
        $fflush();
    endtask

    // Stop a run that hangs
    initial begin : watchdog
        wait (cycle > 2000000);
        $display("FAIL: estimator, time-out at cycle %0d in symbol %0d", cycle, current);
        $fflush();
        $finish;
    end

    string cases;

    initial begin : sequencer
        integer timeout;
        integer repeats;
        if (!$value$plusargs("cases=%s", cases)) cases = ".";
        if ($value$plusargs("p10_latency=%d", p10_latency)) $display("tb: pass-10 outputs %0d cycles after issue", p10_latency);
        $readmemh({cases, "/estimator_counts.hex"}, counts);
        symbol_count = counts[0];
        write_count = counts[1];
        if (symbol_count < 1 || symbol_count > MAX_SYMBOLS || write_count > MAX_WRITES) begin
            $display("FAIL: cannot read the vectors in %s", cases);
            $finish;
        end
        $readmemh({cases, "/estimator_symbol.hex"}, symbol_vector, 0, symbol_count - 1);
        $readmemh({cases, "/estimator_setb.hex"}, setb_vector, 0, symbol_count * 1024 - 1);
        $readmemh({cases, "/estimator_chan.hex"}, chan_vector, 0, symbol_count * 512 - 1);
        $readmemh({cases, "/estimator_snr.hex"}, snr_vector, 0, symbol_count * 512 - 1);
        $readmemh({cases, "/estimator_header.hex"}, header_vector, 0, symbol_count - 1);
        $readmemh({cases, "/estimator_offset.hex"}, offset_vector, 0, symbol_count - 1);
        $readmemh({cases, "/estimator_tone_map.hex"}, tone_vector, 0, write_count - 1);
        $display("tb: %0d symbols, %0d tone-map writes", symbol_count, write_count);
        $fflush();

        rst_n = 1'b0;
        fft_done = 1'b0;
        fft_info = '0;
        p10_want = 1'b0;
        p10_issue_carrier = '0;
        p10_out_valid = 1'b0;
        p10_out_carrier = '0;
        p10_out_data = '0;
        snr_clear_start = 1'b0;
        offset_enable = 1'b0;
        erasure_enable = 1'b0;
        rotate_shift = '0;
        kick_shift = '0;
        integral_shift = '0;
        repeat (4) @(posedge clk);
        #1 rst_n = 1'b1;

        for (int number = 0; number < symbol_count; number++) begin
            // Gap: this symbol's own writes go in before pass 10
            enqueue_writes(number, PHASE_GAP);
            timeout = 0;
            while (tone_queue.size() > 0 && timeout < 20000) begin
                @(posedge clk);
                timeout++;
            end
            if (tone_queue.size() > 0) fail("tone-map writes not acknowledged in the gap");
            repeat (40 + $urandom % 200) @(posedge clk);
            #1;

            // Configuration for the symbol
            offset_enable  = symbol_vector[number][20];
            erasure_enable = symbol_vector[number][21];
            rotate_shift   = symbol_vector[number][44:41];
            kick_shift     = symbol_vector[number][27:24];
            integral_shift = symbol_vector[number][31:28];
            for (int address = 0; address < 1024; address++) begin
                setb_word[address] = setb_vector[number * 1024 + address];
            end

            // Pass 10, with writes for the next symbol arriving while held
            current = number;
            repeats = int'(symbol_vector[number][40:33]) + 1;

            // Pause the reads while a repeated symbol moves the memories away from any image
            reads_paused = (repeats > 1);
            while (reads_paused && (staged_req || snr_req || staged_due.size() > 0 || snr_due.size() > 0)) @(posedge clk);
            for (int round = 1; round <= repeats; round++) begin
                run_pass10(number, symbol_vector[number][32] && round == 1, round == repeats);

                // Estimator pass, with more writes arriving in mid-pass
                repeat (500) @(posedge clk);
                if (round == repeats) enqueue_writes(number + 1, PHASE_PASS);
                while (passes_done != number + 1) @(posedge clk);
                passes_done = (round == repeats) ? number + 1 : number;
                repeat (40 + $urandom % 100) @(posedge clk);
            end
            reads_paused = 1'b0;
            repeat (4) @(posedge clk);
            timeout = 0;
            while ((snr_clear_busy || clear_pending) && timeout < 5000) begin
                @(posedge clk);
                timeout++;
            end
            @(negedge clk);
            check_memories(number);
        end

        reads_paused = 1'b1;
        repeat (100) @(posedge clk);
        if (staged_req || snr_req || staged_due.size() != 0 || snr_due.size() != 0) fail("reads still outstanding at the end");
        if (tone_queue.size() != 0) fail("tone-map writes left over");
        if (!clear_straddled) fail("no SNR clear paused across a pass");
        if (staged_in_pass10 == 0) fail("no staged read met pass 10");
        check_gate_edges();
        $display("tb: %0d staged reads (%0d in pass 10), %0d SNR reads, %0d tone-map writes, %0d corrections, up to %0d carriers outstanding",
                 staged_reads, staged_in_pass10, snr_reads, tone_acked, offsets_seen, most_outstanding);
        if (errors == 0) begin
            $display("PASS: estimator, %0d symbols", symbol_count);
        end else begin
            $display("FAIL: estimator, %0d errors", errors);
        end
        $finish;
    end

endmodule
