module l1d_bank (clk,
    scan_in,
    scan_out);
  input clk;
  input scan_in;
  output scan_out;
endmodule

module l1d_port_glue (clk,
    valid,
    ready);
  input clk;
  input valid;
  output ready;

  wire _0_;

  DFFHQNx1_ASAP7_75t_R _1_ (.CLK(clk), .D(valid), .QN(_0_));
  INVx1_ASAP7_75t_R _2_ (.A(_0_), .Y(ready));
  BUFx2_ASAP7_75t_R _3_ (.A(valid), .Y());
  INVx1_ASAP7_75t_L _4_ (.A(valid), .Y());
endmodule

module dingo_l1d (clk,
    scan_in,
    scan_out,
    ld0_req_valid,
    ld0_req_ready,
    ld1_req_valid,
    ld1_req_ready);
  input clk;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input ld0_req_valid;
  output ld0_req_ready;
  input ld1_req_valid;
  output ld1_req_ready;

  wire _0_;

  // PORTS
  l1d_port_glue \g_port[0].u_glue  (.clk(clk), .valid(ld0_req_valid), .ready(ld0_req_ready));
  l1d_port_glue \g_port[1].u_glue  (.clk(clk), .valid(ld1_req_valid), .ready(ld1_req_ready));
  INVx1_ASAP7_75t_SL _5_ (.A(ld0_req_valid), .Y(_0_));
  NAND2xp5_ASAP7_75t_R _6_ (.A(_0_), .B(ld1_req_valid), .Y());

  // BANKS
  l1d_bank \g_bank[0].u_bank  (.clk(clk), .scan_in(scan_in[0]), .scan_out(scan_out[0]));
  l1d_bank \g_bank[1].u_bank  (.clk(clk),
    .scan_in(scan_in[1]),
    .scan_out(scan_out[1]));
endmodule
