`timescale 1ns/1ps

`ifndef TOP_MODULE
`define TOP_MODULE pimc
`endif

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam realtime PERIOD = 10.0;
  localparam int ELEMENT_STEPS = 16;

  logic        shift_clock = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  int cycles [CHAINS];
  bit invert [CHAINS];
  int lengths [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int rises [CHAINS];
  int falls [CHAINS];
  int elements_checked [CHAINS];
  int elements_wrong [CHAINS];
  int first_wrong [CHAINS];
  string first_wrong_name [CHAINS];

  `TOP_MODULE dut (
    .clk(shift_clock),
    .rst_n(1'b1),
    .cfg_clk(shift_clock),
    .cfg_rst_n(1'b1),
    .tx_tdata(32'h0),
    .tx_tvalid(1'b0),
    .tx_tuser(1'b0),
    .rx_tdata(32'h0),
    .rx_tvalid(1'b0),
    .rx_tuser(1'b0),
    .out_tdata(),
    .out_tvalid(),
    .out_tuser(),
    .csr_req(1'b0),
    .csr_we(1'b0),
    .csr_addr(16'h0),
    .csr_wdata(32'h0),
    .csr_ack(),
    .csr_rdata(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  `include "scan_chains.vh"

  logic [CHAINS-1:0] stimulus [STEPS];

  function automatic bit expected(input int chain, input int step, input int delay);
    return stimulus[step - delay][chain] ^ delay[0];
  endfunction

  task automatic check_element(input int chain, input int position, input int delay, input string name,
                               input logic value, input int step);
    if (step < delay) begin
      return;
    end
    elements_checked[chain]++;
    if (value !== expected(chain, step, delay)) begin
      elements_wrong[chain]++;
      if (first_wrong[chain] < 0 || position < first_wrong[chain]) begin
        first_wrong[chain] = position;
        first_wrong_name[chain] = name;
      end
    end
  endtask

  // pseudo-random patterns
  initial begin
    bit [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h2545f491 ^ (32'h9e3779b9 * (chain + 1));
      for (int step = 0; step < STEPS; step++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stimulus[step][chain] = state[0];
      end
    end
  end

  // shift and strobe
  initial begin
    logic [15:0] observed;
    logic [15:0] previous;
    int failed;
    string failed_chains;

    load_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_wrong[chain] = -1;
    end

    for (int step = 0; step < STEPS; step++) begin
      #(PERIOD / 4);
      observed = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (step >= cycles[chain]) begin
          compared[chain]++;
          if ($isunknown(observed[chain])) begin
            unknown[chain]++;
          end
          if (observed[chain] !== (stimulus[step - cycles[chain]][chain] ^ invert[chain])) begin
            mismatches[chain]++;
          end
          if (step > cycles[chain] && previous[chain] === 1'b0 && observed[chain] === 1'b1) begin
            rises[chain]++;
          end
          if (step > cycles[chain] && previous[chain] === 1'b1 && observed[chain] === 1'b0) begin
            falls[chain]++;
          end
        end
      end
      previous = observed;
      if (step >= STEPS - ELEMENT_STEPS) begin
        check_elements(step);
      end

      scan_in = stimulus[step];
      #(PERIOD / 4);
      shift_clock = 1'b1;
      #(PERIOD / 2);
      shift_clock = 1'b0;
    end

    // report
    failed = 0;
    failed_chains = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      $write("chain %2d  length %4d  cycles %4d  %s  compared %4d  mismatches %4d  x %4d  rises %4d  falls %4d  elements %4d checked, %0d wrong",
             chain, lengths[chain], cycles[chain], invert[chain] ? "inverting" : "in phase ", compared[chain],
             mismatches[chain], unknown[chain], rises[chain], falls[chain], elements_checked[chain],
             elements_wrong[chain]);
      if (first_wrong[chain] >= 0) begin
        $write(", first at position %0d (%s)", first_wrong[chain], first_wrong_name[chain]);
      end
      $write("\n");
      if (mismatches[chain] != 0 || compared[chain] <= lengths[chain] || rises[chain] == 0 || falls[chain] == 0 ||
          elements_wrong[chain] != 0 || elements_checked[chain] == 0) begin
        failed++;
        failed_chains = $sformatf("%s %0d", failed_chains, chain);
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS %0d chains", CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL %0d of %0d chains, chain%s", failed, CHAINS, failed_chains);
    end
    $finish;
  end

endmodule
