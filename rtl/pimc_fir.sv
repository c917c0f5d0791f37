module pimc_fir
  import pimc_pkg::*;
#(
  parameter int TAPS = 2
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     stage12_branch,
  input  logic                     stage14_valid,
  input  logic                     stage14_branch,
  input  logic                     stage14_window_valid,
  input  logic [23:0]              stage14_b3,
  input  logic [23:0]              stage14_b5,
  input  logic [2*2*TAPS*2*24-1:0] coef,
  input  logic [31:0]              rx_sample,
  input  logic                     bypass,
  output logic                     tap_valid,
  output logic                     tap_branch,
  output logic [2*TAPS*24-1:0]     tap_basis,
  output logic                     stage20_valid,
  output logic                     stage20_branch,
  output logic [7:0]               stage20_branch_sel,
  output logic                     stage20_window_valid,
  output logic [31:0]              stage20_residual,
  output logic [31:0]              stage20_out,
  output logic [31:0]              stage20_estimate
);

  // products are indexed by term * TAPS + tap, coefficient parts by 2 * product + part
  localparam int PRODUCTS = 2 * TAPS;
  localparam int PARTS = 2 * PRODUCTS;

  // control pipeline
  logic stage15_valid;
  logic stage16_valid;
  logic stage17_valid;
  logic stage18_valid;
  logic stage19_valid;
  logic stage15_branch;
  logic stage16_branch;
  logic stage17_branch;
  logic stage18_branch;
  logic stage19_branch;
  logic stage15_window_valid;
  logic stage16_window_valid;
  logic stage17_window_valid;
  logic stage18_window_valid;
  logic stage19_window_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage15_valid <= 1'b0;
      stage16_valid <= 1'b0;
      stage17_valid <= 1'b0;
      stage18_valid <= 1'b0;
      stage19_valid <= 1'b0;
      stage20_valid <= 1'b0;
    end else begin
      stage15_valid <= stage14_valid;
      stage16_valid <= stage15_valid;
      stage17_valid <= stage16_valid;
      stage18_valid <= stage17_valid;
      stage19_valid <= stage18_valid;
      stage20_valid <= stage19_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage15_branch <= stage14_branch;
    stage16_branch <= stage15_branch;
    stage17_branch <= stage16_branch;
    stage18_branch <= stage17_branch;
    stage19_branch <= stage18_branch;
    stage15_window_valid <= stage14_window_valid;
    stage16_window_valid <= stage15_window_valid;
    stage17_window_valid <= stage16_window_valid;
    stage18_window_valid <= stage17_window_valid;
    stage19_window_valid <= stage18_window_valid;
    stage20_window_valid <= stage19_window_valid;
  end

  // branch select for the coefficients, one copy per half of each coefficient part
  // keep on each process stops synthesis from merging the copies
  logic stage13_branch_sel [PARTS][2];

  for (genvar i = 0; i < PARTS; i++) begin : g_branch_sel_copy
    for (genvar g = 0; g < 2; g++) begin : g_half
      logic stage13_branch_sel_copy;

      (* keep *)
      always_ff @(posedge clk) begin
        stage13_branch_sel_copy <= stage12_branch;
      end

      assign stage13_branch_sel[i][g] = stage13_branch_sel_copy;
    end
  end

  // stage 14: coefficients after edge R+13, rounded to 12 bits, one copy per multiplier
  logic signed [23:0] coef_selected [PARTS];
  logic signed [24:0] coef_sum [PARTS];
  logic signed [11:0] coef_rounded [PARTS];
  logic signed [11:0] stage14_coef_round [PARTS][2];

  always_comb begin
    for (int i = 0; i < PARTS; i++) begin
      coef_selected[i][11:0] = stage13_branch_sel[i][0] ? coef[24 * (PARTS + i) +: 12] : coef[24 * i +: 12];
      coef_selected[i][23:12] = stage13_branch_sel[i][1] ? coef[24 * (PARTS + i) + 12 +: 12] : coef[24 * i + 12 +: 12];
      coef_sum[i] = 25'(coef_selected[i]) + 25'sd2048;
      coef_rounded[i] = sat12(64'(coef_sum[i] >>> 12));
    end
  end

  for (genvar i = 0; i < PARTS; i++) begin : g_coef_round_copy
    for (genvar m = 0; m < 2; m++) begin : g_multiplier
      logic signed [11:0] stage14_coef_round_copy;

      (* keep *)
      always_ff @(posedge clk) begin
        stage14_coef_round_copy <= coef_rounded[i];
      end

      assign stage14_coef_round[i][m] = stage14_coef_round_copy;
    end
  end

  // tap values presented to stage 15, tap 0 is the sample's own basis value
  logic [23:0] own_basis [2];
  logic [23:0] tap_value [PRODUCTS];

  assign own_basis[0] = stage14_b3;
  assign own_basis[1] = stage14_b5;

  if (TAPS > 1) begin : g_delay_line
    // line[branch][term][k] holds the basis value of the branch's (k+1)-th previous sample
    logic [23:0] line [2][2][TAPS-1];
    logic stage13_branch;
    logic stage14_branch_sel [2][TAPS-1][2];

    always_ff @(posedge clk) begin
      stage13_branch <= stage12_branch;
    end

    for (genvar t = 0; t < 2; t++) begin : g_term
      for (genvar k = 0; k < TAPS - 1; k++) begin : g_tap
        for (genvar g = 0; g < 2; g++) begin : g_half
          logic stage14_branch_sel_copy;

          (* keep *)
          always_ff @(posedge clk) begin
            stage14_branch_sel_copy <= stage13_branch;
          end

          assign stage14_branch_sel[t][k][g] = stage14_branch_sel_copy;
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int b = 0; b < 2; b++) begin
        for (int t = 0; t < 2; t++) begin
          for (int k = 0; k < TAPS - 1; k++) begin
            if (rst) begin
              line[b][t][k] <= '0;
            end else if (stage14_valid && stage14_branch == 1'(b)) begin
              if (k == 0) begin
                line[b][t][k] <= own_basis[t];
              end else begin
                line[b][t][k] <= line[b][t][k-1];
              end
            end
          end
        end
      end
    end

    always_comb begin
      for (int t = 0; t < 2; t++) begin
        tap_value[t * TAPS] = own_basis[t];
        for (int k = 1; k < TAPS; k++) begin
          tap_value[t * TAPS + k][11:0] = stage14_branch_sel[t][k-1][0] ? line[1][t][k-1][11:0] : line[0][t][k-1][11:0];
          tap_value[t * TAPS + k][23:12] = stage14_branch_sel[t][k-1][1] ? line[1][t][k-1][23:12] : line[0][t][k-1][23:12];
        end
      end
    end
  end else begin : g_no_delay_line
    assign tap_value[0] = own_basis[0];
    assign tap_value[1] = own_basis[1];
  end

  assign tap_valid = stage14_valid;
  assign tap_branch = stage14_branch;

  for (genvar i = 0; i < PRODUCTS; i++) begin : g_tap_basis
    assign tap_basis[24*i +: 24] = tap_value[i];
  end

  // stage 15: coefficient times the high half of the basis value
  // real products in order: cre * bre, cim * bim, cre * bim, cim * bre
  // copy 0 of a coefficient part multiplies bre, copy 1 multiplies bim
  logic signed [11:0] basis_re [PRODUCTS];
  logic signed [11:0] basis_im [PRODUCTS];
  logic signed [17:0] stage15_product_high [PRODUCTS][4];
  logic signed [11:0] stage15_coef_round [PRODUCTS][4];
  logic [5:0]         stage15_basis_low [PRODUCTS][2];

  always_comb begin
    for (int i = 0; i < PRODUCTS; i++) begin
      basis_re[i] = tap_value[i][11:0];
      basis_im[i] = tap_value[i][23:12];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PRODUCTS; i++) begin
      stage15_product_high[i][0] <= 18'(stage14_coef_round[2*i][0]) * 18'($signed(basis_re[i][11:6]));
      stage15_product_high[i][1] <= 18'(stage14_coef_round[2*i+1][1]) * 18'($signed(basis_im[i][11:6]));
      stage15_product_high[i][2] <= 18'(stage14_coef_round[2*i][1]) * 18'($signed(basis_im[i][11:6]));
      stage15_product_high[i][3] <= 18'(stage14_coef_round[2*i+1][0]) * 18'($signed(basis_re[i][11:6]));
      stage15_basis_low[i][0] <= basis_re[i][5:0];
      stage15_basis_low[i][1] <= basis_im[i][5:0];
    end
  end

  // coefficient copies for the low halves, one per real product
  for (genvar i = 0; i < PRODUCTS; i++) begin : g_low_coef_copy
    for (genvar r = 0; r < 4; r++) begin : g_product
      logic signed [11:0] stage15_coef_round_copy;

      (* keep *)
      always_ff @(posedge clk) begin
        stage15_coef_round_copy <= stage14_coef_round[2 * i + r % 2][0];
      end

      assign stage15_coef_round[i][r] = stage15_coef_round_copy;
    end
  end

  // stage 16: real products, the low half of the basis value added in
  logic signed [23:0] stage16_product [PRODUCTS][4];

  always_ff @(posedge clk) begin
    for (int i = 0; i < PRODUCTS; i++) begin
      stage16_product[i][0] <= (24'(stage15_product_high[i][0]) <<< 6) + 24'(stage15_coef_round[i][0]) * 24'($signed({1'b0, stage15_basis_low[i][0]}));
      stage16_product[i][1] <= (24'(stage15_product_high[i][1]) <<< 6) + 24'(stage15_coef_round[i][1]) * 24'($signed({1'b0, stage15_basis_low[i][1]}));
      stage16_product[i][2] <= (24'(stage15_product_high[i][2]) <<< 6) + 24'(stage15_coef_round[i][2]) * 24'($signed({1'b0, stage15_basis_low[i][1]}));
      stage16_product[i][3] <= (24'(stage15_product_high[i][3]) <<< 6) + 24'(stage15_coef_round[i][3]) * 24'($signed({1'b0, stage15_basis_low[i][0]}));
    end
  end

  // stage 17: complex products
  logic signed [24:0] stage17_product_re [PRODUCTS];
  logic signed [24:0] stage17_product_im [PRODUCTS];

  always_ff @(posedge clk) begin
    for (int i = 0; i < PRODUCTS; i++) begin
      stage17_product_re[i] <= 25'(stage16_product[i][0]) - 25'(stage16_product[i][1]);
      stage17_product_im[i] <= 25'(stage16_product[i][2]) + 25'(stage16_product[i][3]);
    end
  end

  // stage 18: sum over terms and taps
  logic signed [27:0] sum_re;
  logic signed [27:0] sum_im;
  logic signed [27:0] stage18_sum_re;
  logic signed [27:0] stage18_sum_im;

  always_comb begin
    sum_re = '0;
    sum_im = '0;
    for (int i = 0; i < PRODUCTS; i++) begin
      sum_re = sum_re + 28'(stage17_product_re[i]);
      sum_im = sum_im + 28'(stage17_product_im[i]);
    end
  end

  always_ff @(posedge clk) begin
    stage18_sum_re <= sum_re;
    stage18_sum_im <= sum_im;
  end

  // stage 19: sat16(rnd(S, 9))
  logic signed [27:0] rounded_re;
  logic signed [27:0] rounded_im;
  logic signed [15:0] stage19_estimate_re;
  logic signed [15:0] stage19_estimate_im;

  assign rounded_re = stage18_sum_re + 28'sd256;
  assign rounded_im = stage18_sum_im + 28'sd256;

  always_ff @(posedge clk) begin
    stage19_estimate_re <= sat16(64'(rounded_re >>> 9));
    stage19_estimate_im <= sat16(64'(rounded_im >>> 9));
  end

  // stage 20: residual = sat16(rx - y), held between samples
  logic signed [16:0] residual_re;
  logic signed [16:0] residual_im;

  assign residual_re = 17'($signed(rx_sample[15:0])) - 17'(stage19_estimate_re);
  assign residual_im = 17'($signed(rx_sample[31:16])) - 17'(stage19_estimate_im);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage20_residual <= '0;
      stage20_branch <= 1'b0;
    end else if (stage19_valid) begin
      stage20_residual <= {sat16(64'(residual_im)), sat16(64'(residual_re))};
      stage20_branch <= stage19_branch;
    end
  end

  // branch tag copies for the rate loop's copies and the update's power select
  // keep on the signal and on each process stops synthesis from merging the copies
  (* keep *)
  logic [7:0] stage20_branch_copy;

  for (genvar c = 0; c < 8; c++) begin : g_stage20_branch_sel
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        stage20_branch_copy[c] <= 1'b0;
      end else if (stage19_valid) begin
        stage20_branch_copy[c] <= stage19_branch;
      end
    end
  end

  assign stage20_branch_sel = stage20_branch_copy;

  // output beat, the receive sample itself while bypassed
  always_ff @(posedge clk) begin
    if (rst) begin
      stage20_out <= '0;
    end else if (stage19_valid) begin
      stage20_out <= bypass ? rx_sample : {sat16(64'(residual_im)), sat16(64'(residual_re))};
    end
  end

  always_ff @(posedge clk) begin
    stage20_estimate <= {stage19_estimate_im, stage19_estimate_re};
  end

endmodule
