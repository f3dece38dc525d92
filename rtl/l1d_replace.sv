// Tree-PLRU replacement state of the 32 sets of a bank and its victim choice.
module l1d_replace (
  input  logic       clk,
  input  logic       rst_n,

  // TOUCH PORTS
  input  logic       pipe_touch,
  input  logic [4:0] pipe_set,
  input  logic [7:0] pipe_way,
  input  logic       seq_touch,
  input  logic [4:0] seq_set,
  input  logic [7:0] seq_way,

  // VICTIM CHOICE IN seq_set
  input  logic [7:0] candidates,
  output logic [7:0] choice
);

  // Node 0 is the root, nodes 1 and 2 split ways 0-3 and 4-7, nodes 3 to 6 split the
  // pairs. A node bit of 1 points the next victim to its upper half.
  logic [6:0] tree [32];
  logic [6:0] seq_tree;

  function automatic logic [6:0] touch(input logic [6:0] bits, input logic [7:0] way);
    logic [2:0] index;
    logic [6:0] result;
    index = '0;
    for (int w = 0; w < 8; w++) begin
      if (way[w]) begin
        index = 3'(w);
      end
    end
    result = bits;
    result[0] = !index[2];
    result[1 + index[2]] = !index[1];
    result[3 + index[2:1]] = !index[0];
    return result;
  endfunction

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int set = 0; set < 32; set++) begin
        tree[set] <= '0;
      end
    end else begin
      if (pipe_touch) begin
        tree[pipe_set] <= touch(tree[pipe_set], pipe_way);
      end
      if (seq_touch) begin
        tree[seq_set] <= touch(tree[seq_set], seq_way);
      end
    end
  end

  // MASKED TREE WALK
  // At each node the walk follows the node bit unless that half holds no candidate.
  assign seq_tree = tree[seq_set];

  always_comb begin
    logic upper;
    logic half;
    logic odd;
    upper = seq_tree[0] ? (|candidates[7:4]) : !(|candidates[3:0]);
    if (upper) begin
      half = seq_tree[2] ? (|candidates[7:6]) : !(|candidates[5:4]);
    end else begin
      half = seq_tree[1] ? (|candidates[3:2]) : !(|candidates[1:0]);
    end
    odd = seq_tree[3 + {upper, half}] ? candidates[{upper, half, 1'b1}] : !candidates[{upper, half, 1'b0}];
    choice = (|candidates) ? (8'b1 << {upper, half, odd}) : 8'b0;
  end

endmodule
