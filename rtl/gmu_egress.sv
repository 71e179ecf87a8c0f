// ============================================================================
// gmu_egress.sv
// Result reader, survivor selection and east output
// ============================================================================

module gmu_egress
  import gmu_pkg::*;
#(
  parameter int FIFO_DEPTH = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,
  input  logic                  write_slot,

  input  logic [9:0]            picked,
  input  logic [1:0][5:0]       threshold,
  input  logic [1:0][10:0]      budget,
  input  logic [3:0][1:0][8:0]  lane_count,

  output logic                  read_go,
  output logic [7:0]            read_addr,
  input  logic [3:0][127:0]     read_data,
  output logic [9:0]            read_chunk,
  output logic                  read_active,
  output logic [7:0]            read_word,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [255:0]          out_flit
);

  localparam int CREDITS   = FIFO_DEPTH + 1;
  localparam int PTR_BITS  = $clog2(FIFO_DEPTH);
  localparam int FLIT_BITS = 196;

  // --------------------------------------------------------------------------
  // Reader
  // --------------------------------------------------------------------------

  logic [9:0]      chunk_q;
  logic            active_q;
  logic            first_q;
  logic [7:0]      word_q;
  logic [7:0]      words_q;
  logic [3:0][8:0] count_q;
  logic [5:0]      threshold_q;
  logic [10:0]     budget_q;
  logic [3:0]      tag_q;
  logic            params_busy_q;
  logic [3:0]      credits_q;
  logic            start;
  logic [3:0][8:0] count_now;
  logic [1:0][7:0] words_ready_q;
  logic            params_taken;
  logic            sent;

  // The four lanes step through their lists together, one word of each
  // bank per read.
  for (genvar i = 0; i < 4; i++) begin : g_count
    assign count_now[i] = lane_count[i][chunk_q[0]];
  end

  // Word count of each bank half, registered ahead of the start to keep the
  // four-way compare out of it. A count is final long before its threshold
  // is picked, and the writer of chunk + 2 rewrites it only after this chunk
  // has started.
  for (genvar h = 0; h < 2; h++) begin : g_words
    logic [8:0] half_count [4];
    logic [8:0] longest;
    logic [8:0] positions;

    for (genvar i = 0; i < 4; i++) begin : g_lane
      assign half_count[i] = lane_count[i][h];
    end

    always_comb begin
      longest = 9'd0;
      for (int i = 0; i < 4; i++) begin
        if (half_count[i] > longest) begin
          longest = half_count[i];
        end
      end
      positions = (longest == 9'd0) ? 9'd1 : longest;
    end

    always_ff @(posedge clk) begin
      words_ready_q[h] <= 8'((positions + 9'd1) >> 1);
    end
  end

  // The next chunk's parameters wait until the decision stage has taken
  // this chunk's copy.
  assign start   = !active_q && !params_busy_q && picked != chunk_q;
  assign read_go = active_q && !write_slot && (credits_q >= 4'd2 || (credits_q == 4'd1 && sent));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_q       <= 10'd0;
      active_q      <= 1'b0;
      first_q       <= 1'b0;
      word_q        <= 8'd0;
      params_busy_q <= 1'b0;
    end else begin
      if (start) begin
        active_q      <= 1'b1;
        first_q       <= 1'b1;
        word_q        <= 8'd0;
        words_q       <= words_ready_q[chunk_q[0]];
        params_busy_q <= 1'b1;
        threshold_q   <= threshold[chunk_q[0]];
        budget_q      <= budget[chunk_q[0]];
        tag_q         <= chunk_q[3:0];
        count_q       <= count_now;
      end else if (params_taken) begin
        params_busy_q <= 1'b0;
      end
      if (read_go) begin
        first_q <= 1'b0;
        word_q  <= word_q + 8'd1;
        if (word_q + 8'd1 == words_q) begin
          active_q <= 1'b0;
          chunk_q  <= chunk_q + 10'd1;
        end
      end
    end
  end

  assign read_addr   = {chunk_q[0], word_q[6:0]};
  assign read_chunk  = chunk_q;
  assign read_active = active_q;
  assign read_word   = word_q;

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------

  logic       issue_valid_q;
  logic       issue_first_q;
  logic [6:0] issue_word_q;
  logic       data_valid_q;
  logic       data_first_q;
  logic [6:0] data_word_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
      data_valid_q  <= 1'b0;
    end else begin
      issue_valid_q <= read_go;
      data_valid_q  <= issue_valid_q;
    end
    issue_first_q <= first_q;
    issue_word_q  <= word_q[6:0];
    data_first_q  <= issue_first_q;
    data_word_q   <= issue_word_q;
  end

  assign params_taken = data_valid_q && data_first_q;

  // --------------------------------------------------------------------------
  // Word stage: rounding and bin compare
  // --------------------------------------------------------------------------

  logic                  word_valid_q;
  logic                  word_step_q;
  logic [3:0][8:0]       decide_count_q;
  logic [5:0]            decide_threshold_q;
  logic [10:0]           decide_budget_q;
  logic [3:0]            decide_tag_q;
  logic [5:0]            compare_threshold;
  logic                  decide;
  logic [10:0]           budget_after;

  assign compare_threshold = data_first_q ? threshold_q : decide_threshold_q;
  assign decide            = word_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
      word_step_q  <= 1'b0;
    end else if (data_valid_q) begin
      word_valid_q <= 1'b1;
      word_step_q  <= 1'b0;
    end else if (word_valid_q) begin
      word_valid_q <= !word_step_q;
      word_step_q  <= 1'b1;
    end
    if (data_valid_q && data_first_q) begin
      decide_count_q     <= count_q;
      decide_threshold_q <= threshold_q;
      decide_budget_q    <= budget_q;
      decide_tag_q       <= tag_q;
    end else if (decide) begin
      decide_budget_q <= budget_after;
    end
  end

  // --------------------------------------------------------------------------
  // Position decision
  // --------------------------------------------------------------------------

  logic [3:0]   candidate;
  logic [3:0]   survive;
  logic [3:0]   slot_last;
  logic [2:0]   candidates;
  logic         flit_any;
  logic [255:0] flit;
  logic         shift;

  // Position flags are worked out as the word is loaded, and the second
  // element moves into the first one's place after its turn, so a decision
  // reads registers only.
  assign shift = decide && !word_step_q && !data_valid_q;

  // Survivors: every element above T, then elements at T in order of
  // position and lane while the budget lasts.
  for (genvar i = 0; i < 4; i++) begin : g_slot
    logic [1:0][29:0] index_q;
    logic [1:0][15:0] value_q;
    logic [1:0]       above_q;
    logic [1:0]       at_q;
    logic [1:0]       present_q;
    logic [1:0]       last_q;
    logic [8:0]       count;
    logic [2:0]       rank;

    assign count = data_first_q ? count_q[i] : decide_count_q[i];

    logic [1:0][31:0] value;
    logic [1:0][8:0]  position;
    logic [1:0]       present;
    logic [1:0]       last;

    for (genvar e = 0; e < 2; e++) begin : g_element
      assign value[e]    = read_data[i][64*e +: 32];
      assign position[e] = {1'b0, data_word_q, 1'(e)};
      assign present[e]  = position[e] < count;
      assign last[e]     = present[e] ? position[e] == count - 9'd1 : (position[e] == 9'd0 && count == 9'd0);
    end

    always_ff @(posedge clk) begin
      if (data_valid_q) begin
        index_q[0]   <= read_data[i][63:34];
        index_q[1]   <= read_data[i][127:98];
        value_q[0]   <= fp32_to_bf16(value[0]);
        value_q[1]   <= fp32_to_bf16(value[1]);
        above_q[0]   <= fp32_bin(value[0]) > compare_threshold;
        above_q[1]   <= fp32_bin(value[1]) > compare_threshold;
        at_q[0]      <= fp32_bin(value[0]) == compare_threshold;
        at_q[1]      <= fp32_bin(value[1]) == compare_threshold;
        present_q    <= present;
        last_q       <= last;
      end else if (shift) begin
        index_q[0]   <= index_q[1];
        value_q[0]   <= value_q[1];
        above_q[0]   <= above_q[1];
        at_q[0]      <= at_q[1];
        present_q[0] <= present_q[1];
        last_q[0]    <= last_q[1];
      end
    end

    if (i == 0) begin : g_first
      assign rank = 3'd0;
    end else begin : g_next
      assign rank = g_slot[i-1].rank + 3'(candidate[i-1]);
    end

    assign candidate[i] = present_q[0] && at_q[0];
    assign survive[i]   = present_q[0] && (above_q[0] || (candidate[i] && 11'(rank) < decide_budget_q));
    assign slot_last[i] = last_q[0];

    assign flit[64*i +: 16]    = survive[i] ? value_q[0] : 16'd0;
    assign flit[64*i+16 +: 32] = survive[i] ? {index_q[0], 2'(i)} : 32'd0;
    assign flit[64*i+48]       = survive[i];
    assign flit[64*i+49]       = slot_last[i];

    if (i < 3) begin : g_reserved
      assign flit[64*i+50 +: 14] = 14'd0;
    end else begin : g_reserved_tag
      assign flit[64*i+50 +: 10] = 10'd0;
    end
  end

  assign flit[255:252] = decide_tag_q;
  assign candidates    = g_slot[3].rank + 3'(candidate[3]);
  assign flit_any      = decide && (survive != 4'd0 || slot_last != 4'd0);
  assign budget_after  = (11'(candidates) > decide_budget_q) ? 11'd0 : decide_budget_q - 11'(candidates);

  // --------------------------------------------------------------------------
  // Output FIFO and east registers
  // --------------------------------------------------------------------------

  // out_valid falls on the synchronizer's output, a cycle ahead of the
  // rest, to be low by the third edge of the reset.
  //
  // The macro read cannot wait, so each read takes two credits, one per
  // position. A credit comes back when its flit leaves or when its position
  // sends none. Every decision writes the entry under the write pointer,
  // which the credits keep free.
  //
  // out_ready steers only the hold of the east registers, and every other
  // use takes out_ready_q. The FIFO pointers and count therefore learn a
  // cycle late whether the east registers moved, and catch up from what was
  // offered to them. A credit returned by a flit that left in the last cycle
  // can be spent at once, so the credit loop and the FIFO depth stay as
  // they were.
  logic [FIFO_DEPTH-1:0][FLIT_BITS-1:0] fifo_q;
  logic [PTR_BITS-1:0]                  fifo_write_ptr_q;
  logic [PTR_BITS-1:0]                  fifo_read_ptr_q;
  logic [PTR_BITS:0]                    fifo_count_q;
  logic                                 out_ready_q;
  logic                                 shown_q;
  logic                                 took_fifo_q;
  logic                                 took_decision_q;
  logic                                 wrote_q;
  logic                                 out_valid_q;
  logic [FLIT_BITS-1:0]                 out_flit_q;
  logic [FLIT_BITS-1:0]                 flit_packed;
  logic                                 moved;
  logic                                 popped;
  logic                                 pushed;
  logic [PTR_BITS-1:0]                  fifo_read_ptr;
  logic [PTR_BITS-1:0]                  fifo_write_ptr;
  logic [PTR_BITS:0]                    fifo_count;
  logic                                 from_fifo;
  logic                                 from_decision;
  logic                                 out_advance;

  // Stored flit: the tag and, per lane, {last, valid, index[31:2], value}.
  // Index bits 1:0 of a valid slot are the lane number, so they are rebuilt
  // from the slot's valid bit and leave the east registers as plain wires.
  function automatic logic [FLIT_BITS-1:0] pack(input logic [255:0] full);
    logic [FLIT_BITS-1:0] packed_flit;
    packed_flit[195:192] = full[255:252];
    for (int i = 0; i < 4; i++) begin
      packed_flit[48*i +: 48] = {full[64*i+18 +: 32], full[64*i +: 16]};
    end
    return packed_flit;
  endfunction

  function automatic logic [255:0] unpack(input logic [FLIT_BITS-1:0] packed_flit);
    logic [255:0] full;
    logic [1:0]   lane;
    full          = '0;
    full[255:252] = packed_flit[195:192];
    for (int i = 0; i < 4; i++) begin
      lane                 = 2'(i);
      full[64*i+18 +: 32]  = packed_flit[48*i+16 +: 32];
      full[64*i +: 16]     = packed_flit[48*i +: 16];
      full[64*i+16]        = lane[0] && packed_flit[48*i+46];
      full[64*i+17]        = lane[1] && packed_flit[48*i+46];
    end
    return full;
  endfunction

  function automatic logic [PTR_BITS-1:0] next_ptr(input logic [PTR_BITS-1:0] ptr);
    if (32'(ptr) == FIFO_DEPTH - 1) begin
      return '0;
    end
    return ptr + 1'b1;
  endfunction

  assign flit_packed = pack(flit);

  // east registers at the last edge
  assign moved  = !shown_q || out_ready_q;
  assign popped = moved && took_fifo_q;
  assign pushed = wrote_q && !(moved && took_decision_q);
  assign sent   = shown_q && out_ready_q;

  // FIFO state now
  assign fifo_read_ptr  = popped ? next_ptr(fifo_read_ptr_q) : fifo_read_ptr_q;
  assign fifo_write_ptr = pushed ? next_ptr(fifo_write_ptr_q) : fifo_write_ptr_q;
  assign fifo_count     = fifo_count_q - (PTR_BITS+1)'(popped) + (PTR_BITS+1)'(pushed);

  // next flit, the FIFO head or else this decision
  assign from_fifo     = fifo_count != '0;
  assign from_decision = fifo_count == '0 && flit_any;
  assign out_advance   = !out_valid_q || out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_ptr_q <= '0;
      fifo_read_ptr_q  <= '0;
      fifo_count_q     <= '0;
      shown_q          <= 1'b0;
      took_fifo_q      <= 1'b0;
      took_decision_q  <= 1'b0;
      wrote_q          <= 1'b0;
      out_valid_q      <= 1'b0;
      credits_q        <= 4'(CREDITS);
    end else begin
      fifo_write_ptr_q <= fifo_write_ptr;
      fifo_read_ptr_q  <= fifo_read_ptr;
      fifo_count_q     <= fifo_count;
      shown_q          <= out_valid_q;
      took_fifo_q      <= from_fifo;
      took_decision_q  <= from_decision;
      wrote_q          <= flit_any;
      if (!port_rst_n) begin
        out_valid_q <= 1'b0;
      end else if (out_advance) begin
        out_valid_q <= from_fifo || from_decision;
      end
      credits_q <= credits_q - (read_go ? 4'd2 : 4'd0) + 4'(sent) + 4'(decide && !flit_any);
    end
    out_ready_q <= out_ready;
    if (decide) begin
      fifo_q[fifo_write_ptr] <= flit_packed;
    end
    if (out_advance) begin
      out_flit_q <= from_fifo ? fifo_q[fifo_read_ptr] : flit_packed;
    end
  end

  assign out_valid = out_valid_q;
  assign out_flit  = unpack(out_flit_q);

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

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(decide && 32'(fifo_count) == FIFO_DEPTH && !out_advance))
        else $error("egress: output FIFO overflow");
      assert (!(data_valid_q && word_valid_q && !word_step_q))
        else $error("egress: word stage overwritten before its second position");
      assert (32'(credits_q) + 32'(sent) <= CREDITS)
        else $error("egress: credit count above the FIFO size");
    end
  end

endmodule
