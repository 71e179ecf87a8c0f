// ============================================================================
// gmu_lane_fifo.sv
// Register FIFO with a registered head entry
// ============================================================================

module gmu_lane_fifo #(
  parameter int WIDTH = 66,
  parameter int DEPTH = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             more
);

  // The head entry is a register of its own, so a pop only selects the next
  // head and never reaches the slot array. Every push is written to a slot,
  // also when it goes straight to an empty head, which keeps the slot write
  // enables free of the late pop.
  localparam int SLOTS       = DEPTH - 1;
  localparam int PTR_WIDTH   = (SLOTS > 1) ? $clog2(SLOTS) : 1;
  localparam int COUNT_WIDTH = $clog2(SLOTS + 1);

  logic [WIDTH-1:0]       slot_q [SLOTS];
  logic [PTR_WIDTH-1:0]   write_ptr_q;
  logic [PTR_WIDTH-1:0]   read_ptr_q;
  logic [COUNT_WIDTH-1:0] count_q;
  logic                   head_valid_q;
  logic [WIDTH-1:0]       head_q;

  logic                   slots_busy;
  logic                   load;
  logic                   from_slot;
  logic                   bypass;
  logic                   advance;
  logic [WIDTH-1:0]       next_head;

  assign slots_busy = (count_q != '0);
  assign load       = pop || !head_valid_q;
  assign from_slot  = load && slots_busy;
  assign bypass     = load && !slots_busy && push;
  assign advance    = from_slot || bypass;
  assign next_head  = slots_busy ? slot_q[read_ptr_q] : push_data;

  // --------------------------------------------------------------------------
  // Slots
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (push) begin
      slot_q[write_ptr_q] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
    end else begin
      if (push) begin
        write_ptr_q <= (32'(write_ptr_q) == SLOTS - 1) ? '0 : write_ptr_q + 1'b1;
      end
      if (advance) begin
        read_ptr_q <= (32'(read_ptr_q) == SLOTS - 1) ? '0 : read_ptr_q + 1'b1;
      end
      if (push && !advance) begin
        count_q <= count_q + 1'b1;
      end else if (!push && advance) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else if (load) begin
      head_valid_q <= slots_busy || push;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      head_q <= next_head;
    end
  end

  assign head_valid = head_valid_q;
  assign head_data  = head_q;
  assign more       = slots_busy;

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

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(push && (32'(count_q) == SLOTS) && !advance));

  no_underflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(pop && !head_valid_q));

endmodule
