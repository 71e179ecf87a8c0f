// ============================================================================
// gmu_config.sv
// Core side of the configuration and status crossings
// ============================================================================

module gmu_config
  import gmu_pkg::*;
#(
  parameter int PEERS = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             ring_run,
  input  logic             commit_req,
  input  logic [10:0]      commit_k,
  input  logic [3:0]       commit_chunk,
  input  logic [PEERS-1:0] commit_mask,
  input  logic             commit_arm,
  input  logic [1:0]       commit_kind,
  input  logic [1:0]       commit_lane,
  input  logic [3:0]       commit_peer,
  output logic             commit_ack,
  output logic [9:0]       commit_apply,
  output logic             commit_accepted,
  input  logic             clear_req,
  input  logic [PEERS+5:0] clear_mask,
  output logic             clear_ack,
  output logic [PEERS+5:0] status,

  input  logic [9:0]       begun,
  input  logic             land,
  input  logic             land_first,
  input  logic             land_replace,
  input  logic             collapse,
  input  logic [9:0]       land_apply,
  input  logic [PEERS-1:0] land_mask_new,
  output logic             offer,
  output logic [PEERS-1:0] offer_mask,

  input  logic [PEERS-1:0] parity_set,
  input  logic             overflow_set,
  input  logic             lane_error_set,
  input  logic             tag_error_set,
  input  logic             mask_error_set,
  input  logic             format_error_set,
  input  logic             inject_done_set,

  output logic [9:0]       apply_chunk,
  output logic [10:0]      k_old,
  output logic [10:0]      k_new,
  output logic [3:0]       chunk_old,
  output logic [3:0]       chunk_new,

  output logic [PEERS-1:0] cfg_peer_mask,
  output logic [9:0]       cfg_mask_chunk,
  output logic [9:0]       cfg_chunk_begun,
  output logic [3:0]       cfg_inject_en,
  output logic [3:0]       cfg_inject_peer,
  output logic [1:0]       cfg_inject_kind
);

  localparam int STATUS_BITS = PEERS + 6;

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  logic ring_ok;
  logic req_seen;
  logic clear_seen;

  gmu_sync u_ring_sync (
    .clk (clk),
    .d   (ring_run),
    .q   (ring_ok)
  );

  gmu_sync u_req_sync (
    .clk (clk),
    .d   (commit_req),
    .q   (req_seen)
  );

  gmu_sync u_clear_sync (
    .clk (clk),
    .d   (clear_req),
    .q   (clear_seen)
  );

  // --------------------------------------------------------------------------
  // Commit handshake
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    COMMIT_IDLE,
    COMMIT_HOLD,
    COMMIT_ACK
  } commit_state_t;

  commit_state_t    state_q;
  logic [10:0]      capture_k_q;
  logic [3:0]       capture_chunk_q;
  logic [PEERS-1:0] capture_mask_q;
  logic             capture_arm_q;
  logic [1:0]       capture_kind_q;
  logic [1:0]       capture_lane_q;
  logic [3:0]       capture_peer_q;

  logic [9:0]       apply_q;
  logic [10:0]      k_old_q;
  logic [10:0]      k_new_q;
  logic [3:0]       chunk_old_q;
  logic [3:0]       chunk_new_q;
  logic [PEERS-1:0] mask_new_q;
  logic             offer_q;

  logic             hold_valid;
  logic             refuse;

  assign hold_valid = state_q == COMMIT_HOLD && req_seen && ring_ok;
  assign refuse     = hold_valid && capture_mask_q == '0;

  // The ingress lands the commit and reports it on land a cycle later. The
  // offer falls at the edge after that report, and the ingress ignores it
  // in between.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q         <= COMMIT_IDLE;
      offer_q         <= 1'b0;
      commit_ack      <= 1'b0;
    end else if (!ring_ok) begin
      state_q    <= COMMIT_IDLE;
      offer_q    <= 1'b0;
      commit_ack <= 1'b0;
    end else begin
      offer_q <= hold_valid && !refuse && !land;
      case (state_q)
        COMMIT_IDLE: begin
          if (req_seen) begin
            state_q         <= COMMIT_HOLD;
            capture_k_q     <= commit_k;
            capture_chunk_q <= commit_chunk;
            capture_mask_q  <= commit_mask;
            capture_arm_q   <= commit_arm;
            capture_kind_q  <= commit_kind;
            capture_lane_q  <= commit_lane;
            capture_peer_q  <= commit_peer;
          end
        end
        COMMIT_HOLD: begin
          if (!req_seen) begin
            state_q <= COMMIT_IDLE;
          end else if (refuse) begin
            state_q    <= COMMIT_ACK;
            commit_ack <= 1'b1;
          end else if (land) begin
            state_q    <= COMMIT_ACK;
            commit_ack <= 1'b1;
          end
        end
        default: begin
          if (!req_seen) begin
            state_q    <= COMMIT_IDLE;
            commit_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // The outcome is data that the ring takes once it has seen the
  // acknowledge, which can be after a core reset has cleared the
  // acknowledge itself. A core reset therefore leaves the outcome alone.
  always_ff @(posedge clk) begin
    if (rst_n && ring_ok && state_q == COMMIT_HOLD && req_seen) begin
      if (refuse) begin
        commit_accepted <= 1'b0;
      end else if (land) begin
        commit_accepted <= 1'b1;
        commit_apply    <= land_apply;
      end
    end
  end

  // The mask is gated rather than passed straight out, so that its register
  // keeps the capture_ name that the crossing constraints select.
  assign offer      = offer_q;
  assign offer_mask = capture_mask_q & {PEERS{offer_q}};

  // Configuration before and from the apply chunk, a cycle behind the
  // ingress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_q     <= 10'd0;
      mask_new_q  <= '1;
      k_old_q     <= 11'd1024;
      k_new_q     <= 11'd1024;
      chunk_old_q <= 4'd10;
      chunk_new_q <= 4'd10;
    end else begin
      apply_q    <= land_apply;
      mask_new_q <= land_mask_new;
      if (land && land_first) begin
        k_old_q     <= capture_k_q;
        k_new_q     <= capture_k_q;
        chunk_old_q <= capture_chunk_q;
        chunk_new_q <= capture_chunk_q;
      end else if (land && !land_replace) begin
        k_old_q     <= k_new_q;
        k_new_q     <= capture_k_q;
        chunk_old_q <= chunk_new_q;
        chunk_new_q <= capture_chunk_q;
      end else if (land) begin
        k_new_q     <= capture_k_q;
        chunk_new_q <= capture_chunk_q;
      end else if (collapse) begin
        k_old_q     <= k_new_q;
        chunk_old_q <= chunk_new_q;
      end
    end
  end

  assign apply_chunk = apply_q;
  assign k_old       = k_old_q;
  assign k_new       = k_new_q;
  assign chunk_old   = chunk_old_q;
  assign chunk_new   = chunk_new_q;

  // --------------------------------------------------------------------------
  // Error injection
  // --------------------------------------------------------------------------

  logic       armed_q;
  logic       armed_next;
  logic [1:0] inject_lane_q;
  logic [1:0] inject_kind_q;
  logic [3:0] inject_peer_q;

  always_comb begin
    armed_next = armed_q && !inject_done_set;
    if (land) begin
      armed_next = capture_arm_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q       <= 1'b0;
      inject_lane_q <= 2'd0;
      inject_kind_q <= 2'd0;
      inject_peer_q <= 4'd0;
    end else begin
      armed_q <= armed_next;
      if (land) begin
        inject_lane_q <= capture_lane_q;
        inject_kind_q <= capture_kind_q;
        inject_peer_q <= capture_peer_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Partition configuration
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_peer_mask   <= '1;
      cfg_mask_chunk  <= 10'd0;
      cfg_chunk_begun <= 10'd0;
      cfg_inject_en   <= 4'd0;
      cfg_inject_peer <= 4'd0;
      cfg_inject_kind <= 2'd0;
    end else begin
      cfg_peer_mask   <= mask_new_q;
      cfg_mask_chunk  <= apply_q;
      cfg_chunk_begun <= begun;
      for (int i = 0; i < 4; i++) begin
        cfg_inject_en[i] <= armed_next && (land ? capture_lane_q : inject_lane_q) == 2'(i);
      end
      cfg_inject_peer <= land ? capture_peer_q : inject_peer_q;
      cfg_inject_kind <= land ? capture_kind_q : inject_kind_q;
    end
  end

  // --------------------------------------------------------------------------
  // Sticky status
  // --------------------------------------------------------------------------

  typedef enum logic {
    CLEAR_IDLE,
    CLEAR_ACK
  } clear_state_t;

  clear_state_t           clear_state_q;
  logic [STATUS_BITS-1:0] status_q;
  logic [STATUS_BITS-1:0] status_set;
  logic [STATUS_BITS-1:0] status_clear;

  assign status_set = {inject_done_set, format_error_set, mask_error_set, tag_error_set,
                       lane_error_set, overflow_set, parity_set};

  // The clear mask is held by the ring side while its request is high.
  assign status_clear = (clear_state_q == CLEAR_IDLE && clear_seen) ? clear_mask : '0;

  always_ff @(posedge clk) begin
    if (!rst_n || !ring_ok) begin
      clear_state_q <= CLEAR_IDLE;
      clear_ack     <= 1'b0;
    end else if (clear_state_q == CLEAR_IDLE) begin
      if (clear_seen) begin
        clear_state_q <= CLEAR_ACK;
        clear_ack     <= 1'b1;
      end
    end else if (!clear_seen) begin
      clear_state_q <= CLEAR_IDLE;
      clear_ack     <= 1'b0;
    end
  end

  // A set in the cycle of its clear wins.
  always_ff @(posedge clk) begin
    if (!rst_n || !ring_ok) begin
      status_q <= '0;
    end else begin
      status_q <= (status_q & ~status_clear) | status_set;
    end
  end

  assign status = status_q;

endmodule
