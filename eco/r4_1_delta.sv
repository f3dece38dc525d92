// Logic that the R4-1 ECO puts in front of the changed registers of release 1.0's bank.
module l1d_bank_eco_r4_1 (
  // REGISTER OUTPUTS
  // Every flop of the bank shows only QN, so each tap is the complement of its register.
  input  logic        reset_qn,          // reset_n
  input  logic [4:0]  step_qn,           // u_ctl.step
  input  logic        answer_error_qn,   // u_ctl.answer_error
  input  logic [55:0] syndrome_qn,       // u_select.syndrome_q
  input  logic [15:0] row2_state_qn,     // u_versions.row2_state
  input  logic [31:0] row2_read_qn,      // u_versions.row2_read
  input  logic [15:0] swar_qn,           // u_in.swar
  input  logic [15:0] cwar_qn,           // u_in.cwar

  // REGISTER INPUTS OF RELEASE 1.0 AND THEIR REPLACEMENTS
  input  logic [4:0]  step_d,
  output logic [4:0]  step_eco,
  input  logic        seq_active_d,
  output logic        seq_active_eco,
  input  logic        busy_q_d,
  output logic        busy_q_eco,
  input  logic        ready_q_d,
  output logic        ready_q_eco,
  input  logic        write_q_d,
  output logic        write_q_eco,
  input  logic [7:0]  write_mask_q_d,
  output logic [7:0]  write_mask_q_eco,
  input  logic        write_state_en_q_d,
  output logic        write_state_en_q_eco,
  input  logic [15:0] write_state_q_d,
  output logic [15:0] write_state_q_eco,
  input  logic        write_read_en_q_d,
  output logic        write_read_en_q_eco,
  input  logic        write_dirty_en_q_d,
  output logic        write_dirty_en_q_eco,
  input  logic        alert_valid_d,
  output logic        alert_valid_eco,
  input  logic [3:0]  alert_ctx_d,
  output logic [3:0]  alert_ctx_eco,
  input  logic [1:0]  ecc_error_d,
  output logic [1:0]  ecc_error_eco
);

  import l1d_pkg::*;

  localparam logic [4:0] STEP_ECC_FIX = 5'd4;

  // REGISTER VALUES
  logic        reset_n;
  logic [4:0]  step;
  logic        answer_error;
  logic [55:0] syndrome;
  logic [15:0] row2_state;
  logic [31:0] row2_read;
  logic [15:0] swar;
  logic [15:0] cwar;

  assign reset_n = ~reset_qn;
  assign step = ~step_qn;
  assign answer_error = ~answer_error_qn;
  assign syndrome = ~syndrome_qn;
  assign row2_state = ~row2_state_qn;
  assign row2_read = ~row2_read_qn;
  assign swar = ~swar_qn;
  assign cwar = ~cwar_qn;

  // UNCORRECTABLE WAYS
  logic [7:0] uncorr;
  logic       fix_uncorr;
  logic       first_read;
  logic       second_read;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      logic [6:0] code;
      code = syndrome[7*w +: 7];
      uncorr[w] = ((!code[6] && (code[5:0] != 6'd0)) || (code[6] && (code[5:0] > 6'd45)))
                  && (row2_state[2*w +: 2] != VS_I);
    end
  end

  assign fix_uncorr = (step == STEP_ECC_FIX) && (|uncorr);
  assign first_read = fix_uncorr && !answer_error;
  assign second_read = fix_uncorr && answer_error;

  // LOST OWNERS, READERS AND ENDED PAIRS
  logic [3:0] lost_owner;
  logic [3:0] lost_alert;
  logic [7:0] ended;
  logic [7:0] ended_c;

  always_comb begin
    lost_owner = '0;
    lost_alert = '0;
    for (int w = 0; w < 8; w++) begin
      if (uncorr[w] && row2_state[2*w +: 2] == VS_S) begin
        lost_owner[swar[2*w +: 2]] = 1'b1;
      end
      if (uncorr[w] && row2_state[2*w +: 2] == VS_C) begin
        lost_owner[cwar[2*w +: 2]] = 1'b1;
      end
      if (uncorr[w]) begin
        lost_alert |= row2_read[4*w +: 4];
      end
    end
    lost_alert |= lost_owner;
    for (int w = 0; w < 8; w++) begin
      ended_c[w] = row2_state[2*w +: 2] == VS_C && lost_owner[cwar[2*w +: 2]];
      ended[w] = !uncorr[w] && ((row2_state[2*w +: 2] == VS_S && lost_owner[swar[2*w +: 2]]) || ended_c[w]);
    end
  end

  // SEQUENCER
  // The first read goes back to the tag read with every write held off. The registers
  // with a synchronous reset take the override only out of reset. Release 1.0 goes from
  // the fix step to the idle or the probe wait step, whose codes differ from the tag
  // read's in bits 1 and 2 alone, so only those bits are patched.
  assign step_eco[4:3] = step_d[4:3];
  assign step_eco[2] = !first_read && step_d[2];
  assign step_eco[1] = (first_read && reset_n) || step_d[1];
  assign step_eco[0] = step_d[0];
  assign seq_active_eco = (first_read && reset_n) || seq_active_d;
  assign busy_q_eco = (first_read && reset_n) || busy_q_d;
  assign ready_q_eco = !first_read && ready_q_d;
  assign ecc_error_eco = {ecc_error_d[1] && !first_read, ecc_error_d[0]};

  // VERSION STORE WRITE
  // At the second read the lost ways go to I and the ended pairs to I and N. Read bits
  // and dirty flops are not written.
  assign write_q_eco = !first_read && write_q_d;
  assign write_state_en_q_eco = !first_read && write_state_en_q_d;
  assign write_read_en_q_eco = !fix_uncorr && write_read_en_q_d;
  assign write_dirty_en_q_eco = !fix_uncorr && write_dirty_en_q_d;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      write_mask_q_eco[w] = !first_read && (write_mask_q_d[w] || (second_read && ended[w]));
      write_state_q_eco[2*w +: 2] = (second_read && ended[w] && ended_c[w]) ? VS_N : write_state_q_d[2*w +: 2];
    end
  end

  // ALERTS
  // Any lost way that is S or C or has a read bit alerts someone, which needs no owner.
  logic lost_any;

  always_comb begin
    lost_any = 1'b0;
    for (int w = 0; w < 8; w++) begin
      lost_any |= uncorr[w] && (row2_state[2*w +: 2] == VS_S || row2_state[2*w +: 2] == VS_C
                                || (|row2_read[4*w +: 4]));
    end
  end

  assign alert_valid_eco = alert_valid_d || (second_read && reset_n && lost_any);
  assign alert_ctx_eco = alert_ctx_d | (second_read ? lost_alert : 4'b0);

endmodule
