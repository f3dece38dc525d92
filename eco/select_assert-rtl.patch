--- a/rtl/l1d_bank_ctl.sv
+++ b/rtl/l1d_bank_ctl.sv
@@ -1231,8 +1231,10 @@
     checks_on <= reset_seen;
   end
 
+  // A flipped tag bit can make a way's word equal to another line's tag, and the select
+  // is not used while the set has a tag error.
   a_select_onehot: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
-    (s3_lookup && !s3_flush) |-> $onehot0(select_q));
+    (s3_lookup && !s3_flush && !any_error3) |-> $onehot0(select_q));
   a_one_sequence: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
     seq_start |-> !seq_active);
   a_l2_beat_alone: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
