diff --git a/rtl/ahb_regs.v b/rtl/ahb_regs.v
index 84e0af2..fa5b9a9 100644
--- a/rtl/ahb_regs.v
+++ b/rtl/ahb_regs.v
@@ -18,6 +18,7 @@ module ahb_regs #(
     output reg          cal_en,
     output reg  [7:0]   delay,
     output reg  [4:0]   window,
+    output reg          status_write,
     input  wire [191:0] coef,
     input  wire [15:0]  windows,
     input  wire [7:0]   drops,
@@ -25,7 +26,7 @@ module ahb_regs #(
     input  wire         cal_running
 );
 
-    localparam [31:0] ID_VALUE = 32'h4C57_0001;
+    localparam [31:0] ID_VALUE = 32'h4C57_0002;
 
     // SEQ and NONSEQ are taken alike, and no register is wider than 8 bits
     wire unused_inputs = &{1'b0, htrans[0], hwdata[31:8]};
@@ -35,7 +36,8 @@ module ahb_regs #(
     wire       transfer = hsel & hready & htrans[1];
     wire       low_block = (haddr[11:6] == 6'd0) & (haddr[5:2] <= 4'd4);
     wire       coef_block = (haddr[11:7] == 5'd0) & haddr[6];
-    wire       writable = (haddr[11:6] == 6'd0) & (haddr[5:4] == 2'd0) & (haddr[3:2] != 2'd0);
+    wire       status_address = (haddr[11:6] == 6'd0) & (haddr[5:2] == 4'd4);
+    wire       writable = ((haddr[11:6] == 6'd0) & (haddr[5:4] == 2'd0) & (haddr[3:2] != 2'd0)) | status_address;
     wire       legal = (hsize == 3'd2) & (haddr[1:0] == 2'd0)
                      & (hwrite ? writable : (low_block | coef_block));
     wire       start_read = transfer & ~hwrite & legal;
@@ -43,6 +45,8 @@ module ahb_regs #(
     wire       start_write = transfer & hwrite & legal;
 
     // Sequence the data phase
+    // A STATUS write has a data phase of its own, so that CAL_EN, DELAY and
+    // WINDOW never take it.
     reg       read_wait;
     reg       error_wait;
     reg       write_phase;
@@ -56,6 +60,7 @@ module ahb_regs #(
             read_wait <= 1'b0;
             error_wait <= 1'b0;
             write_phase <= 1'b0;
+            status_write <= 1'b0;
             read_index <= 5'd0;
             write_index <= 2'd0;
         end else if (read_wait || error_wait) begin
@@ -63,12 +68,14 @@ module ahb_regs #(
             read_wait <= 1'b0;
             error_wait <= 1'b0;
             write_phase <= 1'b0;
+            status_write <= 1'b0;
         end else begin
             hreadyout <= ~(start_read | start_error);
             hresp <= start_error;
             read_wait <= start_read;
             error_wait <= start_error;
-            write_phase <= start_write;
+            write_phase <= start_write & ~status_address;
+            status_write <= start_write & status_address;
             if (transfer) begin
                 read_index <= {haddr[6], haddr[5:2]};
                 write_index <= haddr[3:2];
diff --git a/rtl/async_fifo.v b/rtl/async_fifo.v
index d9a5cea..644fcc1 100644
--- a/rtl/async_fifo.v
+++ b/rtl/async_fifo.v
@@ -6,6 +6,7 @@ module async_fifo (
     input  wire        wr_en,
     input  wire [63:0] wr_data,
     output reg  [7:0]  drops,
+    input  wire        drops_clear,
     input  wire        rclk,
     input  wire        rrst_n,
     output wire        rd_valid,
@@ -64,10 +65,16 @@ module async_fifo (
         end
 
     // Count words dropped on full
+    // A clear restarts the count in its own cycle, and a drop in that cycle
+    // is the first of the new count.
+    wire drop = wr_en & full & read_ready_w;
+
     always @(posedge wclk or negedge wrst_n)
         if (!wrst_n)
             drops <= 8'd0;
-        else if (wr_en && full && read_ready_w && drops != 8'hFF)
+        else if (drops_clear)
+            drops <= {7'd0, drop};
+        else if (drop && drops != 8'hFF)
             drops <= drops + 8'd1;
 
     // Storage, word bits 31:0 in u_ram0 and 63:32 in u_ram1
diff --git a/rtl/lugworm_dec.v b/rtl/lugworm_dec.v
index c8a5117..925bac4 100644
--- a/rtl/lugworm_dec.v
+++ b/rtl/lugworm_dec.v
@@ -277,6 +277,7 @@ module lugworm_dec #(
 
     // Output FIFO across the two domains
     wire [7:0]  fifo_drops;
+    wire        m_drops_clear;
     wire        rd_valid;
     wire [63:0] rd_data;
     wire        rd_ready;
@@ -287,6 +288,7 @@ module lugworm_dec #(
         .wr_en    (fifo_wr_en),
         .wr_data  (fifo_wr_data),
         .drops    (fifo_drops),
+        .drops_clear(m_drops_clear),
         .rclk     (hclk_g),
         .rrst_n   (hresetn),
         .rd_valid (rd_valid),
@@ -312,6 +314,7 @@ module lugworm_dec #(
     wire [7:0]   h_drops;
     wire         h_locked;
     wire         h_cal_running;
+    wire         h_drops_clear;
 
     stat_sync u_stat_sync (
         .clk_mod      (clk_mod_g),
@@ -324,6 +327,8 @@ module lugworm_dec #(
         .m_drops      (fifo_drops),
         .m_locked     (capture_tag[7]),
         .m_cal_running(cal_running),
+        .h_drops_clear(h_drops_clear),
+        .m_drops_clear(m_drops_clear),
         .h_coef       (h_coef),
         .h_windows    (h_windows),
         .h_drops      (h_drops),
@@ -348,6 +353,7 @@ module lugworm_dec #(
         .cal_en      (h_cal_en),
         .delay       (h_delay),
         .window      (h_window),
+        .status_write(h_drops_clear),
         .coef        (h_coef),
         .windows     (h_windows),
         .drops       (h_drops),
diff --git a/rtl/stat_sync.v b/rtl/stat_sync.v
index f2eb2c4..6d6c7f1 100644
--- a/rtl/stat_sync.v
+++ b/rtl/stat_sync.v
@@ -11,6 +11,8 @@ module stat_sync (
     input  wire [7:0]   m_drops,
     input  wire         m_locked,
     input  wire         m_cal_running,
+    input  wire         h_drops_clear,
+    output wire         m_drops_clear,
     output reg  [191:0] h_coef,
     output reg  [15:0]  h_windows,
     output reg  [7:0]   h_drops,
@@ -63,6 +65,32 @@ module stat_sync (
         if (send)
             held <= {m_cal_running, m_locked, m_drops, m_windows, m_coef};
 
+    // Synchronise the clear request
+    wire clear_request_m;
+    reg  clear_request;
+
+    sync_2ff #(
+        .STAGES(3)
+    ) u_clear_request_sync (
+        .clk  (clk_mod),
+        .rst_n(rst_mod_n),
+        .d    (clear_request),
+        .q    (clear_request_m)
+    );
+
+    // Take each new clear request for one cycle
+    // The acknowledge is held at 0 while the hclk side is in reset, as the
+    // request is there.
+    reg clear_ack;
+
+    assign m_drops_clear = h_ready_m & (clear_request_m != clear_ack);
+
+    always @(posedge clk_mod or negedge rst_mod_n)
+        if (!rst_mod_n)
+            clear_ack <= 1'b0;
+        else
+            clear_ack <= h_ready_m & clear_request_m;
+
     // hclk side
 
     // Copy of rst_mod_n
@@ -108,4 +136,33 @@ module stat_sync (
             h_cal_running <= held[217];
         end
 
+    // Synchronise the clear acknowledge
+    wire clear_ack_h;
+
+    sync_2ff #(
+        .STAGES(3)
+    ) u_clear_ack_sync (
+        .clk  (hclk),
+        .rst_n(hresetn),
+        .d    (clear_ack),
+        .q    (clear_ack_h)
+    );
+
+    // Send a clear for every STATUS write
+    // A write that comes while a request is in flight, or while the clk_mod
+    // side is in reset, waits as pending and is sent afterwards. The request
+    // is held at 0 while the clk_mod side is in reset, as the acknowledge is.
+    reg  clear_pending;
+    wire clear_idle = (clear_request == clear_ack_h);
+    wire clear_send = mod_ready_h & clear_idle & (clear_pending | h_drops_clear);
+
+    always @(posedge hclk or negedge hresetn)
+        if (!hresetn) begin
+            clear_request <= 1'b0;
+            clear_pending <= 1'b0;
+        end else begin
+            clear_request <= mod_ready_h & (clear_request ^ clear_send);
+            clear_pending <= (clear_pending | h_drops_clear) & ~clear_send;
+        end
+
 endmodule
diff --git a/scripts/four_state/four_state_tb.v b/scripts/four_state/four_state_tb.v
index 58c03cd..e1bcc4e 100644
--- a/scripts/four_state/four_state_tb.v
+++ b/scripts/four_state/four_state_tb.v
@@ -229,7 +229,7 @@ module four_state_tb;
     task read_all(input [8*16-1:0] when);
         begin
             ahb_read(12'h000, value);
-            if (value !== 32'h4C57_0001)
+            if (value !== 32'h4C57_0002)
                 fail("ID reads a wrong value");
             ahb_read(12'h004, value);
             ahb_read(12'h008, value);
