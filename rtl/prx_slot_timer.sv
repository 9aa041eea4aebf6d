// Mains slot timer

module prx_slot_timer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        zc_in,
    output logic [2:0]  slot,
    output logic [21:0] mains_period,
    output logic        mains_valid
);

    localparam logic [14:0] SLOT_FACTOR = 15'd10923;
    localparam logic [2:0]  SLOT_LAST   = 3'd5;

    logic        zc_sync;
    logic        zc_previous;
    logic        rising;
    logic        accept;
    logic [23:0] elapsed;
    logic        first_seen;
    logic        second_seen;
    logic [37:0] slot_product;
    logic [19:0] slot_length;
    logic [19:0] phase;
    logic [19:0] phase_next;
    logic [2:0]  slot_count;

    // Synchronize the pad input
    prx_sync u_zc_sync (
        .clk,
        .rst_n,
        .d (zc_in),
        .q (zc_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            zc_previous <= 1'b0;
        end else begin
            zc_previous <= zc_sync;
        end
    end

    // Accept a rising edge once the debounce time has passed
    assign rising = zc_sync & ~zc_previous;
    assign accept = rising & (~first_seen | (elapsed[23:16] != 8'd0));

    // Count cycles since the last accepted edge, stopping at 2**23
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            elapsed <= '0;
        end else if (accept) begin
            elapsed <= 24'd1;
        end else if (!elapsed[23]) begin
            elapsed <= elapsed + 24'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_seen  <= 1'b0;
            second_seen <= 1'b0;
        end else if (accept) begin
            first_seen  <= 1'b1;
            second_seen <= first_seen;
        end
    end

    // Measure the period between accepted edges
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mains_period <= '0;
        end else if (accept && first_seen) begin
            mains_period <= (elapsed[23:22] != 2'd0) ? '1 : elapsed[21:0];
        end
    end

    assign mains_valid = second_seen & ~elapsed[23];

    // Scale the period by 10923 / 65536, about one sixth
    prx_mult #(
        .A_WIDTH (23),
        .B_WIDTH (15)
    ) u_slot_mult (
        .clk,
        .a       ({1'b0, mains_period}),
        .b       (SLOT_FACTOR),
        .product (slot_product)
    );

    assign slot_length = slot_product[35:16];

    // Step the slot every slot length, holding at the last slot
    assign phase_next = phase + 20'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase      <= '0;
            slot_count <= '0;
        end else if (accept) begin
            phase      <= '0;
            slot_count <= '0;
        end else if (phase_next == slot_length) begin
            phase      <= '0;
            slot_count <= (slot_count == SLOT_LAST) ? SLOT_LAST : slot_count + 3'd1;
        end else begin
            phase      <= phase_next;
        end
    end

    assign slot = mains_valid ? slot_count : 3'd0;

endmodule
