--- a/tb/dingo_l1d_tb.sv
+++ b/tb/dingo_l1d_tb.sv
@@ -45,6 +45,7 @@
   // CLOCKS
   logic clk;
   logic apb_pclk;
+  bit   apb_pclk_stopped;   // holds apb_pclk low while set
 
   // The high phase is rounded to the time precision and the low phase takes the rest,
   // so that the period stays exact (1.111 ns is 0.556 ns plus 0.555 ns).
@@ -64,7 +65,7 @@
   initial begin
     apb_pclk = 1'b0;
     #3.37;
-    forever #5.0 apb_pclk = ~apb_pclk;
+    forever #5.0 apb_pclk = !apb_pclk && !apb_pclk_stopped;
   end
 
   // DUT PORTS
@@ -4981,6 +4982,132 @@
     wait_quiet();
   endtask
 
+  // LOADS RIGHT AFTER A CORE RESET
+  // A store accepted after a core reset waits at the store port until the reload of the
+  // core copies has been applied. The cache stays empty until then, so a load to the same
+  // bank must not wait behind that store: it is sent at once and misses, whether apb_pclk
+  // runs, is stopped, or the APB domain is held in reset. Each load is accepted in the
+  // first or second cycle after the reset, once alone and once beside a store accepted in
+  // the first cycle, and beside the store it must be answered no later than alone.
+  localparam int RESET_LOAD_WAIT = 200;  // cycles after rst_n rises that the bench waits for the load
+
+  longint reset_load_alone [3][2];       // answer edge after rst_n rose, by APB mode and load cycle
+
+  task automatic wait_done_within(input int id, input int limit, output result_t r, output bit answered);
+    int count;
+    count = 0;
+    while (!results[id].done && count < limit) begin
+      @(posedge clk);
+      count++;
+    end
+    answered = results[id].done;
+    r = results[id];
+  endtask
+
+  task automatic reset_load_round(input int index, input int apb_mode, input bit with_store, input int load_cycle);
+    logic [43:0] a;
+    logic [43:0] b;
+    string what;
+    string apb_name;
+    req_t q;
+    int id_store;
+    int id_load;
+    longint released;
+    longint answer_at;
+    result_t rs;
+    result_t rl;
+    bit answered;
+
+    apb_name = apb_mode == 0 ? "apb_pclk running" : apb_mode == 1 ? "apb_pclk stopped" : "APB domain in reset";
+    what = $sformatf("load in cycle %0d after a core reset, %s, %s", load_cycle + 1, apb_name,
+      with_store ? "beside a store of its bank" : "alone");
+    a = make_addr(5, 12 + index % 8, 1900 + index, 0);
+    b = make_addr(5, 20 + index % 8, 1950 + index, 1);
+    wait_quiet();
+
+    if (apb_mode == 2) begin
+      @(negedge apb_pclk);
+      apb_presetn = 1'b0;
+    end
+    @(negedge clk);
+    rst_n = 1'b0;
+    if (apb_mode == 1) begin
+      apb_pclk_stopped = 1;
+    end
+    if (with_store) begin
+      q = blank_request(PORT_ST);
+      q.addr = a;
+      q.ctx = 2'd1;
+      q.data = random_data();
+      q.be = 32'hFFFF_FFFF;
+      q.auto_retry = 0;
+      q.auto_miss = 0;
+      post(q);
+      id_store = q.id;
+    end
+    tick(6);
+    @(negedge clk);
+    rst_n = 1'b1;
+    released = cycle;
+
+    q = blank_request(PORT_LD0);
+    q.addr = b;
+    q.ctx = 2'd2;
+    q.auto_retry = 0;
+    q.auto_miss = 0;
+    q.not_before = load_cycle == 0 ? 0 : released + 1 + load_cycle;
+    post(q);
+    id_load = q.id;
+    wait_done_within(id_load, RESET_LOAD_WAIT, rl, answered);
+    expect_true($sformatf("%s: load not answered within %0d cycles of the reset release", what, RESET_LOAD_WAIT), answered);
+    if (answered) begin
+      expect_status($sformatf("%s: load", what), rl.status, ST_MISS);
+      expect_true($sformatf("%s: load accepted %0d cycles after rst_n rose", what, rl.first_accept - released),
+        rl.first_accept - released == 2 + load_cycle);
+      answer_at = rl.first_accept - released + rl.first_edge;
+      if (!with_store) begin
+        reset_load_alone[apb_mode][load_cycle] = answer_at;
+      end else begin
+        expect_true($sformatf("%s: load answered from edge %0d after rst_n rose, alone from edge %0d", what, answer_at,
+          reset_load_alone[apb_mode][load_cycle]), answer_at <= reset_load_alone[apb_mode][load_cycle]);
+      end
+      $display("RESET LOAD %s: accepted %0d and answered from edge %0d after rst_n rose, status %0d",
+        what, rl.first_accept - released, answer_at, rl.status);
+    end
+
+    // APB side back
+    if (apb_mode == 1) begin
+      apb_pclk_stopped = 0;
+    end
+    if (apb_mode == 2) begin
+      repeat (6) @(posedge apb_pclk);
+      @(negedge apb_pclk);
+      apb_presetn = 1'b1;
+    end
+    wait_done(id_load, rl);
+    if (with_store) begin
+      wait_done(id_store, rs);
+      expect_status($sformatf("%s: store", what), rs.status, ST_MISS);
+      expect_true($sformatf("%s: store accepted %0d cycles after rst_n rose", what, rs.first_accept - released),
+        rs.first_accept - released == 2);
+    end
+    wait_quiet();
+    wait_config();
+  endtask
+
+  task automatic test_reset_loads();
+    int index;
+    index = 0;
+    for (int apb_mode = 0; apb_mode < 3; apb_mode++) begin
+      for (int load_cycle = 0; load_cycle < 2; load_cycle++) begin
+        for (int with_store = 0; with_store < 2; with_store++) begin
+          reset_load_round(index, apb_mode, with_store, load_cycle);
+          index++;
+        end
+      end
+    end
+  endtask
+
   // APB REGISTERS
   task automatic test_apb();
     longint since;
@@ -6266,6 +6393,7 @@
       "l2": test_l2();
       "ecc": test_ecc();
       "uncorr": test_uncorr();
+      "reset_loads": test_reset_loads();
       "reset_core": test_reset_core();
       "reset_apb": test_reset_apb();
       "apb": test_apb();
