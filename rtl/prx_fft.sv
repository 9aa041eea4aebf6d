// 1,024-point FFT

module prx_fft
    import prx_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        ib_wr_en,
    input  logic [9:0]  ib_wr_addr,
    input  logic [15:0] ib_wr_data,
    input  logic        sym_ready,
    input  sym_info_t   sym_info,

    output logic        ibuf0_en,
    output logic        ibuf0_we,
    output logic [8:0]  ibuf0_addr,
    output logic [15:0] ibuf0_wdata,
    output logic [15:0] ibuf0_wmask,
    input  logic [15:0] ibuf0_rdata,
    output logic        ibuf1_en,
    output logic        ibuf1_we,
    output logic [8:0]  ibuf1_addr,
    output logic [15:0] ibuf1_wdata,
    output logic [15:0] ibuf1_wmask,
    input  logic [15:0] ibuf1_rdata,

    output logic        fft_a0_en,
    output logic        fft_a0_we,
    output logic [8:0]  fft_a0_addr,
    output logic [31:0] fft_a0_wdata,
    output logic [31:0] fft_a0_wmask,
    input  logic [31:0] fft_a0_rdata,
    output logic        fft_a1_en,
    output logic        fft_a1_we,
    output logic [8:0]  fft_a1_addr,
    output logic [31:0] fft_a1_wdata,
    output logic [31:0] fft_a1_wmask,
    input  logic [31:0] fft_a1_rdata,
    output logic        fft_b0_en,
    output logic        fft_b0_we,
    output logic [8:0]  fft_b0_addr,
    output logic [31:0] fft_b0_wdata,
    output logic [31:0] fft_b0_wmask,
    input  logic [31:0] fft_b0_rdata,
    output logic        fft_b1_en,
    output logic        fft_b1_we,
    output logic [8:0]  fft_b1_addr,
    output logic [31:0] fft_b1_wdata,
    output logic [31:0] fft_b1_wmask,
    input  logic [31:0] fft_b1_rdata,

    input  logic        est_busy,
    input  logic        est_b_rd_en,
    input  logic [9:0]  est_b_rd_addr,
    output logic [31:0] est_b_rd_data,

    input  logic        p10_grant,
    output logic        p10_issue,
    output logic [8:0]  p10_issue_carrier,
    output logic        p10_out_valid,
    output logic [8:0]  p10_out_carrier,
    output logic [31:0] p10_out_data,

    output logic        fft_done,
    output sym_info_t   fft_info,
    output logic        fft_busy
);

    localparam logic [1:0] SET_IBUF = 2'd0;
    localparam logic [1:0] SET_A    = 2'd1;
    localparam logic [1:0] SET_B    = 2'd2;

    localparam logic [3:0] LAST_PASS = 4'd10;

    // Pipeline clock, running only while busy
    logic busy;
    logic pipe_clk;

    prx_clock_gate u_pipe_gate (
        .clk,
        .enable  (busy),
        .scan_en,
        .gclk    (pipe_clk)
    );

    // Symbol start and end
    logic final_write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy     <= 1'b0;
            fft_done <= 1'b0;
        end else begin
            fft_done <= final_write;
            if (sym_ready) begin
                busy <= 1'b1;
            end else if (fft_done) begin
                busy <= 1'b0;
            end
        end
    end

    // Symbol description, clocked only by sym_ready
    logic info_clk;

    prx_clock_gate u_info_gate (
        .clk,
        .enable  (sym_ready),
        .scan_en,
        .gclk    (info_clk)
    );

    always_ff @(posedge info_clk or negedge rst_n) begin
        if (!rst_n) begin
            fft_info <= '0;
        end else begin
            fft_info <= sym_info;
        end
    end

    assign fft_busy = busy;

    // Issue side
    logic       issue_active;
    logic [3:0] issue_pass;
    logic [8:0] issue_index;
    logic       issue_fire;
    logic       next_pending;
    logic       pass_draining;
    logic       start_next;
    logic       read_valid;
    logic [8:0] stage_valid;

    assign issue_fire = issue_active & (issue_pass != LAST_PASS | p10_grant);
    assign start_next = (pass_draining | next_pending) & ~(issue_pass == 4'd1 & est_busy);

    // Sequencer clock, from sym_ready until the last butterfly reaches stage 7
    // The enable holds a register behind every load term of the issue and write counters. issue_fire needs
    // issue_active, and start_next and pass_draining need next_pending or stage_valid[7].
    logic sequence_enable;
    logic sequence_clk;

    assign sequence_enable = sym_ready | issue_active | next_pending | stage_valid[7];

    prx_clock_gate u_sequence_gate (
        .clk,
        .enable  (sequence_enable),
        .scan_en,
        .gclk    (sequence_clk)
    );

    always_ff @(posedge sequence_clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_active <= 1'b0;
            issue_index  <= '0;
            next_pending <= 1'b0;
        end else if (sym_ready) begin
            issue_active <= 1'b1;
            issue_index  <= '0;
            next_pending <= 1'b0;
        end else begin
            if (issue_fire) begin
                issue_index <= issue_index + 9'd1;
                if (issue_index == 9'd511) begin
                    issue_active <= 1'b0;
                end
            end
            if (start_next) begin
                issue_active <= 1'b1;
                next_pending <= 1'b0;
            end else if (pass_draining) begin
                next_pending <= 1'b1;
            end
        end
    end

    // Keep the pass numbers on clk, because they reset to 1
    // A register behind a closed gate takes its asynchronous reset only from a falling edge of rst_n in simulation,
    // and the chip testbench holds rst_n low from time zero.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_pass <= 4'd1;
        end else if (sym_ready) begin
            issue_pass <= 4'd1;
        end else if (start_next) begin
            issue_pass <= issue_pass + 4'd1;
        end
    end

    assign p10_issue         = issue_fire & (issue_pass == LAST_PASS);
    assign p10_issue_carrier = {<<{issue_index}};

    // Read addresses
    logic [8:0] issue_row0;
    logic [8:0] issue_row1;
    logic       issue_top_bank;
    logic [8:0] issue_twiddle;

    prx_fft_address u_read_address (
        .index         (issue_index),
        .pass          (issue_pass),
        .row0          (issue_row0),
        .row1          (issue_row1),
        .top_bank      (issue_top_bank),
        .twiddle_index (issue_twiddle)
    );

    logic [1:0] issue_set;

    always_comb begin
        if (issue_pass == 4'd1) begin
            issue_set = SET_IBUF;
        end else if (issue_pass[0]) begin
            issue_set = SET_B;
        end else begin
            issue_set = SET_A;
        end
    end

    // Valid bits, stage 0 holds the read request at the pins and stage 9 the write request
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid  <= 1'b0;
            stage_valid <= '0;
        end else begin
            read_valid  <= issue_fire;
            stage_valid <= {stage_valid[7:0], read_valid};
        end
    end

    // Register the read request
    logic [8:0] read_row0;
    logic [8:0] read_row1;
    logic       read_top_bank;
    logic [1:0] read_set;
    logic [8:0] twiddle_delay [3];

    always_ff @(posedge pipe_clk) begin
        read_row0        <= issue_set == SET_IBUF ? issue_index : issue_row0;
        read_row1        <= issue_set == SET_IBUF ? issue_index : issue_row1;
        read_top_bank    <= issue_top_bank;
        read_set         <= issue_set;
        twiddle_delay[0] <= issue_twiddle;
        twiddle_delay[1] <= twiddle_delay[0];
        twiddle_delay[2] <= twiddle_delay[1];
    end

    // Follow the read data through the macro
    logic [1:0] data_set [3];
    logic       data_top_bank [3];

    always_ff @(posedge pipe_clk) begin
        data_set[0]      <= read_set;
        data_set[1]      <= data_set[0];
        data_set[2]      <= data_set[1];
        data_top_bank[0] <= read_top_bank;
        data_top_bank[1] <= data_top_bank[0];
        data_top_bank[2] <= data_top_bank[1];
    end

    // Select the operands
    logic [31:0] operand_top;
    logic [31:0] operand_bottom;

    always_comb begin
        case (data_set[2])
            SET_A: begin
                operand_top    = data_top_bank[2] ? fft_a1_rdata : fft_a0_rdata;
                operand_bottom = data_top_bank[2] ? fft_a0_rdata : fft_a1_rdata;
            end
            SET_B: begin
                operand_top    = data_top_bank[2] ? fft_b1_rdata : fft_b0_rdata;
                operand_bottom = data_top_bank[2] ? fft_b0_rdata : fft_b1_rdata;
            end
            default: begin
                operand_top    = {ibuf0_rdata, 16'h0000};
                operand_bottom = {ibuf1_rdata, 16'h0000};
            end
        endcase
    end

    // Butterfly and twiddle factors
    logic [15:0] twiddle_re;
    logic [15:0] twiddle_im;
    logic [31:0] result_top;
    logic [31:0] result_bottom;

    prx_fft_twiddle u_twiddle (
        .clk        (pipe_clk),
        .index      (twiddle_delay[2]),
        .twiddle_re,
        .twiddle_im
    );

    prx_fft_butterfly u_butterfly (
        .clk        (pipe_clk),
        .top_in     (operand_top),
        .bottom_in  (operand_bottom),
        .twiddle_re,
        .twiddle_im,
        .top_out    (result_top),
        .bottom_out (result_bottom)
    );

    // Write side, counting butterflies as they reach stage 7
    logic [3:0] write_pass;
    logic [8:0] write_index;

    always_ff @(posedge sequence_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= '0;
        end else if (sym_ready) begin
            write_index <= '0;
        end else if (stage_valid[7]) begin
            write_index <= write_index + 9'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pass <= 4'd1;
        end else if (sym_ready) begin
            write_pass <= 4'd1;
        end else if (stage_valid[7] && write_index == 9'd511) begin
            write_pass <= write_pass + 4'd1;
        end
    end

    assign pass_draining = stage_valid[7] & (write_index == 9'd511) & (write_pass != LAST_PASS);

    // Write addresses
    logic [8:0] next_write_row0;
    logic [8:0] next_write_row1;
    logic       next_write_top_bank;

    prx_fft_address u_write_address (
        .index         (write_index),
        .pass          (write_pass),
        .row0          (next_write_row0),
        .row1          (next_write_row1),
        .top_bank      (next_write_top_bank),
        .twiddle_index ()
    );

    logic [8:0] write_row0;
    logic [8:0] write_row1;
    logic       write_top_bank;
    logic       write_to_b;
    logic       write_last_pass;
    logic       write_final;
    logic [8:0] write_carrier;

    always_ff @(posedge pipe_clk) begin
        write_row0      <= next_write_row0;
        write_row1      <= next_write_row1;
        write_top_bank  <= next_write_top_bank;
        write_to_b      <= ~write_pass[0];
        write_last_pass <= write_pass == LAST_PASS;
        write_final     <= write_pass == LAST_PASS && write_index == 9'd511;
        write_carrier   <= {<<{write_index}};
    end

    // Decode the requests
    logic read_ibuf;
    logic read_a;
    logic read_b;
    logic write_a;
    logic write_b;
    logic framer_write0;
    logic framer_write1;
    logic b_owned;
    logic estimator_read;
    logic estimator_bank;

    assign read_ibuf      = read_valid & (read_set == SET_IBUF);
    assign read_a         = read_valid & (read_set == SET_A);
    assign read_b         = read_valid & (read_set == SET_B);
    assign write_a        = stage_valid[8] & ~write_to_b;
    assign write_b        = stage_valid[8] & write_to_b;
    assign framer_write0  = ib_wr_en & ~ib_wr_addr[9];
    assign framer_write1  = ib_wr_en & ib_wr_addr[9];
    assign estimator_read = est_b_rd_en & ~b_owned;
    assign estimator_bank = ^est_b_rd_addr;

    // Hold set B from the start of pass 2 to the last write
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b_owned     <= 1'b0;
            final_write <= 1'b0;
        end else begin
            final_write <= stage_valid[8] & write_final;
            if (start_next & (issue_pass == 4'd1)) begin
                b_owned <= 1'b1;
            end else if (final_write) begin
                b_owned <= 1'b0;
            end
        end
    end

    // Pin registers, framer writes before pass 1 reads
    // The framer's low four bits are constant zeros, so only the 12 sample bits are registered.
    logic [11:0] ibuf_write_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ibuf0_en  <= 1'b0;
            ibuf0_we  <= 1'b0;
            ibuf1_en  <= 1'b0;
            ibuf1_we  <= 1'b0;
            fft_a0_en <= 1'b0;
            fft_a0_we <= 1'b0;
            fft_a1_en <= 1'b0;
            fft_a1_we <= 1'b0;
            fft_b0_en <= 1'b0;
            fft_b0_we <= 1'b0;
            fft_b1_en <= 1'b0;
            fft_b1_we <= 1'b0;
        end else begin
            ibuf0_en  <= framer_write0 | read_ibuf;
            ibuf0_we  <= framer_write0;
            ibuf1_en  <= framer_write1 | read_ibuf;
            ibuf1_we  <= framer_write1;
            fft_a0_en <= read_a | write_a;
            fft_a0_we <= write_a;
            fft_a1_en <= read_a | write_a;
            fft_a1_we <= write_a;
            fft_b0_en <= read_b | write_b | (estimator_read & ~estimator_bank);
            fft_b0_we <= write_b;
            fft_b1_en <= read_b | write_b | (estimator_read & estimator_bank);
            fft_b1_we <= write_b;
        end
    end

    always_ff @(posedge clk) begin
        ibuf0_addr  <= framer_write0 ? ib_wr_addr[8:0] : read_row0;
        ibuf1_addr  <= framer_write1 ? ib_wr_addr[8:0] : read_row1;
        fft_a0_addr <= write_a ? write_row0 : read_row0;
        fft_a1_addr <= write_a ? write_row1 : read_row1;
        if (write_b) begin
            fft_b0_addr <= write_row0;
            fft_b1_addr <= write_row1;
        end else if (read_b) begin
            fft_b0_addr <= read_row0;
            fft_b1_addr <= read_row1;
        end else begin
            fft_b0_addr <= est_b_rd_addr[9:1];
            fft_b1_addr <= est_b_rd_addr[9:1];
        end
    end

    // Framer write data, clocked only by ib_wr_en
    logic ibuf_data_clk;

    prx_clock_gate u_ibuf_data_gate (
        .clk,
        .enable  (ib_wr_en),
        .scan_en,
        .gclk    (ibuf_data_clk)
    );

    always_ff @(posedge ibuf_data_clk) begin
        ibuf_write_data <= ib_wr_data[15:4];
    end

    assign ibuf0_wdata = {ibuf_write_data, 4'b0000};
    assign ibuf1_wdata = {ibuf_write_data, 4'b0000};
    assign ibuf0_wmask = '1;
    assign ibuf1_wmask = '1;

    // Write data, shared by sets A and B
    logic [31:0] write_data0;
    logic [31:0] write_data1;

    always_ff @(posedge pipe_clk) begin
        write_data0 <= write_top_bank ? result_bottom : result_top;
        write_data1 <= write_top_bank ? result_top : result_bottom;
    end

    assign fft_a0_wdata = write_data0;
    assign fft_b0_wdata = write_data0;
    assign fft_a1_wdata = write_data1;
    assign fft_b1_wdata = write_data1;
    assign fft_a0_wmask = '1;
    assign fft_a1_wmask = '1;
    assign fft_b0_wmask = '1;
    assign fft_b1_wmask = '1;

    // Estimator reads of set B
    logic [2:0] estimator_select;

    always_ff @(posedge clk) begin
        estimator_select <= {estimator_select[1:0], estimator_bank};
    end

    assign est_b_rd_data = estimator_select[2] ? fft_b1_rdata : fft_b0_rdata;

    // Pass 10 results for the estimator
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p10_out_valid <= 1'b0;
        end else begin
            p10_out_valid <= stage_valid[8] & write_last_pass;
        end
    end

    always_ff @(posedge pipe_clk) begin
        p10_out_carrier <= write_carrier;
        p10_out_data    <= result_top;
    end

    // Protocol checks
    always_ff @(posedge clk) begin
        if (rst_n) begin
            sym_ready_while_busy: assert (!(sym_ready && busy));
            framer_write_meets_read: assert (!(ib_wr_en && read_ibuf));
            estimator_read_while_owned: assert (!(est_b_rd_en && b_owned));
            set_a_read_meets_write: assert (!(read_a && write_a));
            set_b_read_meets_write: assert (!(read_b && write_b));
        end
    end

endmodule
