module pimc_branch_select #(
  parameter int WIDTH = 8
) (
  input  logic             branch,
  input  logic [WIDTH-1:0] value0,
  input  logic [WIDTH-1:0] value1,
  output logic [WIDTH-1:0] selected
);

  assign selected = branch ? value1 : value0;

endmodule
