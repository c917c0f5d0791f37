// make check-cases synthesizes this module to build/check-cases/fanout_branch.v. Its branch tag
// comes from a tuser input, has no copy and selects 32 bits of per-branch state, so the fanout
// check must fail on it.
module fanout_branch (
  input  logic        clk,
  input  logic        in_valid,
  input  logic        in_tuser,
  input  logic [31:0] in_data,
  output logic [31:0] out_data
);

  logic        stage01_branch;
  logic [31:0] state [2];

  always_ff @(posedge clk) begin
    stage01_branch <= in_tuser;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      state[in_tuser] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= state[stage01_branch];
  end

endmodule
