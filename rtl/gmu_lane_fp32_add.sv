// ============================================================================
// gmu_lane_fp32_add.sv
// Two-stage FP32 adder behind a merge node
// ============================================================================

module gmu_lane_fp32_add #(
  parameter int SIDE_WIDTH = 34
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic                  in_add,
  input  logic                  in_pick_b,
  input  logic [31:0]           in_a,
  input  logic [31:0]           in_b,
  input  logic [SIDE_WIDTH-1:0] in_side,
  output logic                  out_valid,
  output logic [31:0]           out_sum,
  output logic [SIDE_WIDTH-1:0] out_side
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // --------------------------------------------------------------------------
  // Operand order
  // --------------------------------------------------------------------------

  // The operands are put in magnitude order from the node's head registers
  // in the merge cycle, beside the index compare, so that the first stage
  // starts with the alignment shift.
  logic        b_larger;
  logic [7:0]  diff_ab;
  logic [7:0]  diff_ba;
  logic [7:0]  diff;

  assign b_larger = (in_b[30:0] > in_a[30:0]);
  assign diff_ab  = in_a[30:23] - in_b[30:23];
  assign diff_ba  = in_b[30:23] - in_a[30:23];
  assign diff     = b_larger ? diff_ba : diff_ab;

  logic                  op_valid_q;
  logic [SIDE_WIDTH-1:0] op_side_q;
  logic                  op_add_q;
  logic                  op_swap_q;
  logic                  op_pick_b_q;
  logic [4:0]            op_shift_q;
  logic                  op_near_q;
  logic                  op_major_normal_q;
  logic                  op_minor_normal_q;
  logic                  op_subtract_q;
  logic [31:0]           op_major_q;
  logic [31:0]           op_minor_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid_q <= 1'b0;
    end else begin
      op_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    op_side_q   <= in_side;
    op_add_q    <= in_add;
    op_swap_q   <= b_larger;
    op_pick_b_q <= in_pick_b;
    op_major_q  <= b_larger ? in_b : in_a;
    op_minor_q  <= b_larger ? in_a : in_b;
  end

  // Shifts of 26 and more all leave the minor mantissa in the sticky bit.
  always_ff @(posedge clk) begin
    op_shift_q        <= (diff > 8'd26) ? 5'd26 : diff[4:0];
    op_near_q         <= diff[0];
    op_major_normal_q <= b_larger ? (in_b[30:23] != 8'd0) : (in_a[30:23] != 8'd0);
    op_minor_normal_q <= b_larger ? (in_a[30:23] != 8'd0) : (in_b[30:23] != 8'd0);
    op_subtract_q     <= in_a[31] ^ in_b[31];
  end

  // --------------------------------------------------------------------------
  // Stage 1: align and add
  // --------------------------------------------------------------------------

  // Subnormal operands enter as zeros of their own sign.
  logic [23:0] major_mant;
  logic [23:0] minor_mant;
  logic        subtract;

  assign major_mant = op_major_normal_q ? {1'b1, op_major_q[22:0]} : 24'd0;
  assign minor_mant = op_minor_normal_q ? {1'b1, op_minor_q[22:0]} : 24'd0;
  assign subtract   = op_subtract_q;

  // The sticky bit is taken from a mask beside the shifter.
  logic [4:0]  lost;
  logic [25:0] aligned;
  logic [23:0] sticky_mask;
  logic        sticky;
  logic [27:0] major_ext;
  logic [27:0] minor_ext;
  logic [27:0] sum_next;

  assign lost        = (op_shift_q > 5'd2) ? (op_shift_q - 5'd2) : 5'd0;
  assign aligned     = {minor_mant, 2'b00} >> op_shift_q;
  assign sticky_mask = 24'((25'd1 << lost) - 25'd1);
  assign sticky      = ((minor_mant & sticky_mask) != 24'd0);
  assign major_ext   = {1'b0, major_mant, 3'b000};
  assign minor_ext   = {1'b0, aligned, sticky};
  assign sum_next    = subtract ? (major_ext - minor_ext) : (major_ext + minor_ext);

  // Near subtraction
  // Exponents at most one apart can cancel many leading bits. A subtractor
  // of its own, without the shifter, gives the zero count in this stage.
  function automatic logic [4:0] leading_zeros(input logic [31:0] value);
    logic [4:0]  count;
    logic [31:0] rest;
    rest  = value;
    count = 5'd0;
    for (int level = 4; level >= 0; level--) begin
      if ((rest >> (32 - (1 << level))) == 32'd0) begin
        count[level] = 1'b1;
        rest = rest << (1 << level);
      end
    end
    return count;
  endfunction

  logic [27:0] near_minor;
  logic [26:0] near_diff;
  logic [4:0]  near_zeros;

  assign near_minor = op_near_q ? {2'b00, minor_mant, 2'b00} : {1'b0, minor_mant, 3'b000};
  assign near_diff  = 27'(major_ext - near_minor);
  assign near_zeros = leading_zeros({near_diff, 5'b11111});

  // Special operands
  logic major_nan;
  logic minor_nan;
  logic major_inf;
  logic minor_inf;
  logic any_nan;
  logic any_inf;

  assign major_nan = (op_major_q[30:23] == 8'hFF) && (op_major_q[22:0] != 23'd0);
  assign minor_nan = (op_minor_q[30:23] == 8'hFF) && (op_minor_q[22:0] != 23'd0);
  assign major_inf = (op_major_q[30:23] == 8'hFF) && (op_major_q[22:0] == 23'd0);
  assign minor_inf = (op_minor_q[30:23] == 8'hFF) && (op_minor_q[22:0] == 23'd0);
  assign any_nan   = major_nan || minor_nan || (major_inf && minor_inf && subtract);
  assign any_inf   = major_inf || minor_inf;

  // A pass-through keeps the picked operand unchanged, and an infinite sum
  // that is not a NaN case is the major operand.
  logic [31:0] picked;

  assign picked = (op_pick_b_q == op_swap_q) ? op_major_q : op_minor_q;

  logic                  sum_valid_q;
  logic [SIDE_WIDTH-1:0] sum_side_q;
  logic [31:0]           sum_major_q;
  logic [27:0]           sum_mag_q;
  logic [4:0]            sum_zeros_q;
  logic                  sum_subtract_q;
  logic                  sum_use_major_q;
  logic                  sum_nan_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= op_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    sum_side_q      <= op_side_q;
    sum_major_q     <= op_add_q ? op_major_q : picked;
    sum_mag_q       <= sum_next;
    sum_zeros_q     <= near_zeros;
    sum_subtract_q  <= subtract;
    sum_use_major_q <= !op_add_q || any_inf;
    sum_nan_q       <= op_add_q && any_nan;
  end

  // --------------------------------------------------------------------------
  // Stage 2: normalize and round
  // --------------------------------------------------------------------------

  // The sum leaves the adder in one of four forms. With a carry, with the
  // leading one in place, or with one leading zero it is rounded at a fixed
  // position, so the three roundings run beside the left shift. Two or more
  // leading zeros only follow a near subtraction, which is exact and takes
  // its zero count from the first stage.
  logic [27:0]       mag;
  logic signed [9:0] exp_major;

  assign mag       = sum_mag_q;
  assign exp_major = $signed({2'b00, sum_major_q[30:23]});

  // Exponent steps
  // Each rounding carries out of the mantissa only when every kept bit is
  // one, so the exponent step is taken from an AND beside the increment,
  // and the range checks of every step are made beside the mantissa.
  logic signed [9:0] exp_down;
  logic signed [9:0] exp_up;
  logic signed [9:0] exp_up2;
  logic signed [9:0] exp_exact;

  assign exp_down  = exp_major - 10'sd1;
  assign exp_up    = exp_major + 10'sd1;
  assign exp_up2   = exp_major + 10'sd2;
  assign exp_exact = exp_major - $signed({5'd0, sum_zeros_q});

  // Carry form
  logic        carry_up;
  logic        carry_wrap;
  logic [23:0] carry_mant;

  assign carry_up   = mag[3] && (mag[4] || mag[2] || mag[1] || mag[0]);
  assign carry_wrap = carry_up && (&mag[27:4]);
  assign carry_mant = mag[27:4] + {23'd0, carry_up};

  // Leading one in place
  logic        plain_up;
  logic        plain_wrap;
  logic [23:0] plain_mant;

  assign plain_up   = mag[2] && (mag[3] || mag[1] || mag[0]);
  assign plain_wrap = plain_up && (&mag[26:3]);
  assign plain_mant = mag[26:3] + {23'd0, plain_up};

  // One leading zero
  logic        single_up;
  logic        single_wrap;
  logic [23:0] single_mant;

  assign single_up   = mag[1] && (mag[2] || mag[0]);
  assign single_wrap = single_up && (&mag[25:2]);
  assign single_mant = mag[25:2] + {23'd0, single_up};

  // Two or more leading zeros
  logic [23:0] exact_mant;

  assign exact_mant = 24'((mag[26:0] << sum_zeros_q) >> 3);

  // Bit 23 of each mantissa is the hidden one.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0]       norm_mant;
  logic signed [9:0] norm_exp;
  /* verilator lint_on UNUSEDSIGNAL */
  logic              norm_over;
  logic              norm_tiny;

  always_comb begin
    if (mag[27]) begin
      norm_mant = carry_mant;
      norm_exp  = carry_wrap ? exp_up2 : exp_up;
      norm_over = carry_wrap ? (exp_up2 >= 10'sd255) : (exp_up >= 10'sd255);
      norm_tiny = 1'b0;
    end else if (mag[26]) begin
      norm_mant = plain_mant;
      norm_exp  = plain_wrap ? exp_up : exp_major;
      norm_over = plain_wrap ? (exp_up >= 10'sd255) : (exp_major >= 10'sd255);
      norm_tiny = plain_wrap ? (exp_up <= 10'sd0) : (exp_major <= 10'sd0);
    end else if (mag[25]) begin
      norm_mant = single_mant;
      norm_exp  = single_wrap ? exp_major : exp_down;
      norm_over = 1'b0;
      norm_tiny = single_wrap ? (exp_major <= 10'sd0) : (exp_down <= 10'sd0);
    end else begin
      norm_mant = exact_mant;
      norm_exp  = exp_exact;
      norm_over = 1'b0;
      norm_tiny = (exp_exact <= 10'sd0);
    end
  end

  logic        result_sign;
  logic        result_zero;
  logic [31:0] result;

  assign result_sign = sum_major_q[31];
  assign result_zero = (mag == 28'd0);

  // An exact zero is +0 unless both operands are zeros of the same sign.
  always_comb begin
    if (sum_nan_q) begin
      result = CANONICAL_NAN;
    end else if (sum_use_major_q) begin
      result = sum_major_q;
    end else if (result_zero) begin
      result = {result_sign && !sum_subtract_q, 31'd0};
    end else if (norm_tiny) begin
      result = {result_sign, 31'd0};
    end else if (norm_over) begin
      result = {result_sign, 8'hFF, 23'd0};
    end else begin
      result = {result_sign, norm_exp[7:0], norm_mant[22:0]};
    end
  end

  assign out_valid = sum_valid_q;
  assign out_sum   = result;
  assign out_side  = sum_side_q;

endmodule
