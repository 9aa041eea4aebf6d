// Asynchronous FIFO

module prx_async_fifo #(
    parameter int WIDTH     = 13,
    parameter int ADDR_BITS = 4,
    // 1: rd_data comes from a register loaded with the next head word at every
    //    rd_clk edge, so that the read multiplexer ends on a flip-flop; the
    //    word shown is the same, cycle for cycle, whenever rd_empty is low
    parameter bit READ_REG  = 1'b0
) (
    input  logic             wr_clk,
    input  logic             wr_rst_n,
    input  logic             wr_en,
    input  logic [WIDTH-1:0] wr_data,
    output logic             wr_full,
    output logic             wr_empty,
    output logic [ADDR_BITS:0] wr_ptr_next,
    output logic [ADDR_BITS:0] wr_read_ptr,

    input  logic             rd_clk,
    input  logic             rd_rst_n,
    input  logic             rd_en,
    output logic [WIDTH-1:0] rd_data,
    output logic             rd_empty
);

    localparam int DEPTH = 2 ** ADDR_BITS;

    // Two top bits differ between the Gray codes of a full FIFO's pointers
    localparam logic [ADDR_BITS:0] FULL_MASK = {2'b11, {(ADDR_BITS - 1){1'b0}}};

    logic [WIDTH-1:0] storage [DEPTH];

    logic [ADDR_BITS:0] wr_ptr_bin;
    logic [ADDR_BITS:0] wr_ptr_gray;
    logic [ADDR_BITS:0] wr_ptr_bin_next;
    logic [ADDR_BITS:0] wr_ptr_gray_next;
    logic [ADDR_BITS:0] rd_ptr_gray_sync;

    logic [ADDR_BITS:0] rd_ptr_bin;
    logic [ADDR_BITS:0] rd_ptr_gray;
    logic [ADDR_BITS:0] rd_ptr_bin_next;
    logic [ADDR_BITS:0] rd_ptr_gray_next;
    logic [ADDR_BITS:0] wr_ptr_gray_sync;

    logic write;
    logic read;

    // Write side
    assign write            = wr_en & ~wr_full;
    assign wr_ptr_bin_next  = wr_ptr_bin + (ADDR_BITS + 1)'(write);
    assign wr_ptr_gray_next = (wr_ptr_bin_next >> 1) ^ wr_ptr_bin_next;

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_ptr_bin  <= '0;
            wr_ptr_gray <= '0;
            wr_full     <= 1'b0;
        end else begin
            wr_ptr_bin  <= wr_ptr_bin_next;
            wr_ptr_gray <= wr_ptr_gray_next;
            wr_full     <= wr_ptr_gray_next == (rd_ptr_gray_sync ^ FULL_MASK);
        end
    end

    always_ff @(posedge wr_clk) begin
        if (write) begin
            storage[wr_ptr_bin[ADDR_BITS-1:0]] <= wr_data;
        end
    end

    // Flag every written word read, as the write side sees it
    assign wr_empty    = wr_ptr_gray_next == rd_ptr_gray_sync;
    assign wr_ptr_next = wr_ptr_gray_next;
    assign wr_read_ptr = rd_ptr_gray_sync;

    prx_sync #(
        .WIDTH (ADDR_BITS + 1)
    ) u_rd_ptr_sync (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .d     (rd_ptr_gray),
        .q     (rd_ptr_gray_sync)
    );

    // Read side
    assign read             = rd_en & ~rd_empty;
    assign rd_ptr_bin_next  = rd_ptr_bin + (ADDR_BITS + 1)'(read);
    assign rd_ptr_gray_next = (rd_ptr_bin_next >> 1) ^ rd_ptr_bin_next;

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_ptr_bin  <= '0;
            rd_ptr_gray <= '0;
            rd_empty    <= 1'b1;
        end else begin
            rd_ptr_bin  <= rd_ptr_bin_next;
            rd_ptr_gray <= rd_ptr_gray_next;
            rd_empty    <= rd_ptr_gray_next == wr_ptr_gray_sync;
        end
    end

    prx_sync #(
        .WIDTH (ADDR_BITS + 1)
    ) u_wr_ptr_sync (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (wr_ptr_gray),
        .q     (wr_ptr_gray_sync)
    );

    // Show the head word ahead of the pop
    if (READ_REG) begin : g_read_reg
        // A word becomes visible two rd_clk edges after its write pointer
        // changes, so it is steady at the edge that loads it here
        logic [WIDTH-1:0] rd_data_q;

        always_ff @(posedge rd_clk) begin
            rd_data_q <= storage[rd_ptr_bin_next[ADDR_BITS-1:0]];
        end

        assign rd_data = rd_data_q;
    end else begin : g_read_mux
        assign rd_data = storage[rd_ptr_bin[ADDR_BITS-1:0]];
    end

endmodule
