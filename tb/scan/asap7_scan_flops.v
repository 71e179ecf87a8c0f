// ============================================================================
// asap7_scan_flops.v
// ASAP7 scan flop models for the scan simulation
// ============================================================================

// The kit's flop models update QN in the active region with no delay, so a
// flop behind a deeper zero-delay clock tree captures its neighbour's new
// value. Their notifier input also costs Verilator one trigger a flop. These
// models follow the Liberty next_state of IQN, (!D * !SE) + (!D * !SI) +
// (SE * !SI), and update by nonblocking assignment.

module SDFHx1_ASAP7_75t_L (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= !(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_L (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= !(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_L (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= !(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_L (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= !(SE ? SI : D);
endmodule

module SDFHx1_ASAP7_75t_SL (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= !(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_SL (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= !(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_SL (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= !(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_SL (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= !(SE ? SI : D);
endmodule
