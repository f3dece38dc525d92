// Eight data macros of a bank with the store data pipeline, write merge and read mux.
module l1d_data_array (
  input  logic            clk,

  // MACRO CONTROL
  input  logic [7:0]      ce,
  input  logic [7:0]      we,
  input  logic [7:0][5:0] addr,

  // STORE AND FILL DATA
  input  logic [255:0]    in_data,
  input  logic [31:0]     in_be,
  input  logic            load_stage2,
  input  logic            load_stage3,
  input  logic            write_full,     // sequencer write, every byte
  input  logic            write_copy,     // sequencer copy from the staged line
  input  logic [255:0]    copy_data,

  // READ
  input  logic [7:0]      read_select,    // one-hot or zero
  output logic [255:0]    read_data
);

  logic [255:0]       stage2_data;
  logic [31:0]        stage2_be;
  logic [255:0]       stage3_data;
  logic [31:0]        stage3_be;
  logic [31:0]        byte_mask;
  logic [255:0]       merged;
  logic [255:0]       write_data;
  logic [7:0][255:0]  macro_data;

  // DATA PIPELINE
  // Loaded only for requests that carry data, and held while a fill keeps its two beats
  // here for the sequencer.
  always_ff @(posedge clk) begin
    if (load_stage2) begin
      stage2_data <= in_data;
      stage2_be <= in_be;
    end
    if (load_stage3) begin
      stage3_data <= stage2_data;
      stage3_be <= stage2_be;
    end
  end

  // WRITE MERGE
  assign byte_mask = write_full ? 32'hFFFF_FFFF : stage3_be;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      merged[8*b +: 8] = byte_mask[b] ? stage3_data[8*b +: 8] : read_data[8*b +: 8];
    end
  end

  assign write_data = write_copy ? copy_data : merged;

  // MACROS
  for (genvar way = 0; way < 8; way++) begin : g_way
    l1d_data_ram u_ram (
      .clk   (clk),
      .ce    (ce[way]),
      .we    (we[way]),
      .addr  (addr[way]),
      .wdata (write_data),
      .rdata (macro_data[way])
    );
  end

  // READ MUX
  always_comb begin
    read_data = '0;
    for (int way = 0; way < 8; way++) begin
      read_data |= macro_data[way] & {256{read_select[way]}};
    end
  end

endmodule
