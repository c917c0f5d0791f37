module pimc_nlms
  import pimc_pkg::*;
#(
  parameter int TAPS = 2
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     tap_valid,
  input  logic                     tap_branch,
  input  logic [2*TAPS*24-1:0]     tap_basis,
  input  logic                     stage20_valid,
  input  logic                     stage20_branch,
  input  logic [5:0]               stage20_branch_sel,
  input  logic                     stage20_window_valid,
  input  logic [31:0]              stage20_residual,
  input  logic                     coef_freeze,
  input  logic [3:0]               step,
  input  logic [4:0]               pfloor0,
  input  logic [4:0]               pfloor1,
  input  logic                     coef_write,
  input  logic [4:0]               coef_index,
  input  logic [23:0]              coef_wdata,
  output logic [2*2*TAPS*2*24-1:0] coef
);

  // clock gates
  logic update_enable;
  logic update_clk;
  logic commit;
  logic coef_enable;
  logic coef_clk;

  assign update_enable = !coef_freeze || rst;
  assign coef_enable = commit || coef_write || rst;

  pimc_clock_gate u_update_gate (
    .clk(clk),
    .enable(update_enable),
    .test_enable(scan_en),
    .gated_clk(update_clk)
  );

  pimc_clock_gate u_coef_gate (
    .clk(clk),
    .enable(coef_enable),
    .test_enable(scan_en),
    .gated_clk(coef_clk)
  );

  // round-robin counters, one per branch, stopped with the update clock while frozen
  logic       counter_term [2];
  logic [1:0] counter_tap [2];

  always_ff @(posedge update_clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst) begin
        counter_term[b] <= 1'b0;
        counter_tap[b] <= 2'd0;
      end else if (tap_valid && tap_branch == 1'(b)) begin
        if (counter_tap[b] == 2'(TAPS - 1)) begin
          counter_term[b] <= !counter_term[b];
          counter_tap[b] <= 2'd0;
        end else begin
          counter_tap[b] <= counter_tap[b] + 2'd1;
        end
      end
    end
  end

  // stage 15: take the counter, select the basis value, instantaneous power of tap 0
  logic               select_term;
  logic [1:0]         select_tap;
  logic [23:0]        select_basis;
  logic [23:0]        own_power [2];
  logic               stage15_valid;
  logic [23:0]        stage15_own_power [2];

  assign select_term = counter_term[tap_branch];
  assign select_tap = counter_tap[tap_branch];
  assign select_basis = tap_basis[24 * (32'(select_term) * TAPS + 32'(select_tap)) +: 24];

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      own_power[t] = 24'($signed(tap_basis[24 * t * TAPS +: 12]) * $signed(tap_basis[24 * t * TAPS +: 12])) + 24'($signed(tap_basis[24 * t * TAPS + 12 +: 12]) * $signed(tap_basis[24 * t * TAPS + 12 +: 12]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage15_valid <= 1'b0;
    end else begin
      stage15_valid <= tap_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage15_own_power <= own_power;
  end

  // branch tag copies for the running-power select, one per byte of each term's power, and for
  // its enables, one per half of each branch's and term's power. Each copy is a module of its
  // own, since synthesis merges flip-flops of equal inputs within a module.
  logic stage15_branch_sel [2][3];
  logic stage15_enable_sel [2][2][2];

  for (genvar t = 0; t < 2; t++) begin : g_stage15_branch_sel
    for (genvar group = 0; group < 3; group++) begin : g_byte
      pimc_branch_copy u_copy (
        .clk(clk),
        .branch(tap_branch),
        .copy(stage15_branch_sel[t][group])
      );
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_stage15_enable_sel
    for (genvar t = 0; t < 2; t++) begin : g_term
      for (genvar half = 0; half < 2; half++) begin : g_half
        pimc_branch_copy u_copy (
          .clk(clk),
          .branch(tap_branch),
          .copy(stage15_enable_sel[b][t][half])
        );
      end
    end
  end

  // selected update carried from R+15 to R+20 on the free clock, taken means freeze was clear at R+15
  logic        stage15_update_taken;
  logic        stage15_update_term;
  logic [1:0]  stage15_update_tap;
  logic [23:0] stage15_update_basis;
  logic        stage16_update_taken;
  logic        stage16_update_term;
  logic [1:0]  stage16_update_tap;
  logic [23:0] stage16_update_basis;
  logic        stage17_update_taken;
  logic        stage17_update_term;
  logic [1:0]  stage17_update_tap;
  logic [23:0] stage17_update_basis;
  logic        stage18_update_taken;
  logic        stage18_update_term;
  logic [1:0]  stage18_update_tap;
  logic [23:0] stage18_update_basis;
  logic        stage19_update_taken;
  logic        stage19_update_term;
  logic [1:0]  stage19_update_tap;
  logic [23:0] stage19_update_basis;
  logic        stage20_update_taken;
  logic        stage20_update_term;
  logic [1:0]  stage20_update_tap;
  logic [23:0] stage20_update_basis;

  always_ff @(posedge clk) begin
    stage15_update_taken <= !coef_freeze;
    stage15_update_term <= select_term;
    stage15_update_tap <= select_tap;
    stage15_update_basis <= select_basis;
    stage16_update_taken <= stage15_update_taken;
    stage16_update_term <= stage15_update_term;
    stage16_update_tap <= stage15_update_tap;
    stage16_update_basis <= stage15_update_basis;
    stage17_update_taken <= stage16_update_taken;
    stage17_update_term <= stage16_update_term;
    stage17_update_tap <= stage16_update_tap;
    stage17_update_basis <= stage16_update_basis;
    stage18_update_taken <= stage17_update_taken;
    stage18_update_term <= stage17_update_term;
    stage18_update_tap <= stage17_update_tap;
    stage18_update_basis <= stage17_update_basis;
    stage19_update_taken <= stage18_update_taken;
    stage19_update_term <= stage18_update_term;
    stage19_update_tap <= stage18_update_tap;
    stage19_update_basis <= stage18_update_basis;
    stage20_update_taken <= stage19_update_taken;
    stage20_update_term <= stage19_update_term;
    stage20_update_tap <= stage19_update_tap;
    stage20_update_basis <= stage19_update_basis;
  end

  // stage 16: running power p = p + rnd(q0 - p, 4), never gated
  logic [23:0]        running_power [2][2];
  logic [23:0]        power_selected [2];
  logic signed [24:0] power_step [2];
  logic [23:0]        power_next [2][2];

  // each byte's select sits in a module of its own, so that synthesis does not fold it into the
  // subtraction, where one copy would drive every bit's carry logic
  for (genvar t = 0; t < 2; t++) begin : g_power_select
    for (genvar group = 0; group < 3; group++) begin : g_byte
      pimc_branch_select #(
        .WIDTH(8)
      ) u_select (
        .branch(stage15_branch_sel[t][group]),
        .value0(running_power[0][t][8 * group +: 8]),
        .value1(running_power[1][t][8 * group +: 8]),
        .selected(power_selected[t][8 * group +: 8])
      );
    end
  end

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      power_step[t] = ($signed({1'b0, stage15_own_power[t]}) - $signed({1'b0, power_selected[t]}) + 25'sd8) >>> 4;
      for (int b = 0; b < 2; b++) begin
        power_next[b][t] = 24'($signed({1'b0, running_power[b][t]}) + power_step[t]);
      end
    end
  end

  // the enable of each half sits in a select of its own, which keeps its copy's loads apart
  logic [23:0] power_written [2][2];

  for (genvar b = 0; b < 2; b++) begin : g_power_enable
    for (genvar t = 0; t < 2; t++) begin : g_term
      for (genvar half = 0; half < 2; half++) begin : g_half
        pimc_branch_select #(
          .WIDTH(12)
        ) u_enable (
          .branch(stage15_valid && stage15_enable_sel[b][t][half] == 1'(b)),
          .value0(running_power[b][t][12 * half +: 12]),
          .value1(power_next[b][t][12 * half +: 12]),
          .selected(power_written[b][t][12 * half +: 12])
        );
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int t = 0; t < 2; t++) begin
        if (rst) begin
          running_power[b][t] <= '0;
        end else begin
          running_power[b][t] <= power_written[b][t];
        end
      end
    end
  end

  // stage 21: issue with the residual and both terms' p after edge R+20
  logic               stage21_valid;
  logic               stage22_valid;
  logic               stage23_valid;
  logic               stage24_valid;

  // an update in stages 22 to 24 is dropped by the freeze check at the commit alone. A freeze
  // always lasts longer than those three cycles, because it takes two register accesses.
  always_ff @(posedge clk) begin
    if (rst) begin
      stage21_valid <= 1'b0;
      stage22_valid <= 1'b0;
      stage23_valid <= 1'b0;
      stage24_valid <= 1'b0;
    end else begin
      stage21_valid <= stage20_valid && stage20_window_valid && stage20_update_taken && !coef_freeze;
      stage22_valid <= stage21_valid;
      stage23_valid <= stage22_valid;
      stage24_valid <= stage23_valid;
    end
  end

  logic signed [15:0] stage21_residual [2];
  logic signed [11:0] stage21_basis [2];
  logic [23:0]        stage21_power [2];
  logic [23:0]        power_issued [2];

  // both terms' running powers of the branch, each byte's select in a module of its own
  for (genvar t = 0; t < 2; t++) begin : g_power_issue
    for (genvar group = 0; group < 3; group++) begin : g_byte
      pimc_branch_select #(
        .WIDTH(8)
      ) u_select (
        .branch(stage20_branch_sel[3 * t + group]),
        .value0(running_power[0][t][8 * group +: 8]),
        .value1(running_power[1][t][8 * group +: 8]),
        .selected(power_issued[t][8 * group +: 8])
      );
    end
  end
  logic               stage21_branch;
  logic               stage21_term;
  logic [1:0]         stage21_tap;

  always_ff @(posedge update_clk) begin
    stage21_residual[0] <= stage20_residual[15:0];
    stage21_residual[1] <= stage20_residual[31:16];
    stage21_basis[0] <= stage20_update_basis[11:0];
    stage21_basis[1] <= stage20_update_basis[23:12];
    stage21_power <= power_issued;
    stage21_branch <= stage20_branch;
    stage21_term <= stage20_update_term;
    stage21_tap <= stage20_update_tap;
  end

  // stage 22: e * conj(bs) products, q = |bs|^2 and the power over terms and taps
  logic signed [27:0] stage22_product [4];
  logic [23:0]        stage22_inst_power;
  logic [26:0]        stage22_power;
  logic               stage22_branch;
  logic               stage22_term;
  logic [1:0]         stage22_tap;

  always_ff @(posedge update_clk) begin
    stage22_product[0] <= 28'(stage21_residual[0]) * 28'(stage21_basis[0]);
    stage22_product[1] <= 28'(stage21_residual[1]) * 28'(stage21_basis[1]);
    stage22_product[2] <= 28'(stage21_residual[1]) * 28'(stage21_basis[0]);
    stage22_product[3] <= 28'(stage21_residual[0]) * 28'(stage21_basis[1]);
    stage22_inst_power <= 24'(stage21_basis[0] * stage21_basis[0]) + 24'(stage21_basis[1] * stage21_basis[1]);
    stage22_power <= 27'(TAPS) * (27'(stage21_power[0]) + 27'(stage21_power[1]));
    stage22_branch <= stage21_branch;
    stage22_term <= stage21_term;
    stage22_tap <= stage21_tap;
  end

  // stage 23: EB and the step shift, lead1(max(P, q, 2^PFLOOR)) = max(lead1(P), lead1(q), PFLOOR)
  function automatic logic [4:0] leading_one(input logic [26:0] value);
    logic [4:0] position;
    position = 5'd0;
    for (int i = 1; i < 27; i++) begin
      if (value[i]) begin
        position = 5'(i);
      end
    end
    return position;
  endfunction

  logic [4:0]         power_floor;
  logic [4:0]         power_lead;
  logic [4:0]         inst_power_lead;
  logic [4:0]         largest_lead;
  logic signed [28:0] stage23_error_basis [2];
  logic [5:0]         stage23_shift;
  logic               stage23_branch;
  logic               stage23_term;
  logic [1:0]         stage23_tap;

  assign power_floor = stage22_term ? pfloor1 : pfloor0;
  assign power_lead = leading_one(stage22_power);
  assign inst_power_lead = leading_one(27'(stage22_inst_power));

  always_comb begin
    largest_lead = power_floor;
    if (power_lead > largest_lead) begin
      largest_lead = power_lead;
    end
    if (inst_power_lead > largest_lead) begin
      largest_lead = inst_power_lead;
    end
  end

  always_ff @(posedge update_clk) begin
    stage23_error_basis[0] <= 29'(stage22_product[0]) + 29'(stage22_product[1]);
    stage23_error_basis[1] <= 29'(stage22_product[2]) - 29'(stage22_product[3]);
    stage23_shift <= 6'(largest_lead) + 6'(step);
    stage23_branch <= stage22_branch;
    stage23_term <= stage22_term;
    stage23_tap <= stage22_tap;
  end

  // stage 24: D = sat24(rnd(EB * 2^21, sh))
  logic signed [50:0] step_round;
  logic signed [50:0] step_scaled [2];
  logic signed [23:0] stage24_delta [2];
  logic               stage24_branch;
  logic               stage24_term;
  logic [1:0]         stage24_tap;

  assign step_round = (stage23_shift == 6'd0) ? 51'sd0 : 51'sd1 <<< (stage23_shift - 6'd1);

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      step_scaled[part] = ((51'(stage23_error_basis[part]) <<< 21) + step_round) >>> stage23_shift;
    end
  end

  always_ff @(posedge update_clk) begin
    for (int part = 0; part < 2; part++) begin
      stage24_delta[part] <= sat24(64'(step_scaled[part]));
    end
    stage24_branch <= stage23_branch;
    stage24_term <= stage23_term;
    stage24_tap <= stage23_tap;
  end

  // stage 25: commit c24 = sat24(c24 + D), a register write to the same coefficient wins
  logic signed [23:0] coefficient [2][2][TAPS][2];
  logic signed [23:0] commit_old [2];
  logic signed [23:0] commit_new [2];

  assign commit = stage24_valid && !coef_freeze;

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      commit_old[part] = '0;
      for (int b = 0; b < 2; b++) begin
        for (int t = 0; t < 2; t++) begin
          for (int k = 0; k < TAPS; k++) begin
            if (stage24_branch == 1'(b) && stage24_term == 1'(t) && stage24_tap == 2'(k)) begin
              commit_old[part] = coefficient[b][t][k][part];
            end
          end
        end
      end
      commit_new[part] = sat24(64'(commit_old[part]) + 64'(stage24_delta[part]));
    end
  end

  always_ff @(posedge coef_clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int t = 0; t < 2; t++) begin
        for (int k = 0; k < TAPS; k++) begin
          for (int part = 0; part < 2; part++) begin
            if (rst) begin
              coefficient[b][t][k][part] <= '0;
            end else if (coef_write && coef_index == {1'(b), 1'(t), 2'(k), 1'(part)}) begin
              coefficient[b][t][k][part] <= coef_wdata;
            end else if (commit && stage24_branch == 1'(b) && stage24_term == 1'(t) && stage24_tap == 2'(k)) begin
              coefficient[b][t][k][part] <= commit_new[part];
            end
          end
        end
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_branch
    for (genvar t = 0; t < 2; t++) begin : g_term
      for (genvar k = 0; k < TAPS; k++) begin : g_tap
        for (genvar part = 0; part < 2; part++) begin : g_part
          assign coef[24 * (((b * 2 + t) * TAPS + k) * 2 + part) +: 24] = coefficient[b][t][k][part];
        end
      end
    end
  end

endmodule
