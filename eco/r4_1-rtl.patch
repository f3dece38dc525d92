--- a/rtl/l1d_bank_ctl.sv
+++ b/rtl/l1d_bank_ctl.sv
@@ -528,6 +528,9 @@
     logic [7:0]          pair_s;
     logic [7:0]          partner;
     logic [3:0]          pair_alert;
+    logic [3:0]          lost_owner;
+    logic [3:0]          lost_alert;
+    logic [7:0]          ended;
     logic [CONTEXTS-1:0] line_read;
     logic [1:0]          owner;
     logic                victim_valid;
@@ -626,6 +629,31 @@
     need_c = !(|(ways_c & line_way));
     need_s = !(|(ways_s & line_way));
 
+    // UNCORRECTABLE WORDS
+    // The tag of a failing word can't be read, so the partner of a lost S or C way is
+    // not known. Every pair of its owner in the set ends as a restore, which the owner's
+    // failed commit would do anyway. Contexts with a read bit on a lost way are alerted
+    // too, because the line leaves without a signature entry.
+    lost_owner = '0;
+    lost_alert = '0;
+    for (int w = 0; w < 8; w++) begin
+      if (uncorr2[w] && row2_state[w] == VS_S) begin
+        lost_owner |= ctx_bit(swar[2*w +: 2]);
+      end
+      if (uncorr2[w] && row2_state[w] == VS_C) begin
+        lost_owner |= ctx_bit(cwar[2*w +: 2]);
+      end
+      if (uncorr2[w]) begin
+        lost_alert |= widen(row2_read[w]);
+      end
+    end
+    lost_alert |= lost_owner;
+    for (int w = 0; w < 8; w++) begin
+      ended[w] = !uncorr2[w]
+                 && ((row2_state[w] == VS_S && lost_owner[swar[2*w +: 2]])
+                     || (row2_state[w] == VS_C && lost_owner[cwar[2*w +: 2]]));
+    end
+
     case (step)
       SEQ_IDLE: begin
         if (seq_start) begin
@@ -675,14 +703,24 @@
       end
 
       SEQ_ECC_FIX: begin
-        if (|uncorr2) begin
+        if ((|uncorr2) && !answer_error) begin
+          // An uncorrectable set is read once more before its ways are invalidated. The
+          // version state is then taken after any gang operation that the top loaded
+          // before it could see this bank busy.
+          answer_error_next = 1'b1;
+          step_next = SEQ_ECC_READ;
+        end else if (|uncorr2) begin
+          // Only the version states are written. A C way that ends its pair keeps its
+          // dirty flop and the read bits of others, and every write that makes a lost way
+          // valid again sets both of its own.
           seq_write = 1'b1;
-          seq_mask = uncorr2;
+          seq_mask = uncorr2 | ended;
           seq_state_en = 1'b1;
-          seq_read_en = 1'b1;
-          seq_dirty_en = 1'b1;
+          for (int w = 0; w < 8; w++) begin
+            seq_state[w] = (ended[w] && row2_state[w] == VS_C) ? VS_N : VS_I;
+          end
+          seq_alert = lost_alert;
           ecc_error_d = 2'b10;
-          answer_error_next = 1'b1;
           step_next = (kind == KIND_PROBE) ? SEQ_PROBE_WAIT : SEQ_IDLE;
         end else if ((|corr2) && kind != KIND_PROBE) begin
           ecc_error_d = 2'b01;
