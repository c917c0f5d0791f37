// make check-cases synthesizes this module to build/check-cases/fanout_coefficient.v. Its
// coefficient accumulates its own updates and feeds one operand of a 32-bit product without a
// copy, so the fanout check must fail on it.
module fanout_coefficient (
  input  logic               clk,
  input  logic               in_valid,
  input  logic signed [7:0]  in_update,
  input  logic signed [31:0] in_data,
  output logic signed [39:0] out_product
);

  logic signed [7:0]  stage01_weight;
  logic signed [31:0] stage01_data;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      stage01_weight <= stage01_weight + in_update;
    end
  end

  always_ff @(posedge clk) begin
    stage01_data <= in_data;
  end

  always_ff @(posedge clk) begin
    out_product <= stage01_weight * stage01_data;
  end

endmodule
