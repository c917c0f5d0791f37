module pimc #(
  parameter int TAPS = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic [31:0] tx_tdata,
  input  logic        tx_tvalid,
  input  logic        tx_tuser,
  input  logic [31:0] rx_tdata,
  input  logic        rx_tvalid,
  input  logic        rx_tuser,
  output logic [31:0] out_tdata,
  output logic        out_tvalid,
  output logic        out_tuser,
  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int LATENCY = 20;
  localparam int COEF_BITS = 2 * 2 * TAPS * 2 * 24;

  // memory taps need the update and correlator rules of the derivative's source
  if (TAPS != 1) begin : g_taps_check
    $fatal(1, "pimc builds with TAPS 1 only");
  end

  // reset synchronizers
  logic core_reset_n;
  logic core_reset;
  logic cfg_reset_n;
  logic cfg_reset;

  pimc_sync u_core_reset_sync (
    .clk(clk),
    .rst(1'b0),
    .data(rst_n),
    .synced(core_reset_n)
  );

  pimc_sync u_cfg_reset_sync (
    .clk(cfg_clk),
    .rst(1'b0),
    .data(cfg_rst_n),
    .synced(cfg_reset_n)
  );

  assign core_reset = !core_reset_n;
  assign cfg_reset = !cfg_reset_n;

  // input registers
  logic        tx_valid;
  logic        tx_branch;
  logic [31:0] tx_data;
  logic        rx_valid;
  logic        rx_branch;
  logic [31:0] rx_data;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tx_valid <= 1'b0;
      rx_valid <= 1'b0;
    end else begin
      tx_valid <= tx_tvalid;
      rx_valid <= rx_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    tx_branch <= tx_tuser;
    tx_data <= tx_tdata;
    rx_branch <= rx_tuser;
    rx_data <= rx_tdata;
  end

  // receive delay line, rx_delay[k] holds the sample accepted k edges earlier
  logic [31:0] rx_delay [1:LATENCY+1];

  always_ff @(posedge clk) begin
    rx_delay[1] <= rx_data;
    for (int k = 2; k <= LATENCY + 1; k++) begin
      rx_delay[k] <= rx_delay[k-1];
    end
  end

  // register fields
  logic                 coef_freeze;
  logic                 rate_freeze;
  logic                 bypass;
  logic [3:0]           step;
  logic [4:0]           pfloor0;
  logic [4:0]           pfloor1;
  logic [5:0]           kp;
  logic [5:0]           ki;
  logic [31:0]          nominal_step;
  logic [8:0]           lead0;
  logic [8:0]           lead1;
  logic [1:0]           lead_write;
  logic                 coef_write;
  logic [4:0]           coef_index;
  logic [23:0]          coef_wdata;
  logic [COEF_BITS-1:0] coef;

  // buffer and phase accumulators
  logic [1:0]  aligned;
  logic [8:0]  recentre_pos0;
  logic [8:0]  recentre_pos1;
  logic [1:0]  lead_error;
  logic [31:0] acc0;
  logic [31:0] acc1;
  logic        acc_valid;
  logic        acc_branch;
  logic        acc_branch_sel;
  logic        acc_recentre;
  logic [31:0] corr0;
  logic [31:0] corr1;
  logic [31:0] integ0;
  logic [31:0] integ1;

  // read window
  logic        read_valid;
  logic        read_branch;
  logic        read_window_valid;
  logic [11:0] read_frac_phase;
  logic [31:0] win_xm;
  logic [31:0] win_x0;
  logic [31:0] win_x1;
  logic [31:0] win_x2;

  // resampled and basis samples
  logic        stage08_valid;
  logic        stage08_branch;
  logic        stage08_window_valid;
  logic [23:0] stage08_x;
  logic        stage12_branch;
  logic        stage14_valid;
  logic        stage14_branch;
  logic        stage14_window_valid;
  logic [23:0] stage14_b3;
  logic [23:0] stage14_b5;

  // filter taps and residual
  logic                   tap_valid;
  logic                   tap_branch;
  logic [2*TAPS*24-1:0]   tap_basis;
  logic                   stage20_valid;
  logic                   stage20_branch;
  logic [7:0]             stage20_branch_sel;
  logic                   stage20_window_valid;
  logic [31:0]            stage20_residual;
  logic [31:0]            stage20_out;
  logic [31:0]            stage20_estimate;

  pimc_buffer u_buffer (
    .clk(clk),
    .rst(core_reset),
    .tx_valid(tx_valid),
    .tx_branch(tx_branch),
    .tx_data(tx_data),
    .rx_valid(rx_valid),
    .rx_branch(rx_branch),
    .lead0(lead0),
    .lead1(lead1),
    .lead_write(lead_write),
    .acc0(acc0),
    .acc1(acc1),
    .acc_valid(acc_valid),
    .acc_branch(acc_branch),
    .acc_branch_sel(acc_branch_sel),
    .acc_recentre(acc_recentre),
    .aligned(aligned),
    .recentre_pos0(recentre_pos0),
    .recentre_pos1(recentre_pos1),
    .lead_error(lead_error),
    .read_valid(read_valid),
    .read_branch(read_branch),
    .read_window_valid(read_window_valid),
    .read_frac_phase(read_frac_phase),
    .win_xm(win_xm),
    .win_x0(win_x0),
    .win_x1(win_x1),
    .win_x2(win_x2)
  );

  pimc_rate u_rate (
    .clk(clk),
    .rst(core_reset),
    .scan_en(scan_en),
    .rx_valid(rx_valid),
    .rx_branch(rx_branch),
    .aligned(aligned),
    .recentre_pos0(recentre_pos0),
    .recentre_pos1(recentre_pos1),
    .nominal_step(nominal_step),
    .kp(kp),
    .ki(ki),
    .rate_freeze(rate_freeze),
    .res_valid(stage20_valid),
    .res_branch(stage20_branch),
    .res_branch_sel(stage20_branch_sel[1:0]),
    .res_window_valid(stage20_window_valid),
    .residual(stage20_residual),
    .estimate(stage20_estimate),
    .acc0(acc0),
    .acc1(acc1),
    .acc_valid(acc_valid),
    .acc_branch(acc_branch),
    .acc_branch_sel(acc_branch_sel),
    .acc_recentre(acc_recentre),
    .corr0(corr0),
    .corr1(corr1),
    .integ0(integ0),
    .integ1(integ1)
  );

  pimc_farrow u_farrow (
    .clk(clk),
    .rst(core_reset),
    .read_valid(read_valid),
    .read_branch(read_branch),
    .read_window_valid(read_window_valid),
    .read_frac_phase(read_frac_phase),
    .win_xm(win_xm),
    .win_x0(win_x0),
    .win_x1(win_x1),
    .win_x2(win_x2),
    .stage08_valid(stage08_valid),
    .stage08_branch(stage08_branch),
    .stage08_window_valid(stage08_window_valid),
    .stage08_x(stage08_x)
  );

  pimc_basis u_basis (
    .clk(clk),
    .rst(core_reset),
    .stage08_valid(stage08_valid),
    .stage08_branch(stage08_branch),
    .stage08_window_valid(stage08_window_valid),
    .stage08_x(stage08_x),
    .stage12_branch(stage12_branch),
    .stage14_valid(stage14_valid),
    .stage14_branch(stage14_branch),
    .stage14_window_valid(stage14_window_valid),
    .stage14_b3(stage14_b3),
    .stage14_b5(stage14_b5)
  );

  pimc_fir #(
    .TAPS(TAPS)
  ) u_fir (
    .clk(clk),
    .rst(core_reset),
    .stage12_branch(stage12_branch),
    .stage14_valid(stage14_valid),
    .stage14_branch(stage14_branch),
    .stage14_window_valid(stage14_window_valid),
    .stage14_b3(stage14_b3),
    .stage14_b5(stage14_b5),
    .coef(coef),
    .rx_sample(rx_delay[LATENCY+1]),
    .bypass(bypass),
    .tap_valid(tap_valid),
    .tap_branch(tap_branch),
    .tap_basis(tap_basis),
    .stage20_valid(stage20_valid),
    .stage20_branch(stage20_branch),
    .stage20_branch_sel(stage20_branch_sel),
    .stage20_window_valid(stage20_window_valid),
    .stage20_residual(stage20_residual),
    .stage20_out(stage20_out),
    .stage20_estimate(stage20_estimate)
  );

  pimc_nlms #(
    .TAPS(TAPS)
  ) u_nlms (
    .clk(clk),
    .rst(core_reset),
    .scan_en(scan_en),
    .tap_valid(tap_valid),
    .tap_branch(tap_branch),
    .tap_basis(tap_basis),
    .stage20_valid(stage20_valid),
    .stage20_branch(stage20_branch),
    .stage20_branch_sel(stage20_branch_sel[7:2]),
    .stage20_window_valid(stage20_window_valid),
    .stage20_residual(stage20_residual),
    .coef_freeze(coef_freeze),
    .step(step),
    .pfloor0(pfloor0),
    .pfloor1(pfloor1),
    .coef_write(coef_write),
    .coef_index(coef_index),
    .coef_wdata(coef_wdata),
    .coef(coef)
  );

  pimc_csr #(
    .TAPS(TAPS)
  ) u_csr (
    .cfg_clk(cfg_clk),
    .cfg_rst(cfg_reset),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .clk(clk),
    .rst(core_reset),
    .coef_freeze(coef_freeze),
    .rate_freeze(rate_freeze),
    .bypass(bypass),
    .step(step),
    .pfloor0(pfloor0),
    .pfloor1(pfloor1),
    .kp(kp),
    .ki(ki),
    .nominal_step(nominal_step),
    .lead0(lead0),
    .lead1(lead1),
    .lead_write(lead_write),
    .coef_write(coef_write),
    .coef_index(coef_index),
    .coef_wdata(coef_wdata),
    .lead_error(lead_error),
    .aligned(aligned),
    .corr0(corr0),
    .corr1(corr1),
    .integ0(integ0),
    .integ1(integ1),
    .coef(coef)
  );

  // cancelled stream
  assign out_tdata = stage20_out;
  assign out_tvalid = stage20_valid;
  assign out_tuser = stage20_branch;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
