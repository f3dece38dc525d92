--- a/tb/dingo_l1d_tb.sv
+++ b/tb/dingo_l1d_tb.sv
@@ -4008,6 +4008,16 @@
     error_status_allowed = 0;
     wait_quiet();
     sweep_after_reset(7, 7);
+
+    // Retired ways, each case from a core reset
+    start_case("retired_pair");
+    test_retired_pair();
+    start_case("retired_set");
+    test_retired_set();
+    start_case("retired_s_ways");
+    test_retired_s_ways();
+    start_case("scrub_two_sets");
+    test_scrub_two_sets();
   endtask
 
   // UNCORRECTABLE WORDS UNDER VERSION PAIRS
@@ -4800,6 +4810,331 @@
       r.status == ST_DONE);
   endtask
 
+  // RETIRED WAYS
+  // ECC_INJECT left on while the sequencer scrubs writes the flipped bit back, so the
+  // read-back fails as a stuck bit would and the way is retired. Each case starts from a
+  // core reset or from the run's own, and fills an empty set, so the replacement tree puts
+  // its lines in ways 0, 4, 2, 6, 1, 5, 3 and 7 in fill order.
+  localparam logic [31:0] STUCK_INJECT = 32'h0000_0040 | 40;
+  localparam int STUCK_SENDS = 12;  // sends of a load that may meet a stuck word in every way
+
+  function automatic logic [43:0] retired_line(int bank, int set, int k);
+    return make_addr(bank, set, 30'h1C7_0000 + (set << 8) + k, 0);
+  endfunction
+
+  // Waits for the sequences and evictions to drain, then checks that exactly the given
+  // lines left the cache since the mark.
+  task automatic expect_left(input longint since, input int evictions, input logic [43:0] gone [$], input string what);
+    tick(200);
+    wait_quiet();
+    expect_true($sformatf("%s: %0d line(s) left the cache, expected %0d", what, evict_count - evictions, gone.size()),
+      evict_count - evictions == gone.size());
+    foreach (gone[i]) begin
+      expect_true($sformatf("%s: line %h did not leave", what, gone[i]), evicted_since(gone[i], since));
+    end
+  endtask
+
+  task automatic clean_core_reset();
+    wait_quiet();
+    tick(400);
+    core_reset(6);
+    wait_core_ready();
+    wait_config();
+    apb_write(REG_STATUS, 32'h0000_0003);
+  endtask
+
+  // The S copy of context 0's pair is made in way 2 under the injection, and the store
+  // sent again meets its word. The pair must end as a restore with an alert, and the next
+  // creation must take way 3, although way 2 is the set's only invalid way.
+  task automatic test_retired_pair();
+    logic [43:0] lines [$];
+    logic [43:0] x;
+    logic [43:0] none [$];
+    logic [43:0] gone [$];
+    string what;
+    longint since;
+    longint alerted;
+    int evictions;
+    result_t r;
+    result_t rg;
+
+    what = "stuck S copy";
+    for (int k = 0; k < 8; k++) begin
+      lines.push_back(retired_line(2, 20, k));
+      fill_line(lines[k], MESI_E);
+    end
+    wait_quiet();
+    x = lines[0];
+
+    since = cycle;
+    evictions = evict_count;
+    set_inject(STUCK_INJECT);
+    single_store(x, 2'd0, 1, r);
+    expect_status($sformatf("%s: speculative store of ctx 0 making the pair", what), r.status, ST_RETRY);
+    gone = '{lines[2]};
+    expect_left(since, evictions, gone, $sformatf("%s: creation of the S copy in way 2", what));
+
+    alerted = cycle;
+    evictions = evict_count;
+    single_store(x, 2'd0, 1, r);
+    expect_status($sformatf("%s: store meeting the S copy's word", what), r.status, ST_RETRY);
+    set_inject(0);
+    expect_alerts(alerted, 4'b0001, what);
+    expect_left(alerted, evictions, none, $sformatf("%s: the S copy's way retired", what));
+
+    since = cycle;
+    evictions = evict_count;
+    single_store(x, 2'd0, 1, r);
+    expect_status($sformatf("%s: speculative store after the restore", what), r.status, ST_RETRY);
+    gone = '{lines[6]};
+    expect_left(since, evictions, gone, $sformatf("%s: creation beside the retired way", what));
+    store_both_halves(x, 2'd0, 1, what);
+    gang(OP_COMMIT, 2'd0, rg);
+    expect_status($sformatf("%s: commit of ctx 0 after the alert", what), rg.status, ST_FAILED);
+    for (int c = 0; c < 2; c++) begin
+      uncorr_view(x, 2'(c), 1, what);
+    end
+    wait_status_bit(1, what);
+    tick(400);
+    apb_write(REG_STATUS, 32'h0000_0003);
+  endtask
+
+  // Line 0 is filled clean and the other seven under the injection. Each of those fills
+  // meets the word of the line before it, which reads back bad and leaves, and the fill
+  // sent again takes another way. The load of line 0 then meets the last one, and hits at
+  // its second send with every other way retired. Copies then have no way left, a stuck
+  // line 0 retires the last way, and a fill into the set is dropped. After a core reset
+  // the set takes eight lines again. The tree was last touched by line 0's hits in way 0,
+  // so a tree kept through the reset would put the first new line in way 4.
+  task automatic test_retired_set();
+    logic [43:0] lines [$];
+    logic [43:0] fresh [$];
+    logic [43:0] stuck [$];
+    logic [43:0] gone [$];
+    logic [43:0] x;
+    logic [43:0] none [$];
+    string what;
+    longint since;
+    int evictions;
+    int sends;
+    int pid;
+    probe_answer_t ans;
+    result_t r;
+    result_t rg;
+
+    what = "retired ways";
+    for (int k = 0; k < 9; k++) begin
+      lines.push_back(retired_line(4, 21, k));
+    end
+    x = lines[0];
+    fill_line(x, MESI_E);
+    wait_quiet();
+    since = cycle;
+    evictions = evict_count;
+    set_inject(STUCK_INJECT);
+    for (int k = 1; k < 8; k++) begin
+      fill_line(lines[k], MESI_E);
+      stuck.push_back(lines[k]);
+    end
+    tick(200);
+    wait_quiet();
+    sends = 0;
+    do begin
+      single_load(PORT_LD0, x, 2'd0, r);
+      sends++;
+      tick(200);
+      wait_quiet();
+    end while (r.status == ST_RETRY && sends < STUCK_SENDS);
+    expect_true($sformatf("%s: load of the clean line answered %0d after %0d sends, expected a hit at the second", what, r.status, sends),
+      r.status == ST_DONE && sends == 2);
+    expect_left(since, evictions, stuck, $sformatf("%s: seven stuck lines", what));
+    set_inject(0);
+
+    since = cycle;
+    evictions = evict_count;
+    error_status_allowed = 1;
+    for (int c = 0; c < 4; c++) begin
+      single_store(x, 2'(c), 1, r);
+      expect_status($sformatf("%s: speculative store of ctx %0d with every way of a copy retired", what, c), r.status, ST_ERROR);
+    end
+    error_status_allowed = 0;
+    expect_left(since, evictions, none, $sformatf("%s: stores answered error", what));
+    expect_true($sformatf("%s: alerts %b after the stores answered error", what, alert_mask_since(since)), alert_mask_since(since) == 0);
+    for (int c = 0; c < 4; c++) begin
+      uncorr_view(x, 2'(c), 1, $sformatf("%s, after the stores answered error", what));
+    end
+
+    // A share probe under the injection writes line 0's word with the flipped bit.
+    set_inject(STUCK_INJECT);
+    pid = post_probe(x, 1'b1, 1, 0);
+    wait_probe(pid, ans);
+    expect_true($sformatf("%s: share probe of the clean line answered hit %0d", what, ans.hit), ans.hit);
+    since = cycle;
+    evictions = evict_count;
+    single_load(PORT_LD1, x, 2'd1, r);
+    expect_status($sformatf("%s: load meeting the shared line's stuck word", what), r.status, ST_RETRY);
+    set_inject(0);
+    expect_left(since, evictions, none, $sformatf("%s: the clean S line left silently", what));
+    single_load(PORT_LD1, x, 2'd1, r);
+    expect_status($sformatf("%s: load of the line after its way was retired", what), r.status, ST_MISS);
+    fill_line(lines[8], MESI_E);
+    tick(40);
+    single_load(PORT_LD0, lines[8], 2'd0, r);
+    expect_status($sformatf("%s: load after a fill into a set with every way retired", what), r.status, ST_MISS);
+    expect_left(since, evictions, none, $sformatf("%s: fill into a set with every way retired", what));
+    wait_status_bit(1, what);
+
+    clean_core_reset();
+    what = "retired ways after a core reset";
+    for (int k = 0; k < 8; k++) begin
+      fresh.push_back(retired_line(4, 21, 16 + k));
+    end
+    since = cycle;
+    evictions = evict_count;
+    foreach (fresh[k]) begin
+      fill_line(fresh[k], MESI_E);
+    end
+    wait_quiet();
+    foreach (fresh[k]) begin
+      single_load(k % 2, fresh[k], 2'(k % 4), r);
+      expect_status($sformatf("%s: load of line %0d of eight", what, k), r.status, ST_DONE);
+    end
+    expect_left(since, evictions, none, $sformatf("%s: eight fills", what));
+
+    // The first line sits in c-way 0 of ctx 0, so the creation makes only an S copy, in
+    // way 2, and the third line leaves clean.
+    since = cycle;
+    single_store(fresh[0], 2'd0, 1, r);
+    expect_status($sformatf("%s: speculative store of ctx 0", what), r.status, ST_RETRY);
+    gone = '{fresh[2]};
+    expect_left(since, evictions, gone, $sformatf("%s: creation for the first line", what));
+    store_both_halves(fresh[0], 2'd0, 1, what);
+    gang(OP_COMMIT, 2'd0, rg);
+    expect_status($sformatf("%s: commit of ctx 0", what), rg.status, ST_DONE);
+    uncorr_view(fresh[0], 2'd1, 1, what);
+  endtask
+
+  // Context 2's line is the second one filled, in its c-way 4. Under the injection its
+  // first creation makes the S copy in way 6 and, once way 6 is retired, the next one in
+  // way 7. Each copy's word reads back bad, so the pair ends twice as a restore, both
+  // s-ways of context 2 end retired, and its next store is answered error.
+  task automatic retired_s_ways(input int bank, input int set);
+    logic [43:0] lines [$];
+    logic [43:0] x;
+    logic [43:0] none [$];
+    logic [43:0] gone [$];
+    string what;
+    longint since;
+    int evictions;
+    result_t r;
+    result_t rg;
+
+    what = $sformatf("stuck S copies of ctx 2 in set %0d", set);
+    for (int k = 0; k < 8; k++) begin
+      lines.push_back(retired_line(bank, set, k));
+      fill_line(lines[k], MESI_E);
+    end
+    wait_quiet();
+    x = lines[1];
+    set_inject(STUCK_INJECT);
+
+    for (int copy = 0; copy < 2; copy++) begin
+      since = cycle;
+      evictions = evict_count;
+      single_store(x, 2'd2, 1, r);
+      expect_status($sformatf("%s: speculative store making copy %0d", what, copy), r.status, ST_RETRY);
+      gone = '{lines[copy ? 7 : 3]};
+      expect_left(since, evictions, gone, $sformatf("%s: creation of copy %0d in way %0d", what, copy, 6 + copy));
+
+      since = cycle;
+      evictions = evict_count;
+      single_store(x, 2'd2, 1, r);
+      expect_status($sformatf("%s: store meeting copy %0d", what, copy), r.status, ST_RETRY);
+      expect_alerts(since, 4'b0100, $sformatf("%s: copy %0d", what, copy));
+      expect_left(since, evictions, none, $sformatf("%s: way %0d retired", what, 6 + copy));
+    end
+    set_inject(0);
+
+    since = cycle;
+    evictions = evict_count;
+    error_status_allowed = 1;
+    single_store(x, 2'd2, 1, r);
+    error_status_allowed = 0;
+    expect_status($sformatf("%s: speculative store with both s-ways retired", what), r.status, ST_ERROR);
+    expect_left(since, evictions, none, $sformatf("%s: store answered error", what));
+    gang(OP_COMMIT, 2'd2, rg);
+    expect_status($sformatf("%s: commit of ctx 2 after the alerts", what), rg.status, ST_FAILED);
+    uncorr_view(x, 2'd2, 1, what);
+    uncorr_view(x, 2'd0, 1, what);
+    wait_status_bit(1, what);
+    tick(400);
+    apb_write(REG_STATUS, 32'h0000_0003);
+  endtask
+
+  // Sets 2 and 10 in two banks.
+  task automatic test_retired_s_ways();
+    retired_s_ways(1, 2);
+    retired_s_ways(3, 10);
+  endtask
+
+  // CORRECTABLE WORDS IN TWO SETS OF A BANK
+  // Two full sets of one bank hold one flipped bit each, in different ways, written by
+  // share probes under the injection. Loads of both sets reach the bank back to back, so
+  // the second one's tag read is the last before the first one's scrub sequence. Each
+  // scrub must write the failing way of its own set, and every line must still hit.
+  task automatic test_scrub_two_sets();
+    logic [43:0] lines [2][$];
+    string what;
+    int ids [2];
+    int sends;
+    int pid;
+    probe_answer_t ans;
+    result_t r;
+
+    what = "correctable words in two sets of a bank";
+    for (int s = 0; s < 2; s++) begin
+      for (int k = 0; k < 8; k++) begin
+        lines[s].push_back(retired_line(6, 22 + s, k));
+        fill_line(lines[s][k], MESI_E);
+      end
+    end
+    wait_quiet();
+
+    // Line 1 sits in way 4 and line 2 in way 2.
+    set_inject(STUCK_INJECT);
+    for (int s = 0; s < 2; s++) begin
+      pid = post_probe(lines[s][1 + s], 1'b1, 1, 0);
+      wait_probe(pid, ans);
+      expect_true($sformatf("%s: share probe of set %0d answered hit %0d", what, s, ans.hit), ans.hit);
+    end
+    set_inject(0);
+    wait_quiet();
+
+    for (int s = 0; s < 2; s++) begin
+      ids[s] = post_load(s, lines[s][0], 2'd0, 0, 0, cycle + 4);
+    end
+    for (int s = 0; s < 2; s++) begin
+      wait_done(ids[s], r);
+      expect_status($sformatf("%s: load of set %0d", what, s), r.status, ST_DONE);
+    end
+    tick(200);
+    wait_quiet();
+
+    for (int s = 0; s < 2; s++) begin
+      foreach (lines[s][k]) begin
+        sends = 0;
+        do begin
+          single_load(k % 2, lines[s][k], 2'd1, r);
+          sends++;
+        end while (r.status == ST_RETRY && sends < 3);
+        expect_status($sformatf("%s: load of line %0d of set %0d after the scrubs", what, k, s), r.status, ST_DONE);
+      end
+    end
+    wait_status_bit(1, what);
+    tick(400);
+    apb_write(REG_STATUS, 32'h0000_0003);
+  endtask
+
   // DIRTY FLOPS OF EVERY WAY
   // Each set is filled with one clean line first and seven dirty lines after it, and the
   // share probes then read the clean line first and the dirty lines after. Every probe
@@ -7072,6 +7407,10 @@
       "select_alias": test_select_alias();
       "held_way_store": test_held_way_store();
       "held_way_load": test_held_way_load();
+      "retired_pair": test_retired_pair();
+      "retired_set": test_retired_set();
+      "retired_s_ways": test_retired_s_ways();
+      "scrub_two_sets": test_scrub_two_sets();
       "reset_core": test_reset_core();
       "reset_apb": test_reset_apb();
       "apb": test_apb();
