module pimc_rate (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        rx_valid,
  input  logic        rx_branch,
  input  logic [1:0]  aligned,
  input  logic [8:0]  recentre_pos0,
  input  logic [8:0]  recentre_pos1,
  input  logic [31:0] nominal_step,
  input  logic [5:0]  kp,
  input  logic [5:0]  ki,
  input  logic        rate_freeze,
  input  logic        res_valid,
  input  logic        res_branch,
  input  logic [1:0]  res_branch_sel,
  input  logic        res_window_valid,
  input  logic [31:0] residual,
  input  logic [31:0] estimate,
  output logic [31:0] acc0,
  output logic [31:0] acc1,
  output logic        acc_valid,
  output logic        acc_branch,
  output logic        acc_branch_sel,
  output logic        acc_recentre,
  output logic [31:0] corr0,
  output logic [31:0] corr1,
  output logic [31:0] integ0,
  output logic [31:0] integ1
);

  localparam int DIFFERENCE_GROUP = 1;
  localparam int INTEG_GROUP = 3;
  localparam int DIFFERENCE_COPIES = (34 + DIFFERENCE_GROUP - 1) / DIFFERENCE_GROUP;
  localparam int INTEG_COPIES = (32 + INTEG_GROUP - 1) / INTEG_GROUP;

  logic [31:0] acc [2];
  logic [31:0] corr [2];
  logic [31:0] integ [2];
  logic [8:0]  recentre_pos [2];

  assign recentre_pos[0] = recentre_pos0;
  assign recentre_pos[1] = recentre_pos1;
  assign acc0 = acc[0];
  assign acc1 = acc[1];
  assign corr0 = corr[0];
  assign corr1 = corr[1];
  assign integ0 = integ[0];
  assign integ1 = integ[1];

  // phase accumulators
  for (genvar b = 0; b < 2; b++) begin : g_accumulator
    logic [31:0] correction;
    logic [31:0] advanced;

    assign correction = rate_freeze ? integ[b] : corr[b];
    assign advanced = acc[b] + nominal_step + correction;

    always_ff @(posedge clk) begin
      if (rst) begin
        acc[b] <= '0;
      end else if (rx_valid && rx_branch == 1'(b)) begin
        if (aligned[b]) begin
          acc[b] <= advanced;
        end else begin
          acc[b] <= {recentre_pos[b], 23'd0};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    acc_branch <= rx_branch;
    acc_recentre <= !aligned[rx_branch];
  end

  // branch tag copy that loads the buffer's select copies, a module of its own so that
  // synthesis keeps it apart from acc_branch
  pimc_branch_copy u_acc_branch_copy (
    .clk(clk),
    .branch(rx_branch),
    .copy(acc_branch_sel)
  );

  // rate gate
  logic rate_enable;
  logic rate_clk;

  assign rate_enable = !rate_freeze || rst;

  pimc_clock_gate u_rate_gate (
    .clk(clk),
    .enable(rate_enable),
    .test_enable(scan_en),
    .gated_clk(rate_clk)
  );

  // stage 21, correlator sample
  // the sample's estimate less that of two samples back is correlated with the residual of the
  // sample between them. The difference is formed against both branches' earlier estimates, so
  // that the branch select falls on copied registers in stage 22 rather than on the filter's
  // output register.
  logic               stage21_valid;
  logic               stage22_valid;
  logic               stage23_valid;
  logic               stage24_valid;
  logic               stage25_valid;
  logic               stage21_sample;
  logic               previous_valid [2];
  logic               previous_taken [2];
  logic               sample_taken;
  logic [31:0]        previous_estimate [2];
  logic [31:0]        earlier_estimate [2];
  logic [31:0]        previous_residual [2];
  logic [31:0]        stage21_residual;
  logic signed [16:0] stage21_difference_i [2];
  logic signed [16:0] stage21_difference_q [2];
  logic [14:0]        previous_direction [2];
  logic [14:0]        stage21_direction;
  (* keep *)
  logic [DIFFERENCE_COPIES-1:0] stage21_branch_sel;

  assign sample_taken = res_window_valid && previous_valid[res_branch];

  // valid bits run on the free clock and are cleared while frozen
  always_ff @(posedge clk) begin
    if (rst || rate_freeze) begin
      stage21_valid <= 1'b0;
      stage22_valid <= 1'b0;
      stage23_valid <= 1'b0;
      stage24_valid <= 1'b0;
      stage25_valid <= 1'b0;
    end else begin
      stage21_valid <= res_valid && sample_taken && previous_taken[res_branch];
      stage22_valid <= stage21_valid;
      stage23_valid <= stage22_valid;
      stage24_valid <= stage23_valid;
      stage25_valid <= stage24_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage21_sample <= 1'b0;
    end else begin
      stage21_sample <= res_valid;
    end
  end

  // direction of the sample's estimate, kept beside it for the next correlator sample of its branch:
  // both parts rounded by the same shift lead1(ones(re) | ones(im)) - 4, so that the larger part
  // lands in 16 to 32 in magnitude. ones(x) is x, or -x - 1 for a negative x. An estimate with
  // ones(re) | ones(im) below 16 is weak, and a correlation on it is zero.
  logic [14:0] magnitude_bits;
  logic [3:0]  direction_shift;
  logic        direction_strong;
  logic [14:0] direction;

  assign magnitude_bits = (estimate[14:0] ^ {15{estimate[15]}}) | (estimate[30:16] ^ {15{estimate[31]}});

  always_comb begin
    direction_strong = 1'b0;
    direction_shift = 4'd0;
    for (int i = 4; i < 15; i++) begin
      if (magnitude_bits[i]) begin
        direction_strong = 1'b1;
        direction_shift = 4'(i - 4);
      end
    end
  end

  assign direction = {direction_strong, direction_part(estimate[31:16], direction_shift),
                      direction_part(estimate[15:0], direction_shift)};

  // the direction of the branch's previous correlator sample, read before this sample replaces it
  always_ff @(posedge rate_clk) begin
    stage21_direction <= previous_direction[res_branch];
  end

  for (genvar b = 0; b < 2; b++) begin : g_previous
    logic sample_here;

    assign sample_here = res_valid && res_branch == 1'(b);

    always_ff @(posedge clk) begin
      if (rst || rate_freeze) begin
        previous_valid[b] <= 1'b0;
        previous_taken[b] <= 1'b0;
      end else if (sample_here) begin
        previous_valid[b] <= res_window_valid;
        previous_taken[b] <= sample_taken;
      end
    end

    always_ff @(posedge rate_clk) begin
      if (sample_here) begin
        previous_estimate[b] <= estimate;
        earlier_estimate[b] <= previous_estimate[b];
        previous_direction[b] <= direction;
      end
    end

    always_ff @(posedge rate_clk) begin
      stage21_difference_i[b] <= 17'($signed(estimate[15:0])) - 17'($signed(earlier_estimate[b][15:0]));
      stage21_difference_q[b] <= 17'($signed(estimate[31:16])) - 17'($signed(earlier_estimate[b][31:16]));
    end

    // written one edge after the sample, so that stage 22 still reads the residual before it,
    // each byte's enable from a copy of the branch of its own
    for (genvar group = 0; group < 4; group++) begin : g_residual_byte
      logic residual_branch;

      pimc_branch_copy u_residual_branch (
        .clk(rate_clk),
        .branch(res_branch_sel[b]),
        .copy(residual_branch)
      );

      always_ff @(posedge rate_clk) begin
        if (stage21_sample && residual_branch == 1'(b)) begin
          previous_residual[b][8 * group +: 8] <= stage21_residual[8 * group +: 8];
        end
      end
    end
  end

  always_ff @(posedge rate_clk) begin
    stage21_residual <= residual;
  end

  for (genvar c = 0; c < DIFFERENCE_COPIES; c++) begin : g_stage21_branch_sel
    (* keep *)
    always_ff @(posedge rate_clk) begin
      stage21_branch_sel[c] <= res_branch_sel[c / ((DIFFERENCE_COPIES + 1) / 2)];
    end
  end

  // stage 22, the residual and the difference projected on the direction
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;
  logic signed [6:0]  direction_i;
  logic signed [6:0]  direction_q;
  logic signed [23:0] stage22_residual_projection;
  logic signed [24:0] stage22_difference_projection;
  logic               stage22_strong;
  logic               stage22_branch;

  logic [33:0] difference_pair [2];
  logic [33:0] difference_selected;
  logic [31:0] residual_selected;

  assign difference_pair[0] = {stage21_difference_q[0], stage21_difference_i[0]};
  assign difference_pair[1] = {stage21_difference_q[1], stage21_difference_i[1]};

  for (genvar i = 0; i < 34; i++) begin : g_difference_select
    assign difference_selected[i] = stage21_branch_sel[i / DIFFERENCE_GROUP] ? difference_pair[1][i] : difference_pair[0][i];
  end

  for (genvar i = 0; i < 32; i++) begin : g_residual_select
    assign residual_selected[i] = stage21_branch_sel[(i + 1) / DIFFERENCE_GROUP] ? previous_residual[1][i] : previous_residual[0][i];
  end

  assign {difference_q, difference_i} = difference_selected;
  assign direction_i = stage21_direction[6:0];
  assign direction_q = stage21_direction[13:7];

  always_ff @(posedge rate_clk) begin
    stage22_residual_projection <= 24'($signed(residual_selected[15:0]) * direction_i) + 24'($signed(residual_selected[31:16]) * direction_q);
    stage22_difference_projection <= 25'(difference_i * direction_i) + 25'(difference_q * direction_q);
    stage22_strong <= stage21_direction[14];
    stage22_branch <= stage21_branch_sel[DIFFERENCE_COPIES-1];
  end

  // stage 23, u = sat8(rnd(Re(e conj(m)), 3)) and v = rnd(Re(d conj(m)), 6), u zero for a weak
  // direction
  logic signed [20:0] residual_rounded;
  logic signed [7:0]  stage23_u;
  logic signed [17:0] stage23_v;
  logic               stage23_branch;

  assign residual_rounded = 21'((stage22_residual_projection + 24'sd4) >>> 3);

  always_ff @(posedge rate_clk) begin
    if (!stage22_strong) begin
      stage23_u <= '0;
    end else if (residual_rounded > 21'sd127) begin
      stage23_u <= 8'sd127;
    end else if (residual_rounded < -21'sd128) begin
      stage23_u <= -8'sd128;
    end else begin
      stage23_u <= 8'(residual_rounded);
    end
    stage23_v <= 18'((stage22_difference_projection + 25'sd32) >>> 6);
    stage23_branch <= stage22_branch;
  end

  // stage 24, the correlation r = u * v, |r| <= 2^23
  logic signed [23:0] stage24_correlation;
  logic               stage24_branch;

  always_ff @(posedge rate_clk) begin
    stage24_correlation <= stage23_u * stage23_v;
    stage24_branch <= stage23_branch;
  end

  // stage 25, gain shifts
  // rnd(r, k) is (t >>> 1) + t[0] with t = (2 * r) >>> k, and the t[0] terms enter the
  // loop filter adders as carries; |r| <= 2^23, so the proportional term always fits in 32 bits
  logic signed [24:0] correlation_doubled;
  logic signed [24:0] stage25_integral_doubled;
  logic signed [31:0] stage25_proportional;
  logic               stage25_proportional_round;
  logic signed [24:0] proportional_doubled;
  (* keep *)
  logic [INTEG_COPIES-1:0] stage25_branch_sel;

  assign correlation_doubled = {stage24_correlation, 1'b0};
  assign proportional_doubled = correlation_doubled >>> kp;

  always_ff @(posedge rate_clk) begin
    stage25_integral_doubled <= correlation_doubled >>> ki;
    stage25_proportional <= 32'($signed(proportional_doubled[24:1]));
    stage25_proportional_round <= proportional_doubled[0];
  end

  for (genvar c = 0; c < INTEG_COPIES; c++) begin : g_stage25_branch_sel
    (* keep *)
    always_ff @(posedge rate_clk) begin
      stage25_branch_sel[c] <= stage24_branch;
    end
  end

  // stage 26, loop filter
  // corr saturates integ_next + proportional, formed in parallel from the unsaturated sum and
  // from the two saturation limits plus the proportional term
  logic [31:0]        integ_selected;
  logic signed [23:0] integral_step;
  logic               integral_round;
  logic signed [35:0] integ_sum;
  logic signed [35:0] corr_sum;
  logic signed [35:0] corr_high_sum;
  logic signed [35:0] corr_low_sum;
  logic signed [31:0] integ_next;
  logic signed [31:0] corr_next;

  for (genvar i = 0; i < 32; i++) begin : g_integ_select
    assign integ_selected[i] = stage25_branch_sel[i / INTEG_GROUP] ? integ[1][i] : integ[0][i];
  end

  assign integral_step = stage25_integral_doubled[24:1];
  assign integral_round = stage25_integral_doubled[0];
  assign integ_sum = 36'($signed(integ_selected)) + 36'(integral_step) + 36'(integral_round);
  assign corr_sum = 36'($signed(integ_selected)) + 36'(integral_step) + 36'(stage25_proportional) + 36'(integral_round) + 36'(stage25_proportional_round);
  assign corr_high_sum = 36'sh07fffffff + 36'(stage25_proportional) + 36'(stage25_proportional_round);
  assign corr_low_sum = -36'sh080000000 + 36'(stage25_proportional) + 36'(stage25_proportional_round);
  assign integ_next = saturate32(integ_sum);

  always_comb begin
    if (integ_sum > 36'sh07fffffff) begin
      corr_next = saturate32(corr_high_sum);
    end else if (integ_sum < -36'sh080000000) begin
      corr_next = saturate32(corr_low_sum);
    end else begin
      corr_next = saturate32(corr_sum);
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_loop
    always_ff @(posedge rate_clk) begin
      if (rst) begin
        integ[b] <= '0;
        corr[b] <= '0;
      end else if (stage25_valid && stage25_branch_sel[INTEG_COPIES-1] == 1'(b)) begin
        integ[b] <= integ_next;
        corr[b] <= corr_next;
      end
    end
  end

  // rnd(x, shift) of one part of the estimate, in 16 to 32 in magnitude for the larger part
  function automatic logic signed [6:0] direction_part(input logic [15:0] value, input logic [3:0] shift);
    logic signed [16:0] rounded;
    rounded = 17'($signed(value));
    if (shift != 4'd0) begin
      rounded = (17'($signed(value)) + (17'sd1 <<< (shift - 4'd1))) >>> shift;
    end
    return 7'(rounded);
  endfunction

  function automatic logic signed [31:0] saturate32(input logic signed [35:0] value);
    if (value > 36'sh07fffffff) begin
      return 32'sh7fffffff;
    end else if (value < -36'sh080000000) begin
      return 32'sh80000000;
    end else begin
      return 32'(value);
    end
  endfunction

endmodule
