// Slot timer testbench

`timescale 1ns / 1ps

module tb_slot_timer;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        zc_in = 1'b0;
    logic [2:0]  slot;
    logic [21:0] mains_period;
    logic        mains_valid;

    always #4 clk = ~clk;

    prx_slot_timer dut (
        .clk,
        .rst_n,
        .scan_en (1'b0),
        .zc_in,
        .slot,
        .mains_period,
        .mains_valid
    );

    string  stim_path;
    string  exp_path;
    integer stim_file;
    integer exp_file;
    integer status;
    longint end_cycle;
    longint next_toggle;
    longint next_event;
    longint cycle;
    integer event_slot;
    integer event_period;
    integer event_valid;
    integer want_slot;
    integer want_period;
    integer want_valid;
    integer errors = 0;
    integer events_seen = 0;
    string  line;

    // Skip comment lines, then read one number
    function automatic longint read_number(integer file);
        longint value;
        string text;
        value = -1;
        while (!$feof(file)) begin
            status = $fgets(text, file);
            if (status == 0) break;
            if (text.len() > 0 && text[0] == "#") continue;
            status = $sscanf(text, "%d", value);
            if (status == 1) return value;
        end
        return -1;
    endfunction

    function automatic void read_event();
        string text;
        longint value;
        next_event = -1;
        while (!$feof(exp_file)) begin
            status = $fgets(text, exp_file);
            if (status == 0) break;
            if (text.len() > 0 && text[0] == "#") continue;
            status = $sscanf(text, "%d %d %d %d", value, event_slot, event_period, event_valid);
            if (status == 4) begin
                next_event = value;
                return;
            end
        end
    endfunction

    initial begin
        if (!$value$plusargs("stim=%s", stim_path)) stim_path = "slot_timer_basic.stim";
        if (!$value$plusargs("exp=%s", exp_path)) exp_path = "slot_timer_basic.exp";
        stim_file = $fopen(stim_path, "r");
        exp_file = $fopen(exp_path, "r");
        if (stim_file == 0 || exp_file == 0) begin
            $display("FAIL: cannot open %s or %s", stim_path, exp_path);
            $finish;
        end
        end_cycle = read_number(stim_file);
        next_toggle = read_number(stim_file);
        read_event();
        if (end_cycle <= 0 || next_event != 0) begin
            $display("FAIL: malformed vectors");
            $finish;
        end

        // Release the reset between two edges
        repeat (3) @(posedge clk);
        #1 rst_n = 1'b1;
        @(posedge clk);
        #1;

        for (cycle = 0; cycle < end_cycle; cycle++) begin
            // Drive the input for this cycle
            if (cycle == next_toggle) begin
                zc_in = ~zc_in;
                next_toggle = read_number(stim_file);
            end
            if (cycle == next_event) begin
                want_slot = event_slot;
                want_period = event_period;
                want_valid = event_valid;
                events_seen++;
                read_event();
            end

            // Compare in the middle of the cycle
            @(negedge clk);
            if (slot !== want_slot[2:0] || mains_period !== want_period[21:0] || mains_valid !== want_valid[0]) begin
                errors++;
                if (errors <= 10) begin
                    $display("cycle %0d: slot %0d period %0d valid %0d, expected %0d %0d %0d",
                             cycle, slot, mains_period, mains_valid, want_slot, want_period, want_valid);
                end
            end
            if (cycle % 5000000 == 0) $display("cycle %0d: %0d output changes checked", cycle, events_seen);
            @(posedge clk);
            #1;
        end

        if (next_event != -1) begin
            errors++;
            $display("expected output change at cycle %0d was never reached", next_event);
        end
        if (errors == 0) begin
            $display("PASS: slot timer, %0d cycles, %0d output changes", end_cycle, events_seen);
        end else begin
            $display("FAIL: slot timer, %0d mismatching cycles", errors);
        end
        $finish;
    end

endmodule
