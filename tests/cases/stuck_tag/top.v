module dingo_l1d (clk);
 input clk;

 l1d_bank \g_bank[0].u_bank  (.clk(clk),
    .ecc_error({_e01_, _e00_}));
 l1d_bank \g_bank[1].u_bank  (.clk(clk),
    .ecc_error({_e11_, _e10_}));
 l1d_bank \g_bank[2].u_bank  (.clk(clk),
    .ecc_error({_e21_, _e20_}));
 l1d_bank \g_bank[3].u_bank  (.clk(clk),
    .ecc_error({_e31_, _e30_}));
 l1d_bank \g_bank[4].u_bank  (.clk(clk),
    .ecc_error({_e41_, _e40_}));
 l1d_bank \g_bank[5].u_bank  (.clk(clk),
    .ecc_error({_e51_, _e50_}));
 l1d_bank \g_bank[6].u_bank  (.clk(clk),
    .ecc_error({_e61_, _e60_}));
 l1d_bank \g_bank[7].u_bank  (.clk(clk),
    .ecc_error({_e71_, _e70_}));
 BUFx2_ASAP7_75t_R clkbuf_0 (.A(clk),
    .Y(_c_));
endmodule
