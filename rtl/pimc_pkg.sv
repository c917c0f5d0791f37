package pimc_pkg;

  function automatic logic signed [11:0] sat12(input logic signed [63:0] value);
    if (value > 64'sd2047) begin
      return 12'sd2047;
    end
    if (value < -64'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [63:0] value);
    if (value > 64'sd32767) begin
      return 16'sd32767;
    end
    if (value < -64'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [20:0] sat21(input logic signed [63:0] value);
    if (value > 64'sd1048575) begin
      return 21'sd1048575;
    end
    if (value < -64'sd1048576) begin
      return -21'sd1048576;
    end
    return value[20:0];
  endfunction

  function automatic logic signed [23:0] sat24(input logic signed [63:0] value);
    if (value > 64'sd8388607) begin
      return 24'sd8388607;
    end
    if (value < -64'sd8388608) begin
      return -24'sd8388608;
    end
    return value[23:0];
  endfunction

endpackage
