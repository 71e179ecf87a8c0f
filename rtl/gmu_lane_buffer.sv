// ============================================================================
// gmu_lane_buffer.sv
// Per-peer 256-word buffer in two depth banks
// ============================================================================

module gmu_lane_buffer #(
  parameter int CREDITS = 6
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_request,
  input  logic [63:0] write_data,
  output logic        full,

  output logic        read_issue,
  input  logic        credit_return,

  output logic        word_valid,
  output logic [54:0] word
);

  localparam int USED_WIDTH = $clog2(CREDITS + 1);

  // Pointers carry one wrap bit above the 256-word address. Bit 0 of an
  // address selects the bank and bits 7:1 address the macro.
  logic [8:0] write_ptr_q;
  logic [8:0] read_ptr_q;
  logic [USED_WIDTH-1:0] used_q;

  logic       write_fire;
  logic       write_bank;
  logic       read_bank;
  logic       held;
  logic       credit;

  assign full       = ((write_ptr_q ^ read_ptr_q) == 9'h100);
  assign held       = (write_ptr_q != read_ptr_q);
  assign credit     = (32'(used_q) < CREDITS);
  assign write_bank = write_ptr_q[0];
  assign read_bank  = read_ptr_q[0];
  assign write_fire = write_request && !full;

  // A write and a read in the same bank cannot share its port, so the read
  // waits one cycle. The pointers then lie in different banks.
  assign read_issue = held && credit && !(write_fire && (write_bank == read_bank));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= 9'd0;
      read_ptr_q  <= 9'd0;
    end else begin
      if (write_fire) begin
        write_ptr_q <= write_ptr_q + 9'd1;
      end
      if (read_issue) begin
        read_ptr_q <= read_ptr_q + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_q <= '0;
    end else if (read_issue && !credit_return) begin
      used_q <= used_q + 1'b1;
    end else if (!read_issue && credit_return) begin
      used_q <= used_q - 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Bank ports
  // --------------------------------------------------------------------------

  logic [6:0]  bank_addr_q [2];
  logic [1:0]  bank_we_q;
  logic [1:0]  bank_ce_q;
  logic [63:0] bank_rdata [2];

  for (genvar b = 0; b < 2; b++) begin : g_port
    logic write_here;
    logic read_here;

    assign write_here = write_fire && (32'(write_bank) == b);
    assign read_here  = read_issue && (32'(read_bank) == b);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_we_q[b] <= 1'b0;
        bank_ce_q[b] <= 1'b0;
      end else begin
        bank_we_q[b] <= write_here;
        bank_ce_q[b] <= write_here || read_here;
      end
    end

    always_ff @(posedge clk) begin
      if (write_here) begin
        bank_addr_q[b] <= write_ptr_q[7:1];
      end else if (read_here) begin
        bank_addr_q[b] <= read_ptr_q[7:1];
      end
    end
  end

  gmu_sram_128x64 u_bank0 (
    .clk   (clk),
    .ce    (bank_ce_q[0]),
    .we    (bank_we_q[0]),
    .addr  (bank_addr_q[0]),
    .wdata (write_data),
    .rdata (bank_rdata[0])
  );

  gmu_sram_128x64 u_bank1 (
    .clk   (clk),
    .ce    (bank_ce_q[1]),
    .we    (bank_we_q[1]),
    .addr  (bank_addr_q[1]),
    .wdata (write_data),
    .rdata (bank_rdata[1])
  );

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------

  // The bank bit is registered twice. The first copy travels with the
  // address and already belongs to the next read when the macro answers,
  // so the mux takes the second copy.
  logic        read_valid_q;
  logic        read_bank_q;
  logic        data_valid_q;
  logic        data_bank_q;
  logic        leaf_valid_q;
  logic [54:0] leaf_word_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      data_valid_q <= 1'b0;
      leaf_valid_q <= 1'b0;
    end else begin
      read_valid_q <= read_issue;
      data_valid_q <= read_valid_q;
      leaf_valid_q <= data_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_q <= read_bank;
    data_bank_q <= read_bank_q;
  end

  always_ff @(posedge clk) begin
    if (data_valid_q) begin
      leaf_word_q <= data_bank_q ? bank_rdata[1][54:0] : bank_rdata[0][54:0];
    end
  end

  assign word_valid = leaf_valid_q;
  assign word       = leaf_word_q;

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

  mux_follows_read: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !data_valid_q || ($past(read_issue, 2) && (data_bank_q == $past(read_bank, 2))));

  single_write: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(bank_ce_q[0] && bank_ce_q[1] && bank_we_q[0] && bank_we_q[1]));

endmodule
