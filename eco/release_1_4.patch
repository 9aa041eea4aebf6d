diff --git a/rtl/prx_async_fifo.sv b/rtl/prx_async_fifo.sv
index 3b4d941..5062b48 100644
--- a/rtl/prx_async_fifo.sv
+++ b/rtl/prx_async_fifo.sv
@@ -13,6 +13,7 @@ module prx_async_fifo #(
     input  logic             wr_en,
     input  logic [WIDTH-1:0] wr_data,
     output logic             wr_full,
+    output logic             wr_empty,
 
     input  logic             rd_clk,
     input  logic             rd_rst_n,
@@ -66,6 +67,9 @@ module prx_async_fifo #(
         end
     end
 
+    // Flag every written word read, as the write side sees it
+    assign wr_empty = wr_ptr_gray_next == rd_ptr_gray_sync;
+
     prx_sync #(
         .WIDTH (ADDR_BITS + 1)
     ) u_rd_ptr_sync (
diff --git a/rtl/prx_host_tx.sv b/rtl/prx_host_tx.sv
index 987a531..1c21c2d 100644
--- a/rtl/prx_host_tx.sv
+++ b/rtl/prx_host_tx.sv
@@ -54,6 +54,7 @@ module prx_host_tx
     logic        fifo_wr_en;
     logic [16:0] fifo_wr_data;
     logic        fifo_full;
+    logic        fifo_drained;
     logic        fifo_rd_en;
     logic [16:0] fifo_rd_data;
     logic        fifo_empty;
@@ -64,6 +65,8 @@ module prx_host_tx
     logic        packet_open;
     logic        previous_truncated;
     logic        reset_cut;
+    logic        packet_draining;
+    logic [3:0]  drain_seen;
 
     // Core side
     prx_host_tx_reader u_reader (
@@ -141,9 +144,10 @@ module prx_host_tx
     end
 
     // Track the open symbol packet and the truncation flag across link resets
-    // These registers are reset by rst_n alone. A link or datapath reset that finds a packet open after its header push then
-    // counts as a truncation and sets bit 10 of the next header, like a cut by pass_start.
-    assign reset_cut = packet_open & ~running;
+    // These registers are reset by rst_n alone. A link or datapath reset that finds a packet open after its header push,
+    // or still draining from the output FIFO, then counts as a truncation and sets bit 10 of the next header, like a cut
+    // by pass_start.
+    assign reset_cut = (packet_open | packet_draining) & ~running;
 
     always_ff @(posedge core_clk or negedge por_n) begin
         if (!por_n) begin
@@ -165,6 +169,23 @@ module prx_host_tx
         end
     end
 
+    // Follow the packet from its last push until the write side sees the FIFO drained
+    // Hold it four more edges in drain_seen, so that a packet counted whole had its last word sampled by the host
+    // before the reset could clear host_dout.
+    always_ff @(posedge core_clk or negedge por_n) begin
+        if (!por_n) begin
+            packet_draining <= 1'b0;
+            drain_seen      <= '0;
+        end else begin
+            if (packet_end) begin
+                packet_draining <= 1'b1;
+            end else if (drain_seen[3] | ~running) begin
+                packet_draining <= 1'b0;
+            end
+            drain_seen <= {drain_seen[2:0], packet_draining & fifo_drained};
+        end
+    end
+
     // Output FIFO towards host_clk
     prx_async_fifo #(
         .WIDTH     (17),
@@ -175,6 +196,7 @@ module prx_host_tx
         .wr_en    (fifo_wr_en),
         .wr_data  (fifo_wr_data),
         .wr_full  (fifo_full),
+        .wr_empty (fifo_drained),
         .rd_clk   (host_clk),
         .rd_rst_n (host_rst_n),
         .rd_en    (fifo_rd_en),
