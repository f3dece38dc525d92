--- a/rtl/dingo_l1d.sv
+++ b/rtl/dingo_l1d.sv
@@ -187,6 +187,7 @@
   logic [SPEC_CONTEXTS-1:0] gang_clear;
   logic                     hold_l2;
   logic                     hold_store;
+  logic                     store_open;
   logic                     l2_idle;
   logic [SPEC_CONTEXTS-1:0] alert_now;
   logic                     alert_en;
@@ -242,7 +243,7 @@
     .clk            (clk),
     .rst_n          (core_rst_n),
     .scan_en        (scan_en),
-    .req_valid      (st_req_valid),
+    .req_valid      (st_req_valid & store_open),
     .req_ready      (port_ready[0]),
     .req_payload    ({st_req_op, st_req_ctx, st_req_spec, st_req_addr[ADDR_W-1:5], st_req_data, st_req_be}),
     .req_bank       (st_req_addr[8:6]),
@@ -750,6 +751,7 @@
     .load_conflict    (spec_conflict),
     .hold_l2          (hold_l2),
     .hold_store       (hold_store),
+    .store_open       (store_open),
     .gang_valid       (gang_valid),
     .gang_op          (gang_op),
     .gang_ctx         (gang_ctx),
@@ -814,7 +816,10 @@
 
   assign ld0_req_ready = port_ready[1] & core_open;
   assign ld1_req_ready = port_ready[2] & core_open;
-  assign st_req_ready = port_ready[0] & core_open;
+  // After a core reset the store port opens when the reload's configuration has
+  // landed. A store taken before then would wait at the head of its bank's arbiter,
+  // and every younger load to that bank would wait behind it.
+  assign st_req_ready = port_ready[0] & core_open & store_open;
   assign ld0_rsp_valid = ld0_valid & core_open;
   assign ld1_rsp_valid = ld1_valid & core_open;
   assign st_rsp_valid = st_valid & core_open;
--- a/rtl/l1d_gang_ctl.sv
+++ b/rtl/l1d_gang_ctl.sv
@@ -26,6 +26,7 @@
   input  logic [SPEC_CONTEXTS-1:0] load_conflict, // a speculative load answered with conflict
   output logic                     hold_l2,
   output logic                     hold_store,
+  output logic                     store_open,     // the reload's configuration has landed
 
   // BROADCAST
   output logic                     gang_valid,
@@ -88,6 +89,7 @@
 
   assign hold_l2 = cfg_request || gang_wanted || (running != '0) || !alloc_loaded;
   assign hold_store = cfg_request || (running != '0) || !alloc_loaded;
+  assign store_open = alloc_loaded;
 
   // A commit whose context was alerted, the alerts of this cycle included,
   // is executed as a restore.
