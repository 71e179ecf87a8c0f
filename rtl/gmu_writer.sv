// ============================================================================
// gmu_writer.sv
// Result writer of one lane
// ============================================================================

module gmu_writer
  import gmu_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         part_valid,
  output logic         part_ready,
  input  logic         part_elem,
  input  logic         part_last,
  input  logic [31:0]  part_index,
  input  logic [31:0]  part_value,
  input  logic [5:0]   part_bin,

  input  logic [9:0]   apply_chunk,
  input  logic [3:0]   chunk_old,
  input  logic [3:0]   chunk_new,

  input  logic [9:0]   read_chunk,
  input  logic         read_active,
  input  logic [7:0]   read_word,
  input  logic [9:0]   clear_chunk,
  input  logic         write_slot,

  output logic         write_go,
  output logic [7:0]   write_addr,
  output logic [127:0] write_data,

  output logic         hist_valid,
  output logic         hist_bank,
  output logic [5:0]   hist_bin,
  output logic         overflow,
  output logic [9:0]   chunk,
  output logic [1:0][8:0] count
);

  // merged word: {elem, last, bin, index[31:2], value}
  // The low index bits of every element are the lane number.
  localparam int WORD_BITS = 70;

  // --------------------------------------------------------------------------
  // Receive FIFO
  // --------------------------------------------------------------------------

  // out_ready is registered, so one word can follow a full FIFO's ready
  // falling. Two entries keep one word a cycle.
  logic [1:0][WORD_BITS-1:0] fifo_q;
  logic                      fifo_write_ptr_q;
  logic                      fifo_read_ptr_q;
  logic [1:0]                fifo_count_q;
  logic [1:0]                fifo_count_next;
  logic                      push;
  logic                      pop;
  logic                      part_ready_q;
  logic [WORD_BITS-1:0]      head;

  assign push            = part_valid && part_ready_q;
  assign fifo_count_next = fifo_count_q + 2'(push) - 2'(pop);
  assign head            = fifo_q[fifo_read_ptr_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_ptr_q <= 1'b0;
      fifo_read_ptr_q  <= 1'b0;
      fifo_count_q     <= 2'd0;
      part_ready_q     <= 1'b0;
    end else begin
      if (push) begin
        fifo_write_ptr_q <= !fifo_write_ptr_q;
      end
      if (pop) begin
        fifo_read_ptr_q <= !fifo_read_ptr_q;
      end
      fifo_count_q <= fifo_count_next;
      part_ready_q <= fifo_count_next <= 2'd1;
    end
    if (push) begin
      fifo_q[fifo_write_ptr_q] <= {part_elem, part_last, part_bin, part_index[31:2], part_value};
    end
  end

  assign part_ready = part_ready_q;

  // --------------------------------------------------------------------------
  // Packing
  // --------------------------------------------------------------------------

  logic [9:0]   chunk_q;
  logic [8:0]   position_q;
  logic [63:0]  low_q;
  logic [127:0] buffer_q;
  logic         pending_q;
  logic [9:0]   pending_chunk_q;
  logic [6:0]   pending_word_q;
  logic         issued_q;
  logic [1:0][8:0] count_q;

  logic         head_valid;
  logic         head_elem;
  logic         head_last;
  logic [5:0]   head_bin;
  logic [63:0]  head_element;
  logic [8:0]   capacity_q;
  logic         bank_ok_q;
  logic         count_ok_q;
  logic         bank_ok_this;
  logic         bank_ok_next;
  logic         count_ok_this;
  logic         count_ok_next;
  logic         chunk_done;
  logic         kept;
  logic [8:0]   position_after;
  logic         need_buffer;
  logic         load_buffer;
  logic         buffer_free;
  logic         bank_ok;
  logic         count_ok;
  logic [9:0]   clear_distance;
  logic [9:0]   read_distance;
  logic         new_word_free;
  logic         old_word_free;

  assign head_valid   = fifo_count_q != 2'd0;
  assign head_elem    = head[69];
  assign head_last    = head[68];
  assign head_bin     = head[67:62];
  assign head_element = {head[61:32], 2'(LANE), head[31:0]};

  assign kept           = head_elem && position_q < capacity_q;
  assign position_after = position_q + 9'(kept);

  // The histogram bank of this chunk's parity is free once chunk - 2 is
  // cleared. The bank half is free below the reader's word while the reader
  // is on chunk - 2, and all free once it has left it.
  //
  // Both tests are registered for the chunk of the next cycle, and the
  // capacity for this one, to keep them out of the pop decision, which fans
  // out to the 192 bits of the buffers. The cleared and read counts are then
  // a cycle old, which can only delay a pop. The capacity may lag a chunk
  // change by a cycle, because the first element of a chunk is kept at any
  // capacity and a chunk's size never changes while it is written.
  assign clear_distance = chunk_q - clear_chunk;
  assign read_distance  = chunk_q - read_chunk;
  assign bank_ok_this   = clear_distance[9:1] == 9'd0;
  assign bank_ok_next   = clear_distance == 10'd0;
  assign count_ok_this  = read_distance[9:1] == 9'd0 || (read_distance == 10'd2 && read_active);
  assign count_ok_next  = read_distance == 10'd0 || (read_distance == 10'd1 && read_active);
  assign chunk_done     = pop && head_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ok_q  <= 1'b0;
      count_ok_q <= 1'b0;
    end else begin
      bank_ok_q  <= chunk_done ? bank_ok_next : bank_ok_this;
      count_ok_q <= chunk_done ? count_ok_next : count_ok_this;
    end
    capacity_q <= lane_capacity(at_or_after(chunk_q, apply_chunk) ? chunk_new : chunk_old);
  end

  assign bank_ok  = bank_ok_q;
  assign count_ok = count_ok_q;

  function automatic logic half_free(input logic [9:0] word_chunk, input logic [6:0] word);
    logic [9:0] distance;
    distance = word_chunk - read_chunk;
    return distance[9:1] == 9'd0 || (distance == 10'd2 && read_active && {1'b0, word} < read_word);
  endfunction

  // The buffer feeds the macro's data pins, so it may change only at the
  // edge that ends its write.
  assign buffer_free = !pending_q || issued_q;
  assign need_buffer = (kept && position_q[0]) || (head_last && position_after[0]);
  assign pop         = head_valid && bank_ok && (!need_buffer || buffer_free) && (!head_last || count_ok);
  assign load_buffer = pop && need_buffer;

  assign new_word_free = half_free(chunk_q, position_q[7:1]);
  assign old_word_free = half_free(pending_chunk_q, pending_word_q);

  // A word finished at a write slot goes to the macro at once.
  always_comb begin
    write_go   = 1'b0;
    write_addr = {pending_chunk_q[0], pending_word_q};
    if (write_slot) begin
      if (pending_q) begin
        write_go = old_word_free;
      end else if (load_buffer) begin
        write_go   = new_word_free;
        write_addr = {chunk_q[0], position_q[7:1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_q    <= 10'd0;
      position_q <= 9'd0;
      pending_q  <= 1'b0;
      issued_q   <= 1'b0;
      count_q    <= '0;
      hist_valid <= 1'b0;
      hist_bank  <= 1'b0;
      hist_bin   <= 6'd0;
      overflow   <= 1'b0;
    end else begin
      issued_q   <= write_go;
      hist_valid <= pop && kept;
      hist_bank  <= chunk_q[0];
      hist_bin   <= head_bin;
      overflow   <= pop && head_elem && !kept;
      if (load_buffer) begin
        pending_q       <= 1'b1;
        pending_chunk_q <= chunk_q;
        pending_word_q  <= position_q[7:1];
      end else if (issued_q) begin
        pending_q <= 1'b0;
      end
      if (pop && kept) begin
        position_q <= position_after;
      end
      if (pop && head_last) begin
        count_q[chunk_q[0]] <= position_after;
        chunk_q             <= chunk_q + 10'd1;
        position_q          <= 9'd0;
      end
    end
    if (pop && kept && !position_q[0]) begin
      low_q <= head_element;
    end
    if (load_buffer) begin
      buffer_q[63:0]   <= position_q[0] ? low_q : head_element;
      buffer_q[127:64] <= (kept && position_q[0]) ? head_element : 64'd0;
    end
  end

  assign write_data = buffer_q;
  assign chunk      = chunk_q;
  assign count      = count_q;

  // --------------------------------------------------------------------------
  // Assertions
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

  logic [9:0] write_distance;

  assign write_distance = (pending_q ? pending_chunk_q : chunk_q) - read_chunk;

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(push && part_elem && part_bin != fp32_bin(part_value)))
        else $error("writer: partition bin differs from its value");
      assert (!(push && part_elem && part_index[1:0] != 2'(LANE)))
        else $error("writer: element index outside its lane");
      assert (!(push && fifo_count_q == 2'd2 && !pop))
        else $error("writer: receive FIFO overflow");
      assert (!(write_slot && issued_q))
        else $error("writer: write issued outside a write slot");
      assert (!(load_buffer && !buffer_free))
        else $error("writer: result word overwritten before its write");
      assert (!(write_go && write_distance == 10'd2 && !(read_active && {1'b0, write_addr[6:0]} < read_word)))
        else $error("writer: word not below the reader's in its bank half");
      assert (!(write_go && write_distance[9:1] != 9'd0 && write_distance != 10'd2))
        else $error("writer: bank half still holds an unread chunk");
    end
  end

endmodule
