`timescale 1ns/1ps

`ifndef TOP_MODULE
`define TOP_MODULE pimc
`endif

module reset_x_tb;

  localparam realtime CORE_PERIOD = 1.0;
  localparam realtime CONFIG_PERIOD = 10.0;
  localparam realtime CONFIG_OFFSET = 0.25;
  localparam int CONFIG_CYCLES = 20;
  localparam int CHECK_FROM_EDGE = 4;

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        cfg_rst_n = 1'b1;
  wire  [31:0] out_tdata;
  wire         out_tvalid;
  wire         out_tuser;
  wire         csr_ack;
  wire  [31:0] csr_rdata;
  wire  [15:0] scan_out;

  bit no_reset;
  int core_reset_edges;
  int config_reset_edges;
  int power_up_config_edges;
  int core_edges;
  int config_edges;
  int core_checks;
  int config_checks;
  int core_errors;
  int config_errors;

  `TOP_MODULE dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .tx_tdata(32'h0),
    .tx_tvalid(1'b0),
    .tx_tuser(1'b0),
    .rx_tdata(32'h0),
    .rx_tvalid(1'b0),
    .rx_tuser(1'b0),
    .out_tdata(out_tdata),
    .out_tvalid(out_tvalid),
    .out_tuser(out_tuser),
    .csr_req(1'b0),
    .csr_we(1'b0),
    .csr_addr(16'h0),
    .csr_wdata(32'h0),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .scan_en(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  `include "storage_probes.vh"

  initial begin
    $timeformat(-9, 2, " ns", 10);
  end

  // clocks
  always #(CORE_PERIOD / 2) clk = !clk;

  initial begin
    #(CONFIG_OFFSET);
    forever #(CONFIG_PERIOD / 2) cfg_clk = !cfg_clk;
  end

  // resets, by default each sampled low at one edge of its clock
  initial begin
    no_reset = $test$plusargs("no_reset");
    if (!$value$plusargs("core_reset_edges=%d", core_reset_edges)) begin
      core_reset_edges = 1;
    end
    if (!$value$plusargs("config_reset_edges=%d", config_reset_edges)) begin
      config_reset_edges = 1;
    end
    if (!$value$plusargs("power_up_config_edges=%d", power_up_config_edges)) begin
      power_up_config_edges = 3;
    end
    if (!no_reset) begin
      rst_n = 1'b0;
      cfg_rst_n = 1'b0;
    end
    repeat (core_reset_edges) @(posedge clk);

    // at power-up rst_n stays low until the register port has taken its reset values
    while (config_edges < power_up_config_edges) begin
      @(posedge clk);
    end
    #(CORE_PERIOD / 2) rst_n = 1'b1;
  end

  initial begin
    repeat (config_reset_edges) @(posedge cfg_clk);
    #(CONFIG_PERIOD / 2) cfg_rst_n = 1'b1;
  end

  // outputs, strobed just before each edge of their own clock
  always @(posedge clk) begin
    core_edges++;
  end

  always @(posedge cfg_clk) begin
    config_edges++;
  end

  initial begin
    forever begin
      @(negedge clk);
      #(CORE_PERIOD / 2 - 0.05);
      if (core_edges >= CHECK_FROM_EDGE) begin
        core_checks++;
        if ({out_tvalid, out_tuser, out_tdata} !== '0) begin
          if (core_errors < 5) begin
            $display("%t  out_tvalid %b  out_tuser %b  out_tdata %h", $realtime, out_tvalid, out_tuser, out_tdata);
          end
          core_errors++;
        end
      end
    end
  end

  initial begin
    forever begin
      @(negedge cfg_clk);
      #(CONFIG_PERIOD / 2 - 0.05);
      if (config_edges >= CHECK_FROM_EDGE) begin
        config_checks++;
        if ({csr_ack, csr_rdata} !== '0) begin
          if (config_errors < 5) begin
            $display("%t  csr_ack %b  csr_rdata %h", $realtime, csr_ack, csr_rdata);
          end
          config_errors++;
        end
      end
    end
  end

  // report
  initial begin
    int file;
    int flops;
    int latches;
    string list;

    #(CONFIG_OFFSET + CONFIG_CYCLES * CONFIG_PERIOD);
    if (!$value$plusargs("unknown_list=%s", list)) begin
      list = "unknown_storage.txt";
    end
    file = $fopen(list, "w");
    count_unknown(flops, latches, file);
    $fclose(file);
    if (no_reset) begin
      $display("resets never asserted");
    end else begin
      $display("edges sampled low  rst_n %0d of clk, cfg_rst_n %0d of cfg_clk, rst_n released after cfg_clk edge %0d",
        core_reset_edges, config_reset_edges, power_up_config_edges);
    end
    $display("clk outputs        %0d strobes, %0d with out_tvalid, out_tuser or out_tdata unknown or high", core_checks,
             core_errors);
    $display("cfg_clk outputs    %0d strobes, %0d with csr_ack or csr_rdata unknown or high", config_checks,
             config_errors);
    $display("scan_out           %b", scan_out);
    $display("unknown at %0t %0d of %0d flip-flops, %0d of %0d latches", $time, flops, FLOPS, latches, LATCHES);
    if (core_errors == 0 && config_errors == 0 && core_checks > 0 && config_checks > 0) begin
      $display("OUTPUTS PASS");
    end else begin
      $display("OUTPUTS FAIL");
    end
    $finish;
  end

endmodule
