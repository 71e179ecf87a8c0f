// ============================================================================
// gmu_ring.sv
// Register ring node on ring_clk
// ============================================================================

module gmu_ring #(
  parameter int PEERS = 8
) (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             ring_in_valid,
  input  logic [7:0]       ring_in_data,
  output logic             ring_out_valid,
  output logic [7:0]       ring_out_data,

  output logic             ring_run,
  input  logic             core_run,

  output logic             commit_req,
  output logic [10:0]      commit_k,
  output logic [3:0]       commit_chunk,
  output logic [PEERS-1:0] commit_mask,
  output logic             commit_arm,
  output logic [1:0]       commit_kind,
  output logic [1:0]       commit_lane,
  output logic [3:0]       commit_peer,
  input  logic             commit_ack,
  input  logic [9:0]       commit_apply,
  input  logic             commit_accepted,

  output logic             clear_req,
  output logic [PEERS+5:0] clear_mask,
  input  logic             clear_ack,
  input  logic [PEERS+5:0] status
);

  localparam int STATUS_BITS = PEERS + 6;

  typedef struct packed {
    logic [3:0]       peer;
    logic [1:0]       lane;
    logic [1:0]       kind;
    logic             arm;
    logic [PEERS-1:0] mask;
    logic [3:0]       chunk;
    logic [10:0]      k;
  } config_t;

  // peer, lane, kind, arm, mask, chunk, k
  localparam config_t RESET_CONFIG = {4'd0, 2'd0, 2'd0, 1'b0, {PEERS{1'b1}}, 4'd10, 11'd1024};

  // --------------------------------------------------------------------------
  // Resets and synchronizers
  // --------------------------------------------------------------------------

  logic                   ring_ok;
  logic                   core_ok;
  logic                   ack_seen;
  logic                   clear_ack_seen;
  logic [STATUS_BITS-1:0] status_seen;
  logic                   ring_run_q;

  gmu_reset_sync u_reset_sync (
    .clk        (ring_clk),
    .rst_n_pin  (ring_rst_n),
    .rst_n_sync (ring_ok)
  );

  gmu_sync u_core_sync (
    .clk (ring_clk),
    .d   (core_run),
    .q   (core_ok)
  );

  gmu_sync u_ack_sync (
    .clk (ring_clk),
    .d   (commit_ack),
    .q   (ack_seen)
  );

  gmu_sync u_clear_ack_sync (
    .clk (ring_clk),
    .d   (clear_ack),
    .q   (clear_ack_seen)
  );

  gmu_sync #(
    .WIDTH (STATUS_BITS)
  ) u_status_sync (
    .clk (ring_clk),
    .d   (status),
    .q   (status_seen)
  );

  always_ff @(posedge ring_clk) begin
    ring_run_q <= ring_ok;
  end

  assign ring_run = ring_run_q;

  // --------------------------------------------------------------------------
  // Frame receive
  // --------------------------------------------------------------------------

  logic       in_valid_q;
  logic [7:0] in_data_q;
  logic       arrive_ok_q;
  logic [1:0] in_pos_q;
  logic [1:0] next_pos;
  logic       addr_live_q;
  logic [7:0] addr_q;
  logic [7:0] data_q;
  logic       frame_open;
  logic [1:0] out_pos_q;
  logic       execute;

  // in_pos_q is the position in its frame of the byte held in in_data_q,
  // and arrive_ok_q is low if that byte arrived during the ring reset.
  // Positions follow the pin's valid even in reset, so the rest of a frame
  // whose address byte was dropped is never taken for a new frame.
  assign next_pos = (in_valid_q && in_pos_q != 2'd2) ? in_pos_q + 2'd1 : 2'd0;

  always_ff @(posedge ring_clk) begin
    in_valid_q  <= ring_in_valid;
    in_data_q   <= ring_in_data;
    arrive_ok_q <= ring_ok;
    in_pos_q    <= next_pos;
  end

  always_ff @(posedge ring_clk) begin
    if (in_valid_q && in_pos_q == 2'd0) begin
      addr_q      <= in_data_q;
      addr_live_q <= arrive_ok_q;
    end
    if (in_valid_q && in_pos_q == 2'd1) begin
      data_q <= in_data_q;
    end
  end

  // two bytes of a live frame in, the third at the pin
  assign frame_open = in_valid_q && in_pos_q == 2'd1 && addr_live_q;

  // A frame acts while its address byte is on the way back.
  assign execute = ring_ok && ring_out_valid && out_pos_q == 2'd0;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  logic                   is_write;
  logic [6:0]             reg_addr;
  logic                   implemented;
  logic                   read_only;
  logic [7:0]             read_value;
  logic [7:0]             mask_lo_value;
  logic [7:0]             mask_hi_value;
  logic [7:0]             parity_lo_value;
  logic [7:0]             parity_hi_value;
  logic [15:0]            mask_wide;
  logic [15:0]            mask_written;
  logic [15:0]            parity_wide;
  logic [15:0]            clear_wide;
  logic [STATUS_BITS-1:0] clear_bits;
  logic                   commit_write;

  config_t    shadow_q;
  logic       pending;
  logic       commit_busy;
  logic       refused_q;
  logic [9:0] apply_q;

  assign is_write = addr_q[7];
  assign reg_addr = addr_q[6:0];

  always_comb begin
    implemented = (reg_addr <= 7'h0A) || (reg_addr >= 7'h10 && reg_addr <= 7'h12);
    read_only   = reg_addr == 7'h00 || reg_addr == 7'h09 || reg_addr == 7'h0A;
  end

  // Peer bits padded to 16, peers 7 to 0 in the low byte
  always_comb begin
    mask_wide   = 16'(shadow_q.mask);
    parity_wide = 16'(status_seen[PEERS-1:0]);
    mask_lo_value   = mask_wide[7:0];
    mask_hi_value   = mask_wide[15:8];
    parity_lo_value = parity_wide[7:0];
    parity_hi_value = parity_wide[15:8];
  end

  always_comb begin
    mask_written = mask_wide;
    if (reg_addr == 7'h04) begin
      mask_written[7:0] = data_q;
    end
    if (reg_addr == 7'h05) begin
      mask_written[15:8] = data_q;
    end
  end

  always_comb begin
    case (reg_addr)
      7'h00:   read_value = 8'h47;
      7'h01:   read_value = shadow_q.k[7:0];
      7'h02:   read_value = {5'd0, shadow_q.k[10:8]};
      7'h03:   read_value = {4'd0, shadow_q.chunk};
      7'h04:   read_value = mask_lo_value;
      7'h05:   read_value = mask_hi_value;
      7'h06:   read_value = {shadow_q.arm, 3'd0, shadow_q.kind, shadow_q.lane};
      7'h07:   read_value = {4'd0, shadow_q.peer};
      7'h08:   read_value = {6'd0, refused_q, commit_busy};
      7'h09:   read_value = apply_q[7:0];
      7'h0A:   read_value = {6'd0, apply_q[9:8]};
      7'h10:   read_value = parity_lo_value;
      7'h11:   read_value = parity_hi_value;
      7'h12:   read_value = {2'd0, status_seen[STATUS_BITS-1:PEERS]};
      default: read_value = 8'd0;
    endcase
  end

  // Shadow registers
  always_ff @(posedge ring_clk) begin
    if (!ring_ok) begin
      shadow_q <= RESET_CONFIG;
    end else if (execute && is_write) begin
      case (reg_addr)
        7'h01: shadow_q.k[7:0]  <= data_q;
        7'h02: shadow_q.k[10:8] <= data_q[2:0];
        7'h03: shadow_q.chunk   <= data_q[3:0];
        7'h06: begin
          shadow_q.arm  <= data_q[7];
          shadow_q.kind <= data_q[3:2];
          shadow_q.lane <= data_q[1:0];
        end
        7'h07: shadow_q.peer <= data_q[3:0];
        default: begin
        end
      endcase
      if (reg_addr == 7'h04 || reg_addr == 7'h05) begin
        shadow_q.mask <= mask_written[PEERS-1:0];
      end
    end
  end

  // W1C bits to clear
  always_comb begin
    clear_wide = 16'd0;
    clear_bits = '0;
    if (execute && is_write) begin
      if (reg_addr == 7'h10) begin
        clear_wide[7:0] = data_q;
      end
      if (reg_addr == 7'h11) begin
        clear_wide[15:8] = data_q;
      end
      clear_bits[PEERS-1:0] = clear_wide[PEERS-1:0];
      if (reg_addr == 7'h12) begin
        clear_bits[STATUS_BITS-1:PEERS] = data_q[5:0];
      end
    end
  end

  assign commit_write = execute && is_write && reg_addr == 7'h08;

  // --------------------------------------------------------------------------
  // Frame return
  // --------------------------------------------------------------------------

  // The address byte goes back at the edge that samples the third byte, so
  // ring_in_valid passes through logic into ring_out_valid. No other pin
  // meets logic ahead of its register. Without it a byte could not return
  // three cycles after it arrived while a cut frame is dropped whole, and
  // the pin has about 4.8 ns of the 8 ns period for it.
  always_ff @(posedge ring_clk) begin
    if (!ring_ok) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'd0;
      out_pos_q      <= 2'd0;
    end else begin
      ring_out_valid <= (frame_open && ring_in_valid) || (ring_out_valid && out_pos_q != 2'd2);
      if (frame_open) begin
        out_pos_q     <= 2'd0;
        ring_out_data <= addr_q;
      end else begin
        out_pos_q <= out_pos_q + 2'(ring_out_valid);
        if (out_pos_q == 2'd0) begin
          ring_out_data <= is_write ? data_q : read_value;
        end else begin
          ring_out_data <= {6'd0, !implemented || (is_write && read_only), 1'b1};
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Commit handshake
  // --------------------------------------------------------------------------

  // user_config_q is the configuration of a COMMIT write still to be sent,
  // good_config_q the last one the core accepted, which is sent again after
  // a core reset. transfer_q holds the one in flight.
  config_t user_config_q;
  config_t good_config_q;
  config_t transfer_q;
  logic    user_wanted_q;
  logic    resend_wanted_q;
  logic    flight_user_q;
  logic    req_q;
  logic    launch;
  logic    finish;

  // A COMMIT write is refused only behind another write. Bit 0 also shows
  // the ring's own commit, after either reset, so that APPLY is read only
  // once its acknowledge has returned.
  assign pending     = user_wanted_q || (req_q && flight_user_q);
  assign commit_busy = pending || resend_wanted_q || req_q;
  assign launch  = !req_q && !ack_seen && core_ok && (resend_wanted_q || user_wanted_q);
  assign finish  = req_q && ack_seen;

  always_ff @(posedge ring_clk) begin
    if (!ring_ok) begin
      user_config_q   <= RESET_CONFIG;
      good_config_q   <= RESET_CONFIG;
      transfer_q      <= RESET_CONFIG;
      user_wanted_q   <= 1'b0;
      resend_wanted_q <= 1'b1;
      flight_user_q   <= 1'b0;
      req_q           <= 1'b0;
      refused_q       <= 1'b0;
      apply_q         <= 10'd0;
    end else begin
      // launch, resend first
      if (launch) begin
        req_q         <= 1'b1;
        flight_user_q <= !resend_wanted_q;
        if (resend_wanted_q) begin
          transfer_q      <= good_config_q;
          resend_wanted_q <= 1'b0;
        end else begin
          transfer_q    <= user_config_q;
          user_wanted_q <= 1'b0;
        end
      end

      // acknowledge
      if (finish) begin
        req_q <= 1'b0;
        if (commit_accepted) begin
          good_config_q <= transfer_q;
          apply_q       <= commit_apply;
        end
        if (flight_user_q) begin
          refused_q <= !commit_accepted;
        end
      end

      // The core side drops its half while in reset: abandon the request
      // and queue a user commit again behind the resend.
      if (!core_ok) begin
        resend_wanted_q <= 1'b1;
        if (req_q && !ack_seen) begin
          req_q <= 1'b0;
          if (flight_user_q) begin
            user_wanted_q <= 1'b1;
          end
        end
      end

      // COMMIT write
      if (commit_write && pending) begin
        refused_q <= 1'b1;
      end
      if (commit_write && !pending) begin
        user_config_q <= shadow_q;
        user_wanted_q <= 1'b1;
      end
    end
  end

  assign commit_req   = req_q;
  assign commit_k     = transfer_q.k;
  assign commit_chunk = transfer_q.chunk;
  assign commit_mask  = transfer_q.mask;
  assign commit_arm   = transfer_q.arm;
  assign commit_kind  = transfer_q.kind;
  assign commit_lane  = transfer_q.lane;
  assign commit_peer  = transfer_q.peer;

  // --------------------------------------------------------------------------
  // Status clear handshake
  // --------------------------------------------------------------------------

  logic [STATUS_BITS-1:0] clear_wanted_q;
  logic [STATUS_BITS-1:0] clear_transfer_q;
  logic                   clear_req_q;
  logic                   clear_launch;

  assign clear_launch = !clear_req_q && !clear_ack_seen && core_ok && (clear_wanted_q != '0);

  always_ff @(posedge ring_clk) begin
    if (!ring_ok || !core_ok) begin
      clear_wanted_q   <= '0;
      clear_transfer_q <= '0;
      clear_req_q      <= 1'b0;
    end else if (clear_launch) begin
      clear_transfer_q <= clear_wanted_q;
      clear_wanted_q   <= clear_bits;
      clear_req_q      <= 1'b1;
    end else begin
      clear_wanted_q <= clear_wanted_q | clear_bits;
      if (clear_req_q && clear_ack_seen) begin
        clear_req_q <= 1'b0;
      end
    end
  end

  assign clear_req  = clear_req_q;
  assign clear_mask = clear_transfer_q;

endmodule
