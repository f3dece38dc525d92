--- a/rtl/l1d_version_store.sv
+++ b/rtl/l1d_version_store.sv
@@ -13,8 +13,10 @@
   output logic [7:0][1:0]              row2_state,
   output logic [7:0][CONTEXTS-1:0]     row2_read,
   output logic [7:0]                   row2_dirty,
+  output logic [7:0]                   row2_retired,
   output logic [7:0][1:0]              row3_state,
   output logic [7:0][CONTEXTS-1:0]     row3_read,
+  output logic [7:0]                   row3_retired,
 
   // PIPELINE WRITE
   input  logic                         pipe_write,
@@ -34,6 +36,7 @@
   input  logic [CONTEXTS-1:0]          seq_read,
   input  logic                         seq_dirty_en,
   input  logic                         seq_dirty,
+  input  logic                         seq_retire,
 
   // GANG
   input  logic                         gang_valid,
@@ -46,9 +49,11 @@
   logic [7:0][1:0]          state      [32];
   logic [7:0][CONTEXTS-1:0] read_bits  [32];
   logic [7:0]               dirty      [32];
+  logic [7:0]               retired    [32];
   logic [7:0][1:0]          state_next [32];
   logic [7:0][CONTEXTS-1:0] read_next  [32];
   logic [7:0]               dirty_next [32];
+  logic [7:0]               retired_next [32];
   logic [31:0]              row_enable;
   logic [31:0]              row_clk;
 
@@ -72,6 +77,7 @@
   logic [CONTEXTS-1:0]      write_read_q;
   logic                     write_dirty_en_q;
   logic                     write_dirty_q;
+  logic                     write_retire_q;
 
   // SEQUENCER WRITE REGISTER
   // Sequencer writes reach the flops one edge late, which keeps the sequencer's decisions
@@ -90,6 +96,7 @@
     write_read_q <= seq_read;
     write_dirty_en_q <= seq_dirty_en;
     write_dirty_q <= seq_dirty;
+    write_retire_q <= seq_retire;
   end
 
   // GANG BASE OPERATIONS PER WAY
@@ -135,10 +142,12 @@
         logic [1:0]          s;
         logic [CONTEXTS-1:0] r;
         logic                d;
+        logic                retire;
         logic                keep;
         s = state[set][way];
         r = read_bits[set][way];
         d = dirty[set][way];
+        retire = retired[set][way];
         if (seq_row && write_mask_q[way]) begin
           if (write_state_en_q) begin
             s = write_state_q[way];
@@ -149,6 +158,9 @@
           if (write_dirty_en_q) begin
             d = write_dirty_q;
           end
+          if (write_retire_q) begin
+            retire = 1'b1;
+          end
         end
 
         // Clear reads the dirty bit before the pipeline's write. That write marks only N
@@ -166,6 +178,7 @@
                                 : (e0_or[way] || (clear_c[way] && !keep)) ? (s[1] | s[0]) : s[0];
         read_next[set][way] = r & ~gang_clear;
         dirty_next[set][way] = d;
+        retired_next[set][way] = retire;
       end
     end
   end
@@ -184,22 +197,26 @@
     logic [7:0][1:0]          row_state;
     logic [7:0][CONTEXTS-1:0] row_read;
     logic [7:0]               row_dirty;
+    logic [7:0]               row_retired;
 
     always_ff @(posedge row_clk[set]) begin
       if (!rst_n) begin
         row_state <= {8{VS_I}};
         row_read <= '0;
         row_dirty <= '0;
+        row_retired <= '0;
       end else begin
         row_state <= state_next[set];
         row_read <= read_next[set];
         row_dirty <= dirty_next[set];
+        row_retired <= retired_next[set];
       end
     end
 
     assign state[set] = row_state;
     assign read_bits[set] = row_read;
     assign dirty[set] = row_dirty;
+    assign retired[set] = row_retired;
   end
 
   // ROW REGISTER AT EDGE 2
@@ -210,6 +227,7 @@
     row2_state <= state_next[read_set];
     row2_read <= read_next[read_set];
     row2_dirty <= dirty_next[read_set];
+    row2_retired <= retired_next[read_set];
   end
 
   // ROW REGISTER AT EDGE 3
@@ -218,6 +236,7 @@
   // reads dirty bits from the stage 2 row.
   always_ff @(posedge clk) begin
     row3_state <= row2_state;
+    row3_retired <= row2_retired;
     for (int way = 0; way < 8; way++) begin
       if (pipe_write && (pipe_set == row2_set) && pipe_way[way]) begin
         row3_read[way] <= row2_read[way] | pipe_read_bit;
--- a/rtl/l1d_bank_ctl.sv
+++ b/rtl/l1d_bank_ctl.sv
@@ -43,8 +43,10 @@
   input  logic [7:0][1:0]          row2_state,
   input  logic [7:0][CONTEXTS-1:0] row2_read,
   input  logic [7:0]               row2_dirty,
+  input  logic [7:0]               row2_retired,
   input  logic [7:0][1:0]          row3_state,
   input  logic [7:0][CONTEXTS-1:0] row3_read,
+  input  logic [7:0]               row3_retired,
   output logic                     pipe_write,
   output logic [4:0]               pipe_set,
   output logic [7:0]               pipe_way,
@@ -60,6 +62,7 @@
   output logic [CONTEXTS-1:0]      seq_read,
   output logic                     seq_dirty_en,
   output logic                     seq_dirty,
+  output logic                     seq_retire,
 
   // REPLACEMENT
   output logic                     pipe_touch,
@@ -377,6 +380,7 @@
   logic start_probe;
   logic start_fill;
   logic start_vcreate;
+  logic no_copy;
   logic [2:0] status;
 
   assign s3_lookup = s3_valid && !s3_fill1;
@@ -395,11 +399,24 @@
   assign start_ecc = live && (((is_load || is_store || is_fill) && any_error3)
                               || (is_probe && (|corr3) && !(|uncorr3)));
   assign start_probe = live && is_probe && !((|corr3) && !(|uncorr3));
-  assign start_fill = live && is_fill && !any_error3 && !(present_cs3 && !(|present_n3));
+  assign start_fill = live && is_fill && !any_error3 && !(present_cs3 && !(|present_n3))
+                      && !(&row3_retired);
   assign start_vcreate = live && is_store && hit3 && !any_error3 && (hit_state3 == VS_N)
-                         && (hit_mesi3 != MESI_S) && s3_spec;
+                         && (hit_mesi3 != MESI_S) && s3_spec && !no_copy;
   assign seq_start = start_ecc || start_probe || start_fill || start_vcreate;
 
+  // RETIRED WAYS AT STAGE 3
+  // A store whose copy needs a c-way or an s-way of its context, where every such way in
+  // the set is retired, is answered error, because a retry would never find one.
+  always_comb begin
+    logic [7:0] ways_c;
+    logic [7:0] ways_s;
+    ways_c = owned_ways(cwar, s3_ctx);
+    ways_s = owned_ways(swar, s3_ctx);
+    no_copy = (!(|(ways_c & select_q)) && (|ways_c) && !(|(ways_c & ~row3_retired)))
+              || (!(|(ways_s & select_q)) && (|ways_s) && !(|(ways_s & ~row3_retired)));
+  end
+
   always_comb begin
     status = RSP_RETRY;
     if (live) begin
@@ -413,7 +430,13 @@
         end else if (is_load) begin
           status = RSP_DONE;
         end else if (hit_state3 == VS_N) begin
-          status = (hit_mesi3 == MESI_S) ? RSP_MISS : (s3_spec ? RSP_RETRY : RSP_DONE);
+          if (hit_mesi3 == MESI_S) begin
+            status = RSP_MISS;
+          end else if (!s3_spec) begin
+            status = RSP_DONE;
+          end else begin
+            status = no_copy ? RSP_ERROR : RSP_RETRY;
+          end
         end else if (hit_state3 == VS_S) begin
           status = s3_spec ? RSP_DONE : RSP_CONFLICT;
         end else begin
@@ -593,6 +616,7 @@
     seq_read = '0;
     seq_dirty_en = 1'b0;
     seq_dirty = 1'b0;
+    seq_retire = 1'b0;
     seq_touch = 1'b0;
     seq_alert = '0;
     seq_sig = 1'b0;
@@ -702,8 +726,13 @@
         scrub_valid_next = 1'b0;
         if (stuck) begin
           // The word failed at the read-back of its own scrub, so one of its bits is stuck.
-          // Its line leaves as a victim with the tag and state that the scrub wrote.
+          // Its line leaves as a victim with the tag and state that the scrub wrote. The
+          // way is retired here, before the victim steps, since only a fill or a version
+          // creation reads the flag and neither can start until this sequence ends.
           ecc_error_d = (|(victim_way & uncorr2)) ? 2'b10 : 2'b01;
+          seq_write = 1'b1;
+          seq_mask = victim_way;
+          seq_retire = 1'b1;
           step_next = SEQ_VIC_START;
         end else if ((|uncorr2) && !answer_error) begin
           // An uncorrectable set is read once more before its ways are invalidated. The
@@ -1061,21 +1090,25 @@
 
   // VICTIM CHOICE AND CORRECTOR SELECT
   // Kept apart from the step logic, which reads their results.
+  // A retired way is never a candidate. It is I whenever a fill or a copy plans, so it is
+  // never N either.
   always_comb begin
     logic [7:0] ways;
     logic [7:0] normal;
+    logic [7:0] free;
     candidates = '0;
     for (int w = 0; w < 8; w++) begin
       normal[w] = row2_state[w] == VS_N;
     end
+    free = ~valid2 & ~row2_retired;
     ways = '0;
     if (step == SEQ_VC_PLAN_C) begin
-      ways = owned_ways(cwar, line_ctx) & ~line_way;
+      ways = owned_ways(cwar, line_ctx) & ~line_way & ~row2_retired;
     end else if (step == SEQ_VC_PLAN_S) begin
-      ways = owned_ways(swar, line_ctx) & ~line_way;
+      ways = owned_ways(swar, line_ctx) & ~line_way & ~row2_retired;
     end
     if (step == SEQ_FILL_PLAN) begin
-      candidates = (|(~valid2)) ? ~valid2 : ((|normal) ? normal : 8'hFF);
+      candidates = (|free) ? free : ((|normal) ? normal : ~row2_retired);
     end else begin
       candidates = (|(ways & ~valid2)) ? (ways & ~valid2) : ways;
     end
--- a/rtl/l1d_bank.sv
+++ b/rtl/l1d_bank.sv
@@ -166,8 +166,10 @@
   logic [7:0][1:0]              row2_state;
   logic [7:0][CONTEXTS-1:0]     row2_read;
   logic [7:0]                   row2_dirty;
+  logic [7:0]                   row2_retired;
   logic [7:0][1:0]              row3_state;
   logic [7:0][CONTEXTS-1:0]     row3_read;
+  logic [7:0]                   row3_retired;
   logic                         pipe_write;
   logic [4:0]                   pipe_set;
   logic [7:0]                   pipe_way;
@@ -183,6 +185,7 @@
   logic [CONTEXTS-1:0]          seq_read;
   logic                         seq_dirty_en;
   logic                         seq_dirty;
+  logic                         seq_retire;
 
   l1d_version_store #(
     .CONTEXTS (CONTEXTS)
@@ -194,8 +197,10 @@
     .row2_state     (row2_state),
     .row2_read      (row2_read),
     .row2_dirty     (row2_dirty),
+    .row2_retired   (row2_retired),
     .row3_state     (row3_state),
     .row3_read      (row3_read),
+    .row3_retired   (row3_retired),
     .pipe_write     (pipe_write),
     .pipe_set       (pipe_set),
     .pipe_way       (pipe_way),
@@ -211,6 +216,7 @@
     .seq_read       (seq_read),
     .seq_dirty_en   (seq_dirty_en),
     .seq_dirty      (seq_dirty),
+    .seq_retire     (seq_retire),
     .gang_valid     (gang_valid_q),
     .gang_op        (gang_op_q),
     .gang_ctx       (gang_ctx_q),
@@ -350,8 +356,10 @@
     .row2_state     (row2_state),
     .row2_read      (row2_read),
     .row2_dirty     (row2_dirty),
+    .row2_retired   (row2_retired),
     .row3_state     (row3_state),
     .row3_read      (row3_read),
+    .row3_retired   (row3_retired),
     .pipe_write     (pipe_write),
     .pipe_set       (pipe_set),
     .pipe_way       (pipe_way),
@@ -367,6 +375,7 @@
     .seq_read       (seq_read),
     .seq_dirty_en   (seq_dirty_en),
     .seq_dirty      (seq_dirty),
+    .seq_retire     (seq_retire),
     .pipe_touch     (pipe_touch),
     .seq_touch      (seq_touch),
     .seq_touch_way  (seq_touch_way),
