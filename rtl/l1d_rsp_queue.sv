// Response queue whose head is the port's output register.
module l1d_rsp_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 6                       // slots, output register included
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic [2:0]       used                  // occupied slots
);

  localparam int ENTRIES = DEPTH - 1;

  logic [ENTRIES-1:0] write_sel;                 // one-hot pointers
  logic [ENTRIES-1:0] read_sel;
  logic [WIDTH-1:0]   entry [ENTRIES];
  logic [WIDTH-1:0]   head_entry;
  logic [2:0]         stored;                    // entries behind the output register
  logic               out_load;
  logic               take_entry;
  logic               bypass;
  logic               push;
  logic               out_clk;
  logic               out_pending;

  assign out_load = !out_valid || out_ready;
  assign take_entry = out_load && (stored != '0);
  assign bypass = out_load && (stored == '0) && in_valid;
  assign push = in_valid && !bypass;

  // STORAGE
  // The free slot under the write pointer takes every arrival, also one that
  // goes straight to the output register. Its gate then needs no output ready.
  for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    l1d_clock_gate u_gate (
      .clk       (clk),
      .enable    (in_valid && write_sel[slot]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= in_data;
    end

    assign entry[slot] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_sel <= ENTRIES'(1);
      read_sel <= ENTRIES'(1);
      stored <= '0;
    end else begin
      if (push) begin
        write_sel <= {write_sel[ENTRIES-2:0], write_sel[ENTRIES-1]};
      end
      if (take_entry) begin
        read_sel <= {read_sel[ENTRIES-2:0], read_sel[ENTRIES-1]};
      end
      if (push && !take_entry) begin
        stored <= stored + 3'd1;
      end else if (take_entry && !push) begin
        stored <= stored - 3'd1;
      end
    end
  end

  always_comb begin
    head_entry = '0;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      head_entry = head_entry | ({WIDTH{read_sel[slot]}} & entry[slot]);
    end
  end

  // OUTPUT REGISTER
  // The gate opens whenever a word is waiting, and the ready only selects the load.
  // A ready on the gate's enable met the gate's clock, which runs a subtree ahead of
  // the registers, and missed the L2 port budget by 190 ps.
  assign out_pending = (stored != '0) || in_valid;

  l1d_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_pending),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (out_load) begin
      out_data <= (stored != '0) ? head_entry : in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= take_entry || in_valid;
    end
  end

  assign used = stored + {2'b00, out_valid};

  // CHECKS
  // Runs that start from a random state would trip these before the first reset. They
  // start one edge after the reset is first seen low, because an attempt at that edge
  // still samples the power-up state. Only the assertions read these flops.
  logic reset_seen;
  logic checks_on;

  initial begin
    reset_seen = 1'b0;
    checks_on = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    checks_on <= reset_seen;
  end

  overflow : assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    !(push && !take_entry && stored == 3'(ENTRIES)));

endmodule
