// ============================================================================
// gmu_lane_output.sv
// East edge output register with skid entry and bin
// ============================================================================

module gmu_lane_output (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        root_valid,
  input  logic        root_elem,
  input  logic        root_last,
  input  logic [31:0] root_index,
  input  logic [31:0] root_value,
  output logic        root_pop,

  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_elem,
  output logic        out_last,
  output logic [31:0] out_index,
  output logic [31:0] out_value,
  output logic [5:0]  out_bin
);

  typedef struct packed {
    logic        elem;
    logic        last;
    logic [31:0] index;
    logic [31:0] value;
    logic [5:0]  bin;
  } out_word_t;

  // --------------------------------------------------------------------------
  // Histogram bin
  // --------------------------------------------------------------------------

  // Bin 0 holds exponent fields up to 80 and bin 63 those from 143 upwards.
  logic [7:0] exponent;
  logic [5:0] bin;
  out_word_t  incoming;

  assign exponent = root_value[30:23];

  always_comb begin
    if (exponent <= 8'd80) begin
      bin = 6'd0;
    end else if (exponent >= 8'd143) begin
      bin = 6'd63;
    end else begin
      bin = 6'(exponent - 8'd80);
    end
  end

  // An end-only token leaves with zero index, value and bin.
  always_comb begin
    incoming.elem  = root_elem;
    incoming.last  = root_last;
    incoming.index = root_elem ? root_index : 32'd0;
    incoming.value = root_elem ? root_value : 32'd0;
    incoming.bin   = root_elem ? bin : 6'd0;
  end

  // --------------------------------------------------------------------------
  // Output and skid registers
  // --------------------------------------------------------------------------

  out_word_t out_q;
  out_word_t skid_q;
  logic      out_valid_q;
  logic      skid_valid_q;
  logic      out_free;

  assign root_pop = root_valid && !skid_valid_q;
  assign out_free = !out_valid_q || out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q  <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q  <= skid_valid_q || root_pop;
      skid_valid_q <= 1'b0;
    end else if (root_pop) begin
      skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_q <= skid_valid_q ? skid_q : incoming;
    end
    if (!out_free && root_pop) begin
      skid_q <= incoming;
    end
  end

  assign out_valid = out_valid_q;
  assign out_elem  = out_q.elem;
  assign out_last  = out_q.last;
  assign out_index = out_q.index;
  assign out_value = out_q.value;
  assign out_bin   = out_q.bin;

endmodule
