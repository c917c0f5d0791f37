`timescale 1ns/1ps

// the script sets the top module from the design file of the source tree
`ifndef TOP_MODULE
`define TOP_MODULE pimc
`endif

module pimc_converge_tb #(
  parameter int TAPS = 1
);

  // pass criteria, tight and broad
  localparam real TIGHT_DEPTH_DB = 45.0;
  localparam int  TIGHT_TAP_BOUND = 100000;
  localparam real TIGHT_INTEG_TOLERANCE = 0.10;
  localparam real BROAD_DEPTH_DB = 30.0;
  localparam int  BROAD_TAP_BOUND = (1 << 18) - 1;
  localparam real BROAD_INTEG_FLOOR = 60.0;
  localparam real BROAD_INTEG_TOLERANCE = 0.25;

  localparam longint CYCLES = 600000;
  localparam longint WINDOW = 100000;
  localparam longint STATUS_CLEAR_CYCLE = 300000;
  localparam longint RX_START = 701;
  localparam int     LEAD = 256;
  localparam int     LATENCY = 22;
  localparam int     DRAIN_CYCLES = 200;
  localparam int     ACK_MIN = 4;
  localparam int     ACK_MAX = 6;
  localparam int     ACK_TIMEOUT = 40;
  localparam real    CFG_OFFSET = 3.3;
  localparam real    WATCHDOG_NS = 700000.0;

  localparam logic [15:0] CONFIG_ADDR = 16'h0001;
  localparam logic [15:0] CONTROL_ADDR = 16'h0004;
  localparam logic [15:0] STATUS_ADDR = 16'h0005;
  localparam logic [15:0] STEP_ADDR = 16'h0008;
  localparam logic [15:0] RATE_GAIN_ADDR = 16'h000A;
  localparam logic [15:0] NOMINAL_STEP_ADDR = 16'h000B;
  localparam logic [15:0] INTEG0_ADDR = 16'h0016;
  localparam logic [15:0] INTEG1_ADDR = 16'h0017;
  localparam logic [15:0] COEF_BASE = 16'h0100;

  localparam logic [31:0] RATE_GAIN_VALUE = 32'h0000_0C03;
  localparam logic [31:0] FROZEN_CONTROL = 32'h0000_0002;
  localparam logic [31:0] LEAD_ERRORS = 32'h0000_0003;

  // transmit signal
  localparam real PI = 3.14159265358979323846;
  localparam real AMPLITUDE [3] = '{0.35, 0.25, 0.20};
  localparam real PHASE [2][3] = '{'{0.1, 1.2, 2.3}, '{0.7, 2.9, 4.1}};

  // clocks
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial forever #0.5 clk = ~clk;

  initial begin
    #(CFG_OFFSET);
    forever #5.0 cfg_clk = ~cfg_clk;
  end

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

  `TOP_MODULE #(
    .TAPS(TAPS)
  ) dut (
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
  string  test_name = "";
  longint edge_count = 0;
  string  misses = "";

  task automatic fail(input string reason);
    $display("BENCH FAIL %s: %s (time %0t, clk edge %0d)", test_name, reason, $realtime, edge_count);
    $error("%s", reason);
    $finish;
    wait (0);
  endtask

  task automatic miss(input string reason);
    misses = misses == "" ? reason : {misses, "; ", reason};
  endtask

  always @(posedge clk)
    edge_count = edge_count + 1;

  // idle values on the register port from a fixed seed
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

  // register port handshake
  task automatic csr_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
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
      if (waited > ACK_TIMEOUT)
        fail($sformatf("no csr_ack within %0d cfg_clk cycles for address %h", ACK_TIMEOUT, address));
    end while (csr_ack !== 1'b1);
    if (waited < ACK_MIN || waited > ACK_MAX)
      fail($sformatf("csr_ack rose %0d cfg_clk cycles after csr_req for %h, expected %0d to %0d",
                     waited, address, ACK_MIN, ACK_MAX));
    if (write && csr_rdata !== '0)
      fail($sformatf("write to %h returned %h on csr_rdata, expected zero", address, csr_rdata));
    if (!write && $isunknown(csr_rdata))
      fail($sformatf("read of %h returned %h", address, csr_rdata));
    read_data = csr_rdata;

    csr_req = 1'b0;
    csr_we = 1'(random32());
    csr_addr = 16'(random32());
    csr_wdata = random32();
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited = waited + 1;
      if (waited > ACK_TIMEOUT)
        fail($sformatf("csr_ack still high %0d cfg_clk cycles after csr_req fell", ACK_TIMEOUT));
    end while (csr_ack !== 1'b0);
  endtask

  task automatic csr_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    csr_access(1'b1, address, data, unused);
  endtask

  task automatic csr_read(input logic [15:0] address, output logic [31:0] data);
    csr_access(1'b0, address, '0, data);
  endtask

  // both resets, the register port first
  task automatic start_up();
    repeat (4) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (3) @(posedge cfg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
  endtask

  task automatic set_watchdog();
    fork
      begin
        #(WATCHDOG_NS);
        fail($sformatf("watchdog: run not finished after %0.0f ns", WATCHDOG_NS));
      end
    join_none
  endtask

  // case from its table
  string case_table = "";
  bit    broad;
  bit    loop_running;
  real   tone [3];
  real   h3_re;
  real   h3_im;
  real   h5_re;
  real   h5_im;
  real   memory;
  real   rate_error;
  real   offset;
  int    step;

  task automatic read_case();
    int    fd;
    int    line_number;
    int    found;
    int    count;
    string line;
    string name;
    string criteria;
    string loop;
    real   ppm;
    real   values [10];
    int    line_step;

    fd = $fopen(case_table, "r");
    if (fd == 0)
      fail($sformatf("cannot open the case table %s", case_table));
    line_number = 0;
    found = 0;
    while ($fgets(line, fd) > 0) begin
      line_number = line_number + 1;
      if (line.len() <= 1 || line.getc(0) == "#")
        continue;
      count = $sscanf(line, "%s %s %s %f %f %f %f %f %f %f %f %f %f %d", name, criteria, loop,
                      values[0], values[1], values[2], values[3], values[4], values[5], values[6],
                      values[7], values[8], values[9], line_step);
      if (count != 14)
        fail($sformatf("%s line %0d not read as a case: %s", case_table, line_number, line));
      if (criteria != "tight" && criteria != "broad")
        fail($sformatf("%s line %0d: criteria %s, expected tight or broad", case_table, line_number,
                       criteria));
      if (loop != "running" && loop != "frozen")
        fail($sformatf("%s line %0d: rate loop %s, expected running or frozen", case_table,
                       line_number, loop));
      if (name != test_name)
        continue;
      found = found + 1;
      broad = criteria == "broad";
      loop_running = loop == "running";
      tone = '{values[0], values[1], values[2]};
      h3_re = values[3];
      h3_im = values[4];
      h5_re = values[5];
      h5_im = values[6];
      memory = values[7];
      ppm = values[8];
      offset = values[9];
      // the step of the case's own line; every line is read, so it is kept only here
      step = line_step;
    end
    $fclose(fd);
    if (found != 1)
      fail($sformatf("%0d cases named %s in %s", found, test_name, case_table));
    if (step < 0 || step > 15)
      fail($sformatf("STEP %0d does not fit its field", step));

    // the rate error is held in ppm and divided, so that +/-100 ppm gives the value of 100.0e-6
    rate_error = ppm / 1.0e6;
    $display("case %s: %s criteria, rate loop %s, tones %0.3f %0.3f %0.3f, h3 %0.3f %0.3f, h5 %0.3f %0.3f",
             test_name, criteria, loop, tone[0], tone[1], tone[2], h3_re, h3_im, h5_re, h5_im);
    $display("case %s: memory %0.3f, e %0.1f ppm, offset %0.2f, STEP %0d", test_name, memory, ppm,
             offset, step);
  endtask

  function automatic void transmit_value(input int branch, input real position, output real re,
                                         output real im);
    real angle;
    re = 0.0;
    im = 0.0;
    for (int i = 0; i < 3; i++) begin
      angle = 2.0 * PI * tone[i] * position + PHASE[branch][i];
      re = re + AMPLITUDE[i] * $cos(angle);
      im = im + AMPLITUDE[i] * $sin(angle);
    end
  endfunction

  function automatic logic [15:0] q15(input real value);
    real scaled;
    scaled = $floor(value * 32768.0 + 0.5);
    if (scaled > 32767.0)
      scaled = 32767.0;
    if (scaled < -32768.0)
      scaled = -32768.0;
    return 16'($rtoi(scaled));
  endfunction

  function automatic logic [31:0] transmit_sample(input int branch, input longint index);
    real re;
    real im;
    transmit_value(branch, real'(index), re, im);
    return {q15(im), q15(re)};
  endfunction

  function automatic void intermodulation(input int branch, input real position, output real re,
                                          output real im);
    real vre;
    real vim;
    real power;
    transmit_value(branch, position, vre, vim);
    power = vre * vre + vim * vim;
    re = power * (h3_re * vre - h3_im * vim) + power * power * (h5_re * vre - h5_im * vim);
    im = power * (h3_re * vim + h3_im * vre) + power * power * (h5_re * vim + h5_im * vre);
  endfunction

  function automatic logic [31:0] receive_sample(input int branch, input real position);
    real yre;
    real yim;
    real previous_re;
    real previous_im;
    intermodulation(branch, position, yre, yim);
    if (memory != 0.0) begin
      intermodulation(branch, position - (1.0 + rate_error), previous_re, previous_im);
      yre = yre + memory * previous_re;
      yim = yim + memory * previous_im;
    end
    return {q15(yim), q15(yre)};
  endfunction

  function automatic longint power_of(input logic [31:0] word);
    longint re;
    longint im;
    re = longint'($signed(word[15:0]));
    im = longint'($signed(word[31:16]));
    return re * re + im * im;
  endfunction

  // receive samples in flight
  typedef struct {
    logic        branch;
    logic [31:0] data;
    longint      accepted;
    bit          counted;
  } sample_t;

  sample_t in_flight[$];
  longint  rx_power [2] = '{0, 0};
  longint  out_power [2] = '{0, 0};
  longint  rx_counted [2] = '{0, 0};
  longint  out_counted [2] = '{0, 0};
  longint  beats = 0;
  longint  stream_cycle = 0;

  // output stream
  always @(negedge clk) begin
    sample_t s;
    if (rst_n && $isunknown(out_tvalid))
      fail($sformatf("out_tvalid is %b", out_tvalid));
    if (out_tvalid === 1'b1) begin
      if (in_flight.size() == 0)
        fail("output beat without a receive sample");
      s = in_flight.pop_front();
      if ($isunknown(out_tdata) || $isunknown(out_tuser))
        fail($sformatf("output beat with unknown bits, tdata %h tuser %b", out_tdata, out_tuser));
      if (out_tuser !== s.branch)
        fail($sformatf("output beat of branch %0d for a receive sample of branch %0d", out_tuser, s.branch));
      if (edge_count - s.accepted != longint'(LATENCY))
        fail($sformatf("output beat %0d edges after its receive sample, expected %0d",
                       edge_count - s.accepted, LATENCY));
      if (s.counted) begin
        rx_power[s.branch] = rx_power[s.branch] + power_of(s.data);
        out_power[s.branch] = out_power[s.branch] + power_of(out_tdata);
        out_counted[s.branch] = out_counted[s.branch] + 1;
      end
      beats = beats + 1;
    end
  end

  // streams of the case, one cycle per loop
  task automatic run_streams();
    longint tx_index [2] = '{0, 0};
    longint rx_index [2] = '{0, 0};
    longint pace [2] = '{0, 0};
    real    start [2];
    bit     started [2] = '{0, 0};
    longint numerator;
    longint denominator;
    int     branch;
    sample_t s;

    // the receive pace 1/(1+e) in integers, so it never drifts
    numerator = 1000000000;
    denominator = longint'($floor(1000000000.0 * (1.0 + rate_error) + 0.5));

    for (longint c = 1; c <= CYCLES; c++) begin
      @(negedge clk);
      stream_cycle = c;
      branch = int'(c % 2);
      tx_tvalid = 1'b1;
      tx_tuser = branch[0];
      tx_tdata = transmit_sample(branch, tx_index[branch]);
      rx_tvalid = 1'b0;
      rx_tuser = branch[0];
      rx_tdata = '0;
      if (c >= RX_START) begin
        pace[branch] = pace[branch] + numerator;
        if (pace[branch] >= denominator) begin
          pace[branch] = pace[branch] - denominator;
          if (!started[branch]) begin
            start[branch] = real'(tx_index[branch] - longint'(LEAD)) + offset;
            started[branch] = 1;
          end
          rx_tvalid = 1'b1;
          rx_tdata = receive_sample(branch, real'(rx_index[branch]) * (1.0 + rate_error) + start[branch]);
          rx_index[branch] = rx_index[branch] + 1;
          s.branch = branch[0];
          s.data = rx_tdata;
          s.accepted = edge_count + 1;
          s.counted = c > CYCLES - WINDOW;
          if (s.counted)
            rx_counted[branch] = rx_counted[branch] + 1;
          in_flight.push_back(s);
        end
      end
      tx_index[branch] = tx_index[branch] + 1;
    end

    @(negedge clk);
    tx_tvalid = 1'b0;
    tx_tdata = '0;
    rx_tvalid = 1'b0;
    rx_tdata = '0;
    for (int i = 0; i < DRAIN_CYCLES && in_flight.size() != 0; i++)
      @(negedge clk);
    if (in_flight.size() != 0)
      fail($sformatf("%0d receive samples without an output beat", in_flight.size()));
    $display("streams: %0d cycles, %0d and %0d receive samples, %0d beats", CYCLES, rx_index[0],
             rx_index[1], beats);
  endtask

  // lead errors of the first half cleared, beside the streams
  task automatic clear_lead_errors();
    wait (stream_cycle >= STATUS_CLEAR_CYCLE);
    csr_write(STATUS_ADDR, LEAD_ERRORS);
  endtask

  // end state and criteria
  task automatic judge();
    logic [31:0] data;
    int          integ [2];
    int          coefficient;
    int          peak [2];
    int          outside [2];
    bit          lead_error [2];
    real         cancellation [2];
    real         expected;
    real         margin;
    real         depth_db;
    int          tap_bound;
    bit          taps_checked;

    depth_db = broad ? BROAD_DEPTH_DB : TIGHT_DEPTH_DB;
    tap_bound = broad ? BROAD_TAP_BOUND : TIGHT_TAP_BOUND;
    taps_checked = TAPS > 1 && (!broad || memory == 0.0);

    // a threshold on the command line replaces the case's own, to see the bench fail
    if ($value$plusargs("depth_db=%f", depth_db))
      $display("cancellation threshold %0.1f dB from the command line", depth_db);
    if ($value$plusargs("tap_bound=%d", tap_bound))
      $display("memory-tap bound %0d from the command line", tap_bound);

    for (int b = 0; b < 2; b++) begin
      if (rx_counted[b] == 0 || out_counted[b] != rx_counted[b])
        fail($sformatf("branch %0d: %0d receive samples and %0d beats in the window", b, rx_counted[b],
                       out_counted[b]));
      if (rx_power[b] == 0)
        fail($sformatf("branch %0d: no receive power in the window", b));
      // a silent output counts as half an LSB of power, so the figure stays finite
      if (out_power[b] == 0)
        cancellation[b] = 10.0 * $log10(real'(rx_power[b]) / 0.5);
      else
        cancellation[b] = 10.0 * $log10(real'(rx_power[b]) / real'(out_power[b]));
    end

    csr_read(INTEG0_ADDR, data);
    integ[0] = $signed(data);
    csr_read(INTEG1_ADDR, data);
    integ[1] = $signed(data);
    csr_read(STATUS_ADDR, data);
    lead_error = '{data[0], data[1]};

    peak = '{0, 0};
    outside = '{0, 0};
    for (int b = 0; b < 2; b++) begin
      for (int t = 0; t < 2; t++) begin
        for (int k = 0; k < TAPS; k++) begin
          string line;
          line = $sformatf("coefficient branch %0d term %0d tap %0d:", b, t, k);
          for (int part = 0; part < 2; part++) begin
            csr_read(COEF_BASE + 16'(32 * b + 8 * t + 2 * k + part), data);
            if (data[31:23] != '0 && data[31:23] != '1)
              fail($sformatf("coefficient word %h not sign-extended", data));
            coefficient = $signed(data);
            line = {line, $sformatf(" %0d", coefficient)};
            if (k > 0) begin
              if (coefficient > peak[b] || -coefficient > peak[b])
                peak[b] = coefficient < 0 ? -coefficient : coefficient;
              if (coefficient > tap_bound || coefficient < -tap_bound)
                outside[b] = outside[b] + 1;
            end
          end
          $display("%s", line);
        end
      end
    end

    for (int b = 0; b < 2; b++) begin
      $display("FIGURE cancellation_db%0d %0.2f", b, cancellation[b]);
      $display("FIGURE integ%0d %0d", b, integ[b]);
      if (TAPS > 1)
        $display("FIGURE memory_tap_peak%0d %0d", b, peak[b]);
      $display("FIGURE lead_error%0d %0d", b, lead_error[b]);
    end
    $display("FIGURE cycles %0d", edge_count);

    for (int b = 0; b < 2; b++) begin
      if (taps_checked && outside[b] != 0)
        miss($sformatf("branch %0d: %0d of %0d memory-tap words outside +/-%0d, largest %0d", b,
                       outside[b], 4 * (TAPS - 1), tap_bound, peak[b]));
      if (cancellation[b] < depth_db)
        miss($sformatf("branch %0d: cancellation %0.2f dB below %0.1f dB", b, cancellation[b], depth_db));
      if (broad && lead_error[b])
        miss($sformatf("LEAD_ERR%0d set after its clear at cycle %0d", b, STATUS_CLEAR_CYCLE));
    end

    expected = rate_error * real'(64'd1 << 23);
    if (broad)
      margin = BROAD_INTEG_FLOOR + BROAD_INTEG_TOLERANCE * (expected < 0.0 ? -expected : expected);
    else
      margin = TIGHT_INTEG_TOLERANCE * (expected < 0.0 ? -expected : expected);
    for (int b = 0; b < 2; b++) begin
      if (loop_running) begin
        if (real'(integ[b]) < expected - margin || real'(integ[b]) > expected + margin)
          miss($sformatf("INTEG%0d %0d outside %0.1f +/- %0.1f", b, integ[b], expected, margin));
      end else if (integ[b] != 0) begin
        miss($sformatf("INTEG%0d %0d with the rate loop frozen, expected 0", b, integ[b]));
      end
    end
  endtask

  initial begin
    logic [31:0] data;
    logic [31:0] nominal_step;

    if (!$value$plusargs("test=%s", test_name) || !$value$plusargs("cases=%s", case_table)) begin
      $display("BENCH FAIL: expected +test=NAME and +cases=TABLE");
      $finish;
      wait (0);
    end
    read_case();
    set_watchdog();

    start_up();

    csr_read(CONFIG_ADDR, data);
    if (data[7:0] != 8'(TAPS))
      fail($sformatf("CONFIG reads %h, TAPS %0d expected", data, TAPS));
    csr_write(RATE_GAIN_ADDR, RATE_GAIN_VALUE);
    csr_write(STEP_ADDR, 32'(step));
    if (!loop_running) begin
      nominal_step = 32'(longint'($floor(real'(64'd1 << 23) * (1.0 + rate_error) + 0.5)));
      csr_write(NOMINAL_STEP_ADDR, nominal_step);
      csr_write(CONTROL_ADDR, FROZEN_CONTROL);
    end

    fork
      run_streams();
      clear_lead_errors();
    join
    judge();

    if (misses != "")
      $display("BENCH FAIL %s: %s", test_name, misses);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
