module pimc_csr #(
  parameter int TAPS = 2
) (
  input  logic                     cfg_clk,
  input  logic                     cfg_rst,
  input  logic                     csr_req,
  input  logic                     csr_we,
  input  logic [15:0]              csr_addr,
  input  logic [31:0]              csr_wdata,
  output logic                     csr_ack,
  output logic [31:0]              csr_rdata,
  input  logic                     clk,
  input  logic                     rst,
  output logic                     coef_freeze,
  output logic                     rate_freeze,
  output logic                     bypass,
  output logic [3:0]               step,
  output logic [4:0]               pfloor0,
  output logic [4:0]               pfloor1,
  output logic [5:0]               kp,
  output logic [5:0]               ki,
  output logic [31:0]              nominal_step,
  output logic [8:0]               lead0,
  output logic [8:0]               lead1,
  output logic [1:0]               lead_write,
  output logic                     coef_write,
  output logic [4:0]               coef_index,
  output logic [23:0]              coef_wdata,
  input  logic [1:0]               lead_error,
  input  logic [1:0]               aligned,
  input  logic [31:0]              corr0,
  input  logic [31:0]              corr1,
  input  logic [31:0]              integ0,
  input  logic [31:0]              integ1,
  input  logic [2*2*TAPS*2*24-1:0] coef
);

  localparam int COEFS = 2 * 2 * TAPS * 2;
  localparam int COEF_BITS = $clog2(COEFS);
  localparam logic [7:0] LATENCY = 8'd20;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONFIG = 16'h0001;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0005;
  localparam logic [15:0] ADDRESS_STEP = 16'h0008;
  localparam logic [15:0] ADDRESS_PFLOOR = 16'h0009;
  localparam logic [15:0] ADDRESS_RATE_GAIN = 16'h000A;
  localparam logic [15:0] ADDRESS_NOMINAL_STEP = 16'h000B;
  localparam logic [15:0] ADDRESS_LEAD0 = 16'h0010;
  localparam logic [15:0] ADDRESS_LEAD1 = 16'h0011;
  localparam logic [15:0] ADDRESS_CORR0 = 16'h0014;
  localparam logic [15:0] ADDRESS_CORR1 = 16'h0015;
  localparam logic [15:0] ADDRESS_INTEG0 = 16'h0016;
  localparam logic [15:0] ADDRESS_INTEG1 = 16'h0017;

  // request capture on cfg_clk
  logic        request;
  logic        write;
  logic [15:0] address;
  logic [31:0] write_data;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      request <= 1'b0;
    end else begin
      request <= csr_req;
    end
  end

  // held for the whole access, and never cleared, so that the core never sees them move
  // under a request it has not yet finished
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst && csr_req && !request) begin
      write <= csr_we;
      address <= csr_addr;
      write_data <= csr_wdata;
    end
  end

  // core side handshake, without core reset
  logic        request_synced;
  logic        done;
  logic        start;
  logic [31:0] read_value;
  logic [31:0] held_read_data;

  pimc_sync u_request_sync (
    .clk(clk),
    .rst(1'b0),
    .data(request),
    .synced(request_synced)
  );

  assign start = request_synced && !done && !rst;

  always_ff @(posedge clk) begin
    if (!request_synced) begin
      done <= 1'b0;
    end else if (start) begin
      done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      held_read_data <= write ? '0 : read_value;
    end
  end

  // acknowledge on cfg_clk
  logic done_synced;

  pimc_sync u_done_sync (
    .clk(cfg_clk),
    .rst(cfg_rst),
    .data(done),
    .synced(done_synced)
  );

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      csr_ack <= 1'b0;
      csr_rdata <= '0;
    end else begin
      csr_ack <= done_synced;
      if (done_synced && !csr_ack) begin
        csr_rdata <= held_read_data;
      end
    end
  end

  // address decode
  logic       write_access;
  logic [1:0] coef_tap;
  logic       coef_mapped;
  logic [COEF_BITS-1:0] coef_number;

  assign write_access = start && write;
  assign coef_tap = address[2:1];
  assign coef_mapped = address[15:6] == 10'h004 && !address[4] && 32'(coef_tap) < TAPS;
  assign coef_number = COEF_BITS'((((32'(address[5]) * 2 + 32'(address[3])) * TAPS + 32'(coef_tap)) * 2) + 32'(address[0]));

  // registers
  logic [1:0] lead_error_sticky;

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_freeze <= 1'b0;
      rate_freeze <= 1'b0;
      bypass <= 1'b0;
      step <= 4'd4;
      pfloor0 <= 5'd10;
      pfloor1 <= 5'd10;
      kp <= 6'h10;
      ki <= 6'h18;
      nominal_step <= 32'h00800000;
      lead0 <= 9'h100;
      lead1 <= 9'h100;
    end else if (write_access) begin
      case (address)
        ADDRESS_CONTROL: begin
          coef_freeze <= write_data[0];
          rate_freeze <= write_data[1];
          bypass <= write_data[2];
        end
        ADDRESS_STEP: begin
          step <= write_data[3:0];
        end
        ADDRESS_PFLOOR: begin
          pfloor0 <= write_data[4:0];
          pfloor1 <= write_data[12:8];
        end
        ADDRESS_RATE_GAIN: begin
          kp <= write_data[5:0];
          ki <= write_data[13:8];
        end
        ADDRESS_NOMINAL_STEP: begin
          nominal_step <= write_data;
        end
        ADDRESS_LEAD0: begin
          lead0 <= write_data[8:0];
        end
        ADDRESS_LEAD1: begin
          lead1 <= write_data[8:0];
        end
        default: begin
        end
      endcase
    end
  end

  // a new error wins over a write of one to its bit
  always_ff @(posedge clk) begin
    if (rst) begin
      lead_error_sticky <= '0;
    end else if (write_access && address == ADDRESS_STATUS) begin
      lead_error_sticky <= (lead_error_sticky & ~write_data[1:0]) | lead_error;
    end else begin
      lead_error_sticky <= lead_error_sticky | lead_error;
    end
  end

  assign lead_write[0] = write_access && address == ADDRESS_LEAD0;
  assign lead_write[1] = write_access && address == ADDRESS_LEAD1;
  assign coef_write = write_access && coef_mapped;
  assign coef_index = {address[5], address[3], address[2:1], address[0]};
  assign coef_wdata = write_data[23:0];

  // read data
  logic [23:0] coef_word [COEFS];
  logic [23:0] coef_selected;

  for (genvar i = 0; i < COEFS; i++) begin : g_coef_word
    assign coef_word[i] = coef[24*i +: 24];
  end

  assign coef_selected = coef_word[coef_number];

  always_comb begin
    case (address)
      ADDRESS_ID: read_value = 32'h50494D43;
      ADDRESS_CONFIG: read_value = {16'd0, LATENCY, 8'(TAPS)};
      ADDRESS_CONTROL: read_value = {29'd0, bypass, rate_freeze, coef_freeze};
      ADDRESS_STATUS: read_value = {26'd0, aligned, 2'd0, lead_error_sticky};
      ADDRESS_STEP: read_value = {28'd0, step};
      ADDRESS_PFLOOR: read_value = {19'd0, pfloor1, 3'd0, pfloor0};
      ADDRESS_RATE_GAIN: read_value = {18'd0, ki, 2'd0, kp};
      ADDRESS_NOMINAL_STEP: read_value = nominal_step;
      ADDRESS_LEAD0: read_value = {23'd0, lead0};
      ADDRESS_LEAD1: read_value = {23'd0, lead1};
      ADDRESS_CORR0: read_value = corr0;
      ADDRESS_CORR1: read_value = corr1;
      ADDRESS_INTEG0: read_value = integ0;
      ADDRESS_INTEG1: read_value = integ1;
      default: read_value = coef_mapped ? 32'($signed(coef_selected)) : '0;
    endcase
  end

endmodule
