diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -13,7 +13,8 @@
     python3 model/gen_cases.py            # every run
     python3 model/gen_cases.py workload   # one run
 
-and the generator writes ``tests/cases/<run>/``:
+and the generator writes ``tests/cases/<run>/``. The vectors of the ECO build's runs come from its
+own generator (``make eco-cases``), which writes ``tests/cases/eco_*/``:
 
 =================  ===============================================================
 file               content
@@ -60,6 +61,23 @@
 as they arrive and the rest is dropped, and after the reset the first section of every panel is
 a short section that the alignment discards.
 
+Two accepted outcomes
+=====================
+
+Where the interface leaves the order free and the outcome shows in the registers (ECO build:
+a ``THRESHOLD`` write between the bounds of a slot boundary, or accepted just before an AXI
+reset), the generator follows a second model from that point, with the other outcome. A read
+whose answer differs between the two models becomes the command ``0x15`` (``OP_AXI_RD_ALT``:
+address in bits [15:0] of the first word, the response of outcome 0 in [17:16] and of outcome 1
+in [19:18], then the data of outcome 0, the data of outcome 1 and the mask). The bench accepts
+either answer. The first such read that tells them apart fixes the outcome, which the bench
+prints, and every later one of the case must give the same. Command ``0x16``
+(``OP_ALT_END``, case number in the first word) closes the case and fails it if no read decided
+the outcome. The generator joins the two models again only where every register and
+accumulator word agrees. ``OP_AXI_RESET`` (``0x08``) with bit 1 of its second word writes its
+fourth word to the address in its third and asserts the AXI reset in the AXI cycle after the
+write was accepted.
+
 Runs
 ====
 
@@ -190,6 +208,49 @@
                        group and one with two groups apart are skipped. A lag sum below its
                        minimum, found while the third pass reads, followed at once by another
                        stream's estimate on the same partition.
+``eco_skip``           ECO build only. Group skip by exponent on all four partitions, which get  Late
+                       the same streams, exponents and ``THRESHOLD`` values: the reset           change
+                       threshold with exponents up to 15, then 6 with one PRB above it first,
+                       in the middle and last in a group, every PRB of a group and group 45
+                       above it, a PRB at exactly 6, a missed PRB above it, a late skip that
+                       restores a nonzero word, and a stream above it in every group for a
+                       whole slot (no estimate, ``TRK_SKIPS``, ``COEF`` kept). ``THRESHOLD``
+                       written in mid-slot, a group repeated until its count holds at 255, and
+                       a core reset and an AXI reset in mid-traffic with skips active, each
+                       followed by a read of ``THRESHOLD`` in its first cycle. The skipped
+                       stream's next update, from the loop state it had. Group 2 across PRB 16
+                       with PRB 17 above, a group continued from two slots earlier in a
+                       reopened bank after a slot of misses, a late skip over a stale SRAM
+                       word, and a section going back within a group.
+                       With the tracker off, the run closes with three review cases. L8:         L5, L8,
+                       ``THRESHOLD`` of partition 1 written close to a slot boundary of stream   L10
+                       3, answered just before the slot's first header (used for the slot),
+                       issued after the last sample of the slot's first PRB has left
+                       ``bf1_data`` (used from the next slot), and twice between the two, once
+                       while ``bf1_ready`` is held low and the first PRB waits. Either outcome
+                       is accepted, the same in every read of the case, and the next slot is
+                       judged with the new value. L5: at ``THRESHOLD`` 6 on all four
+                       partitions, stream 4 sends PRBs 0 to 2 of a group, stream 5 one PRB,
+                       then stream 4 PRBs 3 to 5, in one symbol, with PRB 4 above the threshold
+                       (second part only) and, in group 1, PRB 7 (first part only). Each side
+                       is a part of its own, so each group counts 3 and keeps the sum of the
+                       other part. Then group 0 is split by PRBs 12 to 17 of the same stream,
+                       PRB 5 above the threshold. L10: a ``THRESHOLD`` write accepted in the
+                       AXI cycle before an AXI reset, twice. The first read, in the first cycle
+                       after the reset, returns the old or the new value, and the next slot's
+                       skips and a later read follow the value that it returned.
+                       Section ``stream_thresholds``, at the end: all eight streams of every
+                       partition open slot 70 at ``THRESHOLD`` 6, with PRB 0 at exactly 6 and
+                       a later PRB at 7 (PRB 1 + stream, so group 0 or group 1). ``THRESHOLD``
+                       9 is then written in mid-slot, which the slot must ignore, so PRB 9 at
+                       8 in the next symbol still skips group 1. Both halves of groups 0 and 1
+                       of every stream are read, and the section prints
+                       ``SECTION stream_thresholds PASS reads=N samples=M errors=0``, or FAIL
+                       with any mismatch of its own reads and samples or a short read count.
+``eco_round_trip``     ECO build only. ``reset_round_trip`` with the ECO model, in which word    Late
+                       0x40 reads back the four bits written to it. Section                      change
+                       ``axi_same_address`` also takes ``THRESHOLD`` of partition 1, whose
+                       write leaves only bits [3:0] of the inverted value.
 =====================  ========================================================================  ==========
 
 Review items R8 and R9 concern routing and IR drop and are not covered here, and neither is the
@@ -210,8 +271,9 @@
   ``COEF``. The start times are spread over one write and read-back period, but the bench
   cannot see the window.
 * A write in flight at an AXI reset, whose effect the interface leaves open, other than the
-  writes of ``axi_reset_edge``, whose word must read as before or as written. Otherwise only
-  reads are in flight at those resets.
+  writes of ``axi_reset_edge``, whose word must read as before or as written, and the
+  ``THRESHOLD`` writes of ``eco_skip``'s case L10. Otherwise only reads are in flight at those
+  resets.
 * ``s_axi_awprot`` and ``s_axi_arprot`` are held at zero.
 * ``MISSES`` up to its saturation at 65,535, which needs 32,768 misses or more before the top
   bit is even set.
diff -ruN a/tb/dpa_tb.sv b/tb/dpa_tb.sv
--- a/tb/dpa_tb.sv
+++ b/tb/dpa_tb.sv
@@ -34,6 +34,8 @@
   localparam logic [7:0] OP_AXI_RD_NB = 8'h12;
   localparam logic [7:0] OP_AXI_WR_NB = 8'h13;
   localparam logic [7:0] OP_AXI_JOIN = 8'h14;
+  localparam logic [7:0] OP_AXI_RD_ALT = 8'h15;
+  localparam logic [7:0] OP_ALT_END = 8'h16;
   localparam logic [7:0] MAGIC = 8'hA5;
 
   // beat and expectation entries
@@ -765,6 +767,40 @@
     end
   endtask
 
+  // A case with two accepted outcomes: every OP_AXI_RD_ALT read of the case must return the
+  // answer of outcome 0 or of outcome 1, the first read that tells them apart fixes the outcome,
+  // and the later reads must keep to it. OP_ALT_END closes the case and fails it if no read
+  // decided the outcome.
+  int alt_outcome = -1;
+  int alt_reads = 0;
+
+  task automatic alt_read(input logic [15:0] addr, input logic [31:0] data0, input logic [31:0] data1,
+                          input logic [31:0] mask, input logic [1:0] resp0, input logic [1:0] resp1);
+    logic [31:0] data;
+    logic [1:0] resp;
+    logic done;
+    logic match0;
+    logic match1;
+    axi_read(addr, data, resp, done);
+    reads_checked++;
+    alt_reads++;
+    if (!done)
+      return;
+    match0 = resp === resp0 && (data & mask) === (data0 & mask);
+    match1 = resp === resp1 && (data & mask) === (data1 & mask);
+    if (!match0 && !match1)
+      report($sformatf("AXI read %04h: expected %08h response %0d (outcome 0) or %08h response %0d (outcome 1), mask %08h, seen %08h response %0d",
+                       addr, data0, resp0, data1, resp1, mask, data, resp));
+    else if (match0 != match1) begin
+      if (alt_outcome < 0) begin
+        alt_outcome = match0 ? 0 : 1;
+        $display("%0d: read %04h gave %08h, outcome %0d", cycle, addr, data, alt_outcome);
+      end else if (alt_outcome != (match0 ? 0 : 1))
+        report($sformatf("AXI read %04h gave %08h, the answer of outcome %0d, after earlier reads of outcome %0d",
+                         addr, data, match0 ? 0 : 1, alt_outcome));
+    end
+  endtask
+
   // write address without data, with an optional core reset meanwhile
   task automatic address_only(input logic [15:0] addr, input logic [31:0] data, input int hold,
                               input logic with_reset);
@@ -1413,6 +1449,27 @@
              same_collisions, same_old, same_new);
   endtask
 
+  // thresholds of every stream, judged from the slot's opening
+  localparam logic [7:0] OP_STREAM_THRESHOLDS = 8'h32;
+  localparam logic [7:0] OP_STREAM_THRESHOLDS_END = 8'h33;
+
+  int thr_errors_before = 0;
+  int thr_reads_before = 0;
+  int thr_samples_before = 0;
+
+  // The section's own reads are counted against the generator's number, so that a section cut
+  // short cannot pass.
+  task automatic stream_thresholds_end(input int expected_reads);
+    int section_errors;
+    int section_reads;
+    section_reads = reads_checked - thr_reads_before;
+    if (section_reads != expected_reads)
+      report($sformatf("stream_thresholds: %0d reads checked, expected %0d", section_reads, expected_reads));
+    section_errors = errors - thr_errors_before;
+    $display("SECTION stream_thresholds %s reads=%0d samples=%0d errors=%0d", section_errors == 0 ? "PASS" : "FAIL",
+             section_reads, samples_checked - thr_samples_before, section_errors);
+  endtask
+
   task automatic fail_now(input string message);
     report(message);
     $display("BENCH FAIL");
@@ -1483,6 +1540,16 @@
           checked_write(a[15:0], b, c[3:0], c[9:8]);
         OP_AXI_RD:
           checked_read(a[15:0], b, c, d[1:0]);
+        OP_AXI_RD_ALT:
+          alt_read(a[15:0], b, c, d, a[17:16], a[19:18]);
+        OP_ALT_END: begin
+          if (alt_outcome < 0)
+            report($sformatf("case %0d: none of %0d reads told the two outcomes apart", a, alt_reads));
+          else
+            $display("case %0d: outcome %0d, %0d reads", a, alt_outcome, alt_reads);
+          alt_outcome = -1;
+          alt_reads = 0;
+        end
         OP_AXI_WR_NB: begin
           pending_nb++;
           fork
@@ -1556,7 +1623,26 @@
           core_reset_pulse(int'(a));
         end
         OP_AXI_RESET: begin
-          if (b[0]) begin
+          if (b[1]) begin
+            // a write of d to c accepted in the AXI cycle before the reset
+            fork
+              automatic logic [31:0] fc = c;
+              automatic logic [31:0] fd = d;
+              begin
+                logic [1:0] lost_resp;
+                logic lost_done;
+                axi_write(fc[15:0], fd, 4'hF, lost_resp, lost_done);
+              end
+            join_none
+            deadline = cycle + AXI_TIMEOUT;
+            do
+              @(posedge axi_sample);
+            while (!(s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready) && cycle < deadline);
+            if (cycle >= deadline)
+              report($sformatf("write to %04h before the AXI reset not accepted", c[15:0]));
+            $display("%0d: write %04h <= %08h accepted, AXI reset in the next AXI cycle", cycle, c[15:0], d);
+            fall();
+          end else if (b[0]) begin
             fork
               automatic logic [31:0] fc = c;
               begin
@@ -1693,6 +1779,13 @@
           same_address(a[15:0], b, c, d, int'($signed(a[23:16])));
         OP_SAME_ADDRESS_END:
           same_address_end();
+        OP_STREAM_THRESHOLDS: begin
+          thr_errors_before = errors;
+          thr_reads_before = reads_checked;
+          thr_samples_before = samples_checked;
+        end
+        OP_STREAM_THRESHOLDS_END:
+          stream_thresholds_end(int'(a));
         OP_END: begin
           for (int j = 0; j < PANELS; j++) begin
             if (!source_done[j])
