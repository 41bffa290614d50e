diff -ruN a/rtl/panel/accum.sv b/rtl/panel/accum.sv
--- a/rtl/panel/accum.sv
+++ b/rtl/panel/accum.sv
@@ -3,7 +3,9 @@
 // write to a group after its bank opened replaces the word. Written masks make the tracker's reads
 // answer zero for unwritten groups, and a slot event with the count of written groups closes the
 // old bank when a stream opens the other one. Tracker reads take the cycles the read-add-write
-// leaves free on their SRAM.
+// leaves free on their SRAM. A group whose PRB exponent exceeds the stream's threshold is
+// skipped for that symbol: its word goes back to where it stood before the group's first PRB,
+// and bits [63:56] count the skipped PRBs.
 module accum
   import dpa_pkg::*;
 (
@@ -25,7 +27,8 @@
   output logic [63:0] acc_rsp_data,
   output logic prb_done,
   output logic prb_hit,
-  output logic [2:0] prb_stream
+  output logic [2:0] prb_stream,
+  input  logic [3:0] threshold
 );
 
   localparam int SRAMS = 4;
@@ -48,6 +51,7 @@
   logic signed [21:0] a_re;
   logic signed [21:0] a_im;
   logic [3:0] a_exponent;
+  logic [2:0] a_prb_low;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -67,8 +71,26 @@
     a_re <= sum.re;
     a_im <= sum.im;
     a_exponent <= sum.exponent;
+    a_prb_low <= sum.prb[2:0];
   end
 
+  // Each stream takes the pending threshold when its slot opens, so that a bank is judged with
+  // one value for the whole slot.
+  logic [3:0] active_threshold [STREAMS];
+  logic [3:0] a_threshold;
+
+  always_ff @(posedge clk) begin
+    for (int s = 0; s < STREAMS; s++) begin
+      if (!rst_n) begin
+        active_threshold[s] <= 4'hF;
+      end else if (a_valid && a_slot_open && (a_stream == 3'(s))) begin
+        active_threshold[s] <= threshold;
+      end
+    end
+  end
+
+  assign a_threshold = a_slot_open ? threshold : active_threshold[a_stream];
+
   // written masks
   logic [GROUPS-1:0] written [2][STREAMS];
   logic a_written;
@@ -91,6 +113,8 @@
   logic signed [21:0] r_re;
   logic signed [21:0] r_im;
   logic [3:0] r_exponent;
+  logic r_over;
+  logic [2:0] r_prb_offset;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -110,6 +134,8 @@
     r_re <= a_re;
     r_im <= a_im;
     r_exponent <= a_exponent;
+    r_over <= a_exponent > a_threshold;
+    r_prb_offset <= a_prb_low - {a_group[1] ^ a_group[0], a_group[0], 1'b0};
   end
 
   // stage l: SRAM data out
@@ -123,6 +149,8 @@
   logic signed [21:0] l_re;
   logic signed [21:0] l_im;
   logic [3:0] l_exponent;
+  logic l_over;
+  logic [2:0] l_prb_offset;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -142,6 +170,8 @@
     l_re <= r_re;
     l_im <= r_im;
     l_exponent <= r_exponent;
+    l_over <= r_over;
+    l_prb_offset <= r_prb_offset;
   end
 
   // SRAMs
@@ -172,8 +202,14 @@
   logic signed [21:0] d_re;
   logic signed [21:0] d_im;
   logic [3:0] d_exponent;
+  logic [2:0] d_prb_offset;
   logic [SUM_WIDTH-1:0] d_base_i;
   logic [SUM_WIDTH-1:0] d_base_q;
+  logic [7:0] d_base_count;
+  logic d_same;
+  logic d_over;
+  logic d_skip;
+  logic [2:0] d_skipped;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -189,18 +225,44 @@
     d_stream <= l_stream;
     d_group <= l_group;
     d_addr <= l_addr;
-    d_re <= l_re;
-    d_im <= l_im;
     d_exponent <= l_exponent;
+    d_prb_offset <= l_prb_offset;
   end
 
+  // Group in progress: the accumulated PRBs of one group that arrive back to back in rising
+  // PRB order, which is the group of one symbol. The word as it stood before its first PRB is
+  // kept, so that a skip found at a later PRB restores it without undoing the sums.
+  logic run_valid;
+  logic run_bank;
+  logic [2:0] run_stream;
+  logic [5:0] run_group;
+  logic [2:0] run_prb_offset;
+  logic [2:0] run_taken;
+  logic run_skip;
+  logic [SUM_WIDTH-1:0] run_base_i;
+  logic [SUM_WIDTH-1:0] run_base_q;
+
+  // A PRB continues the group only with a higher offset (prb - 6g), and never as the
+  // group's first write since its bank opened, so a slot-open PRB always starts a group.
+  logic l_same;
+  logic l_restore;
+
+  assign l_same = run_valid & ~l_first & (l_bank == run_bank) & (l_stream == run_stream)
+                & (l_group == run_group) & (l_prb_offset > run_prb_offset);
+  assign l_restore = l_same & ~run_skip & l_over;
+
   // old word, or zero for the first write, so the add stage holds the adder alone
   logic [2*SUM_WIDTH-1:0] l_old;
+  logic [7:0] l_old_count;
 
   assign l_old = sram_rdata[{l_bank, l_stream[2]}][2*SUM_WIDTH-1:0];
+  assign l_old_count = sram_rdata[{l_bank, l_stream[2]}][63:56];
 
   always_ff @(posedge clk) begin
-    if (l_first) begin
+    if (l_restore) begin
+      d_base_i <= run_base_i;
+      d_base_q <= run_base_q;
+    end else if (l_first) begin
       d_base_i <= '0;
       d_base_q <= '0;
     end else begin
@@ -209,6 +271,29 @@
     end
   end
 
+  // A skipped PRB adds zero. Its term is cleared here rather than at the adder,
+  // so that the adder's inputs stay registers and its carry chain starts from
+  // them as before the change.
+  always_ff @(posedge clk) begin
+    d_re <= (l_over || (l_same && run_skip)) ? '0 : l_re;
+    d_im <= (l_over || (l_same && run_skip)) ? '0 : l_im;
+  end
+
+  // skip count: the PRBs already taken into the group as well on a late skip
+  always_ff @(posedge clk) begin
+    d_base_count <= l_first ? 8'd0 : l_old_count;
+    d_same <= l_same;
+    d_over <= l_over;
+    d_skip <= l_over | (l_same & run_skip);
+    if (l_restore) begin
+      d_skipped <= run_taken + 3'd1;
+    end else if (l_over || (l_same && run_skip)) begin
+      d_skipped <= 3'd1;
+    end else begin
+      d_skipped <= 3'd0;
+    end
+  end
+
   // stage w: SRAM write
   logic w_valid;
   logic w_hit;
@@ -218,12 +303,16 @@
   logic [7:0] w_addr;
   logic [SUM_WIDTH-1:0] w_sum_i;
   logic [SUM_WIDTH-1:0] w_sum_q;
+  logic [7:0] w_count;
+  logic [8:0] d_count;
 
-  // The exponent rides along to the write stage unused, kept for skipping groups by exponent.
+  // The exponent rides along to the write stage unused, the skip being judged at stage r.
   /* verilator lint_off UNUSEDSIGNAL */
   logic [3:0] w_exponent;
   /* verilator lint_on UNUSEDSIGNAL */
 
+  assign d_count = {1'b0, d_base_count} + {6'd0, d_skipped};
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       w_valid <= 1'b0;
@@ -240,10 +329,42 @@
     w_addr <= d_addr;
     w_sum_i <= d_base_i + SUM_WIDTH'(d_re);
     w_sum_q <= d_base_q + SUM_WIDTH'(d_im);
+    w_count <= d_count[8] ? 8'hFF : d_count[7:0];
     w_exponent <= d_exponent;
   end
 
-  assign sram_wdata = {8'd0, w_sum_q, w_sum_i};
+  assign sram_wdata = {w_count, w_sum_q, w_sum_i};
+
+  // group in progress, taken over by every accumulated PRB of another group
+  logic d_take;
+
+  assign d_take = d_valid & d_hit;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      run_valid <= 1'b0;
+    end else if (d_take) begin
+      run_valid <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (d_take) begin
+      run_bank <= d_bank;
+      run_stream <= d_stream;
+      run_group <= d_group;
+      run_prb_offset <= d_prb_offset;
+      if (d_same) begin
+        run_taken <= run_taken + 3'd1;
+        run_skip <= run_skip | d_over;
+      end else begin
+        run_taken <= 3'd1;
+        run_skip <= d_over;
+        run_base_i <= d_base_i;
+        run_base_q <= d_base_q;
+      end
+    end
+  end
 
   // tracker request
   logic trk_pending;
diff -ruN a/rtl/panel/dpa_panel.sv b/rtl/panel/dpa_panel.sv
--- a/rtl/panel/dpa_panel.sv
+++ b/rtl/panel/dpa_panel.sv
@@ -262,6 +262,7 @@
   logic prb_done;
   logic prb_hit;
   logic [2:0] prb_stream;
+  logic [3:0] threshold;
 
   accum u_accum (
     .clk            (clk),
@@ -282,7 +283,8 @@
     .acc_rsp_data   (acc_data),
     .prb_done       (prb_done),
     .prb_hit        (prb_hit),
-    .prb_stream     (prb_stream)
+    .prb_stream     (prb_stream),
+    .threshold      (threshold)
   );
 
   // registers
@@ -308,7 +310,8 @@
     .prb_hit      (prb_hit),
     .prb_stream   (prb_stream),
     .hdr_error    (hdr_error),
-    .aligned      (aligned)
+    .aligned      (aligned),
+    .threshold    (threshold)
   );
 
   // egress
diff -ruN a/rtl/panel/panel_regs.sv b/rtl/panel/panel_regs.sv
--- a/rtl/panel/panel_regs.sv
+++ b/rtl/panel/panel_regs.sv
@@ -1,7 +1,7 @@
 // Coefficient bus registers of one partition. A request from the pin registers is decoded in its
 // own cycle and answered from one register stage, so every request gets its cb_rvalid 3 cycles
 // after it reached the partition port. COEF writes go straight to the ramp, which holds the
-// coefficient words, and the PRB and header counters live here.
+// coefficient words, and the PRB and header counters and the exponent threshold live here.
 module panel_regs
   import dpa_pkg::*;
 (
@@ -23,7 +23,8 @@
   input  logic prb_hit,
   input  logic [2:0] prb_stream,
   input  logic hdr_error,
-  input  logic aligned
+  input  logic aligned,
+  output logic [3:0] threshold
 );
 
   localparam logic [4:0] PAGE_COEF = 5'h00;
@@ -32,8 +33,10 @@
   localparam logic [4:0] PAGE_MISSES = 5'h03;
   localparam logic [4:0] PAGE_PRBS = 5'h04;
   localparam logic [4:0] PAGE_MISC = 5'h05;
+  localparam logic [4:0] PAGE_THRESHOLD = 5'h08;
   localparam logic [2:0] WORD_HDR_ERRORS = 3'd0;
   localparam logic [2:0] WORD_STATUS = 3'd1;
+  localparam logic [2:0] WORD_THRESHOLD = 3'd0;
 
   // COEF write to the ramp
   assign coef_write = cb_valid & cb_write & (cb_addr[7:3] == PAGE_COEF);
@@ -68,6 +71,16 @@
     end
   end
 
+  // exponent threshold, 15 skips nothing
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      threshold <= 4'hF;
+    end else if (cb_valid && cb_write && (cb_addr[7:3] == PAGE_THRESHOLD)
+                 && (cb_addr[2:0] == WORD_THRESHOLD)) begin
+      threshold <= cb_wdata[3:0];
+    end
+  end
+
   // read decode
   logic [2:0] word;
   logic [31:0] read_data;
@@ -89,6 +102,11 @@
           read_data = {31'd0, aligned};
         end
       end
+      PAGE_THRESHOLD: begin
+        if (word == WORD_THRESHOLD) begin
+          read_data = {28'd0, threshold};
+        end
+      end
       default: read_data = '0;
     endcase
   end
