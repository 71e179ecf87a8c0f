// ============================================================================
// gmu_threshold.sv
// Threshold picker over a complete histogram bank
// ============================================================================

module gmu_threshold
  import gmu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic [3:0][9:0]     lane_chunk,
  input  logic [9:0]          apply_chunk,
  input  logic [10:0]         k_old,
  input  logic [10:0]         k_new,

  output logic                read_bank,
  output logic [2:0]          read_group,
  input  logic [7:0][10:0]    read_count,
  output logic                clear_valid,
  output logic                clear_bank,

  output logic [9:0]          picked,
  output logic [9:0]          cleared,
  output logic [1:0][5:0]     threshold,
  output logic [1:0][10:0]    budget
);

  // --------------------------------------------------------------------------
  // Start
  // --------------------------------------------------------------------------

  logic [9:0]  picked_q;
  logic [9:0]  cleared_q;
  logic        run_q;
  logic [2:0]  group_q;
  logic        busy;
  logic        complete;

  // A lane is done with chunk P once its writer has moved past it. The last
  // histogram update lands one edge after that, and the first group is read
  // one edge later still.
  always_comb begin
    complete = 1'b1;
    for (int i = 0; i < 4; i++) begin
      complete = complete && lane_chunk[i] != picked_q;
    end
  end

  // --------------------------------------------------------------------------
  // Group read, prefix sums, search
  // --------------------------------------------------------------------------

  logic              a_valid_q;
  logic [2:0]        a_group_q;
  logic [7:0][10:0]  a_count_q;
  logic              b_valid_q;
  logic [2:0]        b_group_q;
  logic [7:0][10:0]  b_prefix_q;
  logic [7:0][10:0]  prefix;
  logic [10:0]       remaining_q;
  logic              found_q;
  logic [5:0]        found_bin_q;
  logic [10:0]       found_budget_q;
  logic [7:0]        hit;
  logic              any_hit;
  logic [2:0]        first_hit;
  logic [5:0]        hit_bin;
  logic [10:0]       hit_budget;
  logic [5:0]        final_bin;
  logic [10:0]       final_budget;
  logic [10:0]       pair_01;
  logic [10:0]       pair_23;
  logic [10:0]       pair_45;
  logic [10:0]       pair_67;
  logic [10:0]       quad_47;
  logic [10:0]       triple_456;

  assign busy        = run_q || a_valid_q || b_valid_q;
  assign read_bank   = picked_q[0];
  assign read_group  = group_q;
  assign clear_valid = a_valid_q && a_group_q == 3'd7;
  assign clear_bank  = picked_q[0];

  // Prefix sums in three adder levels
  always_comb begin
    pair_01    = a_count_q[0] + a_count_q[1];
    pair_23    = a_count_q[2] + a_count_q[3];
    pair_45    = a_count_q[4] + a_count_q[5];
    pair_67    = a_count_q[6] + a_count_q[7];
    quad_47    = pair_45 + pair_67;
    triple_456 = pair_45 + a_count_q[6];
    prefix[0]  = a_count_q[0];
    prefix[1]  = pair_01;
    prefix[2]  = pair_01 + a_count_q[2];
    prefix[3]  = pair_01 + pair_23;
    prefix[4]  = prefix[3] + a_count_q[4];
    prefix[5]  = prefix[3] + pair_45;
    prefix[6]  = prefix[3] + triple_456;
    prefix[7]  = prefix[3] + quad_47;
  end

  // remaining_q is k minus the count of the bins above this group, so bin b
  // reaches k when the prefix up to it reaches remaining_q. Bin 0 always
  // hits, which covers a chunk with fewer than k elements.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      hit[j] = b_prefix_q[j] >= remaining_q;
    end
    if (b_group_q == 3'd7) begin
      hit[7] = 1'b1;
    end
    any_hit   = hit != 8'd0;
    first_hit = 3'd7;
    for (int j = 7; j >= 0; j--) begin
      if (hit[j]) begin
        first_hit = 3'(j);
      end
    end
    hit_bin    = 6'd63 - {b_group_q, 3'd0} - {3'd0, first_hit};
    hit_budget = remaining_q;
    if (first_hit != 3'd0) begin
      hit_budget = remaining_q - b_prefix_q[first_hit - 3'd1];
    end
    final_bin    = found_q ? found_bin_q : hit_bin;
    final_budget = found_q ? found_budget_q : hit_budget;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picked_q    <= 10'd0;
      cleared_q   <= 10'd0;
      run_q       <= 1'b0;
      group_q     <= 3'd0;
      a_valid_q   <= 1'b0;
      a_group_q   <= 3'd0;
      b_valid_q   <= 1'b0;
      b_group_q   <= 3'd0;
      found_q     <= 1'b0;
      threshold   <= '0;
      budget      <= '0;
    end else begin
      // start
      if (!busy && complete) begin
        run_q       <= 1'b1;
        group_q     <= 3'd0;
        remaining_q <= clamp_k(at_or_after(picked_q, apply_chunk) ? k_new : k_old);
        found_q     <= 1'b0;
      end

      // group read
      a_valid_q <= run_q;
      if (run_q) begin
        a_count_q <= read_count;
        a_group_q <= group_q;
        group_q   <= group_q + 3'd1;
        if (group_q == 3'd7) begin
          run_q <= 1'b0;
        end
      end

      // prefix sums; the bank is read out, so clear it
      b_valid_q <= a_valid_q;
      if (a_valid_q) begin
        b_prefix_q <= prefix;
        b_group_q  <= a_group_q;
      end
      if (clear_valid) begin
        cleared_q <= cleared_q + 10'd1;
      end

      // search
      if (b_valid_q) begin
        remaining_q <= remaining_q - b_prefix_q[7];
        if (!found_q && any_hit) begin
          found_q        <= 1'b1;
          found_bin_q    <= hit_bin;
          found_budget_q <= hit_budget;
        end
        if (b_group_q == 3'd7) begin
          threshold[picked_q[0]] <= final_bin;
          budget[picked_q[0]]    <= final_budget;
          picked_q               <= picked_q + 10'd1;
        end
      end
    end
  end

  assign picked  = picked_q;
  assign cleared = cleared_q;

endmodule
