// ============================================================================
// gmu_lane.sv
// Lane partition: peer buffers, merge tree, output
// ============================================================================

module gmu_lane #(
  parameter int PEERS       = 8,
  parameter int SCAN_CHAINS = 17
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic                   in_elem,
  input  logic                   in_last,
  input  logic [3:0]             in_peer,
  input  logic [31:0]            in_index,
  input  logic [15:0]            in_value,
  output logic [PEERS-1:0]       in_peer_ready,

  output logic                   out_valid,
  input  logic                   out_ready,
  output logic                   out_elem,
  output logic                   out_last,
  output logic [31:0]            out_index,
  output logic [31:0]            out_value,
  output logic [5:0]             out_bin,

  input  logic [PEERS-1:0]       cfg_peer_mask,
  input  logic [9:0]             cfg_mask_chunk,
  input  logic [9:0]             cfg_chunk_begun,
  input  logic                   cfg_inject_en,
  input  logic [3:0]             cfg_inject_peer,
  input  logic [1:0]             cfg_inject_kind,
  output logic                   stat_inject_done,
  output logic [PEERS-1:0]       stat_parity_error
);

  // Each FIFO is one entry deeper than its credit loop. The leaf loop runs
  // pop, credit, address, macro, leaf register and head (five cycles), and
  // the node loop runs pop, credit, two adder stages and head (four). The
  // boundary registers feed the buffers' write side and are in neither loop.
  localparam int LEAF_DEPTH = 6;
  localparam int NODE_DEPTH = 5;

  // The tree is the full binary tree of the next power of two, so every
  // leaf is equally far from the root. A node waits for both inputs, and a
  // shorter branch would hold the root for the deeper one at the start of
  // every chunk that finds the tree empty (two cycles a chunk at PEERS = 6).
  // A missing leaf, and a subtree without leaves, is a constant end-only
  // stream, as from a peer whose list is always empty. A node fed by one
  // passes its other input through with a node's latency and the same sum
  // order, and synthesis removes its comparator and adder.
  localparam int LEAF_BASE = 1 << $clog2(PEERS);
  localparam int POSITIONS = 2 * LEAF_BASE;

  function automatic bit present(input int position);
    int first_leaf;
    first_leaf = position;
    while (first_leaf < LEAF_BASE) begin
      first_leaf = first_leaf * 2;
    end
    return (first_leaf - LEAF_BASE) < PEERS;
  endfunction

  // Scan ports are stitched by the flow.
  /* verilator lint_off UNUSEDSIGNAL */
  logic scan_unused;
  assign scan_unused = scan_en ^ (^scan_in);
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Boundary registers
  // --------------------------------------------------------------------------

  // in_* and cfg_* pass one flop beside their pins before any logic, in the
  // same stage, so the configuration still reaches the leaves no later than
  // the words of its chunk. out_ready is the exception. It selects the load
  // of the east output register, because a registered source that waited for
  // a registered copy of ready would send a word twice or run at half rate.
  logic             in_valid_q;
  logic             in_elem_q;
  logic             in_last_q;
  logic [3:0]       in_peer_q;
  logic [31:0]      in_index_q;
  logic [15:0]      in_value_q;
  logic [PEERS-1:0] cfg_peer_mask_q;
  logic [9:0]       cfg_mask_chunk_q;
  logic [9:0]       cfg_chunk_begun_q;
  logic             cfg_inject_en_q;
  logic [3:0]       cfg_inject_peer_q;
  logic [1:0]       cfg_inject_kind_q;

  always_ff @(posedge clk) begin
    in_valid_q        <= in_valid;
    in_elem_q         <= in_elem;
    in_last_q         <= in_last;
    in_peer_q         <= in_peer;
    in_index_q        <= in_index;
    in_value_q        <= in_value;
    cfg_peer_mask_q   <= cfg_peer_mask;
    cfg_mask_chunk_q  <= cfg_mask_chunk;
    cfg_chunk_begun_q <= cfg_chunk_begun;
    cfg_inject_en_q   <= cfg_inject_en;
    cfg_inject_peer_q <= cfg_inject_peer;
    cfg_inject_kind_q <= cfg_inject_kind;
  end

  // --------------------------------------------------------------------------
  // Input
  // --------------------------------------------------------------------------

  logic [PEERS-1:0] buffer_full;
  logic [PEERS-1:0] read_issue;
  logic [PEERS-1:0] write_request;
  logic [63:0]      write_data;

  gmu_lane_input #(
    .PEERS (PEERS)
  ) u_input (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .in_valid         (in_valid_q),
    .in_ready         (in_ready),
    .in_elem          (in_elem_q),
    .in_last          (in_last_q),
    .in_peer          (in_peer_q),
    .in_index         (in_index_q),
    .in_value         (in_value_q),
    .in_peer_ready    (in_peer_ready),
    .cfg_inject_en    (cfg_inject_en_q),
    .cfg_inject_peer  (cfg_inject_peer_q),
    .cfg_inject_kind  (cfg_inject_kind_q),
    .stat_inject_done (stat_inject_done),
    .buffer_full      (buffer_full),
    .read_issue       (read_issue),
    .write_request    (write_request),
    .write_data       (write_data)
  );

  // --------------------------------------------------------------------------
  // Tree streams
  // --------------------------------------------------------------------------

  // Streams are numbered as a heap: the root is 1, the children of k are 2k
  // and 2k+1, and leaf p is LEAF_BASE+p.
  logic        tree_valid [POSITIONS];
  logic        tree_elem  [POSITIONS];
  logic        tree_last  [POSITIONS];
  logic [31:0] tree_index [POSITIONS];
  logic [31:0] tree_value [POSITIONS];
  logic        tree_pop   [POSITIONS];

  assign tree_valid[0] = 1'b0;
  assign tree_elem[0]  = 1'b0;
  assign tree_last[0]  = 1'b0;
  assign tree_index[0] = 32'd0;
  assign tree_value[0] = 32'd0;
  assign tree_pop[0]   = 1'b0;

  // --------------------------------------------------------------------------
  // Peer buffers and leaves
  // --------------------------------------------------------------------------

  for (genvar p = 0; p < LEAF_BASE; p++) begin : g_peer
    if (p < PEERS) begin : g_leaf
      logic        credit_return;
      logic        word_valid;
      logic [54:0] word;

      gmu_lane_buffer #(
        .CREDITS (LEAF_DEPTH)
      ) u_buffer (
        .clk           (clk),
        .rst_n         (rst_n_q),
        .write_request (write_request[p]),
        .write_data    (write_data),
        .full          (buffer_full[p]),
        .read_issue    (read_issue[p]),
        .credit_return (credit_return),
        .word_valid    (word_valid),
        .word          (word)
      );

      gmu_lane_leaf #(
        .DEPTH (LEAF_DEPTH)
      ) u_leaf (
        .clk             (clk),
        .rst_n           (rst_n_q),
        .cfg_enable      (cfg_peer_mask_q[p]),
        .cfg_mask_chunk  (cfg_mask_chunk_q),
        .cfg_chunk_begun (cfg_chunk_begun_q),
        .word_valid      (word_valid),
        .word            (word),
        .head_valid      (tree_valid[LEAF_BASE + p]),
        .head_elem       (tree_elem[LEAF_BASE + p]),
        .head_last       (tree_last[LEAF_BASE + p]),
        .head_index      (tree_index[LEAF_BASE + p]),
        .head_value      (tree_value[LEAF_BASE + p]),
        .head_pop        (tree_pop[LEAF_BASE + p]),
        .credit_return   (credit_return),
        .parity_error    (stat_parity_error[p])
      );
    end else begin : g_absent
      assign tree_valid[LEAF_BASE + p] = 1'b1;
      assign tree_elem[LEAF_BASE + p]  = 1'b0;
      assign tree_last[LEAF_BASE + p]  = 1'b1;
      assign tree_index[LEAF_BASE + p] = 32'd0;
      assign tree_value[LEAF_BASE + p] = 32'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Merge tree
  // --------------------------------------------------------------------------

  for (genvar k = 1; k < LEAF_BASE; k++) begin : g_tree
    if (present(k)) begin : g_node
      logic        push;
      logic        elem;
      logic        last;
      logic [31:0] index;
      logic [31:0] value;
      logic [65:0] head;
      logic        more;

      gmu_lane_node #(
        .DEPTH (NODE_DEPTH)
      ) u_node (
        .clk       (clk),
        .rst_n     (rst_n_q),
        .a_valid   (tree_valid[2 * k]),
        .a_elem    (tree_elem[2 * k]),
        .a_last    (tree_last[2 * k]),
        .a_index   (tree_index[2 * k]),
        .a_value   (tree_value[2 * k]),
        .a_pop     (tree_pop[2 * k]),
        .b_valid   (tree_valid[2 * k + 1]),
        .b_elem    (tree_elem[2 * k + 1]),
        .b_last    (tree_last[2 * k + 1]),
        .b_index   (tree_index[2 * k + 1]),
        .b_value   (tree_value[2 * k + 1]),
        .b_pop     (tree_pop[2 * k + 1]),
        .out_push  (push),
        .out_elem  (elem),
        .out_last  (last),
        .out_index (index),
        .out_value (value),
        .out_pop   (tree_pop[k])
      );

      gmu_lane_fifo #(
        .WIDTH (66),
        .DEPTH (NODE_DEPTH)
      ) u_fifo (
        .clk        (clk),
        .rst_n      (rst_n_q),
        .push       (push),
        .push_data  ({elem, last, index, value}),
        .pop        (tree_pop[k]),
        .head_valid (tree_valid[k]),
        .head_data  (head),
        .more       (more)
      );

      // Only the leaf FIFO looks past its head.
      /* verilator lint_off UNUSEDSIGNAL */
      logic unused_more;
      assign unused_more = more;
      /* verilator lint_on UNUSEDSIGNAL */

      assign tree_elem[k]  = head[65];
      assign tree_last[k]  = head[64];
      assign tree_index[k] = head[63:32];
      assign tree_value[k] = head[31:0];
    end else begin : g_absent
      assign tree_valid[k]         = 1'b1;
      assign tree_elem[k]          = 1'b0;
      assign tree_last[k]          = 1'b1;
      assign tree_index[k]         = 32'd0;
      assign tree_value[k]         = 32'd0;
      assign tree_pop[2 * k]       = 1'b0;
      assign tree_pop[2 * k + 1]   = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------

  gmu_lane_output u_output (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .root_valid (tree_valid[1]),
    .root_elem  (tree_elem[1]),
    .root_last  (tree_last[1]),
    .root_index (tree_index[1]),
    .root_value (tree_value[1]),
    .root_pop   (tree_pop[1]),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_elem   (out_elem),
    .out_last   (out_last),
    .out_index  (out_index),
    .out_value  (out_value),
    .out_bin    (out_bin)
  );

endmodule
