// Coefficient bus merge: tracker and AXI requests onto the four partition buses.
// Each partition has one request outstanding at a time, and the tracker wins a partition over the
// AXI side. While the tracker holds its lock, AXI requests to the locked partition wait, so the
// tracker's read and write of a COEF word form one read-modify-write.
module coef_bus (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // tracker client
  input  logic         trk_valid,
  output logic         trk_ready,
  input  logic [1:0]   trk_panel,
  input  logic         trk_write,
  input  logic [7:0]   trk_addr,
  input  logic [31:0]  trk_wdata,
  input  logic         trk_lock,
  output logic         trk_rsp_valid,
  output logic [31:0]  trk_rsp_data,

  // AXI client
  input  logic         axi_valid,
  output logic         axi_ready,
  input  logic [1:0]   axi_panel,
  input  logic         axi_write,
  input  logic [7:0]   axi_addr,
  input  logic [31:0]  axi_wdata,
  output logic         axi_rsp_valid,
  output logic [31:0]  axi_rsp_data,

  // partition buses, through the panel stations
  output logic [3:0]   bus_valid,
  output logic [3:0]   bus_write,
  output logic [31:0]  bus_addr,
  output logic [127:0] bus_wdata,
  input  logic [3:0]   bus_rvalid,
  input  logic [127:0] bus_rdata
);

  logic [3:0] outstanding;
  logic [3:0] owner_tracker;
  logic [3:0] trk_grant;
  logic [3:0] axi_grant;

  // grants
  assign trk_ready = !outstanding[trk_panel];
  assign axi_ready = !outstanding[axi_panel]
                     && !((trk_valid || trk_lock) && trk_panel == axi_panel);

  always_comb begin
    trk_grant = 4'b0;
    axi_grant = 4'b0;
    trk_grant[trk_panel] = trk_valid && trk_ready;
    axi_grant[axi_panel] = axi_valid && axi_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 4'b0;
      bus_valid <= 4'b0;
    end else begin
      outstanding <= (outstanding | trk_grant | axi_grant) & ~bus_rvalid;
      bus_valid <= trk_grant | axi_grant;
    end
  end

  // issue registers
  // They follow the requests while the partition is free and hold once it has been granted, so
  // the late grant only reaches the valid bit. The tracker's request is taken whenever it names
  // the partition, because the AXI side is never granted a partition that the tracker requests.
  // free is a copy of the inverted outstanding bit, which keeps these enables off the grant.
  logic [3:0] free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= 4'hF;
    end else begin
      free <= ~((outstanding | trk_grant | axi_grant) & ~bus_rvalid);
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_issue
    logic tracker_here;

    assign tracker_here = trk_valid && trk_panel == 2'(j);

    always_ff @(posedge clk) begin
      if (free[j]) begin
        owner_tracker[j] <= tracker_here;
        bus_write[j] <= tracker_here ? trk_write : axi_write;
        bus_addr[8*j +: 8] <= tracker_here ? trk_addr : axi_addr;
        bus_wdata[32*j +: 32] <= tracker_here ? trk_wdata : axi_wdata;
      end
    end
  end

  // responses
  logic [3:0]  trk_hit;
  logic [3:0]  axi_hit;
  logic [31:0] trk_data;
  logic [31:0] axi_data;

  assign trk_hit = bus_rvalid & owner_tracker;
  assign axi_hit = bus_rvalid & ~owner_tracker;

  always_comb begin
    trk_data = 32'b0;
    axi_data = 32'b0;
    for (int j = 0; j < 4; j++) begin
      trk_data = trk_data | ({32{trk_hit[j]}} & bus_rdata[32*j +: 32]);
      axi_data = axi_data | ({32{axi_hit[j]}} & bus_rdata[32*j +: 32]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trk_rsp_valid <= 1'b0;
      axi_rsp_valid <= 1'b0;
    end else begin
      trk_rsp_valid <= |trk_hit;
      axi_rsp_valid <= |axi_hit;
    end
  end

  // Response data is zero but for a response, so each word is clocked only for a response, in
  // the cycle after it and from reset to the first cycle after it, which keeps the zeros in place.
  logic reset_tail;
  logic trk_rsp_clk;
  logic axi_rsp_clk;

  always_ff @(posedge clk) begin
    reset_tail <= !rst_n;
  end

  clock_gate u_trk_rsp_gate (
    .clk         (clk),
    .enable      (|trk_hit || trk_rsp_valid || !rst_n || reset_tail),
    .test_enable (scan_en),
    .gated_clk   (trk_rsp_clk)
  );

  clock_gate u_axi_rsp_gate (
    .clk         (clk),
    .enable      (|axi_hit || axi_rsp_valid || !rst_n || reset_tail),
    .test_enable (scan_en),
    .gated_clk   (axi_rsp_clk)
  );

  always_ff @(posedge trk_rsp_clk) begin
    trk_rsp_data <= trk_data;
  end

  always_ff @(posedge axi_rsp_clk) begin
    axi_rsp_data <= axi_data;
  end

endmodule
