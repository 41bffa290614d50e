// Stand-in for the reference SRAM in the store's gating proof. The store reads nothing of its
// SRAMs, so the proof compares the pins of each SRAM instead of its data, and equal pins give
// equal reads from memories that start equal.
module sram_256x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  assign rdata = '0;

endmodule
