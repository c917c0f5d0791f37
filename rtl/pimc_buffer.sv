module pimc_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        tx_valid,
  input  logic        tx_branch,
  input  logic [31:0] tx_data,
  input  logic        rx_valid,
  input  logic        rx_branch,
  input  logic [8:0]  lead0,
  input  logic [8:0]  lead1,
  input  logic [1:0]  lead_write,
  input  logic [31:0] acc0,
  input  logic [31:0] acc1,
  input  logic        acc_valid,
  input  logic        acc_branch,
  input  logic        acc_branch_sel,
  input  logic        acc_recentre,
  output logic [1:0]  aligned,
  output logic [8:0]  recentre_pos0,
  output logic [8:0]  recentre_pos1,
  output logic [1:0]  lead_error,
  output logic        read_valid,
  output logic        read_branch,
  output logic        read_window_valid,
  output logic [11:0] read_frac_phase,
  output logic [31:0] win_xm,
  output logic [31:0] win_x0,
  output logic [31:0] win_x1,
  output logic [31:0] win_x2
);

  localparam int SELECT_BITS = 160;
  localparam int SELECT_GROUP = 12;
  localparam int BRANCH_COPIES = (SELECT_BITS + SELECT_GROUP - 1) / SELECT_GROUP;

  logic [31:0] acc [2];
  logic [8:0]  lead [2];
  logic [8:0]  recentre_pos [2];

  assign acc[0] = acc0;
  assign acc[1] = acc1;
  assign lead[0] = lead0;
  assign lead[1] = lead1;
  assign recentre_pos0 = recentre_pos[0];
  assign recentre_pos1 = recentre_pos[1];

  // write side
  logic [8:0]  wptr [2];
  logic        full [2];
  logic [31:0] pair [2];
  logic        tx_accept [2];
  logic        write_even [2];
  logic        write_odd [2];
  logic [6:0]  write_address [2];
  logic [63:0] write_word [2];

  for (genvar b = 0; b < 2; b++) begin : g_write
    assign tx_accept[b] = tx_valid && tx_branch == 1'(b);
    assign write_even[b] = tx_accept[b] && wptr[b][0] && !wptr[b][1];
    assign write_odd[b] = tx_accept[b] && wptr[b][0] && wptr[b][1];
    assign write_address[b] = wptr[b][8:2];
    assign write_word[b] = {tx_data, pair[b]};
    assign recentre_pos[b] = wptr[b] - lead[b];

    always_ff @(posedge clk) begin
      if (rst) begin
        wptr[b] <= '0;
        full[b] <= 1'b0;
      end else if (tx_accept[b]) begin
        wptr[b] <= wptr[b] + 9'd1;
        if (wptr[b] == 9'd511) begin
          full[b] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (tx_accept[b] && !wptr[b][0]) begin
        pair[b] <= tx_data;
      end
    end
  end

  // read addresses
  // with n = acc[31:23] + &acc[22:10], the odd bank reads at n[8:2] and the even bank at n[8:2] + n[1],
  // both are formed as acc[31:25] plus one carry bit, which keeps the path to raddr_in short
  logic       read_enable [2];
  logic [6:0] even_address [2];
  logic [6:0] odd_address [2];

  for (genvar b = 0; b < 2; b++) begin : g_read_address
    assign read_enable[b] = acc_valid && acc_branch == 1'(b);
    assign odd_address[b] = acc[b][31:25] + 7'(&acc[b][24:10]);
    assign even_address[b] = acc[b][31:25] + 7'(acc[b][24] || &acc[b][23:10]);
  end

  // banks
  logic [63:0] bank_b0_even_data;
  logic [63:0] bank_b0_odd_data;
  logic [63:0] bank_b1_even_data;
  logic [63:0] bank_b1_odd_data;

  pimc_ram u_bank_b0_even (
    .clk(clk),
    .read_enable(read_enable[0]),
    .read_address(even_address[0]),
    .read_data(bank_b0_even_data),
    .write_enable(write_even[0]),
    .write_address(write_address[0]),
    .write_data(write_word[0])
  );

  pimc_ram u_bank_b0_odd (
    .clk(clk),
    .read_enable(read_enable[0]),
    .read_address(odd_address[0]),
    .read_data(bank_b0_odd_data),
    .write_enable(write_odd[0]),
    .write_address(write_address[0]),
    .write_data(write_word[0])
  );

  pimc_ram u_bank_b1_even (
    .clk(clk),
    .read_enable(read_enable[1]),
    .read_address(even_address[1]),
    .read_data(bank_b1_even_data),
    .write_enable(write_even[1]),
    .write_address(write_address[1]),
    .write_data(write_word[1])
  );

  pimc_ram u_bank_b1_odd (
    .clk(clk),
    .read_enable(read_enable[1]),
    .read_address(odd_address[1]),
    .read_data(bank_b1_odd_data),
    .write_enable(write_odd[1]),
    .write_address(write_address[1]),
    .write_data(write_word[1])
  );

  // read position and lead check, per branch so that only one-bit results and the
  // fractional phase pass through the branch select
  logic [8:0]  previous_pointer [2];
  logic [1:0]  history_good [2];
  logic        read_here [2];
  logic [8:0]  pointer [2];
  logic [11:0] frac_phase [2];
  logic        fetched_good [2];
  logic        from_second [2];
  logic        xm_good [2];
  logic        window_valid [2];

  for (genvar b = 0; b < 2; b++) begin : g_read_check
    logic       round_carry;
    logic [8:0] read_lead;
    logic       lead_legal;
    logic [8:0] pointer_move;
    logic       move_legal;

    // the rounding carry reaches the pointer only when acc[22:10] are all ones
    assign round_carry = &acc[b][22:10];
    assign pointer[b] = acc[b][31:23] + 9'(round_carry);
    assign frac_phase[b] = acc[b][22:11] + 12'(acc[b][10]);
    assign read_lead = wptr[b] - pointer[b];
    assign lead_legal = read_lead >= 9'd8 && read_lead <= 9'd504;
    assign fetched_good[b] = lead_legal && (full[b] || read_lead < wptr[b]);
    assign pointer_move = pointer[b] - previous_pointer[b];
    assign move_legal = pointer_move <= 9'd2;
    assign from_second[b] = pointer_move == 9'd2;
    assign xm_good[b] = pointer[b][0] ? fetched_good[b] : history_good[b][from_second[b]] && move_legal;
    assign window_valid[b] = fetched_good[b] && move_legal && xm_good[b];
    assign read_here[b] = acc_valid && acc_branch == 1'(b);
    assign lead_error[b] = read_here[b] && !lead_legal;

    // a write to the lead register or a lead error wins over a re-centring at the same edge
    always_ff @(posedge clk) begin
      if (rst || lead_write[b] || lead_error[b]) begin
        aligned[b] <= 1'b0;
      end else if (rx_valid && rx_branch == 1'(b)) begin
        aligned[b] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        previous_pointer[b] <= '0;
        history_good[b] <= '0;
      end else if (read_here[b]) begin
        previous_pointer[b] <= pointer[b];
        history_good[b] <= {fetched_good[b], xm_good[b]};
      end
    end
  end

  // stage 0
  logic                     stage00_valid;
  logic                     stage00_window_valid;
  logic                     stage00_branch;
  logic [11:0]              stage00_frac_phase;
  logic                     stage00_pointer_odd;
  logic                     stage00_bank_swap;
  logic                     stage00_from_second;
  (* keep *)
  logic [BRANCH_COPIES-1:0] stage00_branch_sel;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage00_valid <= 1'b0;
      stage00_window_valid <= 1'b0;
    end else begin
      stage00_valid <= acc_valid;
      stage00_window_valid <= !acc_recentre && ((read_here[0] && window_valid[0]) || (read_here[1] && window_valid[1]));
    end
  end

  always_ff @(posedge clk) begin
    stage00_frac_phase <= ({12{read_here[0]}} & frac_phase[0]) | ({12{read_here[1]}} & frac_phase[1]);
    stage00_pointer_odd <= (read_here[0] && pointer[0][0]) || (read_here[1] && pointer[1][0]);
    stage00_bank_swap <= (read_here[0] && pointer[0][1]) || (read_here[1] && pointer[1][1]);
    stage00_from_second <= (read_here[0] && from_second[0]) || (read_here[1] && from_second[1]);
  end

  // branch select copies, kept apart from register merging
  (* keep *)
  always_ff @(posedge clk) begin
    stage00_branch <= acc_branch;
  end

  for (genvar c = 0; c < BRANCH_COPIES; c++) begin : g_stage00_branch_sel
    (* keep *)
    always_ff @(posedge clk) begin
      stage00_branch_sel[c] <= acc_branch_sel;
    end
  end

  assign read_valid = stage00_valid;
  assign read_branch = stage00_branch;
  assign read_window_valid = stage00_window_valid;
  assign read_frac_phase = stage00_frac_phase;

  // branch select
  logic [31:0]            history [2][2];
  logic [31:0]            history_entry [2];
  logic [SELECT_BITS-1:0] branch0_lanes;
  logic [SELECT_BITS-1:0] branch1_lanes;
  logic [SELECT_BITS-1:0] selected_lanes;
  logic [63:0]            even_word;
  logic [63:0]            odd_word;
  logic [31:0]            history_xm;

  assign history_entry[0] = stage00_from_second ? history[0][1] : history[0][0];
  assign history_entry[1] = stage00_from_second ? history[1][1] : history[1][0];
  assign branch0_lanes = {history_entry[0], bank_b0_odd_data, bank_b0_even_data};
  assign branch1_lanes = {history_entry[1], bank_b1_odd_data, bank_b1_even_data};

  for (genvar i = 0; i < SELECT_BITS; i++) begin : g_branch_select
    assign selected_lanes[i] = stage00_branch_sel[i / SELECT_GROUP] ? branch1_lanes[i] : branch0_lanes[i];
  end

  assign {history_xm, odd_word, even_word} = selected_lanes;

  // window
  logic [63:0] low_word;
  logic [63:0] high_word;
  logic [31:0] xm;
  logic [31:0] x0;
  logic [31:0] x1;
  logic [31:0] x2;

  assign low_word = stage00_bank_swap ? odd_word : even_word;
  assign high_word = stage00_bank_swap ? even_word : odd_word;
  assign xm = stage00_pointer_odd ? low_word[31:0] : history_xm;
  assign x0 = stage00_pointer_odd ? low_word[63:32] : low_word[31:0];
  assign x1 = stage00_pointer_odd ? high_word[31:0] : low_word[63:32];
  assign x2 = stage00_pointer_odd ? high_word[63:32] : high_word[31:0];

  assign win_xm = stage00_window_valid ? xm : '0;
  assign win_x0 = stage00_window_valid ? x0 : '0;
  assign win_x1 = stage00_window_valid ? x1 : '0;
  assign win_x2 = stage00_window_valid ? x2 : '0;

  // odd-indexed samples of the window
  for (genvar b = 0; b < 2; b++) begin : g_history
    always_ff @(posedge clk) begin
      if (stage00_valid && stage00_branch_sel[BRANCH_COPIES-1] == 1'(b)) begin
        history[b][0] <= stage00_pointer_odd ? x0 : xm;
        history[b][1] <= stage00_pointer_odd ? x2 : x1;
      end
    end
  end

endmodule
