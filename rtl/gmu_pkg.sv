// ============================================================================
// gmu_pkg.sv
// Shared chunk, bin and rounding functions of the top
// ============================================================================

package gmu_pkg;

  // Chunk c is at or after chunk e when (c - e) mod 1024 is below 512.
  function automatic logic at_or_after(input logic [9:0] chunk, input logic [9:0] apply);
    logic [9:0] distance;
    distance = chunk - apply;
    return !distance[9];
  endfunction

  // Histogram bin: clamp(exponent - 80, 0, 63)
  function automatic logic [5:0] fp32_bin(input logic [31:0] value);
    logic [7:0] exponent;
    logic [7:0] offset;
    exponent = value[30:23];
    offset   = exponent - 8'd80;
    if (exponent < 8'd80) begin
      return 6'd0;
    end
    if (exponent > 8'd143) begin
      return 6'd63;
    end
    return offset[5:0];
  endfunction

  // FP32 to BF16, nearest even, NaN to 0x7FC0
  function automatic logic [15:0] fp32_to_bf16(input logic [31:0] value);
    logic        nan;
    logic        round_up;
    logic [15:0] rounded;
    nan      = (value[30:23] == 8'hFF) && (value[22:0] != 23'd0);
    round_up = value[15] && (value[16] || (value[14:0] != 15'd0));
    rounded  = value[31:16] + {15'd0, round_up};
    if (nan) begin
      return 16'h7FC0;
    end
    return rounded;
  endfunction

  // Result capacity of one lane: chunk size / 4, with log2 sizes held to 4..10
  function automatic logic [8:0] lane_capacity(input logic [3:0] chunk_log);
    logic [3:0] clamped;
    clamped = chunk_log;
    if (chunk_log < 4'd4) begin
      clamped = 4'd4;
    end
    if (chunk_log > 4'd10) begin
      clamped = 4'd10;
    end
    return 9'd1 << (clamped - 4'd2);
  endfunction

  // k above 1,024 acts as 1,024
  function automatic logic [10:0] clamp_k(input logic [10:0] k);
    if (k > 11'd1024) begin
      return 11'd1024;
    end
    return k;
  endfunction

endpackage
