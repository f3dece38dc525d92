--- a/rtl/l1d_bank_ctl.sv
+++ b/rtl/l1d_bank_ctl.sv
@@ -147,6 +147,7 @@
     SEQ_VIC_PAIR,
     SEQ_VIC_EVICT,
     SEQ_VIC_INVAL,
+    SEQ_TAG_FIX,
     SEQ_L2_REQ,
     SEQ_BEAT0,
     SEQ_BEAT1,
@@ -260,6 +261,12 @@
   logic [1:0]         answer_state;
   logic               answer_error;
   logic               scrub_valid;     // the next check is the read-back of victim_way
+  logic [7:0]         fix_left;        // ways still to pass through the corrector
+  logic [7:0]         fix_pending;
+  logic [29:0]        fix_tag;
+  logic [1:0]         fix_mesi;
+  logic [7:0]         fix_hit;         // corrected compare of the ways with a correctable word
+  logic [1:0]         fix_hit_mesi;
   logic               ready_q;
   logic               grant_q;
 
@@ -292,6 +299,10 @@
   logic [1:0]         answer_state_next;
   logic               answer_error_next;
   logic               scrub_valid_next;
+  logic [7:0]         fix_left_next;
+  logic [7:0]         fix_pending_next;
+  logic [7:0]         fix_hit_next;
+  logic [1:0]         fix_hit_mesi_next;
 
   logic               seq_active;       // registered copy of step != SEQ_IDLE
   logic               l2_wait_q;        // registered copy of step == SEQ_L2_REQ
@@ -541,6 +552,15 @@
   assign stuck = scrub_valid && (|(victim_way & (corr2 | uncorr2)));
   assign answer_way = (kind == KIND_PROBE) ? line_way : victim_way;
 
+  // SEQUENCER COMPARE
+  // A stored tag with a correctable error can differ from its line's tag, or equal
+  // another line's. Those ways are passed through the corrector one at a time before a
+  // partner or a probed line is looked up, and their corrected compare replaces the
+  // raw one.
+  logic [7:0] seq_hit;
+
+  assign seq_hit = (tag_hit_q & ~corr2) | fix_hit;
+
   always_comb begin
     logic [7:0]          ways_c;
     logic [7:0]          ways_s;
@@ -596,6 +616,10 @@
     answer_state_next = answer_state;
     answer_error_next = answer_error;
     scrub_valid_next = scrub_valid;
+    fix_left_next = fix_left;
+    fix_pending_next = '0;
+    fix_hit_next = fix_hit;
+    fix_hit_mesi_next = fix_hit_mesi;
 
     // Outputs are idle by default.
     seq_tag_ce = '0;
@@ -776,12 +800,14 @@
       end
 
       SEQ_PROBE_WAIT: begin
-        step_next = SEQ_PROBE_LOOK;
+        fix_left_next = corr2;
+        fix_hit_next = '0;
+        step_next = (|corr2) ? SEQ_TAG_FIX : SEQ_PROBE_LOOK;
       end
 
       // PROBE
       SEQ_PROBE_LOOK: begin
-        lines = tag_hit_q & valid2;
+        lines = seq_hit & valid2;
         hit_way = '0;
         pair_s = '0;
         for (int w = 0; w < 8; w++) begin
@@ -816,8 +842,8 @@
         answer_dirty_next = 1'b0;
         for (int w = 0; w < 8; w++) begin
           if (hit_way[w]) begin
-            answer_state_next = row2_dirty[w] ? MESI_M : mesi_q[w];
-            answer_dirty_next = row2_dirty[w] || (mesi_q[w] == MESI_M);
+            answer_state_next = row2_dirty[w] ? MESI_M : (corr2[w] ? fix_hit_mesi : mesi_q[w]);
+            answer_dirty_next = row2_dirty[w] || ((corr2[w] ? fix_hit_mesi : mesi_q[w]) == MESI_M);
           end
         end
         step_next = SEQ_L2_REQ;
@@ -996,7 +1022,25 @@
       end
 
       SEQ_VIC_COMPARE: begin
-        step_next = SEQ_VIC_PAIR;
+        fix_left_next = corr2;
+        fix_hit_next = '0;
+        step_next = (|corr2) ? SEQ_TAG_FIX : SEQ_VIC_PAIR;
+      end
+
+      // One way a cycle goes through the corrector, and its corrected tag is compared in
+      // the next, so that the compare stays off the macro's read path.
+      SEQ_TAG_FIX: begin
+        fix_left_next = fix_left & ~lowest(fix_left);
+        fix_pending_next = lowest(fix_left);
+        if (fix_tag == victim_tag && fix_mesi != MESI_I) begin
+          fix_hit_next = fix_hit | fix_pending;
+          if (|fix_pending) begin
+            fix_hit_mesi_next = fix_mesi;
+          end
+        end
+        if (fix_left == 8'b0) begin
+          step_next = (kind == KIND_PROBE) ? SEQ_PROBE_LOOK : SEQ_VIC_PAIR;
+        end
       end
 
       SEQ_VIC_PAIR: begin
@@ -1006,9 +1050,9 @@
           partner = '0;
           for (int w = 0; w < 8; w++) begin
             if (victim_state == VS_S) begin
-              partner[w] = tag_hit_q[w] && row2_state[w] == VS_C && cwar[2*w +: 2] == owner;
+              partner[w] = seq_hit[w] && row2_state[w] == VS_C && cwar[2*w +: 2] == owner;
             end else begin
-              partner[w] = tag_hit_q[w] && row2_state[w] == VS_S && swar[2*w +: 2] == owner;
+              partner[w] = seq_hit[w] && row2_state[w] == VS_S && swar[2*w +: 2] == owner;
             end
           end
           seq_write = 1'b1;
@@ -1118,6 +1162,8 @@
     fix_way = victim_way;
     if (step == SEQ_ECC_FIX && !stuck) begin
       fix_way = (|uncorr2) ? lowest(uncorr2) : lowest(corr2);
+    end else if (step == SEQ_TAG_FIX) begin
+      fix_way = lowest(fix_left);
     end
   end
 
@@ -1172,6 +1218,12 @@
     answer_hit <= answer_hit_next;
     answer_state <= answer_state_next;
     answer_error <= answer_error_next;
+    fix_left <= fix_left_next;
+    fix_pending <= fix_pending_next;
+    fix_tag <= fixed_tag;
+    fix_mesi <= fixed_mesi;
+    fix_hit <= fix_hit_next;
+    fix_hit_mesi <= fix_hit_mesi_next;
   end
 
   // SEQUENCER READ SELECT
