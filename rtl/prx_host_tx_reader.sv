// Carrier reader

module prx_host_tx_reader (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        est_busy,
    input  logic        arm,
    input  logic        abort,

    output logic        staged_req,
    output logic [8:0]  staged_carrier,
    input  logic        staged_grant,
    input  logic        staged_valid,
    input  logic [31:0] staged_data,

    output logic        carrier_valid,
    output logic [30:0] carrier_data,
    input  logic        carrier_pop,
    output logic        reads_done
);

    localparam int DEPTH = 4;

    typedef enum logic [1:0] {
        READ_IDLE,
        READ_WAIT,
        READ_ISSUE,
        READ_DONE
    } read_state_t;

    read_state_t state;
    logic [2:0]  in_flight;
    logic [2:0]  queue_count;
    logic [1:0]  queue_wr_ptr;
    logic [1:0]  queue_rd_ptr;
    logic [30:0] queue [DEPTH];
    logic        issue;
    logic        accept;
    logic        queue_push;
    logic [3:0]  occupancy;
    logic        queue_enable;
    logic        queue_clk;

    // Keep requests in flight plus queued words within the queue depth
    assign occupancy  = {1'b0, in_flight} + {1'b0, queue_count};
    assign staged_req = (state == READ_ISSUE) & (occupancy < 4'(DEPTH)) & ~est_busy;
    assign issue      = staged_req & staged_grant;

    // Queue only active carriers of the symbol being read
    assign accept     = (state == READ_ISSUE) | (state == READ_DONE);
    assign queue_push = staged_valid & accept & staged_data[31];

    // Sequence the carriers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= READ_IDLE;
            staged_carrier <= '0;
        end else if (abort) begin
            state <= READ_IDLE;
        end else if (arm) begin
            state <= READ_WAIT;
        end else begin
            case (state)
                READ_WAIT: begin
                    // Start only once every read of an aborted symbol has returned
                    if (in_flight == '0) begin
                        state          <= READ_ISSUE;
                        staged_carrier <= '0;
                    end
                end
                READ_ISSUE: begin
                    if (issue) begin
                        staged_carrier <= staged_carrier + 9'd1;
                        if (staged_carrier == 9'd511) begin
                            state <= READ_DONE;
                        end
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // Count reads in flight
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_flight <= '0;
        end else if (issue & ~staged_valid) begin
            in_flight <= in_flight + 3'd1;
        end else if (~issue & staged_valid) begin
            in_flight <= in_flight - 3'd1;
        end
    end

    // Hold returned carriers
    // The enable leaves out the active bit, which comes straight from the chan_est macro, so every returned word of
    // the symbol being read opens the gate.
    assign queue_enable = staged_valid & accept;

    prx_clock_gate u_queue_gate (
        .clk,
        .enable  (queue_enable),
        .scan_en,
        .gclk    (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
        if (queue_push) begin
            queue[queue_wr_ptr] <= staged_data[30:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_wr_ptr <= '0;
            queue_rd_ptr <= '0;
            queue_count  <= '0;
        end else if (abort) begin
            queue_wr_ptr <= '0;
            queue_rd_ptr <= '0;
            queue_count  <= '0;
        end else begin
            if (queue_push) begin
                queue_wr_ptr <= queue_wr_ptr + 2'd1;
            end
            if (carrier_pop) begin
                queue_rd_ptr <= queue_rd_ptr + 2'd1;
            end
            if (queue_push & ~carrier_pop) begin
                queue_count <= queue_count + 3'd1;
            end else if (~queue_push & carrier_pop) begin
                queue_count <= queue_count - 3'd1;
            end
        end
    end

    assign carrier_valid = queue_count != '0;
    assign carrier_data  = queue[queue_rd_ptr];
    assign reads_done    = (state == READ_DONE) & (in_flight == '0) & (queue_count == '0);

endmodule
