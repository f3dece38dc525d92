--- a/rtl/l1d_bank_ctl.sv
+++ b/rtl/l1d_bank_ctl.sv
@@ -256,9 +256,7 @@
   logic               answer_hit;
   logic [1:0]         answer_state;
   logic               answer_error;
-  logic               scrub_valid;
-  logic [4:0]         scrub_set;
-  logic [7:0]         scrub_way;
+  logic               scrub_valid;     // the next check is the read-back of victim_way
   logic               ready_q;
   logic               grant_q;
 
@@ -291,8 +289,6 @@
   logic [1:0]         answer_state_next;
   logic               answer_error_next;
   logic               scrub_valid_next;
-  logic [4:0]         scrub_set_next;
-  logic [7:0]         scrub_way_next;
 
   logic               seq_active;       // registered copy of step != SEQ_IDLE
   logic               l2_wait_q;        // registered copy of step == SEQ_L2_REQ
@@ -514,10 +510,12 @@
   logic [CONTEXTS-1:0] seq_sig_ctx;
   logic [7:0]          uncorr2;
   logic [7:0]          corr2;
+  logic                stuck;
   logic [7:0]          answer_way;
 
   assign uncorr2 = syndrome_uncorr & valid2;
   assign corr2 = syndrome_corr & valid2;
+  assign stuck = scrub_valid && (|(victim_way & (corr2 | uncorr2)));
   assign answer_way = (kind == KIND_PROBE) ? line_way : victim_way;
 
   always_comb begin
@@ -575,8 +573,6 @@
     answer_state_next = answer_state;
     answer_error_next = answer_error;
     scrub_valid_next = scrub_valid;
-    scrub_set_next = scrub_set;
-    scrub_way_next = scrub_way;
 
     // Outputs are idle by default.
     seq_tag_ce = '0;
@@ -703,7 +699,13 @@
       end
 
       SEQ_ECC_FIX: begin
-        if ((|uncorr2) && !answer_error) begin
+        scrub_valid_next = 1'b0;
+        if (stuck) begin
+          // The word failed at the read-back of its own scrub, so one of its bits is stuck.
+          // Its line leaves as a victim with the tag and state that the scrub wrote.
+          ecc_error_d = (|(victim_way & uncorr2)) ? 2'b10 : 2'b01;
+          step_next = SEQ_VIC_START;
+        end else if ((|uncorr2) && !answer_error) begin
           // An uncorrectable set is read once more before its ways are invalidated. The
           // version state is then taken after any gang operation that the top loaded
           // before it could see this bank busy.
@@ -724,20 +726,11 @@
           step_next = (kind == KIND_PROBE) ? SEQ_PROBE_WAIT : SEQ_IDLE;
         end else if ((|corr2) && kind != KIND_PROBE) begin
           ecc_error_d = 2'b01;
-          if (scrub_valid && scrub_set == line_set && scrub_way == lowest(corr2)) begin
-            // The same word failed after its scrub: the line leaves the cache.
-            scrub_valid_next = 1'b0;
-            victim_way_next = lowest(corr2);
-            step_next = SEQ_VIC_START;
-          end else begin
-            victim_way_next = lowest(corr2);
-            victim_tag_next = fixed_tag;
-            victim_mesi_next = fixed_mesi;
-            scrub_valid_next = 1'b1;
-            scrub_set_next = line_set;
-            scrub_way_next = lowest(corr2);
-            step_next = SEQ_ECC_SCRUB;
-          end
+          victim_way_next = lowest(corr2);
+          victim_tag_next = fixed_tag;
+          victim_mesi_next = fixed_mesi;
+          scrub_valid_next = 1'b1;
+          step_next = SEQ_ECC_SCRUB;
         end else begin
           step_next = (kind == KIND_PROBE) ? SEQ_PROBE_WAIT : SEQ_IDLE;
         end
@@ -954,8 +947,12 @@
       end
 
       SEQ_VIC_CAPTURE: begin
-        victim_tag_next = fixed_tag;
-        victim_mesi_next = fixed_mesi;
+        // A stuck word can read back uncorrectable, so its line keeps the tag and state
+        // that its scrub wrote.
+        if (kind != KIND_ECC) begin
+          victim_tag_next = fixed_tag;
+          victim_mesi_next = fixed_mesi;
+        end
         victim_state_next = '0;
         victim_read_next = '0;
         victim_dirty_next = 1'b0;
@@ -1086,7 +1083,7 @@
 
   always_comb begin
     fix_way = victim_way;
-    if (step == SEQ_ECC_FIX) begin
+    if (step == SEQ_ECC_FIX && !stuck) begin
       fix_way = (|uncorr2) ? lowest(uncorr2) : lowest(corr2);
     end
   end
@@ -1142,8 +1139,6 @@
     answer_hit <= answer_hit_next;
     answer_state <= answer_state_next;
     answer_error <= answer_error_next;
-    scrub_set <= scrub_set_next;
-    scrub_way <= scrub_way_next;
   end
 
   // SEQUENCER READ SELECT
