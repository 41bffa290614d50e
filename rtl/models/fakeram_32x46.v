// Simulation model of the kit macro fakeram_32x46: a write replaces the word,
// read data is registered, and a cycle without ce_in leaves rd_out unknown.
module fakeram_32x46 (
  output reg [45:0] rd_out,
  input      [4:0] addr_in,
  input                    we_in,
  input      [45:0] wd_in,
  input                    clk,
  input                    ce_in
);

  reg [45:0] mem [0:31];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {46{1'bx}};
    end
  end

endmodule
