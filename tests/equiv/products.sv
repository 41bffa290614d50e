// Products of the correlator and the ramp as the RTL writes them, with the operands cut at
// the registers that drive them (the CORDIC's result and side registers, the ramp's select stage).
module products (
  input  logic signed [7:0] data_i,
  input  logic signed [7:0] data_q,
  input  logic signed [8:0] ref_i,
  input  logic signed [8:0] ref_q,
  input  logic signed [15:0] slope,
  input  logic [11:0] index,
  output logic signed [16:0] product_ii,
  output logic signed [16:0] product_qq,
  output logic signed [16:0] product_qi,
  output logic signed [16:0] product_iq,
  output logic [15:0] ramp_product
);

  logic signed [23:0] ramp_next;

  // correlator
  assign product_ii = data_i * ref_i;
  assign product_qq = data_q * ref_q;
  assign product_qi = data_q * ref_i;
  assign product_iq = data_i * ref_q;

  // ramp, modulo 2^24
  assign ramp_next = slope * $signed({1'b0, index});
  assign ramp_product = ramp_next[23:8];

endmodule
