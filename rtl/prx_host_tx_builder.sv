// Packet builder

module prx_host_tx_builder
    import prx_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         pass_start,
    input  logic         pass_done,
    input  header_info_t header_info,

    output logic         reader_arm,
    output logic         reader_abort,
    input  logic         carrier_valid,
    input  logic [30:0]  carrier_data,
    output logic         carrier_pop,
    input  logic         reads_done,

    input  logic         reply_pending,
    input  logic         reply_ready,
    input  logic [16:0]  reply_word,
    input  logic         reply_last,
    output logic         reply_next,

    output logic         truncate,
    output logic         header_push,
    output logic         packet_end,
    input  logic         previous_truncated,

    output logic         fifo_wr_en,
    output logic [16:0]  fifo_wr_data,
    input  logic         fifo_full
);

    typedef enum logic [2:0] {
        BUILD_IDLE,
        BUILD_REPLY,
        BUILD_HEAD0,
        BUILD_HEAD1,
        BUILD_BODY
    } build_state_t;

    build_state_t state;
    logic         symbol_pending;
    logic         in_symbol;
    logic         symbol_step;
    logic [30:0]  hold;
    logic         hold_valid;
    logic         hold_second;
    logic         push_first;
    logic         push_second;
    logic         push_final;
    logic         take;
    logic [15:0]  head0;
    logic [15:0]  head1;
    logic         hold_clk;

    // Cut the symbol packet when the next pass starts before it is complete
    assign in_symbol    = (state == BUILD_HEAD0) | (state == BUILD_HEAD1) | (state == BUILD_BODY);
    assign truncate     = pass_start & (symbol_pending | in_symbol);
    assign reader_arm   = pass_done;
    assign reader_abort = truncate;

    // Move symbol words only when the FIFO has room and no pass is starting
    assign symbol_step = ~fifo_full & ~pass_start;

    // Carrier look-ahead
    assign push_first  = (state == BUILD_BODY) & hold_valid & ~hold_second & symbol_step;
    assign push_second = (state == BUILD_BODY) & hold_valid & hold_second & carrier_valid & symbol_step;
    assign push_final  = (state == BUILD_BODY) & hold_valid & hold_second & ~carrier_valid & reads_done & symbol_step;
    assign take        = (state == BUILD_BODY) & carrier_valid & ~pass_start & (~hold_valid | push_second);
    assign carrier_pop = take;

    // Mark the packet's first and last pushes for the truncation tracker
    assign header_push = (state == BUILD_HEAD0) & symbol_step;
    assign packet_end  = push_final | ((state == BUILD_BODY) & ~hold_valid & ~carrier_valid & reads_done);

    assign reply_next = (state == BUILD_REPLY) & ~fifo_full;

    // Header words
    assign head0 = {2'b00,
                    header_info.sym.first_of_frame,
                    header_info.sym.training,
                    header_info.sym.impulse,
                    previous_truncated,
                    header_info.sym.slot,
                    header_info.sym.gain,
                    2'b00};
    assign head1 = {header_info.tone_map_count, header_info.sym.index};

    // Select the word to push
    always_comb begin
        fifo_wr_en   = 1'b0;
        fifo_wr_data = '0;
        case (state)
            BUILD_REPLY: begin
                fifo_wr_en   = reply_next;
                fifo_wr_data = reply_word;
            end
            BUILD_HEAD0: begin
                fifo_wr_en   = symbol_step;
                fifo_wr_data = {1'b1, head0};
            end
            BUILD_HEAD1: begin
                fifo_wr_en   = symbol_step;
                fifo_wr_data = {1'b0, head1};
            end
            BUILD_BODY: begin
                fifo_wr_en = push_first | push_second | push_final;
                if (hold_second) begin
                    fifo_wr_data = {1'b0, push_final, hold[14:0]};
                end else begin
                    fifo_wr_data = {1'b0, hold[30] | header_info.sym.impulse, hold[29:15]};
                end
            end
            default: begin
            end
        endcase
    end

    // Sequence replies and symbol packets
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= BUILD_IDLE;
            symbol_pending <= 1'b0;
        end else begin
            if (pass_done) begin
                symbol_pending <= 1'b1;
            end
            if (truncate) begin
                symbol_pending <= 1'b0;
                if (in_symbol) begin
                    state <= BUILD_IDLE;
                end
            end else begin
                case (state)
                    BUILD_IDLE: begin
                        if (reply_pending) begin
                            if (reply_ready) begin
                                state <= BUILD_REPLY;
                            end
                        end else if (symbol_pending) begin
                            state          <= BUILD_HEAD0;
                            symbol_pending <= 1'b0;
                        end
                    end
                    BUILD_REPLY: begin
                        if (reply_next & reply_last) begin
                            state <= BUILD_IDLE;
                        end
                    end
                    BUILD_HEAD0: begin
                        if (symbol_step) begin
                            state <= BUILD_HEAD1;
                        end
                    end
                    BUILD_HEAD1: begin
                        if (symbol_step) begin
                            state <= BUILD_BODY;
                        end
                    end
                    BUILD_BODY: begin
                        if (packet_end) begin
                            state <= BUILD_IDLE;
                        end
                    end
                    default: begin
                        state <= BUILD_IDLE;
                    end
                endcase
            end
        end
    end

    // Hold one active carrier until the next one shows whether it was the last
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid  <= 1'b0;
            hold_second <= 1'b0;
        end else if (truncate) begin
            hold_valid  <= 1'b0;
            hold_second <= 1'b0;
        end else if (take) begin
            hold_valid  <= 1'b1;
            hold_second <= 1'b0;
        end else if (push_first) begin
            hold_second <= 1'b1;
        end else if (push_final) begin
            hold_valid  <= 1'b0;
            hold_second <= 1'b0;
        end
    end

    // Clock the carrier in hand on takes only
    prx_clock_gate u_hold_gate (
        .clk,
        .enable  (take),
        .scan_en,
        .gclk    (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        if (take) begin
            hold <= carrier_data;
        end
    end

endmodule
