module stage_short (clk, d, q);
  input clk;
  input d;
  output q;
  wire first;
  wire inverted;
  DFFHQNx1_ASAP7_75t_L \u_fir.stage01_sample_reg  (.CLK(clk), .D(d), .QN(first));
  INVx1_ASAP7_75t_L u_invert (.A(first), .Y(inverted));
  DFFHQNx1_ASAP7_75t_L \u_fir.stage02_sample_reg  (.CLK(clk), .D(inverted), .QN(q));
endmodule
