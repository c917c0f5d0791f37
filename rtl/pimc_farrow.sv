module pimc_farrow
  import pimc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        read_valid,
  input  logic        read_branch,
  input  logic        read_window_valid,
  input  logic [11:0] read_frac_phase,
  input  logic [31:0] win_xm,
  input  logic [31:0] win_x0,
  input  logic [31:0] win_x1,
  input  logic [31:0] win_x2,
  output logic        stage08_valid,
  output logic        stage08_branch,
  output logic        stage08_window_valid,
  output logic [23:0] stage08_x
);

  // index 0 is I (bits 15:0), index 1 is Q (bits 31:16)
  logic signed [15:0] xm [2];
  logic signed [15:0] x0 [2];
  logic signed [15:0] x1 [2];
  logic signed [15:0] x2 [2];

  for (genvar c = 0; c < 2; c++) begin : g_window
    assign xm[c] = win_xm[16*c +: 16];
    assign x0[c] = win_x0[16*c +: 16];
    assign x1[c] = win_x1[16*c +: 16];
    assign x2[c] = win_x2[16*c +: 16];
  end

  // control pipeline
  logic stage01_valid;
  logic stage02_valid;
  logic stage03_valid;
  logic stage04_valid;
  logic stage05_valid;
  logic stage06_valid;
  logic stage07_valid;
  logic stage01_branch;
  logic stage02_branch;
  logic stage03_branch;
  logic stage04_branch;
  logic stage05_branch;
  logic stage06_branch;
  logic stage07_branch;
  logic stage01_window_valid;
  logic stage02_window_valid;
  logic stage03_window_valid;
  logic stage04_window_valid;
  logic stage05_window_valid;
  logic stage06_window_valid;
  logic stage07_window_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage01_valid <= 1'b0;
      stage02_valid <= 1'b0;
      stage03_valid <= 1'b0;
      stage04_valid <= 1'b0;
      stage05_valid <= 1'b0;
      stage06_valid <= 1'b0;
      stage07_valid <= 1'b0;
      stage08_valid <= 1'b0;
    end else begin
      stage01_valid <= read_valid;
      stage02_valid <= stage01_valid;
      stage03_valid <= stage02_valid;
      stage04_valid <= stage03_valid;
      stage05_valid <= stage04_valid;
      stage06_valid <= stage05_valid;
      stage07_valid <= stage06_valid;
      stage08_valid <= stage07_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage01_branch <= read_branch;
    stage02_branch <= stage01_branch;
    stage03_branch <= stage02_branch;
    stage04_branch <= stage03_branch;
    stage05_branch <= stage04_branch;
    stage06_branch <= stage05_branch;
    stage07_branch <= stage06_branch;
    stage08_branch <= stage07_branch;
    stage01_window_valid <= read_window_valid;
    stage02_window_valid <= stage01_window_valid;
    stage03_window_valid <= stage02_window_valid;
    stage04_window_valid <= stage03_window_valid;
    stage05_window_valid <= stage04_window_valid;
    stage06_window_valid <= stage05_window_valid;
    stage07_window_valid <= stage06_window_valid;
    stage08_window_valid <= stage07_window_valid;
  end

  // fractional phase, and copies of the half that each multiplier stage uses,
  // one per component and half of the multiplicand
  logic [11:0] stage01_frac_phase;
  logic [11:0] stage02_frac_phase;
  logic [11:0] stage03_frac_phase;
  logic [11:0] stage04_frac_phase;
  logic [11:0] stage05_frac_phase;
  logic [5:0]  stage06_frac_phase;
  logic [5:0]  stage02_frac_phase_high [2][4];
  logic [5:0]  stage03_frac_phase_low [2][4];
  logic [5:0]  stage04_frac_phase_high [2][4];
  logic [5:0]  stage05_frac_phase_low [2][4];
  logic [5:0]  stage06_frac_phase_high [2][4];
  logic [5:0]  stage07_frac_phase_low [2][4];

  always_ff @(posedge clk) begin
    stage01_frac_phase <= read_frac_phase;
    stage02_frac_phase <= stage01_frac_phase;
    stage03_frac_phase <= stage02_frac_phase;
    stage04_frac_phase <= stage03_frac_phase;
    stage05_frac_phase <= stage04_frac_phase;
    stage06_frac_phase <= stage05_frac_phase[5:0];
  end

  // keep on the process stops synthesis from merging the copies
  for (genvar c = 0; c < 2; c++) begin : g_frac_phase_copy
    for (genvar g = 0; g < 4; g++) begin : g_group
      logic [5:0] stage02_frac_phase_copy;
      logic [5:0] stage03_frac_phase_copy;
      logic [5:0] stage04_frac_phase_copy;
      logic [5:0] stage05_frac_phase_copy;
      logic [5:0] stage06_frac_phase_copy;
      logic [5:0] stage07_frac_phase_copy;

      (* keep *)
      always_ff @(posedge clk) begin
        stage02_frac_phase_copy <= stage01_frac_phase[11:6];
        stage03_frac_phase_copy <= stage02_frac_phase[5:0];
        stage04_frac_phase_copy <= stage03_frac_phase[11:6];
        stage05_frac_phase_copy <= stage04_frac_phase[5:0];
        stage06_frac_phase_copy <= stage05_frac_phase[11:6];
        stage07_frac_phase_copy <= stage06_frac_phase;
      end

      assign stage02_frac_phase_high[c][g] = stage02_frac_phase_copy;
      assign stage03_frac_phase_low[c][g] = stage03_frac_phase_copy;
      assign stage04_frac_phase_high[c][g] = stage04_frac_phase_copy;
      assign stage05_frac_phase_low[c][g] = stage05_frac_phase_copy;
      assign stage06_frac_phase_high[c][g] = stage06_frac_phase_copy;
      assign stage07_frac_phase_low[c][g] = stage07_frac_phase_copy;
    end
  end

  // value times a phase half, each quarter of the value on its own phase copy
  function automatic logic signed [34:0] phase_product(input logic signed [20:0] value, input logic [5:0] phase [4]);
    return ((35'($signed(value[20:15])) * 35'($signed({1'b0, phase[3]}))) <<< 15)
      + ((35'($signed({1'b0, value[14:10]})) * 35'($signed({1'b0, phase[2]}))) <<< 10)
      + ((35'($signed({1'b0, value[9:5]})) * 35'($signed({1'b0, phase[1]}))) <<< 5)
      + 35'($signed({1'b0, value[4:0]})) * 35'($signed({1'b0, phase[0]}));
  endfunction

  // stage 1: first sums and differences
  logic signed [16:0] stage01_diff_01 [2];
  logic signed [16:0] stage01_diff_m2 [2];
  logic signed [16:0] stage01_sum_m1 [2];
  logic signed [16:0] stage01_diff_1m [2];
  logic signed [15:0] stage01_x0 [2];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      stage01_diff_01[c] <= 17'(x0[c]) - 17'(x1[c]);
      stage01_diff_m2[c] <= 17'(x2[c]) - 17'(xm[c]);
      stage01_sum_m1[c] <= 17'(xm[c]) + 17'(x1[c]);
      stage01_diff_1m[c] <= 17'(x1[c]) - 17'(xm[c]);
      stage01_x0[c] <= x0[c];
    end
  end

  // stage 2: c3 = rnd(a3 * 43691, 16) with a3 = d2m + 3 * d01 and 3 * 43691 = 131073
  // the second and cross differences give a2 = 3 * second and a1 = 3 * cross - d2m
  logic signed [35:0] c3_scaled [2];
  logic signed [18:0] stage02_c3 [2];
  logic signed [17:0] stage02_second_diff [2];
  logic signed [17:0] stage02_cross_diff [2];
  logic signed [16:0] stage02_diff_m2 [2];
  logic signed [15:0] stage02_x0 [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      c3_scaled[c] = 36'(stage01_diff_m2[c]) * 36'sd43691 + 36'(stage01_diff_01[c]) * 36'sd131073 + 36'sd32768;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      stage02_c3[c] <= 19'(c3_scaled[c] >>> 16);
      stage02_second_diff[c] <= 18'(stage01_sum_m1[c]) - (18'(stage01_x0[c]) <<< 1);
      stage02_cross_diff[c] <= 18'(stage01_diff_1m[c]) - 18'(stage01_diff_01[c]);
      stage02_diff_m2[c] <= stage01_diff_m2[c];
      stage02_x0[c] <= stage01_x0[c];
    end
  end

  // stage 3: c3 times the high phase half, c2 and c1 beside it
  logic signed [35:0] c2_scaled [2];
  logic signed [35:0] c1_scaled [2];
  logic signed [24:0] stage03_v3_high [2];
  logic signed [18:0] stage03_c3 [2];
  logic signed [19:0] stage03_c2 [2];
  logic signed [19:0] stage03_c1 [2];
  logic signed [15:0] stage03_x0 [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      c2_scaled[c] = 36'(stage02_second_diff[c]) * 36'sd131073 + 36'sd32768;
      c1_scaled[c] = 36'(stage02_cross_diff[c]) * 36'sd131073 - 36'(stage02_diff_m2[c]) * 36'sd43691 + 36'sd32768;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      stage03_v3_high[c] <= 25'(phase_product(21'(stage02_c3[c]), stage02_frac_phase_high[c]));
      stage03_c3[c] <= stage02_c3[c];
      stage03_c2[c] <= 20'(c2_scaled[c] >>> 16);
      stage03_c1[c] <= 20'(c1_scaled[c] >>> 16);
      stage03_x0[c] <= stage02_x0[c];
    end
  end

  // stage 4: v3 = sat21(rnd(c3 * mu, 12) + c2), with c2 added below the rounding as c2 * 2^12
  // the sum of a 19-bit and a 20-bit value always fits 21 bits, so sat21 is exact without a clamp
  logic signed [32:0] v3_product [2];
  logic signed [20:0] stage04_v3 [2];
  logic signed [19:0] stage04_c1 [2];
  logic signed [15:0] stage04_x0 [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      v3_product[c] = (33'(stage03_v3_high[c]) <<< 6) + 33'(phase_product(21'(stage03_c3[c]), stage03_frac_phase_low[c])) + (33'(stage03_c2[c]) <<< 12) + 33'sd2048;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      stage04_v3[c] <= 21'(v3_product[c] >>> 12);
      stage04_c1[c] <= stage03_c1[c];
      stage04_x0[c] <= stage03_x0[c];
    end
  end

  // stage 5: v3 times the high phase half
  logic signed [26:0] stage05_v2_high [2];
  logic signed [20:0] stage05_v3 [2];
  logic signed [19:0] stage05_c1 [2];
  logic signed [15:0] stage05_x0 [2];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      stage05_v2_high[c] <= 27'(phase_product(stage04_v3[c], stage04_frac_phase_high[c]));
      stage05_v3[c] <= stage04_v3[c];
      stage05_c1[c] <= stage04_c1[c];
      stage05_x0[c] <= stage04_x0[c];
    end
  end

  // stage 6: v2 = sat21(rnd(v3 * mu, 12) + c1), with c1 added below the rounding as c1 * 2^12
  logic signed [34:0] v2_product [2];
  logic signed [22:0] v2_sum [2];
  logic signed [20:0] stage06_v2 [2];
  logic signed [15:0] stage06_x0 [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      v2_product[c] = (35'(stage05_v2_high[c]) <<< 6) + phase_product(stage05_v3[c], stage05_frac_phase_low[c]) + (35'(stage05_c1[c]) <<< 12) + 35'sd2048;
      v2_sum[c] = 23'(v2_product[c] >>> 12);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      stage06_v2[c] <= sat21(64'(v2_sum[c]));
      stage06_x0[c] <= stage05_x0[c];
    end
  end

  // stage 7: v2 times the high phase half
  logic signed [26:0] stage07_v1_high [2];
  logic signed [20:0] stage07_v2 [2];
  logic signed [15:0] stage07_x0 [2];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      stage07_v1_high[c] <= 27'(phase_product(stage06_v2[c], stage06_frac_phase_high[c]));
      stage07_v2[c] <= stage06_v2[c];
      stage07_x0[c] <= stage06_x0[c];
    end
  end

  // stage 8: v1 = rnd(v2 * mu, 12), y = sat16(rnd(4 * x0 + v1, 2)), x = sat12(rnd(y, 4))
  // nested floors merge, so x = sat12(floor((v2 * mu + x0 * 2^14 + 141312) / 2^18)); the clamp of y
  // cannot change x because sat12 clamps at the same bound
  logic signed [34:0] x_sum [2];
  logic signed [11:0] x [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      x_sum[c] = (35'(stage07_v1_high[c]) <<< 6) + 35'(phase_product(stage07_v2[c], stage07_frac_phase_low[c])) + (35'(stage07_x0[c]) <<< 14) + 35'sd141312;
      x[c] = sat12(64'(x_sum[c] >>> 18));
    end
  end

  always_ff @(posedge clk) begin
    stage08_x <= {x[1], x[0]};
  end

endmodule
