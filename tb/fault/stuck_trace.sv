`timescale 1ns/1ps

module stuck_trace;

  int trace_point;

  initial begin
    trace_point = -1;
    void'($value$plusargs("trace_point=%d", trace_point));
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    always @(negedge stuck_tag_fault.bench.clk) begin
      int set;
      int way;
      if (stuck_tag_fault.bench.stuck_point == trace_point && stuck_tag_fault.armed[0]
          && stuck_tag_fault.armed_bank[0] == bank && stuck_tag_fault.armed_way[0] >= 0) begin
        set = stuck_tag_fault.armed_set[0];
        way = stuck_tag_fault.armed_way[0];
        $display("TRACE edge %0d | cmd %0d op %0d quiet %0d busy_in %0d busy_before %0d flag0 %0d alert_now0 %0d | pin_gang %0d pin_busy %0d pin_alert %b pin_ecc %b | step %s victim_state %0d seq_write %0d | held way %0d row %h",
          stuck_tag_fault.bench.cycle - 1,
          stuck_tag_fault.bench.dut.u_gang_ctl.gang_valid, stuck_tag_fault.bench.dut.u_gang_ctl.gang_op,
          stuck_tag_fault.bench.dut.u_gang_ctl.quiet, |stuck_tag_fault.bench.dut.u_gang_ctl.busy_in,
          stuck_tag_fault.bench.dut.u_gang_ctl.busy_before, stuck_tag_fault.bench.dut.u_gang_ctl.flag[0],
          stuck_tag_fault.bench.dut.u_gang_ctl.alert_now[0],
          stuck_tag_fault.bench.dut.g_bank[bank].u_bank.gang_valid, stuck_tag_fault.bench.dut.g_bank[bank].u_bank.busy,
          stuck_tag_fault.bench.dut.g_bank[bank].u_bank.alert_ctx, stuck_tag_fault.bench.dut.g_bank[bank].u_bank.ecc_error,
          stuck_tag_fault.bench.dut.g_bank[bank].u_bank.u_ctl.step.name(),
          stuck_tag_fault.bench.dut.g_bank[bank].u_bank.u_ctl.victim_state,
          stuck_tag_fault.bench.dut.g_bank[bank].u_bank.u_versions.write_q,
          way, stuck_tag_fault.bench.dut.g_bank[bank].u_bank.u_versions.state[set]);
      end
    end
  end

endmodule
