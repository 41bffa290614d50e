// Clock and inputs of the gating proofs, read as Verilog for its global clock: the clock toggles
// at every step, the inputs change only while it is low, rst_n is low at the first rising edge,
// and the registers that both designs have start equal (paired_equal). The clock stays low for
// the first two steps, because the multiclock model takes the data of an edge from samples that
// are free at the first step.
module proof_clock (
  input             clk,
  input             rst_n,
  input      [2047:0] stimulus,
  input             paired_equal,
  output reg        started,
  output reg        edge_seen
);

  reg          settled;
  reg          past_clk;
  reg [2047:0] past_stimulus;

  initial started = 1'b0;
  initial edge_seen = 1'b0;
  initial settled = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
    settled <= started;
    past_clk <= clk;
    past_stimulus <= stimulus;
    if (clk && !past_clk) begin
      edge_seen <= 1'b1;
    end
  end

  always @* begin
    if (!started) begin
      assume (paired_equal);
    end
    if (!settled) begin
      assume (!clk);
    end else begin
      assume (clk != past_clk);
      if (clk) begin
        assume (stimulus == past_stimulus);
      end
    end
    if (!edge_seen) begin
      assume (!rst_n);
    end
  end

endmodule
