// ============================================================================
// gmu_histogram.sv
// Two banks of 64 bin counters
// ============================================================================

module gmu_histogram (
  input  logic                clk,
  input  logic                rst_n,

  input  logic [3:0]          update_valid,
  input  logic [3:0]          update_bank,
  input  logic [3:0][5:0]     update_bin,

  input  logic                clear_valid,
  input  logic                clear_bank,

  input  logic                read_bank,
  input  logic [2:0]          read_group,
  output logic [7:0][10:0]    read_count
);

  logic [10:0] count_q [2][64];

  // Updates of one bin in one cycle all count.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar n = 0; n < 64; n++) begin : g_bin
      logic [3:0] match;
      logic [2:0] hits;

      for (genvar i = 0; i < 4; i++) begin : g_update
        assign match[i] = update_valid[i] && update_bank[i] == 1'(b) && update_bin[i] == 6'(n);
      end

      assign hits = 3'(match[0]) + 3'(match[1]) + 3'(match[2]) + 3'(match[3]);

      always_ff @(posedge clk) begin
        if (!rst_n || (clear_valid && clear_bank == 1'(b))) begin
          count_q[b][n] <= 11'd0;
        end else begin
          count_q[b][n] <= count_q[b][n] + 11'(hits);
        end
      end
    end
  end

  // Group g holds bins 63-8g down to 56-8g.
  for (genvar j = 0; j < 8; j++) begin : g_read
    assign read_count[j] = count_q[read_bank][6'd63 - {read_group, 3'd0} - 6'(j)];
  end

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

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(clear_valid && (update_valid & ~(update_bank ^ {4{clear_bank}})) != 4'd0))
        else $error("histogram: update to a bank being cleared");
    end
  end

endmodule
