// Reset synchronizers and synchronous reset stations
module reset_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       s_axi_aclk,
  input  logic       s_axi_aresetn,
  input  logic       test_mode,
  output logic [3:0] panel_rst_n,
  output logic       store_rst_n,
  output logic       capture_rst_n,
  output logic       tracker_rst_n,
  output logic       coef_rst_n,
  output logic       regs_rst_n,
  output logic       axi_core_rst_n,
  output logic       axi_rst_n
);

  logic core_sync_n;
  logic axi_sync_n;
  logic core_root_n;

  // synchronizers
  reset_sync u_core_sync (
    .clk        (clk),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_sync_n)
  );

  reset_sync u_axi_sync (
    .clk        (s_axi_aclk),
    .arst_n     (s_axi_aresetn),
    .test_mode  (test_mode),
    .rst_n_sync (axi_sync_n)
  );

  // core stations, one per partition and one per top unit
  always_ff @(posedge clk) begin
    core_root_n <= core_sync_n;
    panel_rst_n <= {4{core_root_n}};
    store_rst_n <= core_root_n;
    capture_rst_n <= core_root_n;
    tracker_rst_n <= core_root_n;
    coef_rst_n <= core_root_n;
    regs_rst_n <= core_root_n;
  end

  // The AXI slave takes its copy of the core reset from the register file's station, so it
  // leaves the core reset no earlier than any unit it can reach.
  always_ff @(posedge s_axi_aclk) begin
    axi_core_rst_n <= regs_rst_n;
  end

  // The AXI reset clears the slave straight from the synchronizer, so every AXI output is low
  // from the first rising edge of s_axi_aclk inside an AXI reset.
  assign axi_rst_n = axi_sync_n;

endmodule
