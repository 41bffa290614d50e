// Lag-product multiplier and accumulators of the tracker
// A 12x12 product is split into two 12x6 partial products so that each stage
// stays within one clock period; a product issued in cycle t is in the sums after cycle t+3.
module tracker_lag (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               issue,
  input  logic signed [11:0] multiplicand,
  input  logic signed [11:0] multiplier,
  input  logic               to_imag,
  input  logic               negate,
  output logic signed [29:0] lag_real,
  output logic signed [29:0] lag_imag,
  output logic               busy
);

  logic               operand_valid;
  logic signed [11:0] operand_a;
  logic signed [11:0] operand_b;
  logic               operand_imag;
  logic               operand_negate;

  logic               partial_valid;
  logic signed [18:0] partial_low;
  logic signed [17:0] partial_high;
  logic               partial_imag;
  logic               partial_negate;

  logic               product_valid;
  logic signed [23:0] product;
  logic               product_imag;
  logic               product_negate;

  logic signed [29:0] term;

  assign busy = operand_valid || partial_valid || product_valid;

  // operand registers
  always_ff @(posedge clk) begin
    if (!rst_n)
      operand_valid <= 1'b0;
    else
      operand_valid <= issue;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      operand_a <= multiplicand;
      operand_b <= multiplier;
      operand_imag <= to_imag;
      operand_negate <= negate;
    end
  end

  // partial products
  always_ff @(posedge clk) begin
    if (!rst_n)
      partial_valid <= 1'b0;
    else
      partial_valid <= operand_valid;
  end

  always_ff @(posedge clk) begin
    partial_low <= operand_a * $signed({1'b0, operand_b[5:0]});
    partial_high <= operand_a * $signed(operand_b[11:6]);
    partial_imag <= operand_imag;
    partial_negate <= operand_negate;
  end

  // product
  always_ff @(posedge clk) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= partial_valid;
  end

  always_ff @(posedge clk) begin
    product <= 24'(partial_high * 64) + 24'(partial_low);
    product_imag <= partial_imag;
    product_negate <= partial_negate;
  end

  // accumulation
  assign term = product_negate ? -30'(product) : 30'(product);

  always_ff @(posedge clk) begin
    if (clear) begin
      lag_real <= '0;
      lag_imag <= '0;
    end else if (product_valid) begin
      if (product_imag)
        lag_imag <= lag_imag + term;
      else
        lag_real <= lag_real + term;
    end
  end

endmodule
