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

  input  logic                  landed,
  input  logic [9:0]            apply_chunk,
  input  logic [PEERS-1:0]      mask_old,
  input  logic [PEERS-1:0]      mask_new,
  input  logic                  reenable_valid,
  input  logic [PEERS-1:0]      reenable_mask,
  output logic [9:0]            begun,
  output logic                  landing_block,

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

  // lane word: {elem, last, peer, index, value}
  localparam int WORD_BITS = 54;

  // --------------------------------------------------------------------------
  // Edge register
  // --------------------------------------------------------------------------

  logic         in_ready_q;
  logic         flit_valid_q;
  logic [255:0] flit_q;
  logic         accept;
  logic         advance;
  logic         flit_free;
  logic [3:0]   skid_room;

  assign accept    = in_valid && in_ready_q;
  assign advance   = flit_valid_q && (skid_room == 4'hF);
  assign flit_free = !flit_valid_q || advance;

  // The flit register loads whenever it is free, so the pin goes straight
  // to its data input.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_valid_q <= 1'b0;
    end else begin
      flit_valid_q <= accept || (flit_valid_q && !advance);
    end
    if (flit_free) begin
      flit_q <= in_flit;
    end
  end

  // --------------------------------------------------------------------------
  // Per-peer state
  // --------------------------------------------------------------------------

  logic [PEERS-1:0][9:0] rx_chunk_q;
  logic [PEERS-1:0][3:0] ended_q;
  logic [9:0]            begun_q;
  logic [PEERS-1:0]      peer_on;
  logic [PEERS-1:0]      peer_at_begun;

  always_comb begin
    for (int p = 0; p < PEERS; p++) begin
      peer_on[p]       = at_or_after(rx_chunk_q[p], apply_chunk) ? mask_new[p] : mask_old[p];
      peer_at_begun[p] = rx_chunk_q[p] == begun_q;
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
        enabled   = peer_on[p];
        ended_now = ended_q[p];
        at_begun  = peer_at_begun[p];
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

  // A flit in the check stage that may open chunk begun delays a landing,
  // so the apply chunk stays beyond every accepted flit.
  assign landing_block = flit_valid_q && tag_ok && at_begun;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_chunk_q <= '0;
      ended_q    <= '0;
      begun_q    <= 10'd0;
    end else begin
      for (int p = 0; p < PEERS; p++) begin
        if (reenable_valid && reenable_mask[p]) begin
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

  logic [3:0][1:0]           skid_count_next;
  logic [3:0]                out_valid_next;

  for (genvar i = 0; i < 4; i++) begin : g_lane
    logic [WORD_BITS-1:0] skid_q [2];
    logic                 skid_write_ptr_q;
    logic                 skid_read_ptr_q;
    logic [1:0]           skid_count_q;
    logic                 skid_pop;
    logic                 out_valid_q;
    logic [WORD_BITS-1:0] out_word_q;
    logic [WORD_BITS-1:0] word_in;

    assign word_in            = {word_elem[i], slot_last[i], tag, flit_q[64*i+16 +: 32], flit_q[64*i +: 16]};
    assign skid_room[i]       = skid_count_q != 2'd2;
    assign skid_pop           = skid_count_q != 2'd0 && (!out_valid_q || lane_ready[i]);
    assign skid_count_next[i] = skid_count_q + 2'(word_write[i]) - 2'(skid_pop);
    assign out_valid_next[i]  = skid_pop || (out_valid_q && !lane_ready[i]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        skid_write_ptr_q <= 1'b0;
        skid_read_ptr_q  <= 1'b0;
        skid_count_q     <= 2'd0;
        out_valid_q      <= 1'b0;
      end else begin
        if (word_write[i]) begin
          skid_write_ptr_q <= !skid_write_ptr_q;
        end
        if (skid_pop) begin
          skid_read_ptr_q <= !skid_read_ptr_q;
        end
        skid_count_q <= skid_count_next[i];
        out_valid_q  <= out_valid_next[i];
      end
      if (word_write[i]) begin
        skid_q[skid_write_ptr_q] <= word_in;
      end
      if (skid_pop) begin
        out_word_q <= skid_q[skid_read_ptr_q];
      end
    end

    assign lane_valid[i] = out_valid_q;
    assign lane_elem[i]  = out_word_q[53];
    assign lane_last[i]  = out_word_q[52];
    assign lane_peer[i]  = out_word_q[51:48];
    assign lane_index[i] = out_word_q[47:16];
    assign lane_value[i] = out_word_q[15:0];

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(word_write[i] && skid_count_q == 2'd2))
          else $error("ingress: lane %0d skid overflow", i);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // Every lane holds at most four words between the pin and the partition:
  // the flit register, two skid entries and the partition register. The
  // flit register counts in every lane. Both outcomes of the pin's transfer
  // are worked out ahead, so in_valid only steers the last mux.
  logic [3:0][2:0] held_if_accept;
  logic [3:0][2:0] held_if_idle;
  logic            room_if_accept;
  logic            room_if_idle;
  logic            flit_stays;
  logic [PEERS-1:0] peer_ready_all;

  assign flit_stays = flit_valid_q && !advance;

  always_comb begin
    room_if_accept = 1'b1;
    room_if_idle   = 1'b1;
    for (int i = 0; i < 4; i++) begin
      held_if_accept[i] = 3'd1 + 3'(skid_count_next[i]) + 3'(out_valid_next[i]);
      held_if_idle[i]   = 3'(flit_stays) + 3'(skid_count_next[i]) + 3'(out_valid_next[i]);
      room_if_accept    = room_if_accept && held_if_accept[i] <= 3'd3;
      room_if_idle      = room_if_idle && held_if_idle[i] <= 3'd3;
    end
    peer_ready_all = lane_peer_ready[0] & lane_peer_ready[1] & lane_peer_ready[2] & lane_peer_ready[3];
  end

  always_ff @(posedge clk) begin
    in_ready_q    <= port_rst_n && rst_n && landed && (accept ? room_if_accept : room_if_idle);
    in_peer_ready <= (port_rst_n && rst_n && landed) ? peer_ready_all : '0;
  end

  assign in_ready = in_ready_q;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(accept && flit_stays))
        else $error("ingress: flit accepted while the flit register is held");
    end
  end

endmodule
