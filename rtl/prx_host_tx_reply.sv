// Pending reply slot

module prx_host_tx_reply (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        est_busy,

    input  logic        reg_reply_valid,
    input  logic [7:0]  reg_reply_addr,
    input  logic [15:0] reg_reply_data,
    input  logic        snr_read_req,
    input  logic [8:0]  snr_read_carrier,

    output logic        snr_req,
    output logic [8:0]  snr_carrier,
    input  logic        snr_grant,
    input  logic        snr_valid,
    input  logic [63:0] snr_data,

    output logic        reply_drop,

    output logic        pending,
    output logic        ready,
    output logic [16:0] word,
    output logic        word_last,
    input  logic        word_next
);

    typedef enum logic [1:0] {
        SLOT_EMPTY,
        SLOT_REQUEST,
        SLOT_WAIT,
        SLOT_READY
    } slot_state_t;

    slot_state_t state;
    logic        is_snr;
    logic [8:0]  address;
    logic [63:0] data;
    logic [2:0]  index;
    logic [15:0] payload;
    logic        data_enable;
    logic        data_clk;

    // Fill the slot from a register reply or an SNR read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= SLOT_EMPTY;
            is_snr      <= 1'b0;
            address     <= '0;
            index       <= '0;
        end else begin
            case (state)
                SLOT_EMPTY: begin
                    index <= '0;
                    if (reg_reply_valid) begin
                        state       <= SLOT_READY;
                        is_snr      <= 1'b0;
                        address     <= {1'b0, reg_reply_addr};
                    end else if (snr_read_req) begin
                        state       <= SLOT_REQUEST;
                        is_snr      <= 1'b1;
                        address     <= snr_read_carrier;
                    end
                end
                SLOT_REQUEST: begin
                    if (snr_grant) begin
                        state <= SLOT_WAIT;
                    end
                end
                SLOT_WAIT: begin
                    if (snr_valid) begin
                        state <= SLOT_READY;
                    end
                end
                SLOT_READY: begin
                    if (word_next) begin
                        index <= index + 3'd1;
                        if (word_last) begin
                            state <= SLOT_EMPTY;
                        end
                    end
                end
                default: begin
                    state <= SLOT_EMPTY;
                end
            endcase
        end
    end

    // Keep the reply data, register value in the top word
    assign data_enable = reg_reply_valid | snr_valid;

    prx_clock_gate u_data_gate (
        .clk,
        .enable  (data_enable),
        .scan_en,
        .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
        if ((state == SLOT_EMPTY) & reg_reply_valid) begin
            data[63:48] <= reg_reply_data;
        end else if ((state == SLOT_WAIT) & snr_valid) begin
            data <= snr_data;
        end
    end

    // Drop a reply that finds the slot taken
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reply_drop <= 1'b0;
        end else begin
            reply_drop <= (reg_reply_valid & (state != SLOT_EMPTY))
                        | (snr_read_req & ((state != SLOT_EMPTY) | reg_reply_valid));
        end
    end

    assign snr_req     = (state == SLOT_REQUEST) & ~est_busy;
    assign snr_carrier = address;
    assign pending     = state != SLOT_EMPTY;
    assign ready       = state == SLOT_READY;

    // Select the word to send
    always_comb begin
        case (index[1:0])
            2'd1:    payload = data[63:48];
            2'd2:    payload = data[47:32];
            2'd3:    payload = data[31:16];
            default: payload = data[15:0];
        endcase
    end

    always_comb begin
        if (index == '0) begin
            word = is_snr ? {1'b1, 2'b10, 5'b00000, address} : {1'b1, 2'b01, 6'b000000, address[7:0]};
        end else begin
            word = {1'b0, payload};
        end
    end

    assign word_last = is_snr ? (index == 3'd4) : (index == 3'd1);

endmodule
