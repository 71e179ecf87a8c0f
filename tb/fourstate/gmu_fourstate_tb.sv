// ============================================================================
// gmu_fourstate_tb.sv
// Four-state reset check of gmu in Icarus
// ============================================================================

`timescale 1ns/1ps

module gmu_fourstate_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int  PEERS             = 8;
  localparam real CLK_PERIOD        = 0.952;
  localparam real RING_PERIOD       = 8.0;
  localparam int  CORE_RESET_CYCLES = 34;
  localparam real RESET_NS          = 32.0;
  localparam int  FLITS_PER_PEER    = 2;
  localparam int  OUTPUT_FLITS      = PEERS * FLITS_PER_PEER;
  localparam int  WATCHDOG_CYCLES   = 4000;
  localparam int  TAIL_CYCLES       = 300;
  localparam int  ALONE_RING_CYCLES = 12;

  // The spec's minimum lengths, unless a fault run shortens one
  real core_reset_ns = CORE_RESET_CYCLES * CLK_PERIOD > RESET_NS ? CORE_RESET_CYCLES * CLK_PERIOD : RESET_NS;
  real ring_reset_ns = RESET_NS;
  string force_x     = "";
  string reset_mode  = "both";

  // ==========================================================================
  // Clocks, ports and design
  // ==========================================================================

  logic             clk           = 1'b0;
  logic             ring_clk      = 1'b0;
  logic             rst_n         = 1'b0;
  logic             ring_rst_n    = 1'b0;
  logic             in_valid      = 1'b0;
  logic [255:0]     in_flit       = '0;
  logic             out_ready     = 1'b0;
  logic             ring_in_valid = 1'b0;
  logic [7:0]       ring_in_data  = 8'h00;
  logic             in_ready;
  logic [PEERS-1:0] in_peer_ready;
  logic             out_valid;
  logic [255:0]     out_flit;
  logic             ring_out_valid;
  logic [7:0]       ring_out_data;

  // Every register and memory of the design is left at Icarus' X.
  gmu dut (
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_flit        (in_flit),
    .in_peer_ready  (in_peer_ready),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_flit       (out_flit),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // The ring clock starts off the core clock's grid so that its edges drift
  // across the core's.
  initial begin
    #1.37;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  int  cycle      = 0;
  int  ring_cycle = 0;
  bit  core_live  = 1'b0;
  bit  ring_live  = 1'b0;
  bit  failed     = 1'b0;
  int  out_flits  = 0;
  int  ring_bytes = 0;

  function automatic void fail(input string text);
    if (!failed)
      $display("FOURSTATE FAIL: %s (%0.3f ns)", text, $realtime);
    failed = 1'b1;
    $finish;
  endfunction

  // Cycles count from the first rising edge after each reset pin rises.
  always @(posedge clk)
    if (core_live)
      cycle <= cycle + 1;

  always @(posedge ring_clk)
    if (ring_live)
      ring_cycle <= ring_cycle + 1;

  always @(posedge clk)
    if (cycle > WATCHDOG_CYCLES)
      fail($sformatf("watchdog at clk cycle %0d, %0d of %0d output flits and %0d ring bytes seen",
                     cycle, out_flits, OUTPUT_FLITS, ring_bytes));

  // ==========================================================================
  // Output checks
  // ==========================================================================

  // A design that starts known would make the run meaningless.
  initial begin
    @(negedge clk);
    if (!$isunknown(in_ready) || !$isunknown(out_valid) || !$isunknown(ring_out_valid))
      fail($sformatf("in_ready %b, out_valid %b and ring_out_valid %b before any reset, not all X",
                     in_ready, out_valid, ring_out_valid));
  end

  // Sampled mid-cycle, where every registered output has settled
  always @(negedge clk) begin
    if (core_live && cycle > 0) begin
      if ($isunknown(in_ready))
        fail($sformatf("in_ready is %b in clk cycle %0d after reset", in_ready, cycle));
      if ($isunknown(in_peer_ready))
        fail($sformatf("in_peer_ready is %b in clk cycle %0d after reset", in_peer_ready, cycle));
      if ($isunknown(out_valid))
        fail($sformatf("out_valid is %b in clk cycle %0d after reset", out_valid, cycle));
      if (out_valid === 1'b1 && $isunknown(out_flit))
        fail($sformatf("out_flit is %h with out_valid high in clk cycle %0d after reset", out_flit, cycle));
      if ($isunknown(dut.scan_out))
        fail($sformatf("scan_out is %h in clk cycle %0d after reset", dut.scan_out, cycle));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_live && ring_cycle > 0) begin
      if ($isunknown(ring_out_valid))
        fail($sformatf("ring_out_valid is %b in ring_clk cycle %0d after reset", ring_out_valid, ring_cycle));
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
        fail($sformatf("ring_out_data is %h with ring_out_valid high in ring_clk cycle %0d after reset",
                       ring_out_data, ring_cycle));
    end
  end

  // Transfers seen, so that the data checks are known to have acted
  always @(posedge clk)
    if (core_live && out_valid === 1'b1 && out_ready === 1'b1)
      out_flits <= out_flits + 1;

  logic [7:0] ring_returned[$];

  always @(posedge ring_clk)
    if (ring_live && ring_out_valid === 1'b1) begin
      ring_returned.push_back(ring_out_data);
      ring_bytes <= ring_bytes + 1;
    end

  // With the ring still unknown the core must hold its input closed,
  // because no configuration has come.
  always @(negedge clk)
    if (core_live && cycle > 0 && !ring_live && (in_ready !== 1'b0 || in_peer_ready !== '0))
      fail($sformatf("in_ready %b and in_peer_ready %b before the ring reset, not low",
                     in_ready, in_peer_ready));

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset();
    rst_n = 1'b0;
    #(core_reset_ns);
    rst_n = 1'b1;
    @(posedge clk);
    core_live = 1'b1;
  endtask

  task automatic ring_reset();
    ring_rst_n = 1'b0;
    #(ring_reset_ns);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    ring_live = 1'b1;
  endtask

  // With reset=both both pins are low from time 0 and rise after their own
  // lengths. With reset=core or reset=ring the other domain is reset first
  // and runs while the named one is still unknown, and the named reset then
  // pulses alone.
  initial begin
    void'($value$plusargs("core_reset_ns=%f", core_reset_ns));
    void'($value$plusargs("ring_reset_ns=%f", ring_reset_ns));
    void'($value$plusargs("force_x=%s", force_x));
    void'($value$plusargs("reset=%s", reset_mode));
    $display("fourstate: reset=%s, rst_n low for %0.3f ns, ring_rst_n low for %0.3f ns", reset_mode,
             core_reset_ns, ring_reset_ns);
    if (reset_mode == "both") begin
      #0.001;
      fork
        core_reset();
        ring_reset();
      join
    end else if (reset_mode == "core") begin
      rst_n = 1'b1;
      #0.001;
      ring_reset();
      repeat (4)
        @(posedge ring_clk);
      ring_id_read();
      core_reset();
    end else if (reset_mode == "ring") begin
      ring_rst_n = 1'b1;
      #0.001;
      core_reset();
      repeat (ALONE_RING_CYCLES)
        @(posedge ring_clk);
      ring_reset();
    end else begin
      fail({"unknown +reset=", reset_mode});
    end
  end

  // ==========================================================================
  // Output side
  // ==========================================================================

  // out_ready is low one cycle in four so that the egress also stalls.
  always @(posedge clk)
    out_ready <= core_live && (cycle % 4 != 3);

  // ==========================================================================
  // Register ring
  // ==========================================================================

  task automatic ring_frame(input bit write, input logic [6:0] address, input logic [7:0] data);
    @(posedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data  <= {write, address};
    @(posedge ring_clk);
    ring_in_data  <= data;
    @(posedge ring_clk);
    ring_in_data  <= 8'h00;
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
  endtask

  // Reads ID and waits for the three returned bytes
  task automatic ring_id_read();
    int first = ring_returned.size();
    ring_frame(1'b0, 7'h00, 8'h00);
    repeat (ALONE_RING_CYCLES) begin
      if (ring_returned.size() >= first + 3)
        break;
      @(posedge ring_clk);
    end
    if (ring_returned.size() < first + 3)
      fail($sformatf("the ring returned %0d of 3 bytes of an ID read", ring_returned.size() - first));
    if (ring_returned[first + 1] !== 8'h47)
      fail($sformatf("ID reads %h, not 47", ring_returned[first + 1]));
  endtask

  // ==========================================================================
  // Input flits
  // ==========================================================================

  // Peer p sends elements 10p and 10p + 1 of every lane, the second with
  // last, so every index is distinct and the chunk merges to 16 positions.
  function automatic logic [255:0] make_flit(input int peer, input int position);
    logic [255:0] flit = '0;
    for (int lane = 0; lane < 4; lane++) begin
      logic [31:0] index = 32'((10 * peer + position) * 4 + lane);
      logic [15:0] value = 16'h3F80 + 16'(peer * 8 + position * 2 + lane);
      flit[64 * lane +: 50] = {position == FLITS_PER_PEER - 1, 1'b1, index, value};
    end
    flit[255:252] = 4'(peer);
    return flit;
  endfunction

  task automatic send_flit(input int peer, input logic [255:0] flit);
    while (in_peer_ready[peer] !== 1'b1)
      @(posedge clk);
    in_valid <= 1'b1;
    in_flit  <= flit;
    @(posedge clk);
    while (in_ready !== 1'b1)
      @(posedge clk);
    in_valid <= 1'b0;
    in_flit  <= '0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    wait (core_live && ring_live);

    // configuration lands from the ring
    while (in_ready !== 1'b1) begin
      @(posedge clk);
      if (cycle > WATCHDOG_CYCLES / 2)
        fail($sformatf("in_ready is still %b in clk cycle %0d after reset", in_ready, cycle));
    end

    if (force_x != "")
      fork
        apply_force();
      join_none

    for (int position = 0; position < FLITS_PER_PEER; position++)
      for (int peer = 0; peer < PEERS; peer++)
        send_flit(peer, make_flit(peer, position));

    // ID read while the chunk merges
    ring_id_read();

    while (out_flits < OUTPUT_FLITS)
      @(posedge clk);

    repeat (TAIL_CYCLES)
      @(posedge clk);
    $display("FOURSTATE PASS: %0d clk and %0d ring_clk cycles after reset checked, %0d output flits, %0d ring bytes",
             cycle, ring_cycle, out_flits, ring_bytes);
    $finish;
  end

  // ==========================================================================
  // Fault injection
  // ==========================================================================

  // One register set to X for one cycle, which the checks must see at an
  // output. The data registers are spoilt only while their valid is high.
  task automatic apply_force();
    if (force_x == "ingress_landed") begin
      @(negedge clk);
      force dut.u_ingress.landed_q = 1'bx;
      @(negedge clk);
      release dut.u_ingress.landed_q;
    end else if (force_x == "egress_flit") begin
      @(posedge clk);
      while (out_valid !== 1'b1)
        @(posedge clk);
      #0.1;
      force dut.u_egress.out_flit_q[100] = 1'bx;
      @(posedge clk);
      release dut.u_egress.out_flit_q[100];
    end else if (force_x == "ring_data") begin
      @(posedge ring_clk);
      while (ring_out_valid !== 1'b1)
        @(posedge ring_clk);
      #0.1;
      force dut.u_ring.ring_out_data[3] = 1'bz;
      @(posedge ring_clk);
      release dut.u_ring.ring_out_data[3];
    end else begin
      fail({"unknown +force_x=", force_x});
    end
    $display("fourstate: %s spoilt in clk cycle %0d", force_x, cycle);
  endtask

endmodule
