module scan_block (clk,
    scan_en,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input data_in;
 output data_out;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire first_qn;

 SDFHx1_ASAP7_75t_R first (.CLK(clk),
    .D(data_in),
    .QN(first_qn),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L second (.CLK(clk),
    .D(first_qn),
    .QN(scan_out[0]),
    .SE(scan_en),
    .SI(first_qn));
 INVx1_ASAP7_75t_R out_inv (.A(scan_out[0]),
    .Y(data_out));
endmodule
module scan_top (clk,
    rst_n,
    scan_en,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire net6;
 wire net7;
 wire net8;
 wire _unused_;

 BUFx2_ASAP7_75t_R input1 (.A(scan_in[0]),
    .Y(net1));
 SDFHx1_ASAP7_75t_R \u_ctl.state[0]$_DFF_P_  (.CLK(clk),
    .D(data_in),
    .QN(net2),
    .SE(scan_en),
    .SI(net1));
 SDFHx2_ASAP7_75t_SL \u_ctl.state[1]$_DFF_P_  (.CLK(clk),
    .D(net2),
    .QN(net3),
    .SE(scan_en),
    .SI(_unused_));
 TIELOx1_ASAP7_75t_R tie1 (.L(_unused_));
 INVx1_ASAP7_75t_R hold1 (.A(net3),
    .Y(net4));
 SDFHx1_ASAP7_75t_R \u_ctl.state[2]$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .QN(net5),
    .SE(scan_en),
    .SI(net4));
 BUFx2_ASAP7_75t_R output1 (.A(net5),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \u_out.flag$_DFF_P_  (.CLK(clk),
    .D(net5),
    .QN(net6),
    .SE(scan_en),
    .SI(scan_in[1]));
 scan_block \u_block  (.clk(clk),
    .scan_en(scan_en),
    .data_in(net6),
    .data_out(net8),
    .scan_in({net6}),
    .scan_out({net7}));
 INVx1_ASAP7_75t_R out_inv (.A(net7),
    .Y(scan_out[1]));
 BUFx2_ASAP7_75t_R output2 (.A(net8),
    .Y(data_out));
endmodule
