`timescale 1ns/1ps

module pimc_tb;

  localparam int LATENCY = 22;
  localparam int ACK_MIN = 4;
  localparam int ACK_MAX = 6;
  localparam int ACK_TIMEOUT = 40;
  localparam int RESET_ACK_TIMEOUT = 200;
  localparam int QUIET_CYCLES = 64;
  localparam real CFG_OFFSET = 3.3;

  // the case folder as the bench finds it from where it runs
`ifdef CASES
  localparam string CASE_FOLDER = `CASES;
`else
  localparam string CASE_FOLDER = "tests/cases/";
`endif

  localparam logic [15:0] ID_ADDR = 16'h0000;
  localparam logic [15:0] CONFIG_ADDR = 16'h0001;
  localparam logic [15:0] CONTROL_ADDR = 16'h0004;
  localparam logic [15:0] STATUS_ADDR = 16'h0005;
  localparam logic [15:0] STEP_ADDR = 16'h0008;
  localparam logic [15:0] PFLOOR_ADDR = 16'h0009;
  localparam logic [15:0] RATE_GAIN_ADDR = 16'h000A;
  localparam logic [15:0] NOMINAL_STEP_ADDR = 16'h000B;
  localparam logic [15:0] LEAD0_ADDR = 16'h0010;
  localparam logic [15:0] LEAD1_ADDR = 16'h0011;
  localparam logic [15:0] CORR0_ADDR = 16'h0014;
  localparam logic [15:0] CORR1_ADDR = 16'h0015;
  localparam logic [15:0] INTEG0_ADDR = 16'h0016;
  localparam logic [15:0] INTEG1_ADDR = 16'h0017;

  localparam logic [31:0] ID_VALUE = 32'h5049_4D43;
  localparam logic [31:0] STEP_RESET = 32'h0000_0004;
  localparam logic [31:0] PFLOOR_RESET = 32'h0000_0A0A;
  localparam logic [31:0] RATE_GAIN_RESET = 32'h0000_1810;
  localparam logic [31:0] NOMINAL_STEP_RESET = 32'h0080_0000;
  localparam logic [31:0] LEAD_RESET = 32'h0000_0100;

  // clocks
  real clk_period = 1.0;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // cfg_clk first rises half a period after 3.3 ns, 0.2 ns before a clk edge at the default period.
  // A vector case can give it another period (its P line), so that its phase to clk walks over the
  // run, and the period is read after the first delay.
  longint cfg_period_ps = 10000;

  initial begin
    #(CFG_OFFSET);
    forever #(cfg_period_ps / 2000.0) cfg_clk = ~cfg_clk;
  end

  // edge times in ps, with clk rising at odd half periods
  function automatic longint clk_ps();
    return longint'(clk_period * 1000.0);
  endfunction

  function automatic longint cfg_edge_ps(input longint number);
    return longint'(CFG_OFFSET * 1000.0) + (number - 1) * cfg_period_ps + cfg_period_ps / 2;
  endfunction

  function automatic longint clk_edges_until(input longint time_ps);
    return (time_ps + clk_ps() / 2) / clk_ps();
  endfunction

  function automatic longint next_clk_gap_ps(input longint time_ps);
    return clk_ps() - (time_ps + clk_ps() / 2) % clk_ps();
  endfunction

  // design under test
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic [31:0] tx_tdata = '0;
  logic        tx_tvalid = 1'b0;
  logic        tx_tuser = 1'b0;
  logic [31:0] rx_tdata = '0;
  logic        rx_tvalid = 1'b0;
  logic        rx_tuser = 1'b0;
  logic        csr_req = 1'b0;
  logic        csr_we = 1'b0;
  logic [15:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [31:0] out_tdata;
  wire         out_tvalid;
  wire         out_tuser;
  wire         csr_ack;
  wire  [31:0] csr_rdata;
  wire  [15:0] scan_out;

  pimc dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .tx_tdata   (tx_tdata),
    .tx_tvalid  (tx_tvalid),
    .tx_tuser   (tx_tuser),
    .rx_tdata   (rx_tdata),
    .rx_tvalid  (rx_tvalid),
    .rx_tuser   (rx_tuser),
    .out_tdata  (out_tdata),
    .out_tvalid (out_tvalid),
    .out_tuser  (out_tuser),
    .csr_req    (csr_req),
    .csr_we     (csr_we),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // failure and pass
  string test_name = "";
  longint cycle = 0;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s: %s (time %0t, clk edge %0d)", test_name, reason, $realtime, cycle);
    $error("%s", reason);
    $finish;
  endtask

  // pseudo-random numbers from a fixed seed, independent of the simulator's seeding
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random32();
    logic [31:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  function automatic logic [31:0] random_sample(input int shift);
    logic [31:0] r;
    logic signed [15:0] i_part;
    logic signed [15:0] q_part;
    r = random32();
    i_part = $signed(r[15:0]) >>> shift;
    q_part = $signed(r[31:16]) >>> shift;
    return {q_part, i_part};
  endfunction

  // expected beats
  typedef struct {
    longint due;
    logic   tuser;
    logic [31:0] tdata;
    bit     check_data;
    longint stim_index;
    logic [31:0] rx;
  } beat_t;

  beat_t  pending[$];
  beat_t  expect_lines[$];
  longint expect_total = -1;
  longint beats_seen = 0;
  longint beat_edges[$];

  // core reset as the design must see it: a reset edge is one whose rst_n sample two edges earlier was low
  logic   rst_seen1 = 1'b1;
  logic   rst_seen2 = 1'b1;
  bit     core_reset_edge = 0;
  bit     core_judging = 0;
  bit     vector_mode = 0;
  bit     tx_since_reset = 0;
  bit     stim_counted = 0;
  longint stim_index = 0;
  longint run_start = 0;
  longint run_length = 0;
  longint best_start = 0;
  longint best_length = 0;

  // COEF_FREEZE and BYPASS at the core after each edge, from the landing edges of the bench's CONTROL writes
  typedef struct {
    longint     landing;
    logic [2:0] value;
  } control_write_t;

  control_write_t control_writes[$];
  logic   freeze_level = 1'b0;
  logic   freeze_after [64] = '{default: 1'b0};
  logic   bypass_level = 1'b0;
  logic   bypass_after [64] = '{default: 1'b0};
  bit     reset_at [64] = '{default: 1'b0};
  bit     sample_at [64] = '{default: 1'b0};
  longint freeze_windows = 0;

  // the update of a sample read at R passes the freeze checks after edges R+20 (issue) and R+24
  // (commit). A freeze that is high after one of the edges R+21 to R+23 and low again after R+24
  // would be the only input on which the stage 22 to 24 checks could decide, so it fails every run.
  task automatic check_freeze_window();
    longint accepted;
    longint read;
    bit     reset_seen;
    accepted = cycle - 27;
    read = accepted + 2;
    if (accepted < 3 || !sample_at[accepted % 64])
      return;
    reset_seen = 0;
    for (longint at = accepted; at <= cycle; at++)
      reset_seen |= reset_at[at % 64];
    if (reset_seen)
      return;
    freeze_windows += 1;
    if (!freeze_after[(read + 20) % 64] && !freeze_after[(read + 24) % 64] &&
        (freeze_after[(read + 21) % 64] || freeze_after[(read + 22) % 64] || freeze_after[(read + 23) % 64]))
      fail($sformatf("COEF_FREEZE high after an edge from R+21 to R+23 and low after R+24 of the sample accepted at edge %0d: the freeze checks of stages 22 to 24 decide",
                     accepted));
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    core_reset_edge = !rst_seen2;
    rst_seen2 = rst_seen1;
    rst_seen1 = rst_n;

    if (core_reset_edge) begin
      freeze_level = 1'b0;
      bypass_level = 1'b0;
    end else if (control_writes.size() != 0 && control_writes[0].landing <= cycle) begin
      freeze_level = control_writes[0].value[0];
      bypass_level = control_writes[0].value[2];
      void'(control_writes.pop_front());
    end
    freeze_after[cycle % 64] = freeze_level;
    bypass_after[cycle % 64] = bypass_level;
    reset_at[cycle % 64] = core_reset_edge;
    sample_at[cycle % 64] = rx_tvalid === 1'b1 && !core_reset_edge;
    check_freeze_window();

    if (core_reset_edge) begin
      core_judging = 1;
      tx_since_reset = 0;
      if (!vector_mode)
        pending.delete();
    end else begin
      if (tx_tvalid)
        tx_since_reset = 1;
      if (rx_tvalid && !vector_mode)
        pending.push_back('{due: cycle + LATENCY, tuser: rx_tuser, tdata: rx_tdata,
                            check_data: !tx_since_reset, stim_index: -1, rx: rx_tdata});
    end

    if (vector_mode && stim_counted) begin
      while (expect_lines.size() != 0 && expect_lines[0].stim_index == stim_index) begin
        beat_t line;
        line = expect_lines.pop_front();
        line.due = cycle + LATENCY;
        line.rx = rx_tdata;
        pending.push_back(line);
      end
      if (expect_lines.size() != 0 && expect_lines[0].stim_index < stim_index)
        fail($sformatf("expect line for stim cycle %0d is out of order", expect_lines[0].stim_index));
    end

    if (vector_mode && stim_counted && rx_tvalid && !core_reset_edge) begin
      if (run_length == 0)
        run_start = cycle;
      run_length = run_length + 1;
      if (run_length > best_length) begin
        best_length = run_length;
        best_start = run_start;
      end
    end else begin
      run_length = 0;
    end
  end

  // output stream check
  logic [31:0] last_tdata = '0;
  logic        last_tuser = 1'b0;
  longint      bypassed_beats = 0;
  longint      other_beats = 0;

  function automatic string beat_text(input beat_t b);
    if (b.stim_index >= 0)
      return $sformatf("stim cycle %0d (accepted at edge %0d)", b.stim_index, b.due - LATENCY);
    return $sformatf("sample accepted at edge %0d", b.due - LATENCY);
  endfunction

  always @(negedge clk) begin
    if (core_judging) begin
      if (core_reset_edge && (out_tvalid !== 1'b0 || out_tuser !== 1'b0 || out_tdata !== '0))
        fail($sformatf("outputs not low at core reset edge: out_tvalid=%b out_tuser=%b out_tdata=%h",
                       out_tvalid, out_tuser, out_tdata));

      if (out_tvalid === 1'b1) begin
        beat_t b;
        beats_seen = beats_seen + 1;
        if (vector_mode)
          beat_edges.push_back(cycle);
        if (pending.size() == 0)
          fail($sformatf("extra beat %0d at edge %0d: out_tuser=%b out_tdata=%h",
                         beats_seen, cycle, out_tuser, out_tdata));
        b = pending.pop_front();

        // the output register takes BYPASS as it stands after edge R+19, one edge before the beat
        if (bypass_after[(b.due - 1) % 64]) begin
          bypassed_beats = bypassed_beats + 1;
          if (vector_mode && b.tdata !== b.rx)
            fail($sformatf("expect line for %s is %h, not the receive sample %h, with BYPASS set",
                           beat_text(b), b.tdata, b.rx));
          b.tdata = b.rx;
          b.check_data = 1;
        end else if (out_tdata !== b.rx) begin
          other_beats = other_beats + 1;
        end
        if (out_tuser !== b.tuser || (b.check_data && out_tdata !== b.tdata))
          fail($sformatf("beat %0d mismatch for %s: expected tuser=%b tdata=%h, got tuser=%b tdata=%h at edge %0d",
                         beats_seen, beat_text(b), b.tuser, b.check_data ? b.tdata : 32'hx,
                         out_tuser, out_tdata, cycle));
        if (cycle != b.due)
          fail($sformatf("beat %0d latency for %s: expected at edge %0d (%0d cycles), got at edge %0d (%0d cycles)",
                         beats_seen, beat_text(b), b.due, LATENCY, cycle, cycle - (b.due - LATENCY)));
      end else if (out_tvalid !== 1'b0) begin
        fail($sformatf("out_tvalid is %b", out_tvalid));
      end else begin
        if (pending.size() != 0 && pending[0].due <= cycle)
          fail($sformatf("missing beat %0d for %s: expected tuser=%b tdata=%h at edge %0d",
                         beats_seen + 1, beat_text(pending[0]), pending[0].tuser, pending[0].tdata,
                         pending[0].due));
        if (!core_reset_edge && (out_tdata !== last_tdata || out_tuser !== last_tuser))
          fail($sformatf("out_tdata/out_tuser changed without out_tvalid: %b %h -> %b %h",
                         last_tuser, last_tdata, out_tuser, out_tdata));
      end
      last_tdata = out_tdata;
      last_tuser = out_tuser;
    end
  end

  // register port reset as the design must see it, and the handshake check
  longint cfg_cycle = 0;
  logic   cfg_seen1 = 1'b1;
  logic   cfg_seen2 = 1'b1;
  bit     cfg_reset_edge = 0;
  bit     cfg_judging = 0;
  logic   req_at_edge = 1'b0;
  logic   req_before = 1'b0;
  int     ack_rises = 0;
  logic   last_ack = 1'b0;
  logic [31:0] last_rdata = '0;
  int     accesses = 0;
  int     ack_latency_min = 1000;
  int     ack_latency_max = 0;
  longint cfg_edge_clk_cycle = 0;
  longint request_clk_cycle = 0;
  longint request_cfg_cycle = 0;
  logic   request_held = 1'b0;
  int     phase_hits [10] = '{default: 0};
  longint gap_min_ps = 1000000;
  longint gap_max_ps = 0;

  always @(posedge cfg_clk) begin
    real    now_ns;
    longint now_ps;
    longint gap_ps;
    int     tenth;
    cfg_cycle = cfg_cycle + 1;
    cfg_edge_clk_cycle = cycle;
    cfg_reset_edge = !cfg_seen2;
    cfg_seen2 = cfg_seen1;
    cfg_seen1 = cfg_rst_n;
    req_before = req_at_edge;
    req_at_edge = csr_req;

    // every access lands on the third clk edge after the cfg_clk edge that first samples csr_req
    now_ns = $realtime;
    now_ps = longint'(now_ns * 1000.0);
    gap_ps = next_clk_gap_ps(now_ps);
    if (now_ps != cfg_edge_ps(cfg_cycle) || clk_edges_until(now_ps) != cycle)
      fail($sformatf("cfg_clk edge %0d at %0d ps after %0d clk edges, not where the bench predicts it",
                     cfg_cycle, now_ps, cycle));
    if (req_at_edge && !req_before) begin
      if (gap_ps == clk_ps())
        fail("a cfg_clk edge that samples csr_req meets a clk edge");
      ack_rises = 0;
      request_clk_cycle = cycle;
      request_cfg_cycle = cfg_cycle;
      tenth = int'((gap_ps - 1) * 10 / clk_ps());
      phase_hits[tenth] = phase_hits[tenth] + 1;
      gap_min_ps = gap_ps < gap_min_ps ? gap_ps : gap_min_ps;
      gap_max_ps = gap_ps > gap_max_ps ? gap_ps : gap_max_ps;
    end

    // CONTROL writes as the core takes them, for the freeze window check
    if (cfg_reset_edge) begin
      request_held = 1'b0;
    end else begin
      if (csr_req === 1'b1 && !request_held && csr_we === 1'b1 && csr_addr === CONTROL_ADDR)
        control_writes.push_back('{landing: cycle + 3, value: csr_wdata[2:0]});
      request_held = csr_req;
    end
    if (cfg_reset_edge) begin
      cfg_judging = 1;
      ack_rises = 0;
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_judging) begin
      if (csr_ack !== 1'b0 && csr_ack !== 1'b1)
        fail($sformatf("csr_ack is %b", csr_ack));
      if (cfg_reset_edge && csr_ack !== 1'b0)
        fail("csr_ack high at a register port reset edge");
      if (cfg_reset_edge && csr_rdata !== '0)
        fail($sformatf("csr_rdata %h not cleared by the register port reset", csr_rdata));
      if (csr_ack && !last_ack) begin
        if (!req_at_edge)
          fail("csr_ack rose without csr_req");
        ack_rises = ack_rises + 1;
        if (ack_rises > 1)
          fail($sformatf("csr_ack rose twice for one request (address %h)", csr_addr));
      end else if (!cfg_reset_edge && csr_rdata !== last_rdata) begin
        fail($sformatf("csr_rdata changed from %h to %h without an acknowledge", last_rdata, csr_rdata));
      end
      last_ack = csr_ack;
      last_rdata = csr_rdata;
    end
  end

  // register port handshake
  task automatic csr_raise(input logic write, input logic [15:0] address, input logic [31:0] data,
                           output logic [31:0] read_data, input bit timed);
    int waited;
    string access;
    if (write)
      access = "write to";
    else
      access = "read of";
    @(negedge cfg_clk);
    if (csr_ack !== 1'b0)
      fail($sformatf("csr_ack high before a request to %h", address));
    csr_we = write;
    csr_addr = address;
    csr_wdata = write ? data : random32();
    csr_req = 1'b1;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited = waited + 1;
      if (waited > (timed ? ACK_TIMEOUT : RESET_ACK_TIMEOUT))
        fail($sformatf("no csr_ack within %0d cfg_clk cycles for %s %h", waited - 1, access, address));
    end while (csr_ack !== 1'b1);
    if (timed && (waited < ACK_MIN || waited > ACK_MAX))
      fail($sformatf("csr_ack rose %0d cfg_clk cycles after csr_req for %h, expected %0d to %0d",
                     waited, address, ACK_MIN, ACK_MAX));
    if (timed) begin
      ack_latency_min = waited < ack_latency_min ? waited : ack_latency_min;
      ack_latency_max = waited > ack_latency_max ? waited : ack_latency_max;
    end
    if (write && csr_rdata !== '0)
      fail($sformatf("write to %h returned %h on csr_rdata, expected zero", address, csr_rdata));
    read_data = csr_rdata;
    accesses = accesses + 1;
  endtask

  task automatic csr_lower();
    int waited;
    csr_req = 1'b0;
    csr_we = random32() & 1;
    csr_addr = random32();
    csr_wdata = random32();
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited = waited + 1;
      if (waited > ACK_TIMEOUT)
        fail($sformatf("csr_ack still high %0d cfg_clk cycles after csr_req fell", ACK_TIMEOUT));
    end while (csr_ack !== 1'b0);
  endtask

  task automatic csr_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, input bit timed);
    csr_raise(write, address, data, read_data, timed);
    csr_lower();
  endtask

  task automatic csr_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    csr_access(1'b1, address, data, unused, 1'b1);
  endtask

  task automatic csr_read(input logic [15:0] address, output logic [31:0] data);
    csr_access(1'b0, address, '0, data, 1'b1);
  endtask

  task automatic csr_check(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    csr_read(address, data);
    if (data !== expected)
      fail($sformatf("read of %h (%s): expected %h, got %h", address, what, expected, data));
  endtask

  // start from reset
  task automatic start_up(input bit release_core);
    repeat (4) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (3) @(posedge cfg_clk);
    if (release_core) begin
      @(negedge clk);
      rst_n = 1'b1;
      repeat (3) @(negedge clk);
    end
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic set_watchdog(input real limit_ns);
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: run not finished after %0.0f ns", limit_ns));
      end
    join_none
  endtask

  task automatic finish_pass();
    if (pending.size() != 0)
      fail($sformatf("%0d beats missing at the end, first for %s", pending.size(), beat_text(pending[0])));
    $display("%s: %0d beats checked, %0d register accesses (csr_ack after %0d to %0d cfg_clk cycles), %0d clk cycles",
             test_name, beats_seen, accesses, ack_latency_min, ack_latency_max, cycle);
    $display("freeze window checked at %0d receive samples", freeze_windows);
    $display("%0d beats with BYPASS set, %0d others differ from their receive sample", bypassed_beats, other_beats);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // vector cases
  typedef struct {
    byte         kind;
    logic        reset_n;
    logic        tx_valid;
    logic        tx_user;
    logic [31:0] tx_data;
    logic        rx_valid;
    logic        rx_user;
    logic [31:0] rx_data;
    longint      count;
    logic [15:0] address;
    logic [31:0] data;
    int          line;
  } stim_t;

  stim_t stim[$];

  task automatic read_stim(input string path);
    int file;
    string line;
    stim_t s;
    int r, tv, tu, rv, ru;
    logic [31:0] td, rd, count, address, data;
    int line_number;
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot open %s", path));
    line_number = 0;
    while ($fgets(line, file) != 0) begin
      line_number = line_number + 1;
      if (line.len() == 0 || line.getc(0) == "#" || line.getc(0) == "\n")
        continue;
      s = '{default: '0};
      s.kind = line.getc(0);
      s.line = line_number;
      if (s.kind == "C") begin
        if ($sscanf(line, "C %d %d %d %h %d %d %h", r, tv, tu, td, rv, ru, rd) != 7)
          fail($sformatf("%s:%0d: unparsed line", path, line_number));
        s.reset_n = r[0];
        s.tx_valid = tv[0];
        s.tx_user = tu[0];
        s.tx_data = td;
        s.rx_valid = rv[0];
        s.rx_user = ru[0];
        s.rx_data = rd;
      end else if (s.kind == "Q") begin
        if ($sscanf(line, "Q %h", count) != 1)
          fail($sformatf("%s:%0d: unparsed line", path, line_number));
        s.count = count;
      end else if (s.kind == "W" || s.kind == "R" || s.kind == "w" || s.kind == "r") begin
        if ($sscanf(line.substr(1, line.len() - 1), "%h %h", address, data) != 2)
          fail($sformatf("%s:%0d: unparsed line", path, line_number));
        s.address = address[15:0];
        s.data = data;
      end else if (s.kind == "P") begin
        if ($sscanf(line, "P %d", count) != 1 || stim.size() != 0 || count == 0 || count[0] || $realtime != 0)
          fail($sformatf("%s:%0d: a P line gives an even cfg_clk period in ps ahead of every command", path, line_number));
        cfg_period_ps = count;
        continue;
      end else if (s.kind == "A") begin
        if (line.len() > 2 || (line.len() == 2 && line.getc(1) != "\n"))
          fail($sformatf("%s:%0d: unparsed line", path, line_number));
      end else begin
        fail($sformatf("%s:%0d: unknown command", path, line_number));
      end
      stim.push_back(s);
    end
    $fclose(file);
    if (stim.size() == 0)
      fail($sformatf("%s holds no commands", path));
    plan_accesses_in_flight(path);
  endtask

  // an access in flight (w, r) lands at the edge that takes the C line before it. Each one has a
  // stretch of its own after an A line, and the A line keeps the landing offset in count.
  task automatic plan_accesses_in_flight(input string path);
    int     segment;
    longint offset;
    bit     found;
    segment = -1;
    offset = 0;
    found = 0;
    foreach (stim[i]) begin
      byte kind;
      kind = stim[i].kind;
      if (kind == "A" || kind == "W" || kind == "R") begin
        if (segment >= 0 && !found)
          fail($sformatf("%s:%0d: A without an access in flight", path, stim[segment].line));
        segment = kind == "A" ? i : -1;
        offset = 0;
        found = 0;
      end else if (kind == "C") begin
        offset += 1;
      end else if (kind == "Q") begin
        offset += stim[i].count;
      end else begin
        if (segment < 0 || found)
          fail($sformatf("%s:%0d: access in flight not alone after an A", path, stim[i].line));
        if (offset == 0)
          fail($sformatf("%s:%0d: access in flight without a cycle before it", path, stim[i].line));
        stim[segment].count = offset - 1;
        found = 1;
      end
    end
    if (segment >= 0 && !found)
      fail($sformatf("%s:%0d: A without an access in flight", path, stim[segment].line));
  endtask

  task automatic read_expect(input string path);
    int file;
    string line;
    beat_t b;
    int user;
    logic [31:0] data;
    longint index;
    int line_number;
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot open %s", path));
    line_number = 0;
    while ($fgets(line, file) != 0) begin
      line_number = line_number + 1;
      if (line.len() == 0 || line.getc(0) == "#" || line.getc(0) == "\n")
        continue;
      if (line.getc(0) == "E") begin
        if ($sscanf(line, "E %d", expect_total) != 1)
          fail($sformatf("%s:%0d: unparsed line", path, line_number));
        continue;
      end
      if ($sscanf(line, "%d %h %d", user, data, index) != 3)
        fail($sformatf("%s:%0d: unparsed line", path, line_number));
      b.due = 0;
      b.tuser = user[0];
      b.tdata = data;
      b.check_data = 1;
      b.stim_index = index;
      expect_lines.push_back(b);
    end
    $fclose(file);
    if (expect_total < 0)
      fail($sformatf("%s has no final E line", path));
    if (expect_total != expect_lines.size())
      fail($sformatf("%s lists %0d beats but its E line says %0d", path, expect_lines.size(), expect_total));
  endtask

  task automatic drive_idle();
    rst_n = 1'b1;
    tx_tvalid = 1'b0;
    tx_tuser = 1'b0;
    tx_tdata = '0;
    rx_tvalid = 1'b0;
    rx_tuser = 1'b0;
    rx_tdata = '0;
  endtask

  // the request synchronizer's first stage samples at the first clk edge after the cfg_clk edge that
  // takes csr_req, so the core performs the access at the third
  bit in_flight_busy = 0;

  task automatic access_in_flight(input stim_t s, input longint target, input longint landing);
    logic [31:0] data;
    do
      @(negedge cfg_clk);
    while (cfg_cycle < target - 2);
    if (cfg_cycle != target - 2)
      fail($sformatf("%s %h planned for clk edge %0d cannot be requested in time", s.kind, s.address, landing));
    csr_raise(s.kind == "w", s.address, s.data, data, 1'b1);
    if (request_cfg_cycle != target || request_clk_cycle + 3 != landing)
      fail($sformatf("csr_req for %s %h taken at cfg_clk edge %0d after clk edge %0d, planned at %0d after edge %0d",
                     s.kind, s.address, request_cfg_cycle, request_clk_cycle, target, landing - 3));
    if (s.kind == "r" && data !== s.data)
      fail($sformatf("r %h at clk edge %0d: expected %h, got %h", s.address, landing, s.data, data));
    csr_lower();
    in_flight_busy = 0;
  endtask

  task automatic wait_in_flight();
    while (in_flight_busy) begin
      @(negedge clk);
      drive_idle();
      stim_counted = 0;
    end
  endtask

  // idle until a coming cfg_clk edge lies three clk edges before the landing edge, then request there
  task automatic align_in_flight(input stim_t s, input stim_t access);
    longint target;
    longint start;
    longint landing;
    @(negedge clk);
    drive_idle();
    stim_counted = 0;
    target = cfg_cycle + 3;
    while (clk_edges_until(cfg_edge_ps(target)) + 3 - s.count < cycle + 2)
      target += 1;
    landing = clk_edges_until(cfg_edge_ps(target)) + 3;
    start = landing - s.count;
    in_flight_busy = 1;
    fork
      access_in_flight(access, target, landing);
    join_none
    while (cycle + 2 < start) begin
      @(negedge clk);
      drive_idle();
      stim_counted = 0;
    end
  endtask

  task automatic run_vector_case();
    real budget;
    longint counted;
    logic [31:0] data;
    longint window_beats;
    longint window_first;
    longint window_last;

    vector_mode = 1;
    read_stim({CASE_FOLDER, test_name, ".stim"});
    read_expect({CASE_FOLDER, test_name, ".expect"});

    budget = 0;
    foreach (stim[i]) begin
      if (stim[i].kind == "C")
        budget += 1;
      else if (stim[i].kind == "Q")
        budget += stim[i].count;
      else if (stim[i].kind == "A")
        budget += QUIET_CYCLES + 4 * cfg_period_ps / 1000.0 / clk_period;
      else
        budget += QUIET_CYCLES + 2 * ACK_TIMEOUT * cfg_period_ps / 1000.0 / clk_period;
    end
    set_watchdog(2.0 * (budget + 1000) * clk_period + 2000.0);

    start_up(1'b0);
    counted = 0;
    foreach (stim[i]) begin
      if (stim[i].kind == "C") begin
        @(negedge clk);
        rst_n = stim[i].reset_n;
        tx_tvalid = stim[i].tx_valid;
        tx_tuser = stim[i].tx_user;
        tx_tdata = stim[i].tx_data;
        rx_tvalid = stim[i].rx_valid;
        rx_tuser = stim[i].rx_user;
        rx_tdata = stim[i].rx_data;
        stim_counted = 1;
        stim_index = counted;
        counted += 1;
      end else if (stim[i].kind == "Q") begin
        for (longint n = 0; n < stim[i].count; n++) begin
          @(negedge clk);
          drive_idle();
          stim_counted = 1;
          stim_index = counted;
          counted += 1;
        end
      end else if (stim[i].kind == "w" || stim[i].kind == "r") begin
        continue;
      end else begin
        wait_in_flight();
        for (int n = 0; n < QUIET_CYCLES; n++) begin
          @(negedge clk);
          drive_idle();
          stim_counted = 0;
        end
        if (stim[i].kind == "A") begin
          for (int j = i + 1; j < stim.size(); j++)
            if (stim[j].kind == "w" || stim[j].kind == "r") begin
              align_in_flight(stim[i], stim[j]);
              break;
            end
        end else if (stim[i].kind == "W") begin
          csr_write(stim[i].address, stim[i].data);
        end else begin
          csr_read(stim[i].address, data);
          if (data !== stim[i].data)
            fail($sformatf("R %h after stim cycle %0d: expected %h, got %h", stim[i].address, counted - 1,
                           stim[i].data, data));
        end
      end
    end

    wait_in_flight();
    for (int n = 0; n < QUIET_CYCLES; n++) begin
      @(negedge clk);
      drive_idle();
      stim_counted = 0;
    end
    if (expect_lines.size() != 0)
      fail($sformatf("%0d expected beats refer to stim cycles beyond the last (first: %0d)",
                     expect_lines.size(), expect_lines[0].stim_index));
    if (beats_seen != expect_total)
      fail($sformatf("%0d beats seen, %0d expected", beats_seen, expect_total));

    // a period of no whole number of clk periods must have walked the request across the clk period
    if (cfg_period_ps % clk_ps() != 0) begin
      int phases;
      phases = 0;
      foreach (phase_hits[i])
        if (phase_hits[i] != 0)
          phases += 1;
      $display("cfg_clk period %0d ps: csr_req sampled %0d to %0d ps before the next clk edge, in %0d of 10 tenths of the clk period",
               cfg_period_ps, gap_min_ps, gap_max_ps, phases);
      if (phases != 10)
        fail($sformatf("requests sampled in only %0d of 10 tenths of the clk period", phases));
    end

    if (test_name == "workload") begin
      if (best_length == 0)
        fail("workload has no sustained receive traffic");
      window_first = best_start + LATENCY;
      window_last = best_start + best_length - 1 + LATENCY;
      window_beats = 0;
      foreach (beat_edges[i])
        if (beat_edges[i] >= window_first && beat_edges[i] <= window_last)
          window_beats += 1;
      $display("sustained window: receive samples at edges %0d to %0d, beats at edges %0d to %0d",
               best_start, best_start + best_length - 1, window_first, window_last);
      $display("FIGURE samples_per_cycle %0.4f", real'(window_beats) / real'(best_length));
    end
  endtask

  // stream traffic for the directed runs
  bit          rx_traffic = 0;
  bit          tx_traffic = 0;
  bit          shared_branch = 0;
  bit          single_rx = 0;
  logic        single_rx_branch = 1'b0;
  int          rx_shift = 2;
  int          tx_shift = 1;
  bit          directed = 0;

  always @(negedge clk) begin
    if (directed) begin
      logic branch;
      branch = random32() & 1;
      if (rx_traffic || single_rx) begin
        rx_tvalid = 1'b1;
        rx_tuser = single_rx ? single_rx_branch : branch;
        rx_tdata = random_sample(rx_shift);
        single_rx = 0;
      end else begin
        rx_tvalid = 1'b0;
        rx_tuser = random32() & 1;
        rx_tdata = random32();
      end
      if (tx_traffic) begin
        tx_tvalid = 1'b1;
        tx_tuser = shared_branch ? branch : random32() & 1;
        tx_tdata = random_sample(tx_shift);
      end else begin
        tx_tvalid = 1'b0;
        tx_tuser = random32() & 1;
        tx_tdata = random32();
      end
    end
  end

  task automatic set_traffic(input bit rx, input bit tx);
    @(posedge clk);
    rx_traffic = rx;
    tx_traffic = tx;
  endtask

  task automatic send_rx(input logic branch);
    @(posedge clk);
    single_rx_branch = branch;
    single_rx = 1;
    @(posedge clk);
  endtask

  // register map access
  int taps = 0;

  function automatic logic [15:0] coef_address(input int branch, input int term, input int tap, input int part);
    return 16'h0100 + 16'(32 * branch + 8 * term + 2 * tap + part);
  endfunction

  function automatic logic [31:0] sign_extend24(input logic [31:0] value);
    return {{8{value[23]}}, value[23:0]};
  endfunction

  function automatic int coef_count();
    return 8 * taps;
  endfunction

  function automatic logic [15:0] coef_address_of(input int index);
    return coef_address(index / (4 * taps), (index / (2 * taps)) % 2, (index / 2) % taps, index % 2);
  endfunction

  task automatic read_config();
    logic [31:0] data;
    csr_check(ID_ADDR, ID_VALUE, "ID");
    csr_read(CONFIG_ADDR, data);
    if (data[31:16] !== '0 || data[15:8] !== 8'(LATENCY - 2) || data[7:0] < 1 || data[7:0] > 3)
      fail($sformatf("CONFIG reads %h, expected N = 20 in 15:8 and TAPS 1 to 3 in 7:0", data));
    taps = data[7:0];
  endtask

  task automatic check_reset_values(input string when);
    csr_check(CONTROL_ADDR, '0, {"CONTROL ", when});
    csr_check(STATUS_ADDR, '0, {"STATUS ", when});
    csr_check(STEP_ADDR, STEP_RESET, {"STEP ", when});
    csr_check(PFLOOR_ADDR, PFLOOR_RESET, {"PFLOOR ", when});
    csr_check(RATE_GAIN_ADDR, RATE_GAIN_RESET, {"RATE_GAIN ", when});
    csr_check(NOMINAL_STEP_ADDR, NOMINAL_STEP_RESET, {"NOMINAL_STEP ", when});
    csr_check(LEAD0_ADDR, LEAD_RESET, {"LEAD0 ", when});
    csr_check(LEAD1_ADDR, LEAD_RESET, {"LEAD1 ", when});
    csr_check(CORR0_ADDR, '0, {"CORR0 ", when});
    csr_check(CORR1_ADDR, '0, {"CORR1 ", when});
    csr_check(INTEG0_ADDR, '0, {"INTEG0 ", when});
    csr_check(INTEG1_ADDR, '0, {"INTEG1 ", when});
    for (int i = 0; i < coef_count(); i++)
      csr_check(coef_address_of(i), '0, {"coefficient ", when});
  endtask

  task automatic cfg_reset_pulse(input int low_cycles);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (low_cycles) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  task automatic wait_ack_cycle(input string what);
    int waited;
    waited = 0;
    while (csr_ack !== 1'b0) begin
      @(negedge cfg_clk);
      waited = waited + 1;
      if (waited > ACK_TIMEOUT)
        fail($sformatf("csr_ack did not fall at the register port reset (%s)", what));
    end
    while (csr_ack !== 1'b1) begin
      @(negedge cfg_clk);
      waited = waited + 1;
      if (waited > ACK_TIMEOUT)
        fail($sformatf("%s not acknowledged after the register port reset", what));
    end
  endtask

  // register port reset alone
  task automatic run_csr_reset();
    logic [31:0] data;
    logic [31:0] status;
    longint      bypassed;
    longint      others;
    logic [31:0] coef_values[];
    logic [15:0] unmapped[$];

    start_up(1'b1);
    read_config();
    check_reset_values("after reset");

    // receive traffic alone, so every window is invalid and out_tdata must equal rx_tdata
    set_traffic(1, 0);
    wait_clk(100);

    // writable fields
    csr_write(STEP_ADDR, 32'hFFFF_FFF7);
    csr_check(STEP_ADDR, 32'h0000_0007, "STEP field");
    csr_write(PFLOOR_ADDR, 32'hFFFF_FFFF);
    csr_check(PFLOOR_ADDR, 32'h0000_1F1F, "PFLOOR fields");
    csr_write(RATE_GAIN_ADDR, 32'hFFFF_FFFF);
    csr_check(RATE_GAIN_ADDR, 32'h0000_3F3F, "RATE_GAIN fields");
    csr_write(NOMINAL_STEP_ADDR, 32'h0080_0347);
    csr_check(NOMINAL_STEP_ADDR, 32'h0080_0347, "NOMINAL_STEP");
    csr_write(LEAD0_ADDR, 32'hFFFF_FE40);
    csr_check(LEAD0_ADDR, 32'h0000_0040, "LEAD0 field");
    csr_write(LEAD1_ADDR, 32'h0000_01C0);
    csr_check(LEAD1_ADDR, 32'h0000_01C0, "LEAD1");
    csr_write(CONTROL_ADDR, 32'hFFFF_FFFD);
    csr_check(CONTROL_ADDR, 32'h0000_0005, "CONTROL fields");
    csr_write(CONTROL_ADDR, 32'h0000_0000);
    coef_values = new[coef_count()];
    for (int i = 0; i < coef_count(); i++) begin
      coef_values[i] = random32();
      csr_write(coef_address_of(i), coef_values[i]);
    end
    for (int i = 0; i < coef_count(); i++)
      csr_check(coef_address_of(i), sign_extend24(coef_values[i]), "coefficient written");

    // reset alone in mid-traffic, no request
    cfg_reset_pulse(3);
    wait_clk(40);
    csr_check(STEP_ADDR, 32'h0000_0007, "STEP after register port reset");
    csr_check(PFLOOR_ADDR, 32'h0000_1F1F, "PFLOOR after register port reset");
    csr_check(NOMINAL_STEP_ADDR, 32'h0080_0347, "NOMINAL_STEP after register port reset");
    for (int i = 0; i < coef_count(); i++)
      csr_check(coef_address_of(i), sign_extend24(coef_values[i]), "coefficient after register port reset");

    // request raised while the register port is in reset
    fork
      begin
        cfg_reset_pulse(6);
      end
      begin
        repeat (4) @(negedge cfg_clk);
        csr_access(1'b1, STEP_ADDR, 32'h0000_0003, data, 1'b0);
      end
    join
    csr_check(STEP_ADDR, 32'h0000_0003, "STEP written by a request raised during register port reset");

    // reset taken before csr_ack, with csr_req held across it
    fork
      begin
        csr_access(1'b1, STEP_ADDR, 32'h0000_000A, data, 1'b0);
      end
      begin
        @(posedge csr_req);
        cfg_rst_n = 1'b0;
        repeat (3) @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join
    csr_check(STEP_ADDR, 32'h0000_000A, "STEP written across a register port reset");

    coef_values[0] = random32();
    fork
      begin
        csr_access(1'b1, coef_address_of(0), coef_values[0], data, 1'b0);
      end
      begin
        @(posedge csr_req);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b0;
        repeat (2) @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join
    csr_check(coef_address_of(0), sign_extend24(coef_values[0]), "coefficient written across a register port reset");

    // reset with csr_ack high: csr_ack falls, and the held request starts a new access
    csr_raise(1'b0, NOMINAL_STEP_ADDR, '0, data, 1'b1);
    if (data !== 32'h0080_0347)
      fail($sformatf("NOMINAL_STEP read %h, expected 00800347", data));
    cfg_reset_pulse(2);
    wait_ack_cycle("held read request");
    if (csr_rdata !== 32'h0080_0347)
      fail($sformatf("NOMINAL_STEP read after the register port reset returned %h", csr_rdata));
    csr_lower();

    csr_raise(1'b1, PFLOOR_ADDR, 32'h0000_0C0D, data, 1'b1);
    cfg_reset_pulse(2);
    wait_ack_cycle("held write request");
    csr_lower();
    csr_check(PFLOOR_ADDR, 32'h0000_0C0D, "PFLOOR written twice across a register port reset");

    // access in the first cfg_clk cycle after the reset ends
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge cfg_clk);
    csr_write(STEP_ADDR, 32'h0000_0005);
    csr_check(STEP_ADDR, 32'h0000_0005, "STEP written in the first cycle after a register port reset");
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge cfg_clk);
    csr_check(STEP_ADDR, 32'h0000_0005, "STEP read in the first cycle after a register port reset");

    // unmapped addresses read zero, ignore writes and are acknowledged
    unmapped = '{16'h0002, 16'h0003, 16'h0006, 16'h0007, 16'h000C, 16'h000F, 16'h0012, 16'h0013,
                 16'h0018, 16'h001F, 16'h0020, 16'h00FF, 16'h0110, 16'h0117, 16'h0138, 16'h0140,
                 16'h0200, 16'h1008, 16'h8008, 16'h8100, 16'hFFFF};
    for (int tap = taps; tap < 4; tap++)
      for (int part = 0; part < 2; part++) begin
        unmapped.push_back(coef_address(0, 0, tap, part));
        unmapped.push_back(coef_address(1, 1, tap, part));
      end
    foreach (unmapped[i]) begin
      csr_write(unmapped[i], random32() | 32'h0000_0001);
      csr_check(unmapped[i], '0, "unmapped address");
    end
    csr_check(STEP_ADDR, 32'h0000_0005, "STEP after writes to unmapped addresses");
    for (int i = 0; i < coef_count(); i++)
      csr_check(coef_address_of(i), sign_extend24(coef_values[i]), "coefficient after writes to unmapped addresses");

    // read-only registers ignore writes
    csr_write(ID_ADDR, 32'h1234_5678);
    csr_check(ID_ADDR, ID_VALUE, "ID after a write");
    csr_write(CONFIG_ADDR, 32'hFFFF_FFFF);
    csr_read(CONFIG_ADDR, data);
    if (data !== {16'h0000, 8'(LATENCY - 2), 8'(taps)})
      fail($sformatf("CONFIG reads %h after a write", data));
    csr_write(CORR0_ADDR, 32'h0101_0101);
    csr_write(CORR1_ADDR, 32'h0202_0202);
    csr_write(INTEG0_ADDR, 32'h0303_0303);
    csr_write(INTEG1_ADDR, 32'h0404_0404);
    csr_check(CORR0_ADDR, '0, "CORR0 after a write, no valid window since reset");
    csr_check(CORR1_ADDR, '0, "CORR1 after a write, no valid window since reset");
    csr_check(INTEG0_ADDR, '0, "INTEG0 after a write, no valid window since reset");
    csr_check(INTEG1_ADDR, '0, "INTEG1 after a write, no valid window since reset");

    // status with the streams idle, after both read positions have run into their write pointers
    set_traffic(0, 0);
    wait_clk(40);
    csr_read(STATUS_ADDR, status);
    if (status[1:0] !== 2'b11 || (status & ~32'h0000_0033) !== '0)
      fail($sformatf("STATUS reads %h, expected both LEAD_ERR bits after a lead overrun", status));
    csr_write(STATUS_ADDR, 32'hFFFF_FFCC);
    csr_check(STATUS_ADDR, status, "STATUS after a write of zeros to its RW1C bits");
    csr_write(STATUS_ADDR, 32'h0000_0001);
    csr_check(STATUS_ADDR, status & ~32'h0000_0001, "STATUS after clearing LEAD_ERR0");
    csr_write(STATUS_ADDR, 32'h0000_0002);
    csr_check(STATUS_ADDR, status & ~32'h0000_0003, "STATUS after clearing LEAD_ERR1");
    csr_write(LEAD0_ADDR, LEAD_RESET);
    csr_read(STATUS_ADDR, data);
    if (data[4] !== 1'b0)
      fail($sformatf("STATUS reads %h, ALIGNED0 not cleared by a LEAD0 write", data));
    send_rx(1'b0);
    wait_clk(40);
    csr_read(STATUS_ADDR, data);
    if (data[4] !== 1'b1 || data[0] !== 1'b0)
      fail($sformatf("STATUS reads %h, expected ALIGNED0 set and no LEAD_ERR0 after one sample", data));
    wait_clk(40);

    // reset alone in full traffic with BYPASS set; both freeze bits hold the written coefficients, so the
    // beats are cancelled once BYPASS is cleared
    csr_write(LEAD0_ADDR, 32'h0000_0040);
    csr_write(LEAD1_ADDR, 32'h0000_0040);
    csr_write(CONTROL_ADDR, 32'h0000_0007);
    shared_branch = 1;
    set_traffic(1, 1);
    wait_clk(300);
    bypassed = bypassed_beats;
    cfg_reset_pulse(3);
    wait_clk(40);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge cfg_clk);
    csr_check(CONTROL_ADDR, 32'h0000_0007, "CONTROL read in the first cycle after a register port reset");
    wait_clk(100);
    if (bypassed_beats - bypassed < 200)
      fail($sformatf("only %0d beats with BYPASS set across the register port resets", bypassed_beats - bypassed));
    csr_write(CONTROL_ADDR, 32'h0000_0003);
    others = other_beats;
    wait_clk(300);
    if (other_beats - others < 200)
      fail($sformatf("only %0d beats differ from their receive sample after BYPASS was cleared", other_beats - others));
    set_traffic(0, 0);
    wait_clk(40);
  endtask

  // core reset alone against register accesses
  task automatic run_core_reset_csr();
    logic [31:0] data;
    logic [31:0] value;
    logic [15:0] address;
    int          outcome_written;
    int          outcome_reset;
    longint      bypassed;
    longint      others;

    start_up(1'b1);
    read_config();
    set_traffic(1, 0);
    wait_clk(60);

    // first half of a write: the request arrives during the core reset
    csr_write(STEP_ADDR, 32'h0000_0009);
    csr_check(STEP_ADDR, 32'h0000_0009, "STEP");
    @(negedge clk);
    rst_n = 1'b0;
    set_traffic(1, 1);
    wait_clk(5);
    fork
      begin
        csr_access(1'b1, STEP_ADDR, 32'h0000_000B, data, 1'b0);
      end
      begin
        @(posedge csr_req);
        repeat (70) begin
          @(negedge cfg_clk);
          if (csr_ack !== 1'b0)
            fail("csr_ack rose while the core was in reset");
        end
        set_traffic(1, 0);
        wait_clk(2);
        rst_n = 1'b1;
      end
    join
    csr_check(STEP_ADDR, 32'h0000_000B, "STEP written by a request that arrived during core reset");
    check_reset_values_after_step();

    // first half of a read: returns the reset value
    csr_write(PFLOOR_ADDR, 32'h0000_0505);
    @(negedge clk);
    rst_n = 1'b0;
    wait_clk(5);
    fork
      begin
        csr_access(1'b0, PFLOOR_ADDR, '0, data, 1'b0);
      end
      begin
        @(posedge csr_req);
        repeat (8) begin
          @(negedge cfg_clk);
          if (csr_ack !== 1'b0)
            fail("csr_ack rose while the core was in reset");
        end
        rst_n = 1'b1;
      end
    join
    if (data !== PFLOOR_RESET)
      fail($sformatf("PFLOOR read during core reset returned %h, expected the reset value %h", data, PFLOOR_RESET));

    // second half of a write: done raised, csr_req still high
    csr_raise(1'b1, STEP_ADDR, 32'h0000_000C, data, 1'b1);
    @(negedge clk);
    rst_n = 1'b0;
    wait_clk(20);
    rst_n = 1'b1;
    repeat (6) begin
      @(negedge cfg_clk);
      if (csr_ack !== 1'b1)
        fail("csr_ack fell during a core reset with csr_req high");
    end
    csr_lower();
    csr_check(STEP_ADDR, STEP_RESET, "STEP after a core reset in the second half of its write");

    // second half of a read
    csr_write(STEP_ADDR, 32'h0000_000D);
    csr_raise(1'b0, STEP_ADDR, '0, data, 1'b1);
    if (data !== 32'h0000_000D)
      fail($sformatf("STEP read %h, expected 0000000d", data));
    @(negedge clk);
    rst_n = 1'b0;
    wait_clk(20);
    rst_n = 1'b1;
    repeat (6) begin
      @(negedge cfg_clk);
      if (csr_ack !== 1'b1 || csr_rdata !== 32'h0000_000D)
        fail($sformatf("csr_ack %b csr_rdata %h during a core reset in the second half of a read",
                       csr_ack, csr_rdata));
    end
    csr_lower();
    csr_check(STEP_ADDR, STEP_RESET, "STEP after a core reset in the second half of a read");

    // core reset at offsets across a write, where the crossing decides the outcome
    address = coef_address(1, 1, taps - 1, 1);
    outcome_written = 0;
    outcome_reset = 0;
    for (int offset = 0; offset < 48; offset += 3) begin
      value = 32'h0000_1000 + 32'(offset) * 32'h0001_0111;
      fork
        begin
          csr_access(1'b1, address, value, data, 1'b0);
        end
        begin
          @(posedge csr_req);
          wait_clk(offset);
          rst_n = 1'b0;
          wait_clk(6);
          rst_n = 1'b1;
        end
      join
      csr_read(address, data);
      if (data === sign_extend24(value))
        outcome_written += 1;
      else if (data === '0)
        outcome_reset += 1;
      else
        fail($sformatf("coefficient %h reads %h after a core reset %0d cycles into its write, expected %h or 0",
                       address, data, offset, sign_extend24(value)));
    end
    $display("core reset across a write: %0d performed after the reset, %0d cleared by it", outcome_written,
             outcome_reset);

    outcome_written = 0;
    outcome_reset = 0;
    for (int offset = 1; offset < 48; offset += 3) begin
      value = 32'h0000_2000 + 32'(offset) * 32'h0001_0011;
      csr_write(address, value);
      fork
        begin
          csr_access(1'b0, address, '0, data, 1'b0);
        end
        begin
          @(posedge csr_req);
          wait_clk(offset);
          rst_n = 1'b0;
          wait_clk(6);
          rst_n = 1'b1;
        end
      join
      if (data === sign_extend24(value))
        outcome_written += 1;
      else if (data === '0)
        outcome_reset += 1;
      else
        fail($sformatf("coefficient %h read %h with a core reset %0d cycles into the read, expected %h or 0",
                       address, data, offset, sign_extend24(value)));
    end
    $display("core reset across a read: %0d returned the value, %0d the reset value", outcome_written,
             outcome_reset);

    // access in the first cycles after the core reset ends
    for (int offset = 0; offset < 14; offset++) begin
      value = 32'h0000_3000 + 32'(offset) * 32'h0001_0101;
      @(negedge clk);
      rst_n = 1'b0;
      wait_clk(4);
      fork
        begin
          csr_access(1'b1, address, value, data, 1'b0);
        end
        begin
          @(posedge csr_req);
          wait_clk(offset);
          rst_n = 1'b1;
        end
      join
      csr_check(address, sign_extend24(value), $sformatf("coefficient written as the core reset ends (%0d)", offset));
      csr_write(PFLOOR_ADDR, 32'h0000_0101);
      @(negedge clk);
      rst_n = 1'b0;
      wait_clk(4);
      fork
        begin
          csr_access(1'b0, PFLOOR_ADDR, '0, data, 1'b0);
        end
        begin
          @(posedge csr_req);
          wait_clk(offset);
          rst_n = 1'b1;
        end
      join
      if (data !== PFLOOR_RESET)
        fail($sformatf("PFLOOR read as the core reset ends (%0d) returned %h, expected %h", offset, data,
                       PFLOOR_RESET));
    end

    check_reset_values_after_step();
    csr_check(ID_ADDR, ID_VALUE, "ID");

    // core reset alone in full traffic with BYPASS set, and a CONTROL read as the reset ends
    shared_branch = 1;
    set_traffic(1, 1);
    for (int offset = 0; offset < 14; offset += 3) begin
      csr_write(LEAD0_ADDR, 32'h0000_0040);
      csr_write(LEAD1_ADDR, 32'h0000_0040);
      csr_write(CONTROL_ADDR, 32'h0000_0004);
      bypassed = bypassed_beats;
      wait_clk(100);
      if (bypassed_beats - bypassed < 90)
        fail($sformatf("only %0d beats with BYPASS set before core reset %0d", bypassed_beats - bypassed, offset));
      @(negedge clk);
      rst_n = 1'b0;
      wait_clk(4);
      fork
        begin
          csr_access(1'b0, CONTROL_ADDR, '0, data, 1'b0);
        end
        begin
          @(posedge csr_req);
          wait_clk(offset);
          rst_n = 1'b1;
        end
      join
      if (data !== '0)
        fail($sformatf("CONTROL read as the core reset ends (%0d) returned %h, expected 0", offset, data));
    end

    // the same traffic gives cancelled beats once the core has adapted
    csr_write(LEAD0_ADDR, 32'h0000_0040);
    csr_write(LEAD1_ADDR, 32'h0000_0040);
    wait_clk(1500);
    others = other_beats;
    wait_clk(300);
    if (other_beats - others < 200)
      fail($sformatf("only %0d beats differ from their receive sample after the core reset", other_beats - others));
    set_traffic(0, 0);
    wait_clk(40);
  endtask

  task automatic check_reset_values_after_step();
    csr_check(PFLOOR_ADDR, PFLOOR_RESET, "PFLOOR after core reset");
    csr_check(RATE_GAIN_ADDR, RATE_GAIN_RESET, "RATE_GAIN after core reset");
    csr_check(LEAD0_ADDR, LEAD_RESET, "LEAD0 after core reset");
    csr_check(CONTROL_ADDR, '0, "CONTROL after core reset");
  endtask

  // adaptation freeze against register writes
  task automatic read_coefficients(ref logic [31:0] values[]);
    values = new[coef_count()];
    for (int i = 0; i < coef_count(); i++)
      csr_read(coef_address_of(i), values[i]);
  endtask

  task automatic check_coefficients(ref logic [31:0] values[], input string what);
    for (int i = 0; i < coef_count(); i++)
      csr_check(coef_address_of(i), values[i], what);
  endtask

  task automatic require_change(ref logic [31:0] earlier[], ref logic [31:0] later[], input string what);
    bit changed[2];
    changed[0] = 0;
    changed[1] = 0;
    for (int i = 0; i < coef_count(); i++)
      if (earlier[i] !== later[i])
        changed[i / (4 * taps)] = 1;
    if (!changed[0] || !changed[1])
      fail($sformatf("no coefficient of branch %0d changed %s", changed[0] ? 1 : 0, what));
  endtask

  function automatic string loop_name(input int index);
    case (index)
      0: return "INTEG0";
      1: return "INTEG1";
      2: return "CORR0";
      default: return "CORR1";
    endcase
  endfunction

  task automatic read_loop(output logic [31:0] values[4]);
    csr_read(INTEG0_ADDR, values[0]);
    csr_read(INTEG1_ADDR, values[1]);
    csr_read(CORR0_ADDR, values[2]);
    csr_read(CORR1_ADDR, values[3]);
  endtask

  task automatic run_freeze_directed();
    logic [31:0] first[];
    logic [31:0] second[];
    logic [31:0] written[];
    logic [31:0] loop_a[4];
    logic [31:0] loop_b[4];
    logic [31:0] loop_c[4];

    start_up(1'b1);
    read_config();
    shared_branch = 1;
    tx_shift = 0;
    set_traffic(1, 1);
    wait_clk(1500);

    // adaptation is running
    read_coefficients(first);
    wait_clk(300);
    read_coefficients(second);
    require_change(first, second, "with adaptation running");

    // coefficient freeze in mid-traffic, then writes while the traffic keeps running; three
    // episodes, because what a faulty design leaves in a stalled pipeline depends on the cycle
    // at which the freeze lands
    written = new[coef_count()];
    for (int episode = 0; episode < 3; episode++) begin
      wait_clk(37 + 101 * episode);
      csr_write(CONTROL_ADDR, 32'h0000_0001);
      for (int i = 0; i < coef_count(); i++) begin
        logic [31:0] r;
        r = random32();
        written[i] = {{13{r[18]}}, r[18:0]};
        csr_write(coef_address_of(i), {r[31:24], written[i][23:0]});
        csr_check(coef_address_of(i), written[i], "coefficient written while frozen");
      end
      check_coefficients(written, "coefficients while frozen, traffic running");
      wait_clk(300);
      check_coefficients(written, "coefficients later while frozen, traffic running");
      if (episode < 2) begin
        csr_write(CONTROL_ADDR, 32'h0000_0000);
        wait_clk(300);
        read_coefficients(second);
        require_change(written, second, "after freeze released in mid-traffic");
      end
    end

    // release with the streams idle: nothing held from before the freeze may land
    set_traffic(0, 0);
    wait_clk(60);
    csr_write(CONTROL_ADDR, 32'h0000_0000);
    wait_clk(200);
    check_coefficients(written, "coefficients after freeze released with streams idle");

    // adaptation resumes
    set_traffic(1, 1);
    wait_clk(600);
    read_coefficients(second);
    require_change(written, second, "after freeze released and traffic resumed");

    // rate freeze in mid-traffic, twice. The coefficients are held large meanwhile: with receive
    // samples that the transmit samples do not explain the filter adapts towards zero, and an
    // estimate that weak gives the rate loop no correlation.
    csr_write(CONTROL_ADDR, 32'h0000_0001);
    for (int i = 0; i < coef_count(); i++)
      csr_write(coef_address_of(i), 32'h0040_0000);
    for (int episode = 0; episode < 2; episode++) begin
      read_loop(loop_a);
      wait_clk(300);
      read_loop(loop_b);
      if (loop_a == loop_b)
        fail("rate loop registers did not move with the loop running");
      wait_clk(53 * episode);
      csr_write(CONTROL_ADDR, 32'h0000_0003);
      csr_check(CONTROL_ADDR, 32'h0000_0003, "CONTROL");
      read_loop(loop_a);
      wait_clk(400);
      read_loop(loop_b);
      wait_clk(400);
      read_loop(loop_c);
      for (int i = 0; i < 4; i++)
        if (loop_a[i] !== loop_b[i] || loop_a[i] !== loop_c[i])
          fail($sformatf("%s moved from %h to %h and %h while RATE_FREEZE was set", loop_name(i), loop_a[i],
                         loop_b[i], loop_c[i]));
      csr_write(CONTROL_ADDR, 32'h0000_0001);
      wait_clk(400);
    end
    read_loop(loop_b);
    if (loop_a == loop_b)
      fail("rate loop registers did not move after RATE_FREEZE was cleared");
    csr_write(CONTROL_ADDR, 32'h0000_0000);

    set_traffic(0, 0);
    wait_clk(60);
  endtask

  // a bad input for the freeze window check, outside the register port's limits: cfg_clk near the
  // clk rate and a second request raised without waiting for csr_ack, so COEF_FREEZE is high for
  // about two clk cycles in full-rate traffic. Not a sign-off run, and it must end in BENCH FAIL.
  task automatic run_fault_freeze_pulse();
    start_up(1'b1);
    cfg_judging = 0;
    set_traffic(1, 1);
    wait_clk(200);
    @(negedge cfg_clk);
    csr_we = 1'b1;
    csr_addr = CONTROL_ADDR;
    csr_wdata = 32'h0000_0001;
    csr_req = 1'b1;
    @(negedge cfg_clk);
    csr_req = 1'b0;
    csr_wdata = 32'h0000_0000;
    @(negedge cfg_clk);
    csr_req = 1'b1;
    @(negedge cfg_clk);
    csr_req = 1'b0;
    wait_clk(100);
    set_traffic(0, 0);
    fail("the short freeze pulse passed the freeze window check");
  endtask

  // run selection
  initial begin
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test given");
    if (test_name == "fault_freeze_pulse") begin
      cfg_period_ps = 1120;
      directed = 1;
      set_watchdog(400000.0 * clk_period);
      run_fault_freeze_pulse();
    end else if (test_name == "csr_reset" || test_name == "core_reset_csr" || test_name == "freeze_directed") begin
      directed = 1;
      set_watchdog(400000.0 * clk_period);
      if (test_name == "csr_reset")
        run_csr_reset();
      else if (test_name == "core_reset_csr")
        run_core_reset_csr();
      else
        run_freeze_directed();
    end else begin
      run_vector_case();
    end
    finish_pass();
  end

endmodule
