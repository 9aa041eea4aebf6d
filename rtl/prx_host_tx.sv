// Host link output

module prx_host_tx
    import prx_pkg::*;
(
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         scan_en,
    input  logic         por_n,
    input  logic         host_clk,
    input  logic         host_rst_n,
    input  logic         host_pin_rst_n,
    input  logic         fifo_rst_n,

    input  logic         est_busy,
    input  logic         pass_start,
    input  logic         pass_done,
    input  header_info_t header_info,

    output logic         staged_req,
    output logic [8:0]   staged_carrier,
    input  logic         staged_grant,
    input  logic         staged_valid,
    input  logic [31:0]  staged_data,

    input  logic         reg_reply_valid,
    input  logic [7:0]   reg_reply_addr,
    input  logic [15:0]  reg_reply_data,
    input  logic         snr_read_req,
    input  logic [8:0]   snr_read_carrier,

    output logic         snr_req,
    output logic [8:0]   snr_carrier,
    input  logic         snr_grant,
    input  logic         snr_valid,
    input  logic [63:0]  snr_data,

    output logic         reply_drop,
    output logic         truncated,

    output logic [15:0]  host_dout,
    output logic         host_dout_valid,
    output logic         host_frame_start
);

    logic        reader_arm;
    logic        reader_abort;
    logic        carrier_valid;
    logic [30:0] carrier_data;
    logic        carrier_pop;
    logic        reads_done;
    logic        reply_pending;
    logic        reply_ready;
    logic [16:0] reply_word;
    logic        reply_last;
    logic        reply_next;
    logic        fifo_wr_en;
    logic [16:0] fifo_wr_data;
    logic        fifo_full;
    logic [5:0]  fifo_wr_ptr;
    logic [5:0]  fifo_read_ptr;
    logic [5:0]  packet_end_ptr;
    logic        packet_read;
    logic        fifo_rd_en;
    logic [16:0] fifo_rd_data;
    logic        fifo_empty;
    logic        truncate;
    logic        header_push;
    logic        packet_end;
    logic        running;
    logic        packet_open;
    logic        previous_truncated;
    logic        reset_cut;
    logic        packet_draining;
    logic [3:0]  drain_seen;

    // Core side
    prx_host_tx_reader u_reader (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .scan_en,
        .est_busy,
        .arm            (reader_arm),
        .abort          (reader_abort),
        .staged_req,
        .staged_carrier,
        .staged_grant,
        .staged_valid,
        .staged_data,
        .carrier_valid,
        .carrier_data,
        .carrier_pop,
        .reads_done
    );

    prx_host_tx_reply u_reply (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .scan_en,
        .est_busy,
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
        .pending          (reply_pending),
        .ready            (reply_ready),
        .word             (reply_word),
        .word_last        (reply_last),
        .word_next        (reply_next)
    );

    prx_host_tx_builder u_builder (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .scan_en,
        .pass_start,
        .pass_done,
        .header_info,
        .reader_arm,
        .reader_abort,
        .carrier_valid,
        .carrier_data,
        .carrier_pop,
        .reads_done,
        .reply_pending,
        .reply_ready,
        .reply_word,
        .reply_last,
        .reply_next,
        .truncate,
        .header_push,
        .packet_end,
        .previous_truncated,
        .fifo_wr_en,
        .fifo_wr_data,
        .fifo_full
    );

    // Show the link reset to the tracker as data
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            running <= 1'b0;
        end else begin
            running <= 1'b1;
        end
    end

    // Track the open symbol packet and the truncation flag across link resets
    // These registers are reset by rst_n alone. A link or datapath reset that finds a packet open after its header push,
    // or still draining from the output FIFO, then counts as a truncation and sets bit 10 of the next header, like a cut
    // by pass_start.
    assign reset_cut = (packet_open | packet_draining) & ~running;

    always_ff @(posedge core_clk or negedge por_n) begin
        if (!por_n) begin
            packet_open        <= 1'b0;
            previous_truncated <= 1'b0;
            truncated          <= 1'b0;
        end else begin
            truncated <= truncate | reset_cut;
            if (header_push) begin
                packet_open <= 1'b1;
            end else if (packet_end | truncate | ~running) begin
                packet_open <= 1'b0;
            end
            if (truncate | reset_cut) begin
                previous_truncated <= 1'b1;
            end else if (header_push) begin
                previous_truncated <= 1'b0;
            end
        end
    end

    // Follow the packet from its last push until the write side sees its last word read
    // The write pointer after the last word is kept, so that words of a reply or of the next packet behind it do not
    // extend the follow. Hold it four more edges in drain_seen, so that a packet counted whole had its last word
    // sampled by the host before the reset could clear host_dout.
    assign packet_read = fifo_read_ptr == packet_end_ptr;

    always_ff @(posedge core_clk or negedge por_n) begin
        if (!por_n) begin
            packet_draining <= 1'b0;
            packet_end_ptr  <= '0;
            drain_seen      <= '0;
        end else begin
            if (packet_end) begin
                packet_draining <= 1'b1;
                packet_end_ptr  <= fifo_wr_ptr;
            end else if (drain_seen[3] | ~running) begin
                packet_draining <= 1'b0;
            end
            drain_seen <= {drain_seen[2:0], packet_draining & packet_read};
        end
    end

    // Output FIFO towards host_clk
    prx_async_fifo #(
        .WIDTH     (17),
        .ADDR_BITS (5)
    ) u_out_fifo (
        .wr_clk      (core_clk),
        .wr_rst_n    (fifo_rst_n),
        .wr_en       (fifo_wr_en),
        .wr_data     (fifo_wr_data),
        .wr_full     (fifo_full),
        .wr_empty    (),
        .wr_ptr_next (fifo_wr_ptr),
        .wr_read_ptr (fifo_read_ptr),
        .rd_clk      (host_clk),
        .rd_rst_n    (host_rst_n),
        .rd_en       (fifo_rd_en),
        .rd_data     (fifo_rd_data),
        .rd_empty    (fifo_empty)
    );

    // Host side
    prx_host_tx_serializer u_serializer (
        .clk              (host_clk),
        .rst_n            (host_rst_n),
        .pin_rst_n        (host_pin_rst_n),
        .fifo_rd_en,
        .fifo_rd_data,
        .fifo_empty,
        .host_dout,
        .host_dout_valid,
        .host_frame_start
    );

endmodule
