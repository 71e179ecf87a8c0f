// ============================================================================
// gmu_ingress.sv
// West edge input checks and lane steering
// ============================================================================

module gmu_ingress
  import gmu_pkg::*;
#(
  parameter int PEERS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,

  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [255:0]          in_flit,
  output logic [PEERS-1:0]      in_peer_ready,

  input  logic                  offer,
  input  logic [PEERS-1:0]      offer_mask,
  input  logic [9:0]            picked,
  output logic                  land,
  output logic                  land_first,
  output logic                  land_replace,
  output logic                  collapse,
  output logic [9:0]            apply_chunk,
  output logic [PEERS-1:0]      mask_new,
  output logic [9:0]            begun,

  output logic                  tag_error,
  output logic                  mask_error,
  output logic                  format_error,
  output logic                  lane_error,

  output logic [3:0]            lane_valid,
  input  logic [3:0]            lane_ready,
  output logic [3:0]            lane_elem,
  output logic [3:0]            lane_last,
  output logic [3:0][3:0]       lane_peer,
  output logic [3:0][31:0]      lane_index,
  output logic [3:0][15:0]      lane_value,
  input  logic [3:0][PEERS-1:0] lane_peer_ready
);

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

  // lane word: {elem, last, peer, index[31:2], value}
  // The low index bits are the lane number in every word that carries an
  // element, since the lane check drops the others, so they are not stored.
  localparam int WORD_BITS = 52;

  // --------------------------------------------------------------------------
  // Edge register
  // --------------------------------------------------------------------------

  logic         in_valid_q;
  logic         in_ready_q;
  logic         offered_q;
  logic         stays_q;
  logic [255:0] flit_q;
  logic         flit_valid;
  logic         advance;
  logic         flit_free;
  logic [3:0]   skid_room;

  // in_valid goes to a register without reset, and in_flit to one that
  // loads whenever it is free, so neither pin meets logic of its own. A
  // transfer is known a cycle later from in_valid_q and the in_ready that
  // was shown with it.
  assign flit_valid = (in_valid_q && offered_q) || stays_q;
  assign advance    = flit_valid && (skid_room == 4'hF);
  assign flit_free  = !flit_valid || advance;

  always_ff @(posedge clk) begin
    in_valid_q <= in_valid;
    if (flit_free) begin
      flit_q <= in_flit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offered_q <= 1'b0;
      stays_q   <= 1'b0;
    end else begin
      offered_q <= in_ready_q;
      stays_q   <= flit_valid && !advance;
    end
  end

  // --------------------------------------------------------------------------
  // Per-peer state
  // --------------------------------------------------------------------------

  logic [PEERS-1:0][9:0] rx_chunk_q;
  logic [PEERS-1:0][3:0] ended_q;
  logic [9:0]            begun_q;
  logic [PEERS-1:0]      peer_on_q;
  logic [PEERS-1:0]      peer_at_begun_q;
  logic [PEERS-1:0]      at_begun_now;
  logic [PEERS-1:0]      after_now;
  logic [PEERS-1:0]      after_next;
  logic [PEERS-1:0]      begun_next;

  logic                  landed_q;
  logic [9:0]            apply_q;
  logic [PEERS-1:0]      mask_old_q;
  logic [PEERS-1:0]      mask_new_q;

  // Whether each peer's input chunk is at or after the apply chunk, and
  // whether it is at begun, now and once the chunk ends. A peer's chunk
  // never runs ahead of begun.
  always_comb begin
    for (int p = 0; p < PEERS; p++) begin
      logic [9:0] to_apply;
      logic [9:0] to_begun;
      to_apply         = rx_chunk_q[p] - apply_q;
      to_begun         = begun_q - rx_chunk_q[p];
      after_now[p]     = !to_apply[9];
      after_next[p]    = !to_apply[9] || to_apply == 10'h3FF;
      at_begun_now[p]  = to_begun == 10'd0;
      begun_next[p]    = to_begun == 10'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  logic [3:0]  tag;
  logic        tag_ok;
  logic        enabled;
  logic        taken;
  logic [3:0]  ended_now;
  logic        at_begun;
  logic [3:0]  slot_valid;
  logic [3:0]  slot_last;
  logic [3:0]  slot_blank;
  logic [3:0]  slot_bad_format;
  logic [3:0]  slot_bad_lane;
  logic [3:0]  slot_use;
  logic [3:0]  word_write;
  logic [3:0]  word_elem;
  logic [3:0]  ended_next;
  logic        chunk_end;

  assign tag = flit_q[255:252];

  always_comb begin
    tag_ok    = 32'(tag) < PEERS;
    enabled   = 1'b0;
    ended_now = 4'd0;
    at_begun  = 1'b0;
    for (int p = 0; p < PEERS; p++) begin
      if (tag == 4'(p)) begin
        enabled   = peer_on_q[p];
        ended_now = ended_q[p];
        at_begun  = peer_at_begun_q[p];
      end
    end
  end

  assign taken = advance && tag_ok && enabled;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      slot_valid[i]      = flit_q[64*i+48];
      slot_last[i]       = flit_q[64*i+49];
      slot_blank[i]      = !slot_valid[i] && !slot_last[i];
      slot_bad_format[i] = ended_now[i] ? !slot_blank[i] : slot_blank[i];
      slot_use[i]        = !ended_now[i] && !slot_blank[i];
      slot_bad_lane[i]   = slot_use[i] && slot_valid[i] && flit_q[64*i+16 +: 2] != 2'(i);
      word_elem[i]       = slot_valid[i] && !slot_bad_lane[i];
      word_write[i]      = taken && slot_use[i] && (word_elem[i] || slot_last[i]);
      ended_next[i]      = ended_now[i] || (slot_use[i] && slot_last[i]);
    end
    chunk_end = ended_next == 4'hF;
  end

  // --------------------------------------------------------------------------
  // Configuration landing
  // --------------------------------------------------------------------------

  // A commit lands here, beside the per-peer state that it changes, because
  // the decision and its fan-out would otherwise cross the die twice in one
  // cycle. The configuration unit follows a cycle later, and the partitions
  // still get the new mask a cycle before the first flit of its apply chunk
  // can reach them.
  logic [9:0]       picked_q;
  logic             land_q;
  logic             land_first_q;
  logic             land_replace_q;
  logic             collapse_q;
  logic             effect_q;
  logic             landing_block;
  logic             picked_past;
  logic             in_effect;
  logic             take_first;
  logic             take_normal;
  logic             take_replace;
  logic             take;
  logic             collapse_now;
  logic             refresh;
  logic [9:0]       begun_distance;
  logic [PEERS-1:0] reenable;

  // A flit in the check stage that may open chunk begun delays a landing,
  // so the apply chunk stays beyond every accepted flit.
  assign landing_block = flit_valid && tag_ok && at_begun;

  // The previous commit has taken effect once the threshold of the chunk
  // before its apply chunk is picked. If no flit of the apply chunk has come
  // yet, the new commit replaces it. An offer is not taken again while its
  // landing is on the way to the configuration unit. The refresh below
  // moves the apply chunk of a commit that has taken effect, so the fact is
  // kept in effect_q from the collapse to the next take.
  assign picked_past  = at_or_after(picked_q, apply_q);
  assign in_effect    = picked_past || effect_q;
  assign take_first   = offer && !land_q && !landed_q;
  assign take_normal  = offer && !land_q && landed_q && !landing_block && in_effect;
  assign take_replace = offer && !land_q && landed_q && !landing_block && !in_effect && begun_q == apply_q;
  assign take         = take_first || take_normal || take_replace;

  // Once every chunk before the apply chunk is picked, the old configuration
  // is the new one. The apply chunk is then moved up to begun every 256
  // chunks, because the at-or-after test only reaches 511 chunks.
  assign begun_distance = begun_q - apply_q;
  assign collapse_now   = landed_q && !take && picked_past;
  assign refresh        = collapse_now && !landing_block && begun_distance[9:8] != 2'd0;

  always_comb begin
    reenable = '0;
    if (take_first) begin
      reenable = offer_mask;
    end
    if (take_normal) begin
      reenable = offer_mask & ~mask_new_q;
    end
    if (take_replace) begin
      reenable = offer_mask & ~mask_old_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picked_q       <= 10'd0;
      land_q         <= 1'b0;
      land_first_q   <= 1'b0;
      land_replace_q <= 1'b0;
      collapse_q     <= 1'b0;
      effect_q       <= 1'b0;
      landed_q       <= 1'b0;
      apply_q        <= 10'd0;
      mask_old_q     <= '1;
      mask_new_q     <= '1;
    end else begin
      picked_q       <= picked;
      land_q         <= take;
      land_first_q   <= take_first;
      land_replace_q <= take_replace;
      collapse_q     <= collapse_now;
      if (take) begin
        effect_q <= 1'b0;
      end else if (collapse_now) begin
        effect_q <= 1'b1;
      end
      if (take_first) begin
        landed_q   <= 1'b1;
        apply_q    <= begun_q;
        mask_old_q <= offer_mask;
        mask_new_q <= offer_mask;
      end else if (take_normal) begin
        apply_q    <= begun_q;
        mask_old_q <= mask_new_q;
        mask_new_q <= offer_mask;
      end else if (take_replace) begin
        mask_new_q <= offer_mask;
      end else if (collapse_now) begin
        mask_old_q <= mask_new_q;
        if (refresh) begin
          apply_q <= begun_q;
        end
      end
    end
  end

  // Each peer's enable and its at-begun flag are registered for the next
  // cycle, to keep the chunk compares out of the check stage. The enable
  // changes only when the peer's chunk ends or a commit lands. A collapse or
  // a refresh leaves it alone, since a peer before the apply chunk is then
  // off in both masks.
  logic [PEERS-1:0] peer_on_next;
  logic [PEERS-1:0] at_begun_next;

  always_comb begin
    for (int p = 0; p < PEERS; p++) begin
      logic ends;
      logic opens;
      logic at_begun_then;
      ends  = taken && tag == 4'(p) && chunk_end;
      opens = taken && at_begun;
      if (reenable[p]) begin
        at_begun_then = 1'b1;
      end else if (ends == opens) begin
        at_begun_then = at_begun_now[p];
      end else begin
        at_begun_then = ends && begun_next[p];
      end
      at_begun_next[p] = at_begun_then;
      if (take_first) begin
        peer_on_next[p] = offer_mask[p];
      end else if (take_normal) begin
        peer_on_next[p] = at_begun_then ? offer_mask[p] : mask_new_q[p];
      end else if (take_replace) begin
        peer_on_next[p] = at_begun_then ? offer_mask[p] : mask_old_q[p];
      end else begin
        peer_on_next[p] = (ends ? after_next[p] : after_now[p]) ? mask_new_q[p] : mask_old_q[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peer_on_q       <= '1;
      peer_at_begun_q <= '1;
    end else begin
      peer_on_q       <= peer_on_next;
      peer_at_begun_q <= at_begun_next;
    end
  end

  assign land         = land_q;
  assign land_first   = land_first_q;
  assign land_replace = land_replace_q;
  assign collapse     = collapse_q;
  assign apply_chunk  = apply_q;
  assign mask_new     = mask_new_q;

  // --------------------------------------------------------------------------
  // Per-peer state update
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_chunk_q <= '0;
      ended_q    <= '0;
      begun_q    <= 10'd0;
    end else begin
      for (int p = 0; p < PEERS; p++) begin
        if (reenable[p]) begin
          rx_chunk_q[p] <= begun_q;
          ended_q[p]    <= 4'd0;
        end else if (taken && tag == 4'(p)) begin
          if (chunk_end) begin
            rx_chunk_q[p] <= rx_chunk_q[p] + 10'd1;
            ended_q[p]    <= 4'd0;
          end else begin
            ended_q[p] <= ended_next;
          end
        end
      end
      if (taken && at_begun) begin
        begun_q <= begun_q + 10'd1;
      end
    end
  end

  assign begun = begun_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_error    <= 1'b0;
      mask_error   <= 1'b0;
      format_error <= 1'b0;
      lane_error   <= 1'b0;
    end else begin
      tag_error    <= advance && !tag_ok;
      mask_error   <= advance && tag_ok && !enabled;
      format_error <= taken && (slot_bad_format != 4'd0);
      lane_error   <= taken && (slot_bad_lane != 4'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Skid buffers and partition registers
  // --------------------------------------------------------------------------

  // Each lane decides its own room beside its skid buffer and registers it,
  // and the port combines the four registered bits a cycle later, to keep
  // in_ready from crossing the ingress strip twice. A flit can then arrive a
  // cycle after its lane last showed room, and the third skid entry takes
  // its word.
  localparam int SKID_DEPTH = 3;

  logic [3:0][1:0] skid_count_next;
  logic [3:0]      out_valid_next;
  logic [3:0]      lane_room_q;
  logic            flit_stays;

  assign flit_stays = flit_valid && !advance;

  for (genvar i = 0; i < 4; i++) begin : g_lane
    logic [WORD_BITS-1:0] skid_q [SKID_DEPTH];
    logic [1:0]           skid_write_ptr_q;
    logic [1:0]           skid_read_ptr_q;
    logic [1:0]           skid_count_q;
    logic                 skid_pop;
    logic                 out_valid_q;
    logic [WORD_BITS-1:0] out_word_q;
    logic [WORD_BITS-1:0] word_in;
    logic [2:0]           words_held;
    logic [2:0]           words_next;

    assign word_in            = {word_elem[i], slot_last[i], tag, flit_q[64*i+18 +: 30], flit_q[64*i +: 16]};
    assign skid_room[i]       = skid_count_q != 2'(SKID_DEPTH);
    assign skid_pop           = skid_count_q != 2'd0 && (!out_valid_q || lane_ready[i]);
    assign skid_count_next[i] = skid_count_q + 2'(word_write[i]) - 2'(skid_pop);
    assign out_valid_next[i]  = skid_pop || (out_valid_q && !lane_ready[i]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        skid_write_ptr_q <= 2'd0;
        skid_read_ptr_q  <= 2'd0;
        skid_count_q     <= 2'd0;
        out_valid_q      <= 1'b0;
      end else begin
        if (word_write[i]) begin
          skid_write_ptr_q <= (skid_write_ptr_q == 2'(SKID_DEPTH - 1)) ? 2'd0 : skid_write_ptr_q + 2'd1;
        end
        if (skid_pop) begin
          skid_read_ptr_q <= (skid_read_ptr_q == 2'(SKID_DEPTH - 1)) ? 2'd0 : skid_read_ptr_q + 2'd1;
        end
        skid_count_q <= skid_count_next[i];
        out_valid_q  <= out_valid_next[i];
      end
      // The entry under the write pointer is free whenever the flit
      // advances, so it is loaded then and only the pointer waits for the
      // peer checks.
      if (advance) begin
        skid_q[skid_write_ptr_q] <= word_in;
      end
      if (skid_pop) begin
        out_word_q <= skid_q[skid_read_ptr_q];
      end
    end

    assign lane_valid[i] = out_valid_q;
    assign lane_elem[i]  = out_word_q[51];
    assign lane_last[i]  = out_word_q[50];
    assign lane_peer[i]  = out_word_q[49:46];
    assign lane_index[i] = {out_word_q[45:16], 2'(i)};
    assign lane_value[i] = out_word_q[15:0];

    // Room for one more flit
    // The flit register counts in every lane. While in_ready is high a
    // transfer is assumed, because in_valid is not seen until its register
    // has it.
    assign words_next = (in_ready_q ? 3'd1 : 3'(flit_stays)) + 3'(skid_count_next[i]) + 3'(out_valid_next[i]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_room_q[i] <= 1'b0;
      end else begin
        lane_room_q[i] <= (words_next <= 3'd3);
      end
    end

    // Lane checks
    // While in_ready is high a lane holds at most one word more than its
    // skid depth, which leaves the flit register free for the transfer.
    assign words_held = 3'(flit_valid) + 3'(skid_count_q) + 3'(out_valid_q);

    always_ff @(posedge clk) begin
      if (rst_n && reset_seen) begin
        assert (!(word_write[i] && skid_count_q == 2'(SKID_DEPTH)))
          else $error("ingress: lane %0d skid overflow", i);
        assert (!(in_ready_q && words_held > 3'(SKID_DEPTH + 1)))
          else $error("ingress: lane %0d holds %0d words while in_ready is high", i, words_held);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // The resets act here and not on the lanes' room bits, so in_ready falls
  // in the cycle after port_rst_n does.
  logic [PEERS-1:0] peer_ready_all;

  always_comb begin
    peer_ready_all = lane_peer_ready[0] & lane_peer_ready[1] & lane_peer_ready[2] & lane_peer_ready[3];
  end

  // Chunk window
  // Chunks are compared in ten bits, which reach 511 chunks, so begun is
  // kept within LEAD_LIMIT chunks of the oldest chunk not yet picked. A peer
  // whose next flit would begin a chunk is held there. The flits that the
  // sender and the pipeline may still bring, four a peer and four more,
  // leave the lead below 430.
  localparam logic [9:0] LEAD_LIMIT = 10'd384;

  logic [9:0]       lead;
  logic [PEERS-1:0] lead_hold;

  assign lead      = begun_q - picked_q;
  assign lead_hold = (lead >= LEAD_LIMIT) ? peer_at_begun_q : '0;

  always_ff @(posedge clk) begin
    in_ready_q    <= port_rst_n && rst_n && landed_q && (lane_room_q == 4'hF);
    in_peer_ready <= (port_rst_n && rst_n && landed_q) ? (peer_ready_all & ~lead_hold) : '0;
  end

  assign in_ready = in_ready_q;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Unwrapped chunk numbers
  // A peer that stays disabled while begun moves 1,024 chunks on meets begun
  // again in ten bits, and its registered at-begun flag follows the alias.
  // The flag can then only delay a landing, because none of the peer's
  // flits is taken. It is therefore checked within 1,024 chunks of begun,
  // and a peer further behind must be disabled.
  logic [31:0]            begun_count;
  logic [PEERS-1:0][31:0] rx_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      begun_count <= 32'd0;
      rx_count    <= '0;
    end else begin
      for (int p = 0; p < PEERS; p++) begin
        if (reenable[p]) begin
          rx_count[p] <= begun_count;
        end else if (taken && tag == 4'(p) && chunk_end) begin
          rx_count[p] <= rx_count[p] + 32'd1;
        end
        if (taken && tag == 4'(p) && rx_count[p] == begun_count) begin
          begun_count <= begun_count + 32'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(in_valid_q && offered_q && stays_q))
        else $error("ingress: flit accepted while the flit register is held");
      assert (begun_q == begun_count[9:0])
        else $error("ingress: begun is %0d, expected %0d", begun_q, begun_count);
      assert (lead < 10'd480)
        else $error("ingress: begun is %0d chunks ahead of the oldest chunk not picked", lead);
      for (int p = 0; p < PEERS; p++) begin
        logic [31:0] count;
        logic [31:0] behind;
        count  = rx_count[p];
        behind = begun_count - count;
        assert (rx_chunk_q[p] == count[9:0] && !behind[31])
          else $error("ingress: input chunk of peer %0d is %0d, expected %0d at or before begun %0d",
                      p, rx_chunk_q[p], count, begun_count);
        assert (behind >= 32'd1024 || peer_at_begun_q[p] == (behind == 32'd0))
          else $error("ingress: registered at-begun flag of peer %0d is wrong", p);
        assert (behind < 32'd1024 || !peer_on_q[p])
          else $error("ingress: peer %0d is enabled %0d chunks behind begun", p, behind);
        assert (peer_on_q[p] == (after_now[p] ? mask_new_q[p] : mask_old_q[p]))
          else $error("ingress: registered enable of peer %0d differs from its chunk", p);
      end
    end
  end

endmodule
