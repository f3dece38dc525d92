// L2 side of the cache with its fill, probe and eviction paths.
module l1d_l2_if
  import l1d_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // FILL
  input  logic                    fill_valid,
  output logic                    fill_ready,
  input  logic [ADDR_W-1:0]       fill_addr,
  input  logic [1:0]              fill_state,
  input  logic [DATA_W-1:0]       fill_data,
  input  logic                    fill_beat,

  // PROBE REQUEST
  input  logic                    probe_req_valid,
  output logic                    probe_req_ready,
  input  logic [ADDR_W-1:0]       probe_req_addr,
  input  logic                    probe_req_op,

  // EVICTION
  output logic                    evict_valid,
  input  logic                    evict_ready,
  output logic [ADDR_W-1:0]       evict_addr,
  output logic                    evict_dirty,
  output logic [DATA_W-1:0]       evict_data,
  output logic                    evict_beat,

  // PROBE ANSWER
  output logic                    probe_rsp_valid,
  input  logic                    probe_rsp_ready,
  output logic [ADDR_W-1:0]       probe_rsp_addr,
  output logic                    probe_rsp_hit,
  output logic [1:0]              probe_rsp_state,
  output logic                    probe_rsp_error,
  output logic [DATA_W-1:0]       probe_rsp_data,
  output logic                    probe_rsp_beat,

  // REQUEST TO THE CROSSBAR
  output logic                    l2_valid,
  output logic [7:0]              l2_bank,
  output logic                    l2_force,
  output logic [1:0]              l2_op,
  output logic [SET_W-1:0]        l2_set,
  output logic                    l2_half,
  output logic [TAG_W-1:0]        l2_tag,
  output logic                    l2_nsro,
  output logic [1:0]              l2_state,
  output logic [DATA_W-1:0]       l2_data,
  input  logic                    l2_issued,
  input  logic                    hold,          // a gang operation is due
  output logic                    idle,          // no request waits for its answer

  // BANK ANSWER TO AN L2 REQUEST
  input  logic                    answer_valid,
  input  logic                    answer_retry,
  input  logic                    stage_drop,    // a request stage dropped the request

  // BEATS FROM THE CHANNEL OWNERS
  input  logic                    evict_in_valid,
  input  logic                    evict_in_beat,
  input  logic [37:0]             evict_in_line,
  input  logic                    evict_in_dirty,
  input  logic [DATA_W-1:0]       evict_in_data,
  input  logic                    probe_in_valid,
  input  logic                    probe_in_beat,
  input  logic [37:0]             probe_in_line,
  input  logic                    probe_in_hit,
  input  logic [1:0]              probe_in_state,
  input  logic                    probe_in_error,
  input  logic [DATA_W-1:0]       probe_in_data,

  // CHANNEL REQUESTS
  input  logic [NUM_BANKS-1:0]    chan_req,
  input  logic [NUM_BANKS-1:0]    chan_probe,    // 1 asks for the probe-answer channel
  output logic [NUM_BANKS-1:0]    chan_grant,
  output logic [NUM_BANKS-1:0]    evict_owner,   // one-hot, zero when free
  output logic [NUM_BANKS-1:0]    probe_owner,

  // EVICTION QUEUE LOOKUP
  input  logic [2:0][37:0]        head_line,
  output logic [2:0]              head_in_evict,

  // INVALIDATE PROBE TAKEN BY ITS BANK
  output logic                    probe_invalidated,
  output logic [37:0]             probe_line
);

  localparam int QUEUE_DEPTH = 3;
  localparam int EVICT_W = 38 + 1 + 1 + DATA_W;
  localparam int ANSWER_W = 38 + 1 + 2 + 1 + 1 + DATA_W;

  // FILL INTAKE
  // Both beats are collected before the line goes to its bank.
  logic              fill_accept;
  logic              fill_has_first;
  logic              fill_full;
  logic [37:3]       fill_line;
  logic [7:0]        fill_bank;
  logic [1:0]        fill_mesi;
  logic [DATA_W-1:0] fill_first;
  logic [DATA_W-1:0] fill_second;
  logic              fill_first_clk;
  logic              fill_second_clk;
  logic              fill_taken;
  logic              fill_complete;

  assign fill_ready = !fill_full;
  assign fill_accept = fill_valid && !fill_full;
  assign fill_complete = fill_accept && fill_beat && fill_has_first;

  l1d_clock_gate u_fill_first_gate (
    .clk       (clk),
    .enable    (fill_accept && !fill_beat),
    .scan_en   (scan_en),
    .gated_clk (fill_first_clk)
  );

  l1d_clock_gate u_fill_second_gate (
    .clk       (clk),
    .enable    (fill_accept && fill_beat),
    .scan_en   (scan_en),
    .gated_clk (fill_second_clk)
  );

  always_ff @(posedge fill_first_clk) begin
    fill_line <= fill_addr[ADDR_W-1:9];
    fill_bank <= 8'd1 << fill_addr[8:6];
    fill_mesi <= fill_state;
    fill_first <= fill_data;
  end

  always_ff @(posedge fill_second_clk) begin
    fill_second <= fill_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_has_first <= 1'b0;
      fill_full <= 1'b0;
    end else begin
      if (fill_accept) begin
        fill_has_first <= !fill_beat;
      end
      if (fill_complete) begin
        fill_full <= 1'b1;
      end else if (fill_taken) begin
        fill_full <= 1'b0;
      end
    end
  end

  // PROBE INTAKE
  logic        probe_valid;
  logic        probe_op;
  logic [7:0]  probe_bank;
  logic        probe_accept;
  logic        probe_clk;
  logic        probe_taken;
  logic        probe_older;       // the held probe came before the held fill line

  assign probe_req_ready = !probe_valid;
  assign probe_accept = probe_req_valid && !probe_valid;

  l1d_clock_gate u_probe_gate (
    .clk       (clk),
    .enable    (probe_accept),
    .scan_en   (scan_en),
    .gated_clk (probe_clk)
  );

  always_ff @(posedge probe_clk) begin
    probe_line <= probe_req_addr[ADDR_W-1:6];
    probe_bank <= 8'd1 << probe_req_addr[8:6];
    probe_op <= probe_req_op;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_valid <= 1'b0;
      probe_older <= 1'b0;
    end else begin
      if (probe_accept) begin
        probe_valid <= 1'b1;
      end else if (probe_taken) begin
        probe_valid <= 1'b0;
      end
      if (probe_accept) begin
        probe_older <= !fill_full;
      end else if (fill_complete) begin
        probe_older <= probe_valid;
      end
    end
  end

  // BEAT STAGE
  // Beats from the channel owners are registered before any logic, because the
  // outputs of the north banks reach the strip late. The data registers load
  // every cycle, since only a beat with its valid is used.
  logic              evict_beat_valid;
  logic              evict_beat_last;
  logic [37:0]       evict_beat_line;
  logic              evict_beat_dirty;
  logic [DATA_W-1:0] evict_beat_data;
  logic              probe_beat_valid;
  logic              probe_beat_last;
  logic [37:0]       probe_beat_line;
  logic              probe_beat_hit;
  logic [1:0]        probe_beat_state;
  logic              probe_beat_error;
  logic [DATA_W-1:0] probe_beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_beat_valid <= 1'b0;
      probe_beat_valid <= 1'b0;
    end else begin
      evict_beat_valid <= evict_in_valid;
      probe_beat_valid <= probe_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    evict_beat_last <= evict_in_beat;
    evict_beat_line <= evict_in_line;
    evict_beat_dirty <= evict_in_dirty;
    evict_beat_data <= evict_in_data;
    probe_beat_last <= probe_in_beat;
    probe_beat_line <= probe_in_line;
    probe_beat_hit <= probe_in_hit;
    probe_beat_state <= probe_in_state;
    probe_beat_error <= probe_in_error;
    probe_beat_data <= probe_in_data;
  end

  // EVICTION QUEUE LINES
  // Lines whose beats the L2 has not taken yet. The grant rule keeps at most
  // two lines in the queue.
  logic [1:0]  line_valid;
  logic [37:0] line_addr [2];
  logic        line_write;
  logic        line_read;
  logic        line_push;
  logic        line_pop;
  logic        probe_blocked;

  assign line_push = evict_beat_valid && !evict_beat_last;
  assign line_pop = evict_valid && evict_ready && evict_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
      line_write <= 1'b0;
      line_read <= 1'b0;
    end else begin
      if (line_push) begin
        line_write <= !line_write;
      end
      if (line_pop) begin
        line_read <= !line_read;
      end
      for (int index = 0; index < 2; index++) begin
        if (line_push && line_write == index[0]) begin
          line_valid[index] <= 1'b1;
        end else if (line_pop && line_read == index[0]) begin
          line_valid[index] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (line_push && line_write == index[0]) begin
        line_addr[index] <= evict_beat_line;
      end
    end
  end

  // The probe compare is registered, and a new probe waits one cycle for it.
  // A line that enters the list in the same cycle belongs to a running
  // sequence of its bank. That bank's ready is low, and the late compare
  // cannot let the probe through to it. Beat 0 in the stage counts as a line
  // of the list already, because its bank may take requests again in the
  // cycle after beat 1 leaves it.
  logic probe_matches;
  logic stage_line;

  assign stage_line = evict_beat_valid && !evict_beat_last;

  always_comb begin
    head_in_evict = '0;
    probe_matches = stage_line && (evict_beat_line == probe_line);
    for (int port = 0; port < 3; port++) begin
      if (stage_line && evict_beat_line == head_line[port]) begin
        head_in_evict[port] = 1'b1;
      end
    end
    for (int index = 0; index < 2; index++) begin
      for (int port = 0; port < 3; port++) begin
        if (line_valid[index] && line_addr[index] == head_line[port]) begin
          head_in_evict[port] = 1'b1;
        end
      end
      if (line_valid[index] && line_addr[index] == probe_line) begin
        probe_matches = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_blocked <= 1'b0;
    end else begin
      probe_blocked <= probe_accept || probe_matches;
    end
  end

  // REQUESTS TO THE BANKS
  // One L2 request is out at a time, in arrival order. A retried one goes
  // again ahead of anything that came later.
  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_SECOND,
    SEND_WAIT
  } send_state_t;

  send_state_t send_state;
  logic        out_probe;         // the request out is the probe
  logic        answer_seen;
  logic        answer_again;
  logic        choose_probe;
  logic        ready_to_send;
  logic        send_probe;
  logic [37:3] send_line;

  assign choose_probe = probe_valid && (!fill_full || probe_older);
  assign ready_to_send = choose_probe ? !probe_blocked : fill_full;
  assign send_probe = (send_state == SEND_IDLE) && choose_probe;
  assign send_line = send_probe ? probe_line[37:3] : fill_line;

  assign l2_valid = ((send_state == SEND_IDLE) && !hold && ready_to_send) || (send_state == SEND_SECOND);
  assign l2_bank = send_probe ? probe_bank : fill_bank;
  assign l2_force = (send_state == SEND_SECOND);
  assign l2_op = send_probe ? OP_PROBE : OP_FILL;
  assign l2_set = send_line[7:3];
  assign l2_half = (send_state == SEND_SECOND);
  assign l2_tag = send_line[37:8];
  assign l2_nsro = send_probe && probe_op;
  assign l2_state = fill_mesi;
  assign l2_data = (send_state == SEND_SECOND) ? fill_second : fill_first;

  // A request that its stage dropped is answered retry in the slot in which its bank
  // would have answered, four edges after the drop is seen.
  logic [3:0] drop_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_wait <= '0;
      answer_seen <= 1'b0;
      answer_again <= 1'b0;
    end else begin
      drop_wait <= {drop_wait[2:0], stage_drop};
      answer_seen <= answer_valid || drop_wait[3];
      answer_again <= answer_retry || drop_wait[3];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_state <= SEND_IDLE;
      out_probe <= 1'b0;
    end else begin
      unique case (send_state)
        SEND_IDLE: begin
          if (l2_issued) begin
            send_state <= send_probe ? SEND_WAIT : SEND_SECOND;
            out_probe <= send_probe;
          end
        end
        SEND_SECOND: begin
          send_state <= SEND_WAIT;
        end
        default: begin
          if (answer_seen) begin
            send_state <= SEND_IDLE;
          end
        end
      endcase
    end
  end

  assign fill_taken = (send_state == SEND_WAIT) && answer_seen && !answer_again && !out_probe;
  assign probe_taken = (send_state == SEND_WAIT) && answer_seen && !answer_again && out_probe;
  assign probe_invalidated = probe_taken && (probe_op == PROBE_INVALIDATE);
  assign idle = (send_state == SEND_IDLE);

  // CHANNEL GRANTS
  // A bank holds at most one channel, from its grant until its beat 1 leaves the stage.
  logic [2:0] evict_used;
  logic [2:0] answer_used;
  logic [2:0] evict_turn;
  logic [2:0] probe_turn;
  logic [NUM_BANKS-1:0] holds;
  logic [NUM_BANKS-1:0] evict_cand;
  logic [NUM_BANKS-1:0] probe_cand;
  logic [NUM_BANKS-1:0] evict_pick;
  logic [NUM_BANKS-1:0] probe_pick;
  logic [2:0] evict_pick_index;
  logic [2:0] probe_pick_index;
  logic evict_grant;
  logic probe_grant;

  function automatic logic [NUM_BANKS-1:0] round_robin(input logic [NUM_BANKS-1:0] cand,
                                                       input logic [2:0] turn);
    logic [NUM_BANKS-1:0] pick;
    logic found;
    logic [2:0] index;
    pick = '0;
    found = 1'b0;
    for (int step = 0; step < NUM_BANKS; step++) begin
      index = turn + 3'(step);
      if (!found && cand[index]) begin
        pick[index] = 1'b1;
        found = 1'b1;
      end
    end
    return pick;
  endfunction

  function automatic logic [2:0] encode(input logic [NUM_BANKS-1:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (onehot[bank]) begin
        index = index | 3'(bank);
      end
    end
    return index;
  endfunction

  // The banks' requests are registered as they arrive and the round robin
  // reads only registers. The grant passes the bank's request stage, and a granted
  // bank drops its request three edges after the grant, while it still holds the
  // channel, so the late copy cannot win twice.
  logic [NUM_BANKS-1:0] chan_req_q;
  logic [NUM_BANKS-1:0] chan_probe_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chan_req_q <= '0;
      chan_probe_q <= '0;
    end else begin
      chan_req_q <= chan_req;
      chan_probe_q <= chan_probe;
    end
  end

  assign holds = evict_owner | probe_owner;
  assign evict_cand = chan_req_q & ~chan_probe_q & ~holds;
  assign probe_cand = chan_req_q & chan_probe_q & ~holds;
  assign evict_pick = round_robin(evict_cand, evict_turn);
  assign probe_pick = round_robin(probe_cand, probe_turn);
  assign evict_pick_index = encode(evict_pick);
  assign probe_pick_index = encode(probe_pick);
  assign evict_grant = (evict_owner == '0) && (evict_used <= 3'(QUEUE_DEPTH - 2)) && (evict_cand != '0);
  assign probe_grant = (probe_owner == '0) && (answer_used <= 3'(QUEUE_DEPTH - 2)) && (probe_cand != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_owner <= '0;
      probe_owner <= '0;
      evict_turn <= '0;
      probe_turn <= '0;
      chan_grant <= '0;
    end else begin
      chan_grant <= ({NUM_BANKS{evict_grant}} & evict_pick) | ({NUM_BANKS{probe_grant}} & probe_pick);
      if (evict_grant) begin
        evict_owner <= evict_pick;
        evict_turn <= evict_pick_index + 3'd1;
      end else if (evict_beat_valid && evict_beat_last) begin
        evict_owner <= '0;
      end
      if (probe_grant) begin
        probe_owner <= probe_pick;
        probe_turn <= probe_pick_index + 3'd1;
      end else if (probe_beat_valid && probe_beat_last) begin
        probe_owner <= '0;
      end
    end
  end

  // QUEUES
  logic [EVICT_W-1:0]  evict_out;
  logic [ANSWER_W-1:0] answer_out;

  l1d_rsp_queue #(
    .WIDTH (EVICT_W),
    .DEPTH (QUEUE_DEPTH)
  ) u_evict_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (evict_beat_valid),
    .in_data   ({evict_beat_line, evict_beat_dirty, evict_beat_last, evict_beat_data}),
    .out_valid (evict_valid),
    .out_ready (evict_ready),
    .out_data  (evict_out),
    .used      (evict_used)
  );

  assign evict_addr = {evict_out[EVICT_W-1 -: 38], 6'd0};
  assign evict_dirty = evict_out[DATA_W+1];
  assign evict_beat = evict_out[DATA_W];
  assign evict_data = evict_out[DATA_W-1:0];

  l1d_rsp_queue #(
    .WIDTH (ANSWER_W),
    .DEPTH (QUEUE_DEPTH)
  ) u_answer_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (probe_beat_valid),
    .in_data   ({probe_beat_line, probe_beat_hit, probe_beat_state, probe_beat_error, probe_beat_last,
                 probe_beat_data}),
    .out_valid (probe_rsp_valid),
    .out_ready (probe_rsp_ready),
    .out_data  (answer_out),
    .used      (answer_used)
  );

  assign probe_rsp_addr = {answer_out[ANSWER_W-1 -: 38], 6'd0};
  assign probe_rsp_hit = answer_out[DATA_W+4];
  assign probe_rsp_state = answer_out[DATA_W+3 -: 2];
  assign probe_rsp_error = answer_out[DATA_W+1];
  assign probe_rsp_beat = answer_out[DATA_W];
  assign probe_rsp_data = answer_out[DATA_W-1:0];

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

  answer_expected : assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    (answer_valid || drop_wait[3]) |-> (send_state == SEND_WAIT && !answer_seen));

  one_answer : assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    !(answer_valid && drop_wait[3]));

  line_list_room : assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    line_push |-> !(line_valid[line_write]));

endmodule
