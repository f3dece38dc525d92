`timescale 1ns/1ps

module stuck_events;

  // WATCHED WORDS
  // A slot stays watched from its arm to the next one, so that the owner's reads after the
  // release still carry their point. Every load of the line is logged.
  bit           taken [2];
  bit           watched [2];
  int           owner [2];
  logic [255:0] spec_half [2][2];
  logic [255:0] committed_half [2][2];

  // ACCEPTED LOADS, PER PORT IN ORDER
  typedef struct {
    logic [43:0] addr;
    logic [1:0]  ctx;
    longint      accept;
  } load_t;

  load_t  accepted [2][$];
  bit     busy_level [8];
  int     low_edges;

  function automatic bit any_armed();
    return stuck_tag_fault.armed[0] || stuck_tag_fault.armed[1];
  endfunction

  function automatic string data_name(int slot, int half, logic [255:0] data);
    if ($isunknown(data)) return "unknown";
    if (data === spec_half[slot][half]) return "spec";
    if (data === committed_half[slot][half]) return "committed";
    return "other";
  endfunction

  // The owner is the context whose view of the line differs from the committed data. The
  // armed way is an S way when its SWAR entry names the owner.
  function automatic void take_word(int slot);
    logic [43:0] line;
    logic [43:0] half_addr;
    int way;
    string kind;
    line = stuck_tag_fault.bench.stuck_line[slot];
    owner[slot] = -1;
    for (int c = 0; c < 4; c++) begin
      if (stuck_tag_fault.bench.model_view(line, 2'(c), 1'b0) !== stuck_tag_fault.bench.model_view(line, 2'(c), 1'b1)) begin
        owner[slot] = c;
      end
    end
    way = stuck_tag_fault.armed_way[slot];
    if (owner[slot] < 0 || way < 0) begin
      $display("FAULT ERROR point %0d slot %0d: no owner of line %h", stuck_tag_fault.bench.stuck_point, slot, line);
      return;
    end
    for (int half = 0; half < 2; half++) begin
      half_addr = line | (44'(half) << 5);
      spec_half[slot][half] = stuck_tag_fault.bench.model_view(half_addr, 2'(owner[slot]), 1'b0);
      committed_half[slot][half] = stuck_tag_fault.bench.model_view(half_addr, 2'(owner[slot]), 1'b1);
    end
    if (stuck_tag_fault.bench.SWAR_AT_RESET[2*way +: 2] == 2'(owner[slot])) begin
      kind = "S";
    end else if (stuck_tag_fault.bench.CWAR_AT_RESET[2*way +: 2] == 2'(owner[slot])) begin
      kind = "C";
    end else begin
      kind = "?";
    end
    watched[slot] = 1;
    $display("FAULT WORD point %0d slot %0d: bank %0d way %0d set %0d, %s way of ctx %0d, line %h",
      stuck_tag_fault.bench.stuck_point, slot, stuck_tag_fault.armed_bank[slot], way,
      stuck_tag_fault.armed_set[slot], kind, owner[slot], line);
  endfunction

  // BANK PINS
  function automatic void note_pins(int bank, logic [1:0] error, logic [34:0] error_line, logic alert_valid,
                                    logic [3:0] alert_ctx, logic busy, logic rsp_valid, logic [1:0] rsp_src,
                                    logic [2:0] rsp_status, logic l2_valid, logic l2_beat, logic [34:0] l2_line,
                                    logic l2_error);
    longint edge_number;
    int point;
    bit mine;
    edge_number = stuck_tag_fault.bench.cycle - 1;
    point = stuck_tag_fault.bench.stuck_point;
    if (!any_armed()) begin
      busy_level[bank] = busy === 1'b1;
      return;
    end
    mine = 0;
    for (int slot = 0; slot < 2; slot++) begin
      if (stuck_tag_fault.armed[slot] && stuck_tag_fault.armed_way[slot] >= 0 && stuck_tag_fault.armed_bank[slot] == bank) begin
        mine = 1;
        if (error[1] === 1'b1 && error_line[4:0] == 5'(stuck_tag_fault.armed_set[slot])) begin
          $display("FAULT UNCORR point %0d slot %0d: edge %0d", point, slot, edge_number);
        end
        if (rsp_valid === 1'b1 && rsp_src[1] === 1'b0 && rsp_status === 3'd5) begin
          $display("FAULT MET point %0d slot %0d: edge %0d, load answered error", point, slot, edge_number);
        end
        if (l2_valid === 1'b1 && l2_beat === 1'b0 && l2_error === 1'b1
            && l2_line[4:0] == 5'(stuck_tag_fault.armed_set[slot])) begin
          $display("FAULT MET point %0d slot %0d: edge %0d, probe answered error", point, slot, edge_number);
        end
      end
    end
    if ($isunknown({error, alert_valid, busy, rsp_valid})) begin
      $display("FAULT UNKNOWN point %0d bank %0d: edge %0d, error %b alert %b busy %b rsp %b",
        point, bank, edge_number, error, alert_valid, busy, rsp_valid);
    end
    if (alert_valid === 1'b1) begin
      $display("FAULT ALERT point %0d bank %0d: edge %0d ctx %b", point, bank, edge_number, alert_ctx);
    end
    if (mine && (busy === 1'b1) != busy_level[bank]) begin
      $display("FAULT BUSY point %0d bank %0d: edge %0d level %0d", point, bank, edge_number, busy === 1'b1);
    end
    busy_level[bank] = busy === 1'b1;
  endfunction

  `include "stuck_tag_events.svh"

  // TOP PORTS
  always @(negedge stuck_tag_fault.bench.clk) begin
    load_t request;
    int point;
    longint edge_number;
    point = stuck_tag_fault.bench.stuck_point;
    edge_number = stuck_tag_fault.bench.cycle;

    for (int slot = 0; slot < 2; slot++) begin
      if (stuck_tag_fault.armed[slot] && !taken[slot]) begin
        taken[slot] = 1;
        take_word(slot);
      end else if (!stuck_tag_fault.armed[slot]) begin
        taken[slot] = 0;
      end
    end

    // Answers are taken before accepts, since no load is answered at its own accept edge.
    for (int port = 0; port < 2; port++) begin
      if (stuck_tag_fault.bench.ld_rsp_valid[port] === 1'b1 && stuck_tag_fault.bench.ld_rsp_ready[port] === 1'b1) begin
        if (accepted[port].size() == 0) begin
          $display("FAULT ERROR point %0d: ld%0d answered at edge %0d with no load accepted", point, port, edge_number);
        end else begin
          request = accepted[port].pop_front();
          for (int slot = 0; slot < 2; slot++) begin
            if (watched[slot] && request.addr[43:6] == stuck_tag_fault.bench.stuck_line[slot][43:6]) begin
              $display("FAULT READ point %0d slot %0d: ld%0d ctx %0d half %0d accepted %0d answered %0d status %0d data %s released %0d",
                point, slot, port, request.ctx, request.addr[5], request.accept, edge_number,
                stuck_tag_fault.bench.ld_rsp_status[port],
                data_name(slot, request.addr[5], stuck_tag_fault.bench.ld_rsp_data[port]),
                !stuck_tag_fault.armed[slot]);
            end
          end
        end
      end
      if (stuck_tag_fault.bench.ld_req_valid[port] === 1'b1 && stuck_tag_fault.bench.ld_req_ready[port] === 1'b1) begin
        request.addr = stuck_tag_fault.bench.ld_req_addr[port];
        request.ctx = stuck_tag_fault.bench.ld_req_ctx[port];
        request.accept = edge_number;
        accepted[port].push_back(request);
      end
    end

    if (any_armed()) begin
      if (stuck_tag_fault.bench.st_rsp_valid === 1'b1 && stuck_tag_fault.bench.st_rsp_ready === 1'b1) begin
        $display("FAULT STORE point %0d: edge %0d status %0d", point, edge_number, stuck_tag_fault.bench.st_rsp_status);
      end
      if (stuck_tag_fault.bench.spec_alert_valid === 1'b1 && stuck_tag_fault.bench.spec_alert_ready === 1'b1) begin
        $display("FAULT SPEC point %0d: edge %0d ctx %b", point, edge_number, stuck_tag_fault.bench.spec_alert_ctx);
      end
    end
  end

  // CORE RESET
  // Loads accepted before or during the reset lose their answers. The queues are emptied
  // at the release, when the domain is still in reset and answers nothing.
  always @(posedge stuck_tag_fault.bench.clk) begin
    if (stuck_tag_fault.bench.rst_n !== 1'b1) begin
      low_edges++;
      if (low_edges == 1 && any_armed()) begin
        $display("FAULT RESET point %0d: asserted at edge %0d", stuck_tag_fault.bench.stuck_point, stuck_tag_fault.bench.cycle);
      end
    end else if (low_edges > 0) begin
      if (any_armed()) begin
        $display("FAULT RESET point %0d: released at edge %0d", stuck_tag_fault.bench.stuck_point, stuck_tag_fault.bench.cycle);
      end
      low_edges = 0;
      for (int port = 0; port < 2; port++) begin
        accepted[port].delete();
      end
    end
  end

endmodule
