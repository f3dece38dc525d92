// Version states, speculatively-read bits and dirty bits of the 256 lines of a bank.
module l1d_version_store
  import l1d_pkg::*;
#(
  parameter int CONTEXTS = SPEC_CONTEXTS
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // ROW READ
  input  logic [4:0]                   read_set,
  output logic [7:0][1:0]              row2_state,
  output logic [7:0][CONTEXTS-1:0]     row2_read,
  output logic [7:0]                   row2_dirty,
  output logic [7:0][1:0]              row3_state,
  output logic [7:0][CONTEXTS-1:0]     row3_read,

  // PIPELINE WRITE
  input  logic                         pipe_write,
  input  logic [4:0]                   pipe_set,
  input  logic [7:0]                   pipe_way,
  input  logic [1:0]                   pipe_ctx,
  input  logic                         pipe_set_read,
  input  logic                         pipe_set_dirty,

  // SEQUENCER WRITE
  input  logic                         seq_write,
  input  logic [4:0]                   seq_set,
  input  logic [7:0]                   seq_mask,
  input  logic                         seq_state_en,
  input  logic [7:0][1:0]              seq_state,
  input  logic                         seq_read_en,
  input  logic [CONTEXTS-1:0]          seq_read,
  input  logic                         seq_dirty_en,
  input  logic                         seq_dirty,

  // GANG
  input  logic                         gang_valid,
  input  logic [1:0]                   gang_op,
  input  logic [1:0]                   gang_ctx,
  input  logic [15:0]                  swar,
  input  logic [15:0]                  cwar
);

  logic [7:0][1:0]          state      [32];
  logic [7:0][CONTEXTS-1:0] read_bits  [32];
  logic [7:0]               dirty      [32];
  logic [7:0][1:0]          state_next [32];
  logic [7:0][CONTEXTS-1:0] read_next  [32];
  logic [7:0]               dirty_next [32];
  logic [31:0]              row_enable;
  logic [31:0]              row_clk;

  logic                     gang_apply;
  logic [7:0]               e1_and;
  logic [7:0]               e1_or;
  logic [7:0]               e0_and;
  logic [7:0]               e0_or;
  logic [7:0]               clear_c;
  logic [CONTEXTS-1:0]      gang_clear;
  logic [CONTEXTS-1:0]      pipe_read_bit;

  logic [4:0]               row2_set;

  logic                     write_q;
  logic [4:0]               write_set_q;
  logic [7:0]               write_mask_q;
  logic                     write_state_en_q;
  logic [7:0][1:0]          write_state_q;
  logic                     write_read_en_q;
  logic [CONTEXTS-1:0]      write_read_q;
  logic                     write_dirty_en_q;
  logic                     write_dirty_q;

  // SEQUENCER WRITE REGISTER
  // Sequencer writes reach the flops one edge late, which keeps the sequencer's decisions
  // off the row read path. The sequencer waits for them before it reads the row again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= seq_write;
    end
    write_set_q <= seq_set;
    write_mask_q <= seq_mask;
    write_state_en_q <= seq_state_en;
    write_state_q <= seq_state;
    write_read_en_q <= seq_read_en;
    write_read_q <= seq_read;
    write_dirty_en_q <= seq_dirty_en;
    write_dirty_q <= seq_dirty;
  end

  // GANG BASE OPERATIONS PER WAY
  // Commit is Hold-AND on s-ways and Hold-OR on c-ways, restore is OR-Hold and AND-Hold.
  // Clear is OR-Hold on s-ways, and on c-ways AND-Hold for a dirty line and Hold-OR for a
  // clean one, because a dirty C line holds the only copy of the committed data.
  assign gang_apply = gang_valid && (gang_op != GANG_CONFIG);

  always_comb begin
    for (int way = 0; way < 8; way++) begin
      logic s_way;
      logic c_way;
      s_way = gang_apply && (swar[2*way +: 2] == gang_ctx);
      c_way = gang_apply && (cwar[2*way +: 2] == gang_ctx) && !s_way;
      e0_and[way] = s_way && (gang_op == GANG_COMMIT);
      e0_or[way] = c_way && (gang_op == GANG_COMMIT);
      e1_or[way] = s_way && (gang_op == GANG_RESTORE || gang_op == GANG_CLEAR);
      e1_and[way] = c_way && (gang_op == GANG_RESTORE);
      clear_c[way] = c_way && (gang_op == GANG_CLEAR);
    end
  end

  always_comb begin
    gang_clear = '0;
    pipe_read_bit = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      gang_clear[c] = gang_apply && (gang_ctx == 2'(c));
      pipe_read_bit[c] = pipe_set_read && (pipe_ctx == 2'(c));
    end
  end

  // NEXT STATE OF EVERY ROW
  // Writes come first and the gang operation is applied to their result, so a request
  // that writes at the gang edge is before the gang.
  always_comb begin
    for (int set = 0; set < 32; set++) begin
      logic seq_row;
      logic pipe_row;
      seq_row = write_q && (write_set_q == 5'(set));
      pipe_row = pipe_write && (pipe_set == 5'(set));
      row_enable[set] = !rst_n || seq_row || pipe_row || gang_apply;
      for (int way = 0; way < 8; way++) begin
        logic [1:0]          s;
        logic [CONTEXTS-1:0] r;
        logic                d;
        logic                keep;
        s = state[set][way];
        r = read_bits[set][way];
        d = dirty[set][way];
        if (seq_row && write_mask_q[way]) begin
          if (write_state_en_q) begin
            s = write_state_q[way];
          end
          if (write_read_en_q) begin
            r = write_read_q;
          end
          if (write_dirty_en_q) begin
            d = write_dirty_q;
          end
        end

        // Clear reads the dirty bit before the pipeline's write. That write marks only N
        // and S lines, so the result is the same, and the store's hit logic stays off the
        // row read path.
        keep = clear_c[way] && d;

        if (pipe_row && pipe_way[way]) begin
          r = r | pipe_read_bit;
          d = d || pipe_set_dirty;
        end
        state_next[set][way][1] = (e1_and[way] || keep) ? (s[1] & s[0])
                                : e1_or[way] ? (s[1] | s[0]) : s[1];
        state_next[set][way][0] = e0_and[way] ? (s[1] & s[0])
                                : (e0_or[way] || (clear_c[way] && !keep)) ? (s[1] | s[0]) : s[0];
        read_next[set][way] = r & ~gang_clear;
        dirty_next[set][way] = d;
      end
    end
  end

  // STATE FLOPS
  // Each row has its own clock gate, opened for a write to the row, a gang operation
  // or reset.
  for (genvar set = 0; set < 32; set++) begin : g_row
    l1d_clock_gate u_gate (
      .clk       (clk),
      .enable    (row_enable[set]),
      .scan_en   (scan_en),
      .gated_clk (row_clk[set])
    );

    logic [7:0][1:0]          row_state;
    logic [7:0][CONTEXTS-1:0] row_read;
    logic [7:0]               row_dirty;

    always_ff @(posedge row_clk[set]) begin
      if (!rst_n) begin
        row_state <= {8{VS_I}};
        row_read <= '0;
        row_dirty <= '0;
      end else begin
        row_state <= state_next[set];
        row_read <= read_next[set];
        row_dirty <= dirty_next[set];
      end
    end

    assign state[set] = row_state;
    assign read_bits[set] = row_read;
    assign dirty[set] = row_dirty;
  end

  // ROW REGISTER AT EDGE 2
  // The row is read from the next-state values, which carries the write of the request
  // two ahead and the gang operation of the same edge.
  always_ff @(posedge clk) begin
    row2_set <= read_set;
    row2_state <= state_next[read_set];
    row2_read <= read_next[read_set];
    row2_dirty <= dirty_next[read_set];
  end

  // ROW REGISTER AT EDGE 3
  // The read bits are bypassed from the request one ahead. Version states keep the value
  // that the way select used, because only sequences change them, and the sequencer
  // reads dirty bits from the stage 2 row.
  always_ff @(posedge clk) begin
    row3_state <= row2_state;
    for (int way = 0; way < 8; way++) begin
      if (pipe_write && (pipe_set == row2_set) && pipe_way[way]) begin
        row3_read[way] <= row2_read[way] | pipe_read_bit;
      end else begin
        row3_read[way] <= row2_read[way];
      end
    end
  end

endmodule
