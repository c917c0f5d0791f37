module pimc_basis (
  input  logic        clk,
  input  logic        rst,
  input  logic        stage08_valid,
  input  logic        stage08_branch,
  input  logic        stage08_window_valid,
  input  logic [23:0] stage08_x,
  output logic        stage12_branch,
  output logic        stage14_valid,
  output logic        stage14_branch,
  output logic        stage14_window_valid,
  output logic [23:0] stage14_b3,
  output logic [23:0] stage14_b5
);

  // control pipeline
  logic stage09_valid;
  logic stage10_valid;
  logic stage11_valid;
  logic stage12_valid;
  logic stage13_valid;
  logic stage09_branch;
  logic stage10_branch;
  logic stage11_branch;
  logic stage13_branch;
  logic stage09_window_valid;
  logic stage10_window_valid;
  logic stage11_window_valid;
  logic stage12_window_valid;
  logic stage13_window_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage09_valid <= 1'b0;
      stage10_valid <= 1'b0;
      stage11_valid <= 1'b0;
      stage12_valid <= 1'b0;
      stage13_valid <= 1'b0;
      stage14_valid <= 1'b0;
    end else begin
      stage09_valid <= stage08_valid;
      stage10_valid <= stage09_valid;
      stage11_valid <= stage10_valid;
      stage12_valid <= stage11_valid;
      stage13_valid <= stage12_valid;
      stage14_valid <= stage13_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage09_branch <= stage08_branch;
    stage10_branch <= stage09_branch;
    stage11_branch <= stage10_branch;
    stage12_branch <= stage11_branch;
    stage13_branch <= stage12_branch;
    stage14_branch <= stage13_branch;
    stage09_window_valid <= stage08_window_valid;
    stage10_window_valid <= stage09_window_valid;
    stage11_window_valid <= stage10_window_valid;
    stage12_window_valid <= stage11_window_valid;
    stage13_window_valid <= stage12_window_valid;
    stage14_window_valid <= stage13_window_valid;
  end

  // index 0 is I, index 1 is Q
  logic signed [11:0] x [2];

  assign x[0] = stage08_x[11:0];
  assign x[1] = stage08_x[23:12];

  // stage 9: squares, x times its high half
  logic signed [17:0] stage09_square_high [2];
  logic signed [11:0] stage09_x [2];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      stage09_square_high[c] <= 18'(x[c]) * 18'($signed(x[c][11:6]));
      stage09_x[c] <= x[c];
    end
  end

  // stage 10: s = xi^2 + xq^2, p2 = min(2047, rnd(s, 11))
  logic signed [24:0] power_sum;
  logic [12:0] p2_rounded;
  logic [10:0] stage10_p2;
  logic signed [11:0] stage10_x [2];

  assign power_sum = (25'(stage09_square_high[0]) <<< 6) + 25'(stage09_x[0]) * 25'($signed({1'b0, stage09_x[0][5:0]})) + (25'(stage09_square_high[1]) <<< 6) + 25'(stage09_x[1]) * 25'($signed({1'b0, stage09_x[1][5:0]})) + 25'sd1024;
  assign p2_rounded = 13'(power_sum >>> 11);

  always_ff @(posedge clk) begin
    stage10_p2 <= (p2_rounded > 13'd2047) ? 11'd2047 : p2_rounded[10:0];
    stage10_x <= stage09_x;
  end

  // stage 11: x * p2 and p2 * p2 on the high half of p2
  logic signed [17:0] stage11_b3_high [2];
  logic [16:0] stage11_p4_high;
  logic [10:0] stage11_p2;
  logic signed [11:0] stage11_x [2];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      stage11_b3_high[c] <= 18'(stage10_x[c]) * 18'($signed({1'b0, stage10_p2[10:6]}));
    end
    stage11_p4_high <= 17'(stage10_p2) * 17'(stage10_p2[10:6]);
    stage11_p2 <= stage10_p2;
    stage11_x <= stage10_x;
  end

  // stage 12: b3 = sat12(rnd(x * p2, 11)), p4 = min(2047, rnd(p2 * p2, 11))
  // with p2 at most 2047 both sums stay below 2^22, so sat12 and the clamp never act
  logic signed [23:0] b3_sum [2];
  logic [21:0] p4_sum;
  logic signed [11:0] stage12_b3 [2];
  logic [10:0] stage12_p4;
  logic signed [11:0] stage12_x [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      b3_sum[c] = (24'(stage11_b3_high[c]) <<< 6) + 24'(stage11_x[c]) * 24'($signed({1'b0, stage11_p2[5:0]})) + 24'sd1024;
    end
  end

  assign p4_sum = (22'(stage11_p4_high) << 6) + 22'(stage11_p2) * 22'(stage11_p2[5:0]) + 22'd1024;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      stage12_b3[c] <= 12'(b3_sum[c] >>> 11);
    end
    stage12_p4 <= 11'(p4_sum >> 11);
    stage12_x <= stage11_x;
  end

  // stage 13: x * p4 on the high half of p4
  logic signed [17:0] stage13_b5_high [2];
  logic [5:0] stage13_p4_low;
  logic signed [11:0] stage13_x [2];
  logic signed [11:0] stage13_b3 [2];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      stage13_b5_high[c] <= 18'(stage12_x[c]) * 18'($signed({1'b0, stage12_p4[10:6]}));
    end
    stage13_p4_low <= stage12_p4[5:0];
    stage13_x <= stage12_x;
    stage13_b3 <= stage12_b3;
  end

  // stage 14: b5 = sat12(rnd(x * p4, 11)), bounded as in stage 12
  logic signed [23:0] b5_sum [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      b5_sum[c] = (24'(stage13_b5_high[c]) <<< 6) + 24'(stage13_x[c]) * 24'($signed({1'b0, stage13_p4_low})) + 24'sd1024;
    end
  end

  always_ff @(posedge clk) begin
    stage14_b3 <= {stage13_b3[1], stage13_b3[0]};
    stage14_b5 <= {12'(b5_sum[1] >>> 11), 12'(b5_sum[0] >>> 11)};
  end

endmodule
