// ============================================================================
// gmu_lane_leaf.sv
// Leaf FIFO, flag vote, parity check and peer mask
// ============================================================================

module gmu_lane_leaf #(
  parameter int DEPTH = 6
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_enable,
  input  logic [9:0]  cfg_mask_chunk,
  input  logic [9:0]  cfg_chunk_begun,

  input  logic        word_valid,
  input  logic [54:0] word,

  output logic        head_valid,
  output logic        head_elem,
  output logic        head_last,
  output logic [31:0] head_index,
  output logic [31:0] head_value,
  input  logic        head_pop,

  output logic        credit_return,
  output logic        parity_error
);

  // --------------------------------------------------------------------------
  // Vote and parity
  // --------------------------------------------------------------------------

  logic [2:0]  elem_copy;
  logic [2:0]  last_copy;
  logic        elem_vote;
  logic        last_vote;
  logic        parity_bad;
  logic [50:0] entry;

  assign elem_copy  = {word[54], word[52], word[50]};
  assign last_copy  = {word[53], word[51], word[49]};
  assign elem_vote  = (elem_copy[0] && elem_copy[1]) || (elem_copy[0] && elem_copy[2]) || (elem_copy[1] && elem_copy[2]);
  assign last_vote  = (last_copy[0] && last_copy[1]) || (last_copy[0] && last_copy[2]) || (last_copy[1] && last_copy[2]);
  assign parity_bad = ^word[48:0];
  assign entry      = {parity_bad, elem_vote && !parity_bad, last_vote, word[47:0]};

  // --------------------------------------------------------------------------
  // Leaf FIFO
  // --------------------------------------------------------------------------

  logic        fifo_valid;
  logic [50:0] fifo_head;
  logic        fifo_more;
  logic        fifo_pop;
  logic        fifo_perr;
  logic        fifo_elem;
  logic        fifo_last;
  logic        fifo_void;

  gmu_lane_fifo #(
    .WIDTH (51),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (word_valid),
    .push_data  (entry),
    .pop        (fifo_pop),
    .head_valid (fifo_valid),
    .head_data  (fifo_head),
    .more       (fifo_more)
  );

  // A word that lost its element to parity and carries no last has nothing
  // to give the node, so the leaf drops it by itself.
  assign fifo_perr = fifo_head[50];
  assign fifo_elem = fifo_head[49];
  assign fifo_last = fifo_head[48];
  assign fifo_void = fifo_valid && !fifo_elem && !fifo_last;

  // --------------------------------------------------------------------------
  // Chunk and mask
  // --------------------------------------------------------------------------

  logic [9:0] chunk_q;
  logic       decided_q;
  logic       enable_q;

  function automatic logic chunk_at_or_after(input logic [9:0] chunk, input logic [9:0] first);
    logic [9:0] distance;
    distance = chunk - first;
    return (distance < 10'd512);
  endfunction

  function automatic logic chunk_begun(input logic [9:0] chunk, input logic [9:0] begun);
    logic [9:0] distance;
    distance = begun - chunk;
    return (distance != 10'd0) && (distance < 10'd512);
  endfunction

  logic [9:0] next_chunk;
  logic       enable_now;
  logic       enable_next;
  logic       decide_now;
  logic       decide_next;
  logic       chunk_done;

  assign next_chunk  = chunk_q + 10'd1;
  assign enable_now  = chunk_at_or_after(chunk_q, cfg_mask_chunk) ? cfg_enable : enable_q;
  assign enable_next = chunk_at_or_after(next_chunk, cfg_mask_chunk) ? cfg_enable : enable_q;
  assign decide_now  = fifo_valid || chunk_begun(chunk_q, cfg_chunk_begun);

  // The next chunk is decided in the cycle that ends this one, so a chunk
  // boundary costs no cycle. A word arriving in that cycle counts as held.
  assign decide_next = (enable_q ? fifo_more : fifo_valid) || word_valid || chunk_begun(next_chunk, cfg_chunk_begun);

  assign head_valid    = decided_q && (!enable_q || (fifo_valid && !fifo_void));
  assign head_elem     = enable_q && fifo_elem;
  assign head_last     = !enable_q || fifo_last;
  assign head_index    = fifo_head[47:16];
  assign head_value    = {fifo_head[15:0], 16'd0};
  assign chunk_done    = head_pop && head_last;
  assign fifo_pop      = decided_q && enable_q && (head_pop || fifo_void);
  assign credit_return = fifo_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_q   <= 10'd0;
      decided_q <= 1'b0;
      enable_q  <= 1'b1;
    end else if (chunk_done) begin
      chunk_q   <= next_chunk;
      decided_q <= decide_next;
      if (decide_next) begin
        enable_q <= enable_next;
      end
    end else if (!decided_q && decide_now) begin
      decided_q <= 1'b1;
      enable_q  <= enable_now;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_error <= 1'b0;
    end else begin
      parity_error <= fifo_pop && fifo_perr;
    end
  end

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

  pop_when_valid: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    head_pop -> head_valid);

endmodule
