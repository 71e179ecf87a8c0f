// ============================================================================
// gmu_lane_input.sv
// Lane input register, buffer write and peer credit
// ============================================================================

module gmu_lane_input #(
  parameter int PEERS = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  // in_* from the boundary registers
  input  logic             in_valid,
  output logic             in_ready,
  input  logic             in_elem,
  input  logic             in_last,
  input  logic [3:0]       in_peer,
  input  logic [31:0]      in_index,
  input  logic [15:0]      in_value,
  output logic [PEERS-1:0] in_peer_ready,

  input  logic             cfg_inject_en,
  input  logic [3:0]       cfg_inject_peer,
  input  logic [1:0]       cfg_inject_kind,
  output logic             stat_inject_done,

  input  logic [PEERS-1:0] buffer_full,
  input  logic [PEERS-1:0] read_issue,
  output logic [PEERS-1:0] write_request,
  output logic [63:0]      write_data
);

  // A transfer at the pin reaches this point one cycle later, so the ready
  // that was driven with it is kept for one more cycle.
  logic offered_q;
  logic accept;

  assign accept = in_valid && offered_q;

  // --------------------------------------------------------------------------
  // Input queue
  // --------------------------------------------------------------------------

  // The peer is kept one-hot and is zero in an empty entry, so each buffer
  // takes its write request straight from a flop of the queue head.
  typedef struct packed {
    logic [PEERS-1:0] select;
    logic             elem;
    logic             last;
    logic [31:0]      index;
    logic [15:0]      value;
  } held_word_t;

  held_word_t incoming;
  held_word_t head;
  logic       head_valid;
  logic       drain;

  always_comb begin
    incoming        = '0;
    incoming.select = accept ? (PEERS'(1) << in_peer) : '0;
    incoming.elem   = in_elem;
    incoming.last   = in_last;
    incoming.index  = in_index;
    incoming.value  = in_value;
  end

  // A word without a peer below PEERS cannot be written and is dropped.
  assign drain = head_valid && (((head.select & ~buffer_full) != '0) || (head.select == '0));

  // Ready is registered, and a transfer reaches the queue a cycle after the
  // pin. Ready therefore stays high only while at most one word is held, so
  // that the word that brings the queue to two and the one behind it both
  // fit. The queue holds its head and two more.
  /* verilator lint_off UNUSEDSIGNAL */
  logic queue_more;
  /* verilator lint_on UNUSEDSIGNAL */

  gmu_lane_fifo #(
    .WIDTH ($bits(held_word_t)),
    .DEPTH (3)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (accept),
    .push_data  (incoming),
    .pop        (drain),
    .head_valid (head_valid),
    .head_data  (head),
    .more       (queue_more)
  );

  logic [1:0] held_q;
  logic [1:0] held_next;
  logic       ready_q;

  assign held_next = held_q + {1'b0, accept} - {1'b0, drain};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q    <= 2'd0;
      ready_q   <= 1'b0;
      offered_q <= 1'b0;
    end else begin
      held_q    <= held_next;
      ready_q   <= (held_next <= 2'd1);
      offered_q <= ready_q;
    end
  end

  assign in_ready      = ready_q;
  assign write_request = head.select;

  // --------------------------------------------------------------------------
  // Error injection
  // --------------------------------------------------------------------------

  logic inject_en_q;
  logic armed_q;
  logic inject_hit;
  logic inject;
  logic inject_done_q;

  assign inject_hit = ((head.select & (PEERS'(1) << cfg_inject_peer)) != '0);

  // The enable, kind and peer leave the boundary register together, and an
  // injection is made only while that enable is high. A falling enable
  // disarms at once, so the kind and peer of the next commit never act
  // with the enable of the one before. The injection arms in the cycle
  // after the enable rises.
  always_comb begin
    inject = 1'b0;
    if (armed_q && cfg_inject_en && drain && inject_hit) begin
      case (cfg_inject_kind)
        2'd0:    inject = 1'b1;
        2'd1:    inject = head.last;
        2'd2:    inject = head.last;
        default: inject = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_en_q   <= 1'b0;
      armed_q       <= 1'b0;
      inject_done_q <= 1'b0;
    end else begin
      inject_en_q   <= cfg_inject_en;
      inject_done_q <= inject;
      if (!cfg_inject_en) begin
        armed_q <= 1'b0;
      end else if (!inject_en_q) begin
        armed_q <= 1'b1;
      end else if (inject) begin
        armed_q <= 1'b0;
      end
    end
  end

  assign stat_inject_done = inject_done_q;

  // --------------------------------------------------------------------------
  // Write data register
  // --------------------------------------------------------------------------

  // Stored word: {elem, last} three times, even parity, index, value.
  // Kind 1 flips copy 0 of the last flag, kinds 0 and 2 flip the parity.
  logic [54:0] stored;
  logic [54:0] flip;
  logic [54:0] write_word_q;

  assign stored = {head.elem, head.last, head.elem, head.last, head.elem, head.last, ^{head.index, head.value}, head.index, head.value};
  assign flip   = !inject ? 55'd0 : (cfg_inject_kind == 2'd1) ? (55'd1 << 49) : (55'd1 << 48);

  always_ff @(posedge clk) begin
    if (drain) begin
      write_word_q <= stored ^ flip;
    end
  end

  assign write_data = {9'd0, write_word_q};

  // --------------------------------------------------------------------------
  // Peer credit
  // --------------------------------------------------------------------------

  // A word counts as used from the cycle it stands in the boundary register
  // until its buffer read is issued, which frees its slot. After the word
  // that leaves fewer than 16 free, up to 12 more can arrive: three while the
  // news passes the boundary, credit and top registers, five from the top's
  // input pipeline and four that the sender may still offer. At least 3 of
  // the 256 words stay free.
  localparam int RESERVE    = 16;
  localparam int USED_LIMIT = 256 - RESERVE;

  logic [8:0]       used_q [PEERS];
  logic [PEERS-1:0] peer_ready_q;

  for (genvar p = 0; p < PEERS; p++) begin : g_peer
    logic       taken;
    logic [8:0] used_next;

    assign taken     = accept && (32'(in_peer) == p);
    assign used_next = used_q[p] + {8'd0, taken} - {8'd0, read_issue[p]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        used_q[p]       <= 9'd0;
        peer_ready_q[p] <= 1'b0;
      end else begin
        used_q[p]       <= used_next;
        peer_ready_q[p] <= (32'(used_next) <= USED_LIMIT);
      end
    end
  end

  assign in_peer_ready = peer_ready_q;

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

  empty_head_writes_nothing: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    head_valid || (head.select == '0));

  queue_bounded: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !((held_q == 2'd3) && accept && !drain));

endmodule
