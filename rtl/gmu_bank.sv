// ============================================================================
// gmu_bank.sv
// Result bank port of one lane
// ============================================================================

module gmu_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         write_slot,

  input  logic         write_go,
  input  logic [7:0]   write_addr,
  input  logic [127:0] write_data,

  input  logic         read_go,
  input  logic [7:0]   read_addr,
  output logic [127:0] read_data
);

  logic       ce_q;
  logic       we_q;
  logic [7:0] addr_q;

  // Even cycles carry the writer's access, odd cycles the reader's. The
  // macro pins are driven from these registers alone, except the write
  // data, which the writer holds until the write ends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else if (write_slot) begin
      ce_q <= write_go;
      we_q <= write_go;
    end else begin
      ce_q <= read_go;
      we_q <= 1'b0;
    end
    addr_q <= write_slot ? write_addr : read_addr;
  end

  gmu_sram_256x128 u_sram (
    .clk   (clk),
    .ce    (ce_q),
    .we    (we_q),
    .addr  (addr_q),
    .wdata (write_data),
    .rdata (read_data)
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

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(write_slot && read_go))
        else $error("bank: read in a write slot");
      assert (!(!write_slot && write_go))
        else $error("bank: write in a read slot");
    end
  end

endmodule
