--- a/tb/dingo_l1d_tb.sv
+++ b/tb/dingo_l1d_tb.sv
@@ -2050,15 +2050,93 @@
     rst_n = 1'b1;
   endtask
 
-  // Waits for every core-clock ready after a reset; the bound covers the synchronizer.
+  // STORE PORT AFTER A CORE RESET
+  // The store port opens when the reload of the core copies has been applied in every
+  // bank. The reload needs the APB domain, so the port must still be shut in the cycle in
+  // which the load ports open, and while apb_pclk has been stopped or the APB domain held
+  // in reset at every edge since rst_n fell. With both running throughout it must open
+  // within STORE_OPEN_LIMIT cycles of the release.
+  localparam int STORE_OPEN_LIMIT = 50;  // core cycles after rst_n rises
+  localparam int STORE_WAIT_LIMIT = 400; // bench time-out where the APB side was down
+
+  logic [1:0] apb_reset_sync;            // the APB domain's reset synchronizer, as the bench sees it
+  bit         core_in_reset;
+  bit         store_shut;                // no st_req_ready since the last core reset
+  bit         loads_open;                // ld0 ready seen since the last core reset
+  bit         apb_quiet;                 // APB side down at every edge since rst_n fell
+  bit         apb_held;                  // APB side down at some edge since rst_n fell
+  bit         store_late_seen;
+  longint     core_released_at = -1;
+  longint     store_open_at = -1;
+
+  always @(posedge apb_pclk) begin
+    apb_reset_sync <= {apb_reset_sync[0], apb_presetn};
+  end
+
+  always @(posedge clk) begin
+    bit apb_down;
+    apb_down = apb_pclk_stopped || apb_reset_sync[1] !== 1'b1;
+
+    if (!rst_n) begin
+      if (!core_in_reset) begin
+        core_in_reset = 1;
+        store_shut = 1;
+        loads_open = 0;
+        apb_quiet = 1;
+        apb_held = 0;
+        store_late_seen = 0;
+        core_released_at = -1;
+        store_open_at = -1;
+      end
+      apb_quiet &= apb_down;
+      apb_held |= apb_down;
+    end else if (store_shut) begin
+      if (core_in_reset) begin
+        core_in_reset = 0;
+        core_released_at = cycle;
+      end
+      apb_quiet &= apb_down;
+      apb_held |= apb_down;
+
+      if (st_req_ready === 1'b1) begin
+        store_shut = 0;
+        store_open_at = cycle;
+        if (checks_on && !loads_open) begin
+          fail($sformatf("st_req_ready rose %0d cycles after rst_n rose, with the load readies, before the reload could land",
+            cycle - core_released_at));
+        end
+        if (checks_on && apb_quiet) begin
+          fail($sformatf("st_req_ready rose %0d cycles after rst_n rose, with apb_pclk stopped or the APB domain in reset since the core reset",
+            cycle - core_released_at));
+        end
+      end else if (checks_on && !apb_held && !store_late_seen && cycle - core_released_at > STORE_OPEN_LIMIT) begin
+        fail($sformatf("st_req_ready still low %0d cycles after rst_n rose, with apb_pclk running", cycle - core_released_at));
+        store_late_seen = 1;
+      end
+      if (ld_req_ready[0] === 1'b1) begin
+        loads_open = 1;
+      end
+    end
+  end
+
+  // Waits for every core-clock ready after a reset. The bound of the load, fill and probe
+  // readies covers the synchronizer.
   task automatic wait_core_ready();
     int count;
     count = 0;
-    while ({ld_req_ready[0], ld_req_ready[1], st_req_ready, fill_ready, probe_req_ready} !== 5'b11111) begin
+    while ({ld_req_ready[0], ld_req_ready[1], fill_ready, probe_req_ready} !== 4'b1111) begin
       @(posedge clk);
       count++;
       if (count > 16) begin
-        give_up("core-clock readies did not rise within 16 cycles of the reset release");
+        give_up("load, fill and probe readies did not rise within 16 cycles of the reset release");
+      end
+    end
+    count = 0;
+    while (store_shut) begin
+      @(posedge clk);
+      count++;
+      if (count > STORE_WAIT_LIMIT) begin
+        give_up($sformatf("st_req_ready did not rise within %0d cycles of the load readies", STORE_WAIT_LIMIT));
       end
     end
   endtask
@@ -4983,12 +5061,14 @@
   endtask
 
   // LOADS RIGHT AFTER A CORE RESET
-  // A store accepted after a core reset waits at the store port until the reload of the
-  // core copies has been applied. The cache stays empty until then, so a load to the same
-  // bank must not wait behind that store: it is sent at once and misses, whether apb_pclk
-  // runs, is stopped, or the APB domain is held in reset. Each load is accepted in the
-  // first or second cycle after the reset, once alone and once beside a store accepted in
-  // the first cycle, and beside the store it must be answered no later than alone.
+  // A store offered after a core reset waits outside the store port until the reload of
+  // the core copies has been applied. The cache stays empty until then, so a load to the
+  // same bank must not wait behind that store: it is sent at once and misses, whether
+  // apb_pclk runs, is stopped, or the APB domain is held in reset. Each load is accepted in
+  // the first or second cycle after the reset, once alone and once beside a store offered
+  // from the reset on, and beside the store it must be answered no later than alone. The
+  // APB side stays down for twice the store port's limit, and the port must stay shut
+  // until it comes back.
   localparam int RESET_LOAD_WAIT = 200;  // cycles after rst_n rises that the bench waits for the load
 
   longint reset_load_alone [3][2];       // answer edge after rst_n rose, by APB mode and load cycle
@@ -5076,6 +5156,11 @@
     end
 
     // APB side back
+    if (apb_mode != 0) begin
+      wait_cycle(released + 2 * STORE_OPEN_LIMIT);
+      expect_true($sformatf("%s: st_req_ready rose %0d cycles after rst_n rose, before the APB side came back", what,
+        store_open_at - released), store_shut);
+    end
     if (apb_mode == 1) begin
       apb_pclk_stopped = 0;
     end
@@ -5088,8 +5173,9 @@
     if (with_store) begin
       wait_done(id_store, rs);
       expect_status($sformatf("%s: store", what), rs.status, ST_MISS);
-      expect_true($sformatf("%s: store accepted %0d cycles after rst_n rose", what, rs.first_accept - released),
-        rs.first_accept - released == 2);
+      expect_true($sformatf("%s: store accepted %0d cycles after rst_n rose, the store port opened after %0d", what,
+        rs.first_accept - released, store_open_at - released), rs.first_accept == store_open_at);
+      $display("RESET LOAD %s: store accepted %0d cycles after rst_n rose", what, rs.first_accept - released);
     end
     wait_quiet();
     wait_config();
@@ -5692,10 +5778,11 @@
   // CORE RESET WITH THE STAGES FULL
   // The three ports issue to three banks in every cycle as the core reset is asserted, so
   // every stage holds a request, and a fill waits at the fill port. The bench sends again
-  // whatever was not answered, so every port has a request waiting as the reset ends. Each
-  // must be accepted in the first cycle after the core domain leaves reset, which is two
-  // edges after rst_n rises. The first store may wait for the reload of the allocation,
-  // which ends within 50 cycles of the release, and must then be answered in its slot.
+  // whatever was not answered, so every port has a request waiting as the reset ends. The
+  // loads and the fill must be accepted in the first cycle after the core domain leaves
+  // reset, which is two edges after rst_n rises. The store port opens when the reload of
+  // the allocation has landed, within 50 cycles of the release, and the store must be
+  // accepted in that cycle.
   task automatic stage_reset();
     logic [43:0] lines [8];
     logic [43:0] list [$];
@@ -5743,16 +5830,20 @@
     wait_core_ready();
     tick(4);
     for (int p = 0; p < 4; p++) begin
-      expect_true($sformatf("stage, reset: the request waiting at %s through the reset was accepted %0d cycles after rst_n rose",
-        p == 3 ? "the fill port" : p == PORT_ST ? "st" : p ? "ld1" : "ld0", accept_since[p] - released),
-        accept_since[p] - released == 2);
+      if (p != PORT_ST) begin
+        expect_true($sformatf("stage, reset: the request waiting at %s through the reset was accepted %0d cycles after rst_n rose",
+          p == 3 ? "the fill port" : p ? "ld1" : "ld0", accept_since[p] - released),
+          accept_since[p] - released == 2);
+      end
     end
+    expect_true($sformatf("stage, reset: the store waiting through the reset was accepted %0d cycles after rst_n rose, the store port opened after %0d",
+      accept_since[PORT_ST] - released, store_open_at - released), accept_since[PORT_ST] == store_open_at);
     foreach (ids[i]) begin
       wait_done(ids[i], r);
       expect_status("stage, reset: request of the stream", r.status, ST_DONE);
       if (i % 3 == PORT_ST && r.first_accept == accept_since[PORT_ST]) begin
         expect_true($sformatf("stage, reset: first store after the reset answered from %0d cycles after rst_n rose",
-          r.first_accept + r.first_edge - released), r.first_accept + r.first_edge - released <= 50 + ANSWER_EDGE);
+          r.first_accept + r.first_edge - released), r.first_accept + r.first_edge - released <= STORE_OPEN_LIMIT + ANSWER_EDGE);
       end
     end
     wait_quiet();
