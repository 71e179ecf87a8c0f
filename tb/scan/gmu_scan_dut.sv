// ============================================================================
// gmu_scan_dut.sv
// Top netlist with its functional inputs held low
// ============================================================================

module gmu_scan_dut #(
  parameter int CHAINS = 84
) (
  input  logic              clk,
  input  logic              ring_clk,
  input  logic              scan_en,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out
);

  gmu u_top (
    .in_valid       (1'b0),
    .in_ready       (),
    .in_flit        ('0),
    .in_peer_ready  (),
    .out_valid      (),
    .out_ready      (1'b0),
    .out_flit       (),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_data  (),
    .clk            (clk),
    .rst_n          (1'b0),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
