// ============================================================================
// gmu.sv
// Damietta-GMU top level
// ============================================================================

// The top's chains hold 450 flops, and the ring_clk flops have chains of
// their own. The flow's synthesized netlist has 6,367 clk flops and 248
// ring_clk flops, which take 15 chains (up to 6,750 flops) and 1 chain.
module gmu #(
  parameter int PEERS       = 8,
  parameter int LANE_CHAINS = 17,
  parameter int TOP_CHAINS  = 16,
  localparam int SCAN_PORTS = TOP_CHAINS + 4 * LANE_CHAINS
) (
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [255:0]          in_flit,
  output logic [PEERS-1:0]      in_peer_ready,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [255:0]          out_flit,

  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  ring_in_valid,
  input  logic [7:0]            ring_in_data,
  output logic                  ring_out_valid,
  output logic [7:0]            ring_out_data,

  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [SCAN_PORTS-1:0] scan_in,
  output logic [SCAN_PORTS-1:0] scan_out
);

  // --------------------------------------------------------------------------
  // Core reset and slot phase
  // --------------------------------------------------------------------------

  logic       core_sync_n;
  logic       ingress_rst_n_q;
  logic       east_rst_n_q;
  logic [3:0] lane_rst_n_q;
  logic       write_slot_q;

  gmu_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n_pin  (rst_n),
    .rst_n_sync (core_sync_n)
  );

  // One copy of the core reset for each region (the ingress strip, the
  // east region and each partition's rst_n pin), placed among its loads by
  // the flow, so that no reset wire crosses the die. The keep attribute
  // stops synthesis from merging the equal registers.
  (* keep *)
  always_ff @(posedge clk) begin
    ingress_rst_n_q <= core_sync_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    east_rst_n_q <= core_sync_n;
  end

  // The partitions register this once more.
  for (genvar i = 0; i < 4; i++) begin : g_lane_reset
    (* keep *)
    always_ff @(posedge clk) begin
      lane_rst_n_q[i] <= core_sync_n;
    end
  end

  // Even cycles belong to the result writers, odd cycles to the reader.
  always_ff @(posedge clk) begin
    if (!east_rst_n_q) begin
      write_slot_q <= 1'b0;
    end else begin
      write_slot_q <= !write_slot_q;
    end
  end

  // --------------------------------------------------------------------------
  // Register ring and configuration
  // --------------------------------------------------------------------------

  logic             ring_run;
  logic             commit_req;
  logic [10:0]      commit_k;
  logic [3:0]       commit_chunk;
  logic [PEERS-1:0] commit_mask;
  logic             commit_arm;
  logic [1:0]       commit_kind;
  logic [1:0]       commit_lane;
  logic [3:0]       commit_peer;
  logic             commit_ack;
  logic [9:0]       commit_apply;
  logic             commit_accepted;
  logic             clear_req;
  logic [PEERS+5:0] clear_mask;
  logic             clear_ack;
  logic [PEERS+5:0] status;

  logic             offer;
  logic [PEERS-1:0] offer_mask;
  logic             land;
  logic             land_first;
  logic             land_replace;
  logic             collapse;
  logic [9:0]       land_apply;
  logic [PEERS-1:0] land_mask_new;
  logic [9:0]       apply_chunk;
  logic [10:0]      k_old;
  logic [10:0]      k_new;
  logic [3:0]       chunk_old;
  logic [3:0]       chunk_new;
  logic [9:0]       begun;
  logic [9:0]       picked;
  logic [9:0]       cleared;

  logic [PEERS-1:0] cfg_peer_mask;
  logic [9:0]       cfg_mask_chunk;
  logic [9:0]       cfg_chunk_begun;
  logic [3:0]       cfg_inject_en;
  logic [3:0]       cfg_inject_peer;
  logic [1:0]       cfg_inject_kind;

  logic             tag_error;
  logic             mask_error;
  logic             format_error;
  logic             lane_error;
  logic [3:0]       overflow;
  logic [PEERS-1:0] parity_set;
  logic             inject_done_set;

  gmu_ring #(
    .PEERS (PEERS)
  ) u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .ring_run        (ring_run),
    .core_run        (east_rst_n_q),
    .commit_req      (commit_req),
    .commit_k        (commit_k),
    .commit_chunk    (commit_chunk),
    .commit_mask     (commit_mask),
    .commit_arm      (commit_arm),
    .commit_kind     (commit_kind),
    .commit_lane     (commit_lane),
    .commit_peer     (commit_peer),
    .commit_ack      (commit_ack),
    .commit_apply    (commit_apply),
    .commit_accepted (commit_accepted),
    .clear_req       (clear_req),
    .clear_mask      (clear_mask),
    .clear_ack       (clear_ack),
    .status          (status)
  );

  gmu_config #(
    .PEERS (PEERS)
  ) u_config (
    .clk              (clk),
    .rst_n            (east_rst_n_q),
    .ring_run         (ring_run),
    .commit_req       (commit_req),
    .commit_k         (commit_k),
    .commit_chunk     (commit_chunk),
    .commit_mask      (commit_mask),
    .commit_arm       (commit_arm),
    .commit_kind      (commit_kind),
    .commit_lane      (commit_lane),
    .commit_peer      (commit_peer),
    .commit_ack       (commit_ack),
    .commit_apply     (commit_apply),
    .commit_accepted  (commit_accepted),
    .clear_req        (clear_req),
    .clear_mask       (clear_mask),
    .clear_ack        (clear_ack),
    .status           (status),
    .begun            (begun),
    .land             (land),
    .land_first       (land_first),
    .land_replace     (land_replace),
    .collapse         (collapse),
    .land_apply       (land_apply),
    .land_mask_new    (land_mask_new),
    .offer            (offer),
    .offer_mask       (offer_mask),
    .parity_set       (parity_set),
    .overflow_set     (overflow != 4'd0),
    .lane_error_set   (lane_error),
    .tag_error_set    (tag_error),
    .mask_error_set   (mask_error),
    .format_error_set (format_error),
    .inject_done_set  (inject_done_set),
    .apply_chunk      (apply_chunk),
    .k_old            (k_old),
    .k_new            (k_new),
    .chunk_old        (chunk_old),
    .chunk_new        (chunk_new),
    .cfg_peer_mask    (cfg_peer_mask),
    .cfg_mask_chunk   (cfg_mask_chunk),
    .cfg_chunk_begun  (cfg_chunk_begun),
    .cfg_inject_en    (cfg_inject_en),
    .cfg_inject_peer  (cfg_inject_peer),
    .cfg_inject_kind  (cfg_inject_kind)
  );

  // --------------------------------------------------------------------------
  // Ingress
  // --------------------------------------------------------------------------

  logic [3:0]            lane_in_valid;
  logic [3:0]            lane_in_ready;
  logic [3:0]            lane_in_elem;
  logic [3:0]            lane_in_last;
  logic [3:0][3:0]       lane_in_peer;
  logic [3:0][31:0]      lane_in_index;
  logic [3:0][15:0]      lane_in_value;
  logic [3:0][PEERS-1:0] lane_peer_ready;

  gmu_ingress #(
    .PEERS (PEERS)
  ) u_ingress (
    .clk             (clk),
    .rst_n           (ingress_rst_n_q),
    .port_rst_n      (core_sync_n),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_flit         (in_flit),
    .in_peer_ready   (in_peer_ready),
    .offer           (offer),
    .offer_mask      (offer_mask),
    .picked          (picked),
    .land            (land),
    .land_first      (land_first),
    .land_replace    (land_replace),
    .collapse        (collapse),
    .apply_chunk     (land_apply),
    .mask_new        (land_mask_new),
    .begun           (begun),
    .tag_error       (tag_error),
    .mask_error      (mask_error),
    .format_error    (format_error),
    .lane_error      (lane_error),
    .lane_valid      (lane_in_valid),
    .lane_ready      (lane_in_ready),
    .lane_elem       (lane_in_elem),
    .lane_last       (lane_in_last),
    .lane_peer       (lane_in_peer),
    .lane_index      (lane_in_index),
    .lane_value      (lane_in_value),
    .lane_peer_ready (lane_peer_ready)
  );

  // --------------------------------------------------------------------------
  // Lanes: partition, result writer and bank
  // --------------------------------------------------------------------------

  logic [3:0]             merged_valid;
  logic [3:0]             merged_ready;
  logic [3:0]             merged_elem;
  logic [3:0]             merged_last;
  logic [3:0][31:0]       merged_index;
  logic [3:0][31:0]       merged_value;
  logic [3:0][5:0]        merged_bin;
  logic [3:0]             inject_done;
  logic [3:0][PEERS-1:0]  parity_error;
  logic [3:0]             inject_done_q;
  logic [3:0][PEERS-1:0]  parity_error_q;

  logic [3:0]             write_go;
  logic [3:0][7:0]        write_addr;
  logic [3:0][127:0]      write_data;
  logic [3:0][127:0]      read_data;
  logic [3:0]             hist_valid;
  logic [3:0]             hist_bank;
  logic [3:0][5:0]        hist_bin;
  logic [3:0][9:0]        lane_chunk;
  logic [3:0][1:0][8:0]   lane_count;

  logic                   read_go;
  logic [7:0]             read_addr;
  logic [9:0]             read_chunk;
  logic                   read_active;
  logic [7:0]             read_word;

  // Partitions, one per lane slot, named u_lane0 to u_lane3 for the
  // hardened views
  gmu_lane u_lane0 (
    .clk               (clk),
    .rst_n             (lane_rst_n_q[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[0*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out          (scan_out[0*LANE_CHAINS +: LANE_CHAINS]),
    .in_valid          (lane_in_valid[0]),
    .in_ready          (lane_in_ready[0]),
    .in_elem           (lane_in_elem[0]),
    .in_last           (lane_in_last[0]),
    .in_peer           (lane_in_peer[0]),
    .in_index          (lane_in_index[0]),
    .in_value          (lane_in_value[0]),
    .in_peer_ready     (lane_peer_ready[0]),
    .out_valid         (merged_valid[0]),
    .out_ready         (merged_ready[0]),
    .out_elem          (merged_elem[0]),
    .out_last          (merged_last[0]),
    .out_index         (merged_index[0]),
    .out_value         (merged_value[0]),
    .out_bin           (merged_bin[0]),
    .cfg_peer_mask     (cfg_peer_mask),
    .cfg_mask_chunk    (cfg_mask_chunk),
    .cfg_chunk_begun   (cfg_chunk_begun),
    .cfg_inject_en     (cfg_inject_en[0]),
    .cfg_inject_peer   (cfg_inject_peer),
    .cfg_inject_kind   (cfg_inject_kind),
    .stat_inject_done  (inject_done[0]),
    .stat_parity_error (parity_error[0])
  );

  gmu_lane u_lane1 (
    .clk               (clk),
    .rst_n             (lane_rst_n_q[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out          (scan_out[1*LANE_CHAINS +: LANE_CHAINS]),
    .in_valid          (lane_in_valid[1]),
    .in_ready          (lane_in_ready[1]),
    .in_elem           (lane_in_elem[1]),
    .in_last           (lane_in_last[1]),
    .in_peer           (lane_in_peer[1]),
    .in_index          (lane_in_index[1]),
    .in_value          (lane_in_value[1]),
    .in_peer_ready     (lane_peer_ready[1]),
    .out_valid         (merged_valid[1]),
    .out_ready         (merged_ready[1]),
    .out_elem          (merged_elem[1]),
    .out_last          (merged_last[1]),
    .out_index         (merged_index[1]),
    .out_value         (merged_value[1]),
    .out_bin           (merged_bin[1]),
    .cfg_peer_mask     (cfg_peer_mask),
    .cfg_mask_chunk    (cfg_mask_chunk),
    .cfg_chunk_begun   (cfg_chunk_begun),
    .cfg_inject_en     (cfg_inject_en[1]),
    .cfg_inject_peer   (cfg_inject_peer),
    .cfg_inject_kind   (cfg_inject_kind),
    .stat_inject_done  (inject_done[1]),
    .stat_parity_error (parity_error[1])
  );

  gmu_lane u_lane2 (
    .clk               (clk),
    .rst_n             (lane_rst_n_q[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[2*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out          (scan_out[2*LANE_CHAINS +: LANE_CHAINS]),
    .in_valid          (lane_in_valid[2]),
    .in_ready          (lane_in_ready[2]),
    .in_elem           (lane_in_elem[2]),
    .in_last           (lane_in_last[2]),
    .in_peer           (lane_in_peer[2]),
    .in_index          (lane_in_index[2]),
    .in_value          (lane_in_value[2]),
    .in_peer_ready     (lane_peer_ready[2]),
    .out_valid         (merged_valid[2]),
    .out_ready         (merged_ready[2]),
    .out_elem          (merged_elem[2]),
    .out_last          (merged_last[2]),
    .out_index         (merged_index[2]),
    .out_value         (merged_value[2]),
    .out_bin           (merged_bin[2]),
    .cfg_peer_mask     (cfg_peer_mask),
    .cfg_mask_chunk    (cfg_mask_chunk),
    .cfg_chunk_begun   (cfg_chunk_begun),
    .cfg_inject_en     (cfg_inject_en[2]),
    .cfg_inject_peer   (cfg_inject_peer),
    .cfg_inject_kind   (cfg_inject_kind),
    .stat_inject_done  (inject_done[2]),
    .stat_parity_error (parity_error[2])
  );

  gmu_lane u_lane3 (
    .clk               (clk),
    .rst_n             (lane_rst_n_q[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out          (scan_out[3*LANE_CHAINS +: LANE_CHAINS]),
    .in_valid          (lane_in_valid[3]),
    .in_ready          (lane_in_ready[3]),
    .in_elem           (lane_in_elem[3]),
    .in_last           (lane_in_last[3]),
    .in_peer           (lane_in_peer[3]),
    .in_index          (lane_in_index[3]),
    .in_value          (lane_in_value[3]),
    .in_peer_ready     (lane_peer_ready[3]),
    .out_valid         (merged_valid[3]),
    .out_ready         (merged_ready[3]),
    .out_elem          (merged_elem[3]),
    .out_last          (merged_last[3]),
    .out_index         (merged_index[3]),
    .out_value         (merged_value[3]),
    .out_bin           (merged_bin[3]),
    .cfg_peer_mask     (cfg_peer_mask),
    .cfg_mask_chunk    (cfg_mask_chunk),
    .cfg_chunk_begun   (cfg_chunk_begun),
    .cfg_inject_en     (cfg_inject_en[3]),
    .cfg_inject_peer   (cfg_inject_peer),
    .cfg_inject_kind   (cfg_inject_kind),
    .stat_inject_done  (inject_done[3]),
    .stat_parity_error (parity_error[3])
  );

  for (genvar i = 0; i < 4; i++) begin : g_lane
    gmu_writer #(
      .LANE (i)
    ) u_writer (
      .clk         (clk),
      .rst_n       (east_rst_n_q),
      .part_valid  (merged_valid[i]),
      .part_ready  (merged_ready[i]),
      .part_elem   (merged_elem[i]),
      .part_last   (merged_last[i]),
      .part_index  (merged_index[i]),
      .part_value  (merged_value[i]),
      .part_bin    (merged_bin[i]),
      .apply_chunk (apply_chunk),
      .chunk_old   (chunk_old),
      .chunk_new   (chunk_new),
      .read_chunk  (read_chunk),
      .read_active (read_active),
      .read_word   (read_word),
      .clear_chunk (cleared),
      .write_slot  (write_slot_q),
      .write_go    (write_go[i]),
      .write_addr  (write_addr[i]),
      .write_data  (write_data[i]),
      .hist_valid  (hist_valid[i]),
      .hist_bank   (hist_bank[i]),
      .hist_bin    (hist_bin[i]),
      .overflow    (overflow[i]),
      .chunk       (lane_chunk[i]),
      .count       (lane_count[i])
    );

    gmu_bank u_bank (
      .clk        (clk),
      .rst_n      (east_rst_n_q),
      .write_slot (write_slot_q),
      .write_go   (write_go[i]),
      .write_addr (write_addr[i]),
      .write_data (write_data[i]),
      .read_go    (read_go),
      .read_addr  (read_addr),
      .read_data  (read_data[i])
    );
  end

  // Partition status, registered at the boundary
  always_ff @(posedge clk) begin
    if (!east_rst_n_q) begin
      inject_done_q  <= 4'd0;
      parity_error_q <= '0;
    end else begin
      inject_done_q  <= inject_done;
      parity_error_q <= parity_error;
    end
  end

  assign inject_done_set = inject_done_q != 4'd0;
  assign parity_set      = parity_error_q[0] | parity_error_q[1] | parity_error_q[2] | parity_error_q[3];

  // --------------------------------------------------------------------------
  // Histogram and threshold
  // --------------------------------------------------------------------------

  logic                read_bank;
  logic [2:0]          read_group;
  logic [7:0][10:0]    read_count;
  logic                clear_valid;
  logic                clear_bank;
  logic [1:0][5:0]     threshold;
  logic [1:0][10:0]    budget;

  gmu_histogram u_histogram (
    .clk          (clk),
    .rst_n        (east_rst_n_q),
    .update_valid (hist_valid),
    .update_bank  (hist_bank),
    .update_bin   (hist_bin),
    .clear_valid  (clear_valid),
    .clear_bank   (clear_bank),
    .read_bank    (read_bank),
    .read_group   (read_group),
    .read_count   (read_count)
  );

  gmu_threshold u_threshold (
    .clk         (clk),
    .rst_n       (east_rst_n_q),
    .lane_chunk  (lane_chunk),
    .apply_chunk (apply_chunk),
    .k_old       (k_old),
    .k_new       (k_new),
    .read_bank   (read_bank),
    .read_group  (read_group),
    .read_count  (read_count),
    .clear_valid (clear_valid),
    .clear_bank  (clear_bank),
    .picked      (picked),
    .cleared     (cleared),
    .threshold   (threshold),
    .budget      (budget)
  );

  // --------------------------------------------------------------------------
  // Egress
  // --------------------------------------------------------------------------

  gmu_egress u_egress (
    .clk         (clk),
    .rst_n       (east_rst_n_q),
    .port_rst_n  (core_sync_n),
    .write_slot  (write_slot_q),
    .picked      (picked),
    .threshold   (threshold),
    .budget      (budget),
    .lane_count  (lane_count),
    .read_go     (read_go),
    .read_addr   (read_addr),
    .read_data   (read_data),
    .read_chunk  (read_chunk),
    .read_active (read_active),
    .read_word   (read_word),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_flit    (out_flit)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // The top's own chains are stitched by the flow.
  assign scan_out[4*LANE_CHAINS +: TOP_CHAINS] = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic scan_unused;
  assign scan_unused = ^scan_in[4*LANE_CHAINS +: TOP_CHAINS];
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
