// withdrawn_macro.v : buffer netlist on the withdrawn 256x64 shape
module withdrawn_buffer (clk, we, addr, wdata, rdata);
  input clk, we;
  input [7:0] addr;
  input [63:0] wdata;
  output [63:0] rdata;
  fakeram_256x64 u_bank (.clk(clk), .we_in(we), .ce_in(1'b1), .addr_in(addr), .wd_in(wdata), .rd_out(rdata));
  fakeram7_128x64 u_spare (.clk(clk), .we_in(1'b0), .ce_in(1'b0), .addr_in(addr[6:0]), .wd_in(wdata), .rd_out());
  BUFx2_ASAP7_75t_L u_keep (.A(we), .Y());
endmodule
