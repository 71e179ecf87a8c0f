// ============================================================================
// scan_shift_tb.sv
// Scan shift through every chain of one level
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb #(
  parameter int CHAINS = 17
);

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real PERIOD  = 10.0;
  localparam int  FILL    = 512;
  localparam int  CYCLES  = 1152;

  // A length is only accepted when at least WINDOW random bits confirm it,
  // which sets the longest chain that can be measured.
  localparam int  WINDOW  = 64;
  localparam int  LONGEST = CYCLES - FILL - WINDOW;

  string table_path;
  int    limit;
  int    seed;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic              clk      = 1'b0;
  logic              ring_clk = 1'b0;
  logic              scan_en  = 1'b1;
  logic [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;

  `SCAN_DUT #(.CHAINS(CHAINS)) dut (
    .clk      (clk),
    .ring_clk (ring_clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // ring_clk runs 3 ns behind clk, so a chain shifted on the wrong clock is
  // sampled in the wrong phase and fails
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(PERIOD * 0.3);
    forever #(PERIOD / 2) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Chain table
  // ==========================================================================

  int    level_flops;
  int    table_chains;
  string level_name;
  int    expected_length    [CHAINS];
  int    expected_inversion [CHAINS];
  int    clock_of           [CHAINS];
  string clock_name         [CHAINS];

  task automatic read_table();
    int    handle;
    int    index;
    int    length;
    int    inversion;
    string line;
    string word;
    string clock;

    for (int c = 0; c < CHAINS; c++) begin
      expected_length[c] = -1;
      expected_inversion[c] = 0;
      clock_of[c] = -1;
      clock_name[c] = "none";
    end
    level_flops = -1;
    table_chains = -1;
    level_name = "?";

    handle = $fopen(table_path, "r");
    if (handle == 0) begin
      $display("SCAN FAIL: chain table %s cannot be read", table_path);
      $fatal(1);
    end
    while ($fgets(line, handle) != 0) begin
      if ($sscanf(line, "chain %d %s %d %d", index, clock, length, inversion) == 4) begin
        if (index < 0 || index >= CHAINS) begin
          $display("SCAN FAIL: chain %0d of the table is outside 0 to %0d", index, CHAINS - 1);
          $fatal(1);
        end
        expected_length[index] = length;
        expected_inversion[index] = inversion;
        clock_name[index] = clock;
        clock_of[index] = (clock == "clk") ? 0 : (clock == "ring_clk") ? 1 : -1;
      end else if ($sscanf(line, "flops %d", length) == 1) begin
        level_flops = length;
      end else if ($sscanf(line, "chains %d", length) == 1) begin
        table_chains = length;
      end else if ($sscanf(line, "level %s", word) == 1) begin
        level_name = word;
      end
    end
    $fclose(handle);

    if (table_chains != CHAINS || level_flops < 0) begin
      $display("SCAN FAIL: table %s gives %0d chains and %0d flops, the testbench was built for %0d chains",
               table_path, table_chains, level_flops, CHAINS);
      $fatal(1);
    end
  endtask

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // Every chain gets 0011 for FILL cycles, then random bits of its own, so a
  // chain that comes out at another chain's port does not match.
  bit   stream [CHAINS][CYCLES];
  logic sample [CHAINS][CYCLES];

  function automatic bit [31:0] next_random(bit [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  task automatic make_patterns();
    bit [31:0] state;

    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h9e3779b9 ^ (seed * 32'h0001_0003) ^ (c * 32'h00c0_ffee);
      for (int t = 0; t < CYCLES; t++) begin
        if (t < FILL) begin
          stream[c][t] = (t % 4) >= 2;
        end else begin
          state = next_random(state);
          stream[c][t] = state[16];
        end
      end
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Each chain's input changes on the falling edge of its own clock, and its
  // output is taken 1 ns before the next rising edge, so sample t holds
  // stream t - L of a chain of L flops.
  task automatic shift(input int clock_index);
    for (int t = 0; t < CYCLES; t++) begin
      if (clock_index == 1) begin
        @(negedge ring_clk);
      end else begin
        @(negedge clk);
      end
      for (int c = 0; c < CHAINS; c++) begin
        if (clock_of[c] == clock_index || (clock_index == 0 && clock_of[c] < 0)) begin
          scan_in[c] = stream[c][t];
        end
      end
      #(PERIOD / 2 - 1.0);
      for (int c = 0; c < CHAINS; c++) begin
        if (clock_of[c] == clock_index || (clock_index == 0 && clock_of[c] < 0)) begin
          sample[c][t] = scan_out[c];
        end
      end
    end
  endtask

  // ==========================================================================
  // Measurement
  // ==========================================================================

  // First cycle from which the output no longer follows the input delayed
  // by length and inverted by inversion, or CYCLES if it always does
  function automatic int first_difference(int c, int length, int inversion);
    for (int t = length; t < CYCLES; t++) begin
      if (sample[c][t] !== (stream[c][t - length] ^ inversion[0])) begin
        return t;
      end
    end
    return CYCLES;
  endfunction

  int measured_length    [CHAINS];
  int measured_inversion [CHAINS];

  task automatic measure(int c);
    measured_length[c] = -1;
    measured_inversion[c] = 0;
    for (int length = 0; length <= LONGEST && measured_length[c] < 0; length++) begin
      for (int inversion = 0; inversion < 2; inversion++) begin
        if (measured_length[c] < 0 && first_difference(c, length, inversion) == CYCLES) begin
          measured_length[c] = length;
          measured_inversion[c] = inversion;
        end
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  int misses;
  int flops_on_chains;
  int longest_chain;
  int difference;

  initial begin
    if (!$value$plusargs("chains=%s", table_path)) begin
      $display("SCAN FAIL: no +chains=FILE");
      $fatal(1);
    end
    if (!$value$plusargs("limit=%d", limit)) begin
      $display("SCAN FAIL: no +limit=FLOPS");
      $fatal(1);
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    read_table();
    make_patterns();
    $display("%s: shifting %0d chains for %0d cycles, 0011 then random (seed %0d)",
             level_name, CHAINS, CYCLES, seed);

    fork
      shift(0);
      shift(1);
    join

    misses = 0;
    flops_on_chains = 0;
    longest_chain = 0;
    for (int c = 0; c < CHAINS; c++) begin
      measure(c);
      $display("chain scan_in[%0d] %-8s measured %0d flops, inversion %0d; database %0d flops, inversion %0d",
               c, clock_name[c], measured_length[c], measured_inversion[c],
               expected_length[c], expected_inversion[c]);

      if (clock_of[c] < 0) begin
        $display("MISS  chain scan_in[%0d]: clock %s is not clk or ring_clk", c, clock_name[c]);
        misses++;
      end
      if (measured_length[c] < 0) begin
        $display("MISS  chain scan_in[%0d]: scan_out[%0d] follows no delay of 0 to %0d cycles",
                 c, c, LONGEST);
        misses++;
      end
      if (expected_length[c] < 0) begin
        $display("MISS  chain scan_in[%0d]: not traced in the database", c);
        misses++;
      end else begin
        difference = first_difference(c, expected_length[c], expected_inversion[c]);
        if (difference != CYCLES) begin
          $display("MISS  chain scan_in[%0d]: after %0d flops and inversion %0d, scan_out[%0d] differs from cycle %0d",
                   c, expected_length[c], expected_inversion[c], c, difference);
          misses++;
        end
      end
      if (measured_length[c] > limit) begin
        $display("MISS  chain scan_in[%0d]: %0d flops, over the limit of %0d", c, measured_length[c], limit);
        misses++;
      end

      if (measured_length[c] > 0) begin
        flops_on_chains += measured_length[c];
      end
      if (measured_length[c] > longest_chain) begin
        longest_chain = measured_length[c];
      end
    end

    if (flops_on_chains != level_flops) begin
      $display("MISS  chains hold %0d flops, the database has %0d", flops_on_chains, level_flops);
      misses++;
    end

    if (misses == 0) begin
      $display("SCAN PASS: %s, %0d chains hold all %0d flops, longest %0d", level_name, CHAINS,
               flops_on_chains, longest_chain);
      $finish;
    end else begin
      $display("SCAN FAIL: %s, %0d misses", level_name, misses);
      $fatal(1);
    end
  end

endmodule
