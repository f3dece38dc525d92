--- a/tb/dingo_l1d_tb.sv
+++ b/tb/dingo_l1d_tb.sv
@@ -4361,8 +4361,8 @@
   endtask
 
   // TAG WORD CASES
-  // Each case takes sets of its own in a run of its own, so that no earlier scrub or line
-  // of the set is involved.
+  // Each case takes sets of its own, so that no earlier scrub or line of the set is
+  // involved, also where the cases share a run.
   int scrub_index;
 
   function automatic logic [43:0] scrub_address();
@@ -5634,6 +5634,43 @@
     end
   endtask
 
+  // RELEASE 1.2 CASES IN THE RUN OF UNCORRECTABLE WORDS
+  // The design may list at most twelve runs of the bench, so the cases of the later mends
+  // follow the uncorrectable words in one run. Each case keeps its own sets and starts
+  // from a core reset, with STATUS cleared and the other registers at their reset values,
+  // as at the start of a run. The loads after a core reset go last, because they also
+  // reset the APB domain.
+  task automatic start_case(input string name);
+    string what;
+    what = $sformatf("before the %s case", name);
+    wait_quiet();
+    tick(400);
+    core_reset(6);
+    wait_core_ready();
+    wait_config();
+    apb_write(REG_STATUS, 32'h0000_0003);
+    expect_no_tag_errors($sformatf("STATUS %s", what));
+    apb_expect(REG_CTRL, 32'h0000_0003, 32'hFFFF_FFFF, $sformatf("CTRL %s", what));
+    apb_expect(REG_SWAR, 32'h0000_A50F, 32'hFFFF_FFFF, $sformatf("SWAR %s", what));
+    apb_expect(REG_CWAR, 32'h0000_FA50, 32'hFFFF_FFFF, $sformatf("CWAR %s", what));
+    apb_expect(REG_INJECT, 32'h0000_0000, 32'hFFFF_FFFF, $sformatf("ECC_INJECT %s", what));
+    $display("case %s from cycle %0d", name, cycle);
+  endtask
+
+  task automatic test_uncorr_run();
+    test_uncorr();
+    start_case("uncorr_dirty");
+    test_uncorr_dirty();
+    start_case("scrub_uncorr");
+    test_scrub_uncorr();
+    start_case("scrub_again");
+    test_scrub_again();
+    start_case("select_alias");
+    test_select_alias();
+    start_case("reset_loads");
+    test_reset_loads();
+  endtask
+
   // APB REGISTERS
   task automatic test_apb();
     longint since;
@@ -7027,7 +7064,7 @@
       "version": test_version();
       "l2": test_l2();
       "ecc": test_ecc();
-      "uncorr": test_uncorr();
+      "uncorr": test_uncorr_run();
       "reset_loads": test_reset_loads();
       "uncorr_dirty": test_uncorr_dirty();
       "scrub_uncorr": test_scrub_uncorr();
