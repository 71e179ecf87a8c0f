// ============================================================================
// gmu_lane_input.sv
// Lane input register, buffer write and peer credit
// ============================================================================

module gmu_lane_input #(
  parameter int PEERS = 8
) (
  input  logic             clk,
  input  logic             rst_n,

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

  localparam int USED_LIMIT = 256 - 16;

  logic accept;

  assign accept = in_valid && in_ready;

  // --------------------------------------------------------------------------
  // Input register and skid entry
  // --------------------------------------------------------------------------

  // The peer is kept one-hot, so each buffer sees its request from a flop.
  typedef struct packed {
    logic [PEERS-1:0] select;
    logic             elem;
    logic             last;
    logic [31:0]      index;
    logic [15:0]      value;
  } held_word_t;

  held_word_t incoming;
  held_word_t main_q;
  held_word_t skid_q;
  logic       main_valid_q;
  logic       skid_valid_q;
  logic       ready_q;
  logic       drain;
  logic       main_free;
  logic       skid_valid_next;

  always_comb begin
    incoming        = '0;
    incoming.select = PEERS'(1) << in_peer;
    incoming.elem   = in_elem;
    incoming.last   = in_last;
    incoming.index  = in_index;
    incoming.value  = in_value;
  end

  // A word without a peer below PEERS cannot be written and is dropped.
  assign drain           = main_valid_q && (((main_q.select & ~buffer_full) != '0) || (main_q.select == '0));
  assign main_free       = !main_valid_q || drain;
  assign skid_valid_next = skid_valid_q ? !main_free : (accept && !main_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      ready_q      <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid_q <= skid_valid_q || accept;
      end
      skid_valid_q <= skid_valid_next;
      ready_q      <= !skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      main_q <= skid_valid_q ? skid_q : incoming;
    end
    if (accept && !main_free) begin
      skid_q <= incoming;
    end
  end

  assign in_ready      = ready_q;
  assign write_request = main_valid_q ? main_q.select : '0;

  // --------------------------------------------------------------------------
  // Error injection
  // --------------------------------------------------------------------------

  logic inject_en_q;
  logic armed_q;
  logic inject_hit;
  logic inject;
  logic inject_done_q;

  assign inject_hit = ((main_q.select & (PEERS'(1) << cfg_inject_peer)) != '0);

  always_comb begin
    inject = 1'b0;
    if (armed_q && drain && inject_hit) begin
      case (cfg_inject_kind)
        2'd0:    inject = 1'b1;
        2'd1:    inject = main_q.last;
        2'd2:    inject = main_q.last;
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
      if (cfg_inject_en && !inject_en_q) begin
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

  assign stored = {main_q.elem, main_q.last, main_q.elem, main_q.last, main_q.elem, main_q.last, ^{main_q.index, main_q.value}, main_q.index, main_q.value};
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

  // A word counts as used from its transfer at in_ until its buffer read is
  // issued, which frees its slot.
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

endmodule
