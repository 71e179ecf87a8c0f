// ============================================================================
// gmu_lane_node.sv
// Two-input merge node with its FP32 adder
// ============================================================================

module gmu_lane_node #(
  parameter int DEPTH = 5
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        a_valid,
  input  logic        a_elem,
  input  logic        a_last,
  input  logic [31:0] a_index,
  input  logic [31:0] a_value,
  output logic        a_pop,

  input  logic        b_valid,
  input  logic        b_elem,
  input  logic        b_last,
  input  logic [31:0] b_index,
  input  logic [31:0] b_value,
  output logic        b_pop,

  output logic        out_push,
  output logic        out_elem,
  output logic        out_last,
  output logic [31:0] out_index,
  output logic [31:0] out_value,
  input  logic        out_pop
);

  localparam int USED_WIDTH = $clog2(DEPTH + 1);

  logic                  a_ended_q;
  logic                  b_ended_q;
  logic [USED_WIDTH-1:0] used_q;

  // --------------------------------------------------------------------------
  // Input state
  // --------------------------------------------------------------------------

  // An input with its ended bit set keeps its head, which already belongs to
  // the next chunk.
  logic a_element;
  logic b_element;
  logic a_token;
  logic b_token;
  logic a_end;
  logic b_end;
  logic a_known;
  logic b_known;
  logic credit;
  logic fire;

  assign a_element = a_valid && a_elem && !a_ended_q;
  assign b_element = b_valid && b_elem && !b_ended_q;
  assign a_token   = a_valid && !a_elem && !a_ended_q;
  assign b_token   = b_valid && !b_elem && !b_ended_q;
  assign a_end     = a_ended_q || a_token;
  assign b_end     = b_ended_q || b_token;
  assign a_known   = a_valid || a_ended_q;
  assign b_known   = b_valid || b_ended_q;
  assign credit    = (32'(used_q) < DEPTH);
  assign fire      = credit && a_known && b_known;

  // --------------------------------------------------------------------------
  // Merge decision
  // --------------------------------------------------------------------------

  // Only the two index compares are late. Every other term comes from
  // registers through a few gates, so each pop is one AND-OR after the
  // comparator.
  logic a_below;
  logic b_below;
  logic both_elements;
  logic take_a;
  logic take_b;
  logic a_done;
  logic b_done;
  logic a_token_pop;
  logic b_token_pop;
  logic finish;

  assign a_below       = (a_index < b_index);
  assign b_below       = (b_index < a_index);
  assign both_elements = a_element && b_element;
  assign take_a        = (a_element && b_end) || (both_elements && !b_below);
  assign take_b        = (b_element && a_end) || (both_elements && !a_below);
  assign a_done        = take_a ? a_last : a_end;
  assign b_done        = take_b ? b_last : b_end;
  assign finish        = a_done && b_done;
  assign a_token_pop   = a_token && ((b_element && b_last) || b_end);
  assign b_token_pop   = b_token && ((a_element && a_last) || a_end);

  assign a_pop = fire && (take_a || a_token_pop);
  assign b_pop = fire && (take_b || b_token_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_ended_q <= 1'b0;
      b_ended_q <= 1'b0;
    end else if (fire) begin
      a_ended_q <= !finish && (a_ended_q || (take_a && a_last));
      b_ended_q <= !finish && (b_ended_q || (take_b && b_last));
    end
  end

  // --------------------------------------------------------------------------
  // Output credit
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_q <= '0;
    end else if (fire && !out_pop) begin
      used_q <= used_q + 1'b1;
    end else if (!fire && out_pop) begin
      used_q <= used_q - 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Sum pipeline
  // --------------------------------------------------------------------------

  logic [33:0] side_in;
  logic [33:0] side_out;

  assign side_in = {take_a || take_b, finish, take_a ? a_index : b_index};

  gmu_lane_fp32_add #(
    .SIDE_WIDTH (34)
  ) u_add (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (fire),
    .in_add    (take_a && take_b),
    .in_pick_b (!take_a),
    .in_a      (a_value),
    .in_b      (b_value),
    .in_side   (side_in),
    .out_valid (out_push),
    .out_sum   (out_value),
    .out_side  (side_out)
  );

  assign out_elem  = side_out[33];
  assign out_last  = side_out[32];
  assign out_index = side_out[31:0];

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The checks start after eight cycles of reset. Every state before a
  // reset is arbitrary, the reset itself included until its synchronizer
  // has been flushed.
  bit [3:0] reset_cycles = 4'd0;
  logic     reset_seen;

  always_ff @(posedge clk) begin
    if (reset_cycles != 4'd8) begin
      reset_cycles <= rst_n ? 4'd0 : reset_cycles + 4'd1;
    end
  end

  assign reset_seen = reset_cycles == 4'd8;

  credit_kept: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    32'(used_q) <= DEPTH);

  token_is_last: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (a_token -> a_last) && (b_token -> b_last));

endmodule
