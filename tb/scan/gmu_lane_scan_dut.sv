// ============================================================================
// gmu_lane_scan_dut.sv
// Partition netlist with its functional inputs held low
// ============================================================================

module gmu_lane_scan_dut #(
  parameter int CHAINS = 17
) (
  input  logic              clk,
  input  logic              ring_clk,
  input  logic              scan_en,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out
);

  logic ring_clk_unused;
  assign ring_clk_unused = ring_clk;

  gmu_lane u_lane (
    .clk               (clk),
    .rst_n             (1'b0),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .in_valid          (1'b0),
    .in_ready          (),
    .in_elem           (1'b0),
    .in_last           (1'b0),
    .in_peer           ('0),
    .in_index          ('0),
    .in_value          ('0),
    .in_peer_ready     (),
    .out_valid         (),
    .out_ready         (1'b0),
    .out_elem          (),
    .out_last          (),
    .out_index         (),
    .out_value         (),
    .out_bin           (),
    .cfg_peer_mask     ('0),
    .cfg_mask_chunk    ('0),
    .cfg_chunk_begun   ('0),
    .cfg_inject_en     (1'b0),
    .cfg_inject_peer   ('0),
    .cfg_inject_kind   ('0),
    .stat_inject_done  (),
    .stat_parity_error ()
  );

endmodule
