module slvt_over_limit_stage (clk, d, q);
 input clk;
 input d;
 output q;
 wire d_n;

 INVx2_ASAP7_75t_SL u_invert (.A(d),
    .Y(d_n));
 DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk),
    .D(d_n),
    .QN(q));
endmodule

module slvt_over_limit (clk, a, b, y);
 input clk;
 input a;
 input b;
 output y;
 wire stage0_q;
 wire stage1_q;
 wire combined;
 wire combined_n;

 (* keep *)
 TAPCELL_ASAP7_75t_R tap_0 ();
 NAND2xp5_ASAP7_75t_SL u_nand (.A(a),
    .B(b),
    .Y(combined));
 INVx1_ASAP7_75t_L u_invert (.A(combined),
    .Y(combined_n));
 slvt_over_limit_stage \u_stage[0]  (.clk(clk),
    .d(combined_n),
    .q(stage0_q));
 slvt_over_limit_stage \u_stage[1]  (.clk(clk),
    .d(stage0_q),
    .q(stage1_q));
 BUFx2_ASAP7_75t_R u_output (.A(stage1_q),
    .Y(y));
endmodule
