module l1d_bank (clk,
    req_valid,
    rsp_valid,
    rsp_data);
  input clk;
  input req_valid;
  output rsp_valid;
  output [1:0] rsp_data;

  wire _00_;
  wire _01_;
  wire _02_;
  wire _03_;
  wire [255:0] \u_data.rdata ;
  wire [45:0] \u_tags.rdata ;

  assign rsp_data[1] = _03_;

  // FLOPS
  DFFHQNx1_ASAP7_75t_SL \u_in.valid$_DFF_P_  (.CLK(clk),
    .D(req_valid),
    .QN(_00_));
  DFFHQNx1_ASAP7_75t_R \u_out.valid$_DFF_P_  (.CLK(clk),
    .D(_01_),
    .QN(_02_));
  DFFHQNx1_ASAP7_75t_R \u_out.data[0]$_DFF_P_  (.CLK(clk), .D(_01_), .QN(rsp_data[0]));
  DFFHQNx1_ASAP7_75t_R \u_out.data[1]$_DFF_P_  (.CLK(clk), .D(_02_), .QN(_03_));

  /* LOGIC AND BUFFERS */
  INVx1_ASAP7_75t_SL _10_ (.A(_00_), .Y(_01_));
  INVx1_ASAP7_75t_SL _11_ (.A(_01_), .Y());
  INVx1_ASAP7_75t_SL _12_ (.A(_02_), .Y());
  BUFx2_ASAP7_75t_SL rebuffer1 (.A(_02_), .Y(rsp_valid));
  BUFx2_ASAP7_75t_SL clkbuf_0_clk (.A(clk), .Y());
  TIELOx1_ASAP7_75t_SL tie_lo (.L());
  INVx1_ASAP7_75t_R _13_ (.A(_00_), .Y());
  INVx1_ASAP7_75t_R _14_ (.A(_01_), .Y());
  INVx1_ASAP7_75t_R _15_ (.A(_02_), .Y());
  INVx1_ASAP7_75t_R _16_ (.A(_03_), .Y());
  INVx1_ASAP7_75t_L _17_ (.A(_00_), .Y());
  INVx1_ASAP7_75t_L _18_ (.A(_01_), .Y());
  INVx1_ASAP7_75t_L _19_ (.A(_02_), .Y());
  BUFx2_ASAP7_75t_R hold1 (.A(_00_), .Y());
  BUFx2_ASAP7_75t_R hold2 (.A(_01_), .Y());
  BUFx2_ASAP7_75t_R hold3 (.A(_02_), .Y());
  NAND2xp5_ASAP7_75t_R _20_ (.A(_00_), .B(_01_), .Y());
  NAND2xp5_ASAP7_75t_R _21_ (.A(_01_), .B(_02_), .Y());
  NAND2xp5_ASAP7_75t_R _22_ (.A(_02_), .B(_03_), .Y());
  NAND2xp5_ASAP7_75t_SRAM _23_ (.A(_00_), .B(_02_), .Y());
  NAND2xp5_ASAP7_75t_SRAM _24_ (.A(_01_), .B(_03_), .Y());

  // MACROS
  fakeram7_64x256 \u_data.g_way[0].u_ram.u_macro  (.clk(clk),
    .rd_out(\u_data.rdata ));
  fakeram_32x46 \u_tags.g_way[0].u_ram.u_macro  (.clk(clk),
    .rd_out(\u_tags.rdata ));
endmodule
