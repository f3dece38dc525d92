`timescale 1ns/1ps

module stuck_tag_fault;

  dingo_l1d_tb bench ();

  // SETTINGS
  // Bit 45 is one of the seven zero bits of the code word, so held at 1 it gives a
  // correctable error in any word. A value of -1 takes the inverse of the stored bit.
  // A second bit (stuck_bit2, off at -1) makes the word uncorrectable when both differ
  // from the stored ones, as bits 45 and 44 held at 1 always do.
  int stuck_bit;
  int stuck_value;
  int second_bit;
  int second_value;

  initial begin
    stuck_bit = 45;
    stuck_value = 1;
    second_bit = -1;
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    void'($value$plusargs("stuck_value=%d", stuck_value));
    second_value = stuck_value;
    void'($value$plusargs("stuck_bit2=%d", second_bit));
    void'($value$plusargs("stuck_value2=%d", second_value));
    if (second_bit == stuck_bit) begin
      $display("FAULT ERROR: the second stuck bit is the first one, %0d", stuck_bit);
      second_bit = -1;
    end
  end

  // HELD WORDS, ONE PER MACRO
  bit          held [8][8];
  logic [4:0]  held_set [8][8];
  logic [45:0] held_mask [8][8];
  logic [45:0] held_bits [8][8];

  // SLOTS OF THE BENCH
  bit armed [2];
  int armed_bank [2];
  int armed_way [2];
  int armed_set [2];
  int corrected [2];
  int uncorrectable [2];
  int retried [2];

  // A WORD HELD FROM THE START
  // With +held_way (and +held_bank, +held_set) the word of that way is held from the
  // first clock edge, whatever line the way holds, for cases that name no line. Its
  // set's error reports are counted and printed at the end of the run.
  int fixed_bank;
  int fixed_way;
  int fixed_set;
  int fixed_corrected;
  int fixed_uncorrectable;

  initial begin
    fixed_bank = 0;
    fixed_way = -1;
    fixed_set = 0;
    fixed_corrected = 0;
    fixed_uncorrectable = 0;
    void'($value$plusargs("held_bank=%d", fixed_bank));
    void'($value$plusargs("held_way=%d", fixed_way));
    void'($value$plusargs("held_set=%d", fixed_set));
    if (fixed_way >= 0) begin
      @(posedge bench.clk);
      if (stuck_value < 0 || second_bit >= 0) begin
        $display("FAULT ERROR: a word held from the start takes one bit at a fixed value");
      end else begin
        held_set[fixed_bank][fixed_way] = 5'(fixed_set);
        held_mask[fixed_bank][fixed_way] = 46'b1 << stuck_bit;
        held_bits[fixed_bank][fixed_way] = 46'(stuck_value[0]) << stuck_bit;
        held[fixed_bank][fixed_way] = 1;
        $display("FAULT HOLD bank %0d way %0d set %0d: bit %0d held at %0d from cycle %0d",
          fixed_bank, fixed_way, fixed_set, stuck_bit, stuck_value, bench.cycle);
      end
    end
  end

  final begin
    if (fixed_way >= 0) begin
      $display("FAULT HELD WORD bank %0d way %0d set %0d: %0d corrected and %0d uncorrectable events of its set",
        fixed_bank, fixed_way, fixed_set, fixed_corrected, fixed_uncorrectable);
    end
  end

  // Events of the word's bank while a slot is armed: the sequencer's error reports for
  // the word's set, and loads answered retry at the bank's pins.
  function automatic void note_bank(int bank, logic [1:0] error, logic [34:0] line, logic rsp_valid,
                                    logic [1:0] rsp_src, logic [2:0] rsp_status);
    if (fixed_way >= 0 && bank == fixed_bank && line[4:0] == 5'(fixed_set)) begin
      if (error[0] === 1'b1) fixed_corrected++;
      if (error[1] === 1'b1) fixed_uncorrectable++;
    end
    for (int slot = 0; slot < 2; slot++) begin
      if (armed[slot] && armed_way[slot] >= 0 && armed_bank[slot] == bank) begin
        if (line[4:0] == 5'(armed_set[slot])) begin
          if (error[0] === 1'b1) corrected[slot]++;
          if (error[1] === 1'b1) uncorrectable[slot]++;
        end
        if (rsp_valid === 1'b1 && rsp_src[1] === 1'b0 && rsp_status === 3'd2) retried[slot]++;
      end
    end
  endfunction

  `include "stuck_tag_paths.svh"

`ifdef STUCK_TRACE
  stuck_trace trace ();
`endif

`ifdef STUCK_EVENTS
  stuck_events monitor ();
`endif

  function automatic void arm(int slot);
    logic [43:0] line;
    logic [45:0] word;
    logic [45:0] found;
    int bank;
    int set;
    int way;
    int holders;
    logic value;
    logic second;

    line = bench.stuck_line[slot];
    bank = line[8:6];
    set = line[13:9];
    way = -1;
    holders = 0;
    for (int w = 0; w < 8; w++) begin
      if (bench.stuck_ways[slot][w]) begin
        word = stored_word(bank, w, set);
        if (word[29:0] === line[43:14]) begin
          holders++;
          way = w;
          found = word;
        end
      end
    end
    armed[slot] = 1;
    armed_bank[slot] = bank;
    armed_set[slot] = set;
    armed_way[slot] = -1;
    corrected[slot] = 0;
    uncorrectable[slot] = 0;
    retried[slot] = 0;
    if (holders != 1) begin
      bench.fail($sformatf("stuck tag: %0d of the named ways of bank %0d set %0d hold the tag of %h", holders, bank, set, line));
      $display("FAULT ERROR point %0d slot %0d: no single way holds line %h", bench.stuck_point, slot, line);
      return;
    end

    value = (stuck_value < 0) ? !found[stuck_bit] : stuck_value[0];
    armed_way[slot] = way;
    held_set[bank][way] = 5'(set);
    held_mask[bank][way] = 46'b1 << stuck_bit;
    held_bits[bank][way] = 46'(value) << stuck_bit;
    if (second_bit >= 0) begin
      second = (second_value < 0) ? !found[second_bit] : second_value[0];
      held_mask[bank][way] |= 46'b1 << second_bit;
      held_bits[bank][way] |= 46'(second) << second_bit;
    end
    held[bank][way] = 1;
    if (second_bit < 0) begin
      $display("FAULT ARM point %0d slot %0d cycle %0d: bank %0d way %0d set %0d bit %0d stuck at %0d, stored %0d",
        bench.stuck_point, slot, bench.cycle, bank, way, set, stuck_bit, value, found[stuck_bit]);
    end else begin
      $display("FAULT ARM point %0d slot %0d cycle %0d: bank %0d way %0d set %0d bit %0d stuck at %0d, stored %0d, bit %0d stuck at %0d, stored %0d",
        bench.stuck_point, slot, bench.cycle, bank, way, set, stuck_bit, value, found[stuck_bit],
        second_bit, second, found[second_bit]);
    end
  endfunction

  function automatic void disarm(int slot);
    armed[slot] = 0;
    if (armed_way[slot] >= 0) begin
      held[armed_bank[slot]][armed_way[slot]] = 0;
    end
    $display("FAULT RELEASE point %0d slot %0d cycle %0d: %0d corrected and %0d uncorrectable events of the word, %0d loads retried",
      bench.stuck_point, slot, bench.cycle, corrected[slot], uncorrectable[slot], retried[slot]);
  endfunction

  always @(posedge bench.clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (bench.stuck_on[slot] && !armed[slot]) begin
        arm(slot);
      end else if (!bench.stuck_on[slot] && armed[slot]) begin
        disarm(slot);
      end
    end
  end

endmodule
