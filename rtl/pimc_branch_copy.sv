module pimc_branch_copy (
  input  logic clk,
  input  logic branch,
  output logic copy
);

  always_ff @(posedge clk) begin
    copy <= branch;
  end

endmodule
