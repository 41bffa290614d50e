// Reset synchronizer: asynchronous assertion, release after two clock edges
module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // scan shift holds the synchronized reset released
  assign rst_n_sync = stage2 | test_mode;

endmodule
