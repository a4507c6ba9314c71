diff --git a/design.json b/design.json
index 0f23883..4d372a6 100644
--- a/design.json
+++ b/design.json
@@ -80,7 +80,8 @@
       "+test=ahb +scan_clock",
       "+test=settings",
       "+test=frame",
-      "+test=capture"
+      "+test=capture",
+      "+test=drops_clear"
     ]
   },
   "spec": "doc/specification.rst",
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
diff --git a/tb/lugworm_dec_runs.svh b/tb/lugworm_dec_runs.svh
index c70954e..8d28cd0 100644
--- a/tb/lugworm_dec_runs.svh
+++ b/tb/lugworm_dec_runs.svh
@@ -228,6 +228,36 @@
     check_equal(result_rdata[tags[4]], 1, "CTRL after IDLE and BUSY writes");
     ahb_expect(REG_DELAY, 32'd99, "DELAY after a BUSY write");
 
+    // STATUS takes writes in one cycle, and no other register takes their data
+    note("STATUS writes");
+    tags.delete();
+    tags.push_back(ahb_post(1'b1, REG_STATUS, 32'hFFFF_FFFF));
+    tags.push_back(ahb_post(1'b0, REG_STATUS, 32'd0));
+    tags.push_back(ahb_post(1'b1, REG_STATUS, 32'd0));
+    tags.push_back(ahb_post(1'b1, REG_STATUS, 32'hFFFF_FFFF, 3'd2, SEQ));
+    tags.push_back(ahb_post(1'b0, REG_CTRL, 32'd0));
+    tags.push_back(ahb_post(1'b0, REG_DELAY, 32'd0));
+    tags.push_back(ahb_post(1'b0, REG_WINDOW, 32'd0));
+    tags.push_back(ahb_post(1'b1, REG_STATUS, 32'd0, 3'd2, NONSEQ, 1'b0));
+    tags.push_back(ahb_post(1'b1, REG_STATUS, 32'd0, 3'd2, BUSY));
+    tags.push_back(ahb_post(1'b0, REG_STATUS, 32'd0));
+    ahb_wait(tags[9]);
+    check_shape(tags[0], SHAPE_OKAY, "write STATUS");
+    check_shape(tags[1], SHAPE_READ, "read STATUS right after a write");
+    check_equal(result_rdata[tags[1]][15:8], 0, "DROPS right after a write with nothing dropped");
+    check_shape(tags[2], SHAPE_OKAY, "second write STATUS");
+    check_shape(tags[3], SHAPE_OKAY, "SEQ write STATUS");
+    check_equal(result_rdata[tags[4]], 1, "CTRL after STATUS writes of 0xFFFFFFFF and 0");
+    check_equal(result_rdata[tags[5]], 99, "DELAY after STATUS writes of 0xFFFFFFFF and 0");
+    check_equal(result_rdata[tags[6]], 11, "WINDOW after STATUS writes of 0xFFFFFFFF and 0");
+    check_shape(tags[8], SHAPE_OKAY, "BUSY write STATUS");
+    check_equal(result_rdata[tags[9]][15:8], 0, "DROPS after writes with nothing dropped");
+    tag = ahb_post(1'b1, REG_STATUS, 32'd0, 3'd0);
+    ahb_wait(tag);
+    check_shape(tag, SHAPE_ERROR, "write STATUS with hsize 0");
+    wait_mod_cycles(60);
+    check_status(32'd2, 32'hFFFF_FFFF, "once the clears are through (CAL_EN set, no strobe)");
+
     // Transfers that get the two-cycle ERROR
     note("ERROR responses");
     for (int s = 0; s < 8; s++) begin
@@ -240,7 +270,7 @@
       ahb_wait(tag);
       check_shape(tag, SHAPE_ERROR, $sformatf("read DELAY with hsize %0d", s));
     end
-    error_addr = '{12'h005, 12'h006, 12'h007, 12'h00A, 12'h013, 12'h041, 12'h07F,
+    error_addr = '{12'h005, 12'h006, 12'h007, 12'h00A, 12'h011, 12'h012, 12'h013, 12'h041, 12'h07F,
                    12'h014, 12'h018, 12'h020, 12'h03C, 12'h080, 12'h084, 12'h0FC, 12'h100, 12'h400, 12'h800, 12'hFFC};
     foreach (error_addr[i]) begin
       tag = ahb_post(1'b1, error_addr[i], 32'h0);
@@ -250,7 +280,7 @@
       ahb_wait(tag);
       check_shape(tag, SHAPE_ERROR, $sformatf("read 0x%03h", error_addr[i]));
     end
-    error_addr = '{REG_ID, REG_STATUS, REG_COEF, 12'h07C};
+    error_addr = '{REG_ID, REG_COEF, 12'h044, 12'h07C};
     foreach (error_addr[i]) begin
       tag = ahb_post(1'b1, error_addr[i], 32'hFFFF_FFFF);
       ahb_wait(tag);
@@ -456,6 +486,242 @@
     note($sformatf("%0d words received, %0d missing in total", words_received, skipped_total));
   endtask
 
+  // ---------------------------------------------------------------------------
+  // FIFO overflow and the DROPS clear
+
+  // Write edge of one word, measured by stepping clk_mod
+  int slot_word = -1;
+  int slot_edge = -1;
+
+  // Last overflow: first word held back, then the missing words
+  int hold_word = 0;
+  int gap_first = 0;
+  int gap_words = 0;
+
+  typedef struct {
+    real accept;
+    int value;
+    bit may_be_old;
+  } drops_read_t;
+  drops_read_t drops_reads [$];
+
+  function automatic real read_bound(real write_end);
+    return write_end + 25.0 * mod_period + 21.0 * hclk_period;
+  endfunction
+
+  // Time of clk_mod edge 'index', the edge at which the driver sets vector 'index'
+  function automatic real edge_time(int index);
+    if (index < mod_cycle) return cycle_time[index % SEL_RING];
+    return cycle_time[(mod_cycle - 1) % SEL_RING] + real'(index - mod_cycle + 1) * mod_period;
+  endfunction
+
+  function automatic int write_edge(int word);
+    return slot_edge + 8 * (word - slot_word);
+  endfunction
+
+  // First drop slot after a time
+  function automatic real next_slot_time(real after);
+    int index = slot_edge + 8 * ((mod_cycle - 1 - slot_edge) / 8);
+    while (edge_time(index) <= after) index += 8;
+    return edge_time(index);
+  endfunction
+
+  // Words of the last gap dropped at 'first_edge' or later, and no later than 'until_ns'
+  function automatic int missing_from(int first_edge, real until_ns = 1.0e30);
+    int count = 0;
+    for (int k = gap_first; k < gap_first + gap_words; k++)
+      if (write_edge(k) >= first_edge && edge_time(write_edge(k)) <= until_ns) count++;
+    return (count > 255) ? 255 : count;
+  endfunction
+
+  // Step clk_mod one edge at a time with the FIFO empty. The edge after which
+  // a new word shows on m_axis is the edge that writes it, and every eighth
+  // edge from there is a drop slot once the FIFO is full.
+  task automatic find_write_edge();
+    int words_before = next_word;
+    ready_mode = READY_ALWAYS;
+    @(posedge clk_mod);
+    mod_clock_hold = 1'b1;
+    wait_hclk(DRAIN_HCLK);
+    slot_edge = -1;
+    for (int step = 0; step < 9 && slot_edge < 0; step++) begin
+      words_before = next_word;
+      mod_clock_hold = 1'b0;
+      @(posedge clk_mod);
+      mod_clock_hold = 1'b1;
+      wait_hclk(DRAIN_HCLK);
+      if (next_word > words_before) begin
+        slot_word = next_word - 1;
+        slot_edge = mod_cycle - 1;
+      end
+    end
+    mod_clock_hold = 1'b0;
+    if (slot_edge < 0) fail("no word written in 9 clk_mod edges with the clock stepped");
+    else if (next_word != words_before + 1) fail($sformatf("%0d words written at one clk_mod edge", next_word - words_before));
+    else note($sformatf("word %0d written at clk_mod edge %0d (%0d cycles after the lock)", slot_word, slot_edge,
+                        slot_edge - lock_cycle));
+  endtask
+
+  // Hold tready low until the FIFO is full and about 'drops' words are dropped
+  task automatic start_overflow(int drops);
+    ready_mode = READY_LOW;
+    wait_hclk(2);
+    hold_word = next_word;
+    drops_reads.delete();
+    wait_mod_cycles((256 + drops) * 8);
+  endtask
+
+  // Raise tready and find the words missing from the stream
+  task automatic end_overflow();
+    int idle;
+    skip_allowed = 1'b1;
+    skip_until_gap = 1'b1;
+    skip_limit = MAX_SKIP;
+    last_skip = 0;
+    ready_mode = READY_ALWAYS;
+    while (skip_allowed && next_word <= hold_word + 400) @(posedge hclk);
+    if (skip_allowed) begin
+      fail("no gap in the stream after the FIFO overflowed");
+      skip_allowed = 1'b0;
+      skip_until_gap = 1'b0;
+      gap_first = next_word;
+      gap_words = 0;
+      return;
+    end
+    gap_first = resume_word - last_skip;
+    gap_words = last_skip;
+    note($sformatf("%0d words kept, words %0d to %0d missing", gap_first - hold_word, gap_first, resume_word - 1));
+    if (gap_first - hold_word < 256)
+      fail($sformatf("only %0d words kept with tready low, expected at least 256", gap_first - hold_word));
+
+    // Let the words written meanwhile drain, so that the next overflow starts
+    // from a nearly empty FIFO
+    idle = 0;
+    while (idle < 3) begin
+      @(posedge hclk);
+      idle = (m_axis_tvalid === 1'b1) ? 0 : idle + 1;
+    end
+  endtask
+
+  task automatic read_drops(output logic [31:0] status, output real accept);
+    int tag = ahb_post(1'b0, REG_STATUS, 32'd0);
+    ahb_wait(tag);
+    check_shape(tag, SHAPE_READ, "read STATUS");
+    status = result_rdata[tag];
+    accept = accept_time[tag];
+  endtask
+
+  // Read STATUS accepted no earlier than a time and keep the count for the check
+  task automatic read_drops_from(real not_before, bit may_be_old, output int value);
+    logic [31:0] status;
+    drops_read_t entry;
+    if ($realtime < not_before - hclk_period) #(not_before - hclk_period - $realtime);
+    read_drops(status, entry.accept);
+    if (entry.accept < not_before) fail($sformatf("bench: STATUS read accepted at %0.1f ns, before %0.1f ns", entry.accept, not_before));
+    entry.value = status[15:8];
+    entry.may_be_old = may_be_old;
+    drops_reads.push_back(entry);
+    value = entry.value;
+  endtask
+
+  // Whether a read fits a count restarted at a clear edge. The read shows a
+  // snapshot no older than the status crossing allows, or the old count.
+  function automatic bit read_fits(drops_read_t read, int clear_edge, int old_count);
+    int upper = missing_from(clear_edge, read.accept + 2.0 * hclk_period);
+    int lower = missing_from(clear_edge, read.accept - 16.0 * (mod_period + hclk_period));
+    if (read.value >= lower && read.value <= upper) return 1'b1;
+    return read.may_be_old && read.value >= old_count;
+  endfunction
+
+  // The count after an overflow must equal the words missing from some clear
+  // edge in a time range on, and every read taken since must fit that edge
+  function automatic int check_clear(string what, real from_ns, real to_ns, int drops, int old_count);
+    int first;
+    int last;
+    int chosen = -1;
+    int fitting = 0;
+    bit fits;
+    string counts = "";
+    string reads = "";
+    string slots = "";
+    last = mod_cycle - 1;
+    while (last > 0 && edge_time(last) > to_ns) last--;
+    first = last;
+    while (first > 0 && edge_time(first - 1) >= from_ns) first--;
+    if (edge_time(first) < from_ns || first > last) begin
+      fail($sformatf("bench: %s: no clk_mod edge from %0.1f to %0.1f ns", what, from_ns, to_ns));
+      return -1;
+    end
+    for (int c = first; c <= last; c++) begin
+      fits = (missing_from(c) == drops);
+      foreach (drops_reads[i]) if (!read_fits(drops_reads[i], c, old_count)) fits = 1'b0;
+      counts = {counts, $sformatf(" %0d", missing_from(c))};
+      if (fits) begin
+        fitting++;
+        if (chosen < 0) chosen = c;
+        if ((c - slot_edge) % 8 == 0) slots = ", one of them on a drop slot";
+      end
+    end
+    if (fitting == 0) begin
+      foreach (drops_reads[i])
+        reads = {reads, $sformatf(" %0d (accepted %0.1f ns%s)", drops_reads[i].value, drops_reads[i].accept,
+                                  drops_reads[i].may_be_old ? ", may be old" : "")};
+      fail($sformatf("%s: DROPS %0d and reads%s fit no clear cycle ending %0.1f to %0.1f ns; words missing from each edge on:%s",
+                     what, drops, reads, from_ns, to_ns, counts));
+    end else
+      note($sformatf("%s: DROPS %0d fits %0d of %0d clear edges, the first at %0.1f ns%s", what, drops, fitting,
+                     last - first + 1, edge_time(chosen), slots));
+    return chosen;
+  endfunction
+
+  // Wait for the hclk edge after which a STATUS write posted at once ends its
+  // data phase 'low' to 'high' ns before a drop slot. 'later' counts transfers
+  // posted before the one aimed.
+  task automatic aim_write(real low, real high, int later, output real write_end);
+    real slot;
+    forever begin
+      @(posedge hclk);
+      #1.0;
+      write_end = hclk_rise + real'(3 + later) * hclk_period;
+      slot = next_slot_time(write_end);
+      if (slot - write_end >= low && slot - write_end < high) break;
+    end
+  endtask
+
+  function automatic void check_write_end(int tag, real expected, string what);
+    check_shape(tag, SHAPE_OKAY, what);
+    if (result_time[tag] < expected - 0.01 || result_time[tag] > expected + 0.01)
+      fail($sformatf("bench: %s ended at %0.1f ns, aimed at %0.1f ns", what, result_time[tag], expected));
+  endfunction
+
+  // Read STATUS after an hresetn until the snapshot is back and a read is
+  // accepted at 'settle_ns' or later. A read of 0 comes before the first
+  // refresh, and the counts shown must follow the allowed ones in order.
+  task automatic poll_drops(string what, int allowed [$], real settle_ns, output int value);
+    logic [31:0] status;
+    real accept;
+    int stage = 0;
+    int reads = 0;
+    bit found;
+    value = -1;
+    do begin
+      wait_hclk(3);
+      read_drops(status, accept);
+      reads++;
+      if (status == 32'd0) continue;
+      found = 1'b0;
+      for (int i = stage; i < allowed.size() && !found; i++)
+        if (status[15:8] == allowed[i]) begin
+          stage = i;
+          found = 1'b1;
+        end
+      if (!found) fail($sformatf("%s: STATUS 0x%08h at %0.1f ns, DROPS expected%s from here on", what, status,
+                                 accept, count_list(allowed[stage:$])));
+      value = status[15:8];
+    end while ((accept < settle_ns || status == 32'd0) && reads < 200);
+    if (status[0] !== 1'b1) fail($sformatf("%s: STATUS 0x%08h at %0.1f ns, LOCKED expected", what, status, accept));
+  endtask
+
   // ---------------------------------------------------------------------------
   // Settings changed while running
 
@@ -614,6 +880,30 @@
   // ---------------------------------------------------------------------------
   // rst_mod_n alone in mid-traffic
 
+  // Release rst_mod_n with a STATUS write taken at the first hclk edge after it
+  task automatic release_mod_writing_status();
+    int tag;
+    real release_time;
+    master_enable = 1'b0;
+    tag = ahb_post(1'b1, REG_STATUS, 32'hFFFF_FFFF);
+
+    // rst_mod_n rises at the next clk_mod edge; pick one with an hclk edge before it
+    forever begin
+      @(posedge clk_mod);
+      #0.1;
+      if (hclk_rise + hclk_period < $realtime + mod_period - 0.1) break;
+    end
+    mod_release_request = 1'b1;
+    master_enable = 1'b1;
+    wait (!mod_release_request);
+    release_time = $realtime;
+    ahb_wait(tag);
+    check_shape(tag, SHAPE_OKAY, "STATUS write in the first hclk cycle after rst_mod_n");
+    if (accept_time[tag] < release_time || accept_time[tag] > release_time + hclk_period)
+      fail($sformatf("bench: STATUS write accepted at %0.1f ns, rst_mod_n released at %0.1f ns", accept_time[tag],
+                     release_time));
+  endtask
+
   task automatic run_reset_mod();
     int coef [ELEMENTS];
     int seen;
@@ -647,16 +937,18 @@
     ahb_expect(REG_DELAY, delay_reset - 2, "DELAY during rst_mod_n");
     ahb_write(REG_WINDOW, 32'd5);
     ahb_expect(REG_WINDOW, 32'd5, "WINDOW written during rst_mod_n");
+    ahb_write(REG_STATUS, 32'hFFFF_FFFF);
     wait_hclk(20);
     ready_mode = READY_ALWAYS;
     wait_hclk(20);
     if (stale_allowed) fail("the word presented at rst_mod_n did not complete");
     wait_hclk(20);
 
-    // Release with a strobe in the first cycle; later strobes are ignored
+    // Release with a strobe in the first cycle and a STATUS write in the first
+    // hclk cycle; later strobes are ignored
     note("release with mod_frame in the first cycle");
     frame_first = 0;
-    release_mod();
+    release_mod_writing_status();
     wait_cycle(120);
     check_status(32'd3, 32'hFFFF_FFFF, "after rst_mod_n, calibration enabled again before the first correlation sample");
     check_coef_zero("after rst_mod_n");
@@ -697,6 +989,53 @@
   // ---------------------------------------------------------------------------
   // hresetn alone in mid-traffic
 
+  // Lose the AHB master's transfers and the stream's words to an hresetn
+  task automatic hresetn_lose_words();
+    master_enable = 1'b0;
+    ahb_queue.delete();
+    address_valid = 1'b0;
+    data_valid = 1'b0;
+    skip_allowed = 1'b1;
+    skip_until_gap = 1'b0;
+    skip_limit = MAX_SKIP;
+    stale_allowed = 1'b0;
+  endtask
+
+  // Pulse hresetn with the bus idle: within one cycle, or over some hclk edges
+  task automatic pulse_hresetn(int cycles);
+    @(posedge hclk);
+    #2.0;
+    hresetn = 1'b0;
+    skip_allowed = 1'b1;
+    skip_until_gap = 1'b0;
+    skip_limit = MAX_SKIP;
+    if (cycles == 0) #2.0;
+    else begin
+      repeat (cycles) @(posedge hclk);
+      #1.0;
+    end
+    hresetn = 1'b1;
+  endtask
+
+  // STATUS write, then hresetn a given time after its data phase ends
+  task automatic status_write_then_hresetn(real delay, int low_cycles, output real write_end);
+    int tag;
+    @(posedge hclk);
+    #1.0;
+    write_end = hclk_rise + 3.0 * hclk_period;
+    tag = ahb_post(1'b1, REG_STATUS, 32'd0);
+    #(write_end + delay - $realtime);
+    if (!result_time.exists(tag)) fail("bench: STATUS write not ended before hresetn");
+    else check_write_end(tag, write_end, "STATUS write before hresetn");
+    hresetn = 1'b0;
+    hresetn_lose_words();
+    note($sformatf("hresetn asserted %0.1f ns after the STATUS write", $realtime - write_end));
+    wait_hclk(low_cycles);
+    @(posedge hclk);
+    h_release_request = 1'b1;
+    wait (!h_release_request);
+  endtask
+
   task automatic run_reset_h();
     int coef [ELEMENTS];
     int seen;
@@ -704,6 +1043,12 @@
     int tag_read;
     int tag_during;
     logic [31:0] status;
+    int drops;
+    int kept;
+    int value;
+    int allowed [$];
+    real write_end;
+    real release_time;
     watchdog_ns = 400000.0;
     use_modulator(injected, 4.0, 0.0, 32'h5EED_0005);
     frame_first = 0;
@@ -770,6 +1115,65 @@
     check_status(32'h0001_0001, 32'hFFFF_FF03, "three windows after hresetn");
     if (skip_allowed) fail("no word arrived after hresetn");
     note($sformatf("stream resumed after %0d lost words, %0d words in total", last_skip, words_this_epoch));
+
+    // DROPS across hresetn, from an overflow with no clear
+    note("hresetn against a clear just sent");
+    ready_mode = READY_ALWAYS;
+    wait_hclk(20);
+    start_overflow(12);
+    end_overflow();
+    wait_mod_cycles(40);
+    ahb_read(REG_STATUS, status);
+    drops = status[15:8];
+    if (drops != gap_words) fail($sformatf("DROPS reads %0d but %0d words are missing from the stream", drops, gap_words));
+
+    // hresetn 1 ns after the write: the clear may be lost
+    status_write_then_hresetn(1.0, 3, write_end);
+    allowed = '{drops, 0};
+    poll_drops("after hresetn 1 ns after a STATUS write", allowed, write_end + 60.0 * hclk_period, kept);
+    note($sformatf("DROPS %0d after the early hresetn (%0d before)", kept, drops));
+
+    // STATUS write in the first cycle after hresetn, sent once the hclk copy
+    // of rst_mod_n leaves its hold
+    note("STATUS write in the first cycle after hresetn");
+    @(posedge hclk);
+    #(hclk_period * 0.3);
+    hresetn = 1'b0;
+    hresetn_lose_words();
+    wait_hclk(3);
+    tag_write = ahb_post(1'b1, REG_STATUS, 32'hFFFF_FFFF);
+    tag_read = ahb_post(1'b0, REG_STATUS, 32'd0);
+    @(posedge hclk);
+    h_release_request = 1'b1;
+    wait (!h_release_request);
+    release_time = $realtime;
+    ahb_wait(tag_read);
+    check_shape(tag_write, SHAPE_OKAY, "STATUS write in the first cycle after hresetn");
+    check_shape(tag_read, SHAPE_READ, "STATUS read in the second cycle after hresetn");
+    if (result_rdata[tag_read] != 32'd0 && result_rdata[tag_read][15:8] != kept)
+      fail($sformatf("STATUS 0x%08h in the second cycle after hresetn, expected 0 or DROPS %0d", result_rdata[tag_read], kept));
+    if (accept_time[tag_write] > release_time + 1.5 * hclk_period)
+      fail($sformatf("bench: STATUS write accepted at %0.1f ns, hresetn released at %0.1f ns", accept_time[tag_write],
+                     release_time));
+    allowed = '{kept, 0};
+    poll_drops("STATUS write in the first cycle after hresetn", allowed,
+               read_bound(release_time + 16.0 * hclk_period), value);
+    if (value != 0) fail($sformatf("DROPS %0d once the clear from the first cycle after hresetn is through, expected 0", value));
+
+    // hresetn 4 clk_mod cycles plus 1 hclk cycle after the write: the clear is carried out
+    note("hresetn against a clear in flight");
+    start_overflow(12);
+    end_overflow();
+    wait_mod_cycles(40);
+    ahb_read(REG_STATUS, status);
+    drops = status[15:8];
+    if (drops != gap_words) fail($sformatf("DROPS reads %0d but %0d words are missing from the stream", drops, gap_words));
+    status_write_then_hresetn(4.0 * mod_period + hclk_period + 0.5, 2, write_end);
+    allowed = '{drops, 0};
+    poll_drops("after hresetn 4 clk_mod plus 1 hclk cycles after a STATUS write", allowed, read_bound(write_end), value);
+    if (value != 0) fail($sformatf("DROPS %0d after the read bound of a STATUS write that hresetn met in flight, expected 0", value));
+    wait_hclk(20);
+    if (skip_allowed) fail("no word arrived after the last hresetn");
   endtask
 
   // ---------------------------------------------------------------------------
@@ -1250,3 +1654,127 @@
                                                hex64(words[w])));
     end
   endtask
+
+  // ---------------------------------------------------------------------------
+  // DROPS cleared by STATUS writes while the FIFO overflows
+
+  // One overflow with a STATUS write and a read right after it, aimed so that
+  // a drop slot falls 'low' to 'high' ns after the end of the write
+  task automatic clear_in_overflow(string what, real low, real high, int drops_after, output int drops);
+    logic [31:0] status;
+    real accept;
+    real write_end;
+    int old_count;
+    int value;
+    int tag_write;
+    int tag_read;
+    drops_read_t right_after;
+    note(what);
+    start_overflow(12);
+    read_drops(status, accept);
+    old_count = status[15:8];
+    if (old_count == 0) fail($sformatf("%s: DROPS 0 with the FIFO full", what));
+
+    aim_write(low, high, 0, write_end);
+    tag_write = ahb_post(1'b1, REG_STATUS, 32'hFFFF_FFFF);
+    tag_read = ahb_post(1'b0, REG_STATUS, 32'd0);
+    ahb_wait(tag_read);
+    check_write_end(tag_write, write_end, {what, ", STATUS write"});
+    check_shape(tag_read, SHAPE_READ, {what, ", read right after the write"});
+    right_after.accept = accept_time[tag_read];
+    right_after.value = result_rdata[tag_read][15:8];
+    right_after.may_be_old = 1'b1;
+    drops_reads.push_back(right_after);
+    note($sformatf("DROPS %0d before the write, %0d in the read right after it", old_count, result_rdata[tag_read][15:8]));
+
+    // The read bound: from here on the new count shows
+    read_drops_from(read_bound(write_end), 1'b0, value);
+    note($sformatf("DROPS %0d at the read bound", value));
+    wait_mod_cycles(8 * drops_after);
+    if (drops_after > 255) begin
+      read_drops_from($realtime, 1'b0, value);
+      if (value != 255) fail($sformatf("%s: DROPS %0d after more than 255 drops since the clear, expected 255", what, value));
+    end
+
+    end_overflow();
+    wait_mod_cycles(40);
+    read_drops(status, accept);
+    drops = status[15:8];
+    void'(check_clear(what, write_end + 3.0 * mod_period, write_end + 4.0 * mod_period + hclk_period, drops, old_count));
+  endtask
+
+  task automatic run_drops_clear();
+    logic [31:0] status;
+    real accept;
+    real write_end;
+    real last_end;
+    int tags [$];
+    int drops;
+    int value;
+    int old_count;
+    int allowed [$];
+    watchdog_ns = 400000.0;
+    use_modulator(no_error, 0.0, 5.0, 32'h5EED_0008);
+    frame_first = 0;
+    ready_mode = READY_ALWAYS;
+    reset_all();
+    release_mod();
+    wait_cycle(300);
+
+    // A clear with nothing dropped leaves 0
+    note("STATUS write with nothing dropped");
+    ahb_write(REG_STATUS, 32'hFFFF_FFFF);
+    wait_mod_cycles(60);
+    check_status(32'd1, 32'h0000_FF01, "after a STATUS write with nothing dropped");
+    find_write_edge();
+    wait_mod_cycles(40);
+
+    // Clear windows between two drop slots and around one, at two phases of
+    // hclk against clk_mod, as the clear cycle can end at any edge of its window
+    clear_in_overflow("clear between drop slots", 45.0, 55.0, 12, drops);
+    clear_in_overflow("clear meeting a drop slot", 24.0, 34.0, 12, drops);
+    hclk_shift = 5.0;
+    wait_hclk(2);
+    clear_in_overflow("clear meeting a drop slot, hclk moved by 5 ns", 24.0, 34.0, 12, drops);
+
+    // Back-to-back writes, then one more after a drop slot that only the first clears could count
+    note("back-to-back STATUS writes");
+    start_overflow(12);
+    read_drops(status, accept);
+    old_count = status[15:8];
+    aim_write(45.0, 55.0, 1, write_end);
+    tags.delete();
+    tags.push_back(ahb_post(1'b1, REG_STATUS, 32'd0));
+    tags.push_back(ahb_post(1'b1, REG_STATUS, 32'd0));
+    repeat (5) tags.push_back(ahb_post(1'b0, REG_ID, 32'd0, 3'd2, IDLE));
+    tags.push_back(ahb_post(1'b1, REG_STATUS, 32'd0));
+    ahb_wait(tags[7]);
+    check_write_end(tags[1], write_end, "second of two back-to-back STATUS writes");
+    check_shape(tags[0], SHAPE_OKAY, "first of two back-to-back STATUS writes");
+    check_shape(tags[7], SHAPE_OKAY, "STATUS write six cycles later");
+    last_end = result_time[tags[7]];
+    read_drops_from(read_bound(last_end), 1'b0, value);
+    wait_mod_cycles(8 * 12);
+    end_overflow();
+    wait_mod_cycles(40);
+    read_drops(status, accept);
+    drops = status[15:8];
+    void'(check_clear("back-to-back STATUS writes", last_end + 0.1, drops_reads[0].accept, drops, old_count));
+
+    // Short hresetn pulses leave the count alone
+    note($sformatf("hresetn pulses with DROPS at %0d", drops));
+    if (drops == 0) fail("bench: DROPS 0 before the hresetn pulses");
+    pulse_hresetn(0);
+    wait_hclk(30);
+    pulse_hresetn(1);
+    wait_hclk(30);
+    pulse_hresetn(3);
+    allowed = '{drops};
+    poll_drops("after hresetn pulses", allowed, $realtime + 60.0 * hclk_period, value);
+    wait_hclk(20);
+    if (skip_allowed) fail("no word arrived after the hresetn pulses");
+
+    // A clear, then saturation
+    clear_in_overflow("saturation after a clear", 45.0, 55.0, 270, drops);
+    if (drops != 255) fail($sformatf("DROPS %0d after the saturating overflow, expected 255", drops));
+  endtask
diff --git a/tb/lugworm_dec_tb.sv b/tb/lugworm_dec_tb.sv
index 8fa30c0..5c80946 100644
--- a/tb/lugworm_dec_tb.sv
+++ b/tb/lugworm_dec_tb.sv
@@ -20,7 +20,7 @@ module lugworm_dec_tb;
   localparam logic [11:0] REG_WINDOW = 12'h00C;
   localparam logic [11:0] REG_STATUS = 12'h010;
   localparam logic [11:0] REG_COEF = 12'h040;
-  localparam logic [31:0] ID_VALUE = 32'h4C57_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4C57_0002;
 
   // AHB transfer types and data-phase shapes: a leading 1, then {hreadyout, hresp} per cycle
   localparam logic [1:0] IDLE = 2'b00;
@@ -168,13 +168,17 @@ module lugworm_dec_tb;
     end
   end
 
+  // A run can move hclk against clk_mod once by stretching one low phase
+  real hclk_shift = 0.0;
+
   initial begin
     #1.7;
     forever begin
       hclk = 1'b1;
       #(hclk_period / 2.0);
       hclk = 1'b0;
-      #(hclk_period / 2.0);
+      #(hclk_period / 2.0 + hclk_shift);
+      hclk_shift = 0.0;
     end
   end
 
@@ -420,6 +424,8 @@ module lugworm_dec_tb;
 
   int result_shape [int];
   logic [31:0] result_rdata [int];
+  real accept_time [int];
+  real result_time [int];
 
   function automatic ahb_request_t idle_request();
     ahb_request_t request;
@@ -461,9 +467,11 @@ module lugworm_dec_tb;
           data_shape = (data_shape << 2) | {30'd0, ahb_hreadyout, ahb_hresp};
           result_shape[data_phase.tag] = data_shape;
           result_rdata[data_phase.tag] = ahb_hrdata;
+          result_time[data_phase.tag] = $realtime;
         end
 
         // Address phase taken at this edge moves to its data phase
+        if (address_valid) accept_time[address_phase.tag] = $realtime;
         data_valid = address_valid && address_phase.sel;
         data_phase = address_phase;
         data_cycles = 0;
@@ -1005,6 +1013,7 @@ module lugworm_dec_tb;
   int skip_limit = 0;
   int skipped_total = 0;
   int last_skip = 0;
+  int resume_word = 0;
   int latency_word = -1;
   real latency_present_time = 0.0;
   int handshakes_in_window = 0;
@@ -1110,6 +1119,7 @@ module lugworm_dec_tb;
         found = next_word;
       end
       last_skip = found - next_word;
+      resume_word = found;
       skipped_total += last_skip;
       for (int m = 4 * next_word; m < 4 * found; m++) predictor_sample(m, 1'b0);
       compared_next = 4 * found;
@@ -1339,6 +1349,7 @@ module lugworm_dec_tb;
       "settings": run_settings();
       "frame": run_frame();
       "capture": run_capture();
+      "drops_clear": run_drops_clear();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     finish_run();
