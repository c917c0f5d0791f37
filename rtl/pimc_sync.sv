module pimc_sync #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic data,
  output logic synced
);

  logic meta;

  always_ff @(posedge clk) begin
    if (rst) begin
      meta <= RESET_VALUE;
      synced <= RESET_VALUE;
    end else begin
      meta <= data;
      synced <= meta;
    end
  end

endmodule
