// Four-state reset check of dpa_top: power-up with every register unknown, a core reset, an AXI
// reset and one short slot on all four panels. Control outputs are checked every cycle once their
// reset has been released, and the partition and tracker values below are checked whenever they
// are used. Each watched value must also have been used at least once, or the run fails.
module xcheck_tb;

  localparam real PERIOD_NS = 0.904;
  localparam int PANELS = 4;
  localparam int CYCLE_LIMIT = 30000;
  localparam int ERRORS_SHOWN = 12;

  // clocks: s_axi_aclk rises with every other rising edge of clk, in the same time step
  logic clk = 1'b0;
  logic s_axi_aclk = 1'b0;
  int unsigned cycle = 0;

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      s_axi_aclk = !s_axi_aclk;
      cycle = cycle + 1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  // ports
  logic rst_n = 1'b1;
  logic s_axi_aresetn = 1'b1;

  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  logic [63:0] pnl_data [PANELS];
  logic [PANELS-1:0] pnl_valid = '0;
  logic [PANELS-1:0] pnl_last = '0;
  logic [PANELS-1:0] pnl_ready;
  logic [31:0] bf_data [PANELS];
  logic [27:0] bf_tag [PANELS];
  logic [PANELS-1:0] bf_valid;
  logic [PANELS-1:0] bf_ready = '1;

  logic [7:0] scan_out;

  initial begin
    for (int j = 0; j < PANELS; j++) begin
      pnl_data[j] = '0;
    end
  end

  dpa_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .pnl0_data     (pnl_data[0]),
    .pnl0_valid    (pnl_valid[0]),
    .pnl0_last     (pnl_last[0]),
    .pnl0_ready    (pnl_ready[0]),
    .bf0_data      (bf_data[0]),
    .bf0_tag       (bf_tag[0]),
    .bf0_valid     (bf_valid[0]),
    .bf0_ready     (bf_ready[0]),
    .pnl1_data     (pnl_data[1]),
    .pnl1_valid    (pnl_valid[1]),
    .pnl1_last     (pnl_last[1]),
    .pnl1_ready    (pnl_ready[1]),
    .bf1_data      (bf_data[1]),
    .bf1_tag       (bf_tag[1]),
    .bf1_valid     (bf_valid[1]),
    .bf1_ready     (bf_ready[1]),
    .pnl2_data     (pnl_data[2]),
    .pnl2_valid    (pnl_valid[2]),
    .pnl2_last     (pnl_last[2]),
    .pnl2_ready    (pnl_ready[2]),
    .bf2_data      (bf_data[2]),
    .bf2_tag       (bf_tag[2]),
    .bf2_valid     (bf_valid[2]),
    .bf2_ready     (bf_ready[2]),
    .pnl3_data     (pnl_data[3]),
    .pnl3_valid    (pnl_valid[3]),
    .pnl3_last     (pnl_last[3]),
    .pnl3_ready    (pnl_ready[3]),
    .bf3_data      (bf_data[3]),
    .bf3_tag       (bf_tag[3]),
    .bf3_valid     (bf_valid[3]),
    .bf3_ready     (bf_ready[3]),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // watched values: name, times checked, times unknown

  typedef enum int {
    W_PNL_READY, W_BF_VALID, W_SCAN_OUT,
    W_AWREADY, W_WREADY, W_ARREADY, W_BVALID, W_BRESP, W_RVALID, W_RRESP,
    W_ACC_RSP_VALID, W_ACC_RSP_DATA, W_REF_RSP_VALID, W_REF_RSP_HIT, W_REF_RSP_MANT,
    W_CB_RVALID, W_CB_RDATA, W_LOOP_STATE, W_BUS_WDATA, W_CB_WDATA, W_RDATA,
    W_COUNT
  } watch_t;

  string watch_name [W_COUNT];
  int unsigned checked [W_COUNT];
  int unsigned unknown [W_COUNT];
  int unsigned first_unknown [W_COUNT];
  int unsigned errors = 0;
  int unsigned early_unknown [W_COUNT];
  int unsigned early_cycles = 0;

  initial begin
    watch_name[W_PNL_READY] = "pnlJ_ready";
    watch_name[W_BF_VALID] = "bfJ_valid";
    watch_name[W_SCAN_OUT] = "scan_out";
    watch_name[W_AWREADY] = "s_axi_awready";
    watch_name[W_WREADY] = "s_axi_wready";
    watch_name[W_ARREADY] = "s_axi_arready";
    watch_name[W_BVALID] = "s_axi_bvalid";
    watch_name[W_BRESP] = "s_axi_bresp";
    watch_name[W_RVALID] = "s_axi_rvalid";
    watch_name[W_RRESP] = "s_axi_rresp";
    watch_name[W_ACC_RSP_VALID] = "partition acc_rsp_valid";
    watch_name[W_ACC_RSP_DATA] = "partition acc_rsp_data (with acc_rsp_valid)";
    watch_name[W_REF_RSP_VALID] = "partition ref_rsp_valid";
    watch_name[W_REF_RSP_HIT] = "partition ref_rsp_hit (with ref_rsp_valid)";
    watch_name[W_REF_RSP_MANT] = "partition ref_rsp_data[215:0] (with a hit)";
    watch_name[W_CB_RVALID] = "partition cb_rvalid";
    watch_name[W_CB_RDATA] = "partition cb_rdata (with cb_rvalid)";
    watch_name[W_LOOP_STATE] = "tracker loop state read (masked by its valid bit)";
    watch_name[W_BUS_WDATA] = "coefficient bus wdata (with a write)";
    watch_name[W_CB_WDATA] = "partition cb_wdata (with a write)";
    watch_name[W_RDATA] = "s_axi_rdata (with rvalid)";
    for (int w = 0; w < W_COUNT; w++) begin
      checked[w] = 0;
      unknown[w] = 0;
      first_unknown[w] = 0;
      early_unknown[w] = 0;
    end
  end

  function automatic void watch(watch_t w, int index, logic unknown_now);
    checked[w] = checked[w] + 1;
    if (unknown_now) begin
      if (unknown[w] == 0) begin
        first_unknown[w] = cycle;
      end
      unknown[w] = unknown[w] + 1;
      errors = errors + 1;
      if (errors <= ERRORS_SHOWN) begin
        $display("X: cycle %0d: %s unknown (index %0d)", cycle, watch_name[w], index);
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // checks, sampled at the falling edge of clk, when every register has settled

  logic core_released = 1'b0;
  logic axi_released = 1'b0;
  int unsigned hits = 0;
  int unsigned samples = 0;
  int unsigned cb_writes [PANELS];
  int unsigned cb_reads [PANELS];
  int unsigned acc_reads [PANELS];
  int unsigned fetches [PANELS];

  initial begin
    for (int j = 0; j < PANELS; j++) begin
      cb_writes[j] = 0;
      cb_reads[j] = 0;
      acc_reads[j] = 0;
      fetches[j] = 0;
    end
  end

  // partition ports as the partitions see them
  logic [3:0]    acc_rsp_valid;
  logic [255:0]  acc_rsp_data;
  logic [3:0]    ref_rsp_valid;
  logic [3:0]    ref_rsp_hit;
  logic [1023:0] ref_rsp_data;
  logic [3:0]    cb_rvalid;
  logic [127:0]  cb_rdata;
  logic [3:0]    cb_valid;
  logic [3:0]    cb_write;
  logic [127:0]  cb_wdata;

  assign acc_rsp_valid = dut.acc_rsp_valid;
  assign acc_rsp_data = dut.acc_rsp_data;
  assign ref_rsp_valid = dut.ref_rsp_valid;
  assign ref_rsp_hit = dut.ref_rsp_hit;
  assign ref_rsp_data = dut.ref_rsp_data;
  assign cb_rvalid = dut.cb_rvalid;
  assign cb_rdata = dut.cb_rdata;
  assign cb_valid = dut.cb_valid;
  assign cb_write = dut.cb_write;
  assign cb_wdata = dut.cb_wdata;

  // the loop state word the tracker takes: the SRAM word if its valid bit is set, else zero
  logic        loop_capture;
  logic [45:0] loop_taken;

  assign loop_capture = dut.u_tracker.u_engine.loop_capture;
  assign loop_taken = dut.u_tracker.u_engine.loop_valid[dut.u_tracker.u_engine.stream_index]
                      ? dut.u_tracker.u_engine.loop_read : 46'd0;

  always @(negedge clk) begin
    if (core_released) begin
      for (int j = 0; j < PANELS; j++) begin
        watch(W_PNL_READY, j, $isunknown(pnl_ready[j]));
        watch(W_BF_VALID, j, $isunknown(bf_valid[j]));
        if (bf_valid[j] === 1'b1 && bf_ready[j]) begin
          samples = samples + 1;
        end

        watch(W_ACC_RSP_VALID, j, $isunknown(acc_rsp_valid[j]));
        if (acc_rsp_valid[j] === 1'b1) begin
          watch(W_ACC_RSP_DATA, j, $isunknown(acc_rsp_data[64*j +: 64]));
          acc_reads[j] = acc_reads[j] + 1;
        end

        watch(W_REF_RSP_VALID, j, $isunknown(ref_rsp_valid[j]));
        if (ref_rsp_valid[j] === 1'b1) begin
          watch(W_REF_RSP_HIT, j, $isunknown(ref_rsp_hit[j]));
          fetches[j] = fetches[j] + 1;
          if (ref_rsp_hit[j] === 1'b1) begin
            watch(W_REF_RSP_MANT, j, $isunknown(ref_rsp_data[256*j +: 216]));
            hits = hits + 1;
          end
        end

        watch(W_CB_RVALID, j, $isunknown(cb_rvalid[j]));
        if (cb_rvalid[j] === 1'b1) begin
          watch(W_CB_RDATA, j, $isunknown(cb_rdata[32*j +: 32]));
        end

        if (dut.bus_valid[j] === 1'b1 && dut.bus_write[j] === 1'b1) begin
          watch(W_BUS_WDATA, j, $isunknown(dut.bus_wdata[32*j +: 32]));
        end
        if (cb_valid[j] === 1'b1) begin
          if (cb_write[j] === 1'b1) begin
            watch(W_CB_WDATA, j, $isunknown(cb_wdata[32*j +: 32]));
            cb_writes[j] = cb_writes[j] + 1;
          end else begin
            cb_reads[j] = cb_reads[j] + 1;
          end
        end
      end

      watch(W_SCAN_OUT, 0, $isunknown(scan_out));
      if (loop_capture === 1'b1) begin
        watch(W_LOOP_STATE, 0, $isunknown(loop_taken));
      end
    end
  end

  // AXI outputs at the falling edge of clk that comes before a rising edge of s_axi_aclk
  always @(negedge clk) begin
    if (!s_axi_aclk && core_released) begin
      // awready, wready and arready are held low by the core reset alone
      watch(W_AWREADY, 0, $isunknown(s_axi_awready));
      watch(W_WREADY, 0, $isunknown(s_axi_wready));
      watch(W_ARREADY, 0, $isunknown(s_axi_arready));
      if (axi_released) begin
        watch(W_BVALID, 0, $isunknown(s_axi_bvalid));
        watch(W_BRESP, 0, $isunknown(s_axi_bresp));
        watch(W_RVALID, 0, $isunknown(s_axi_rvalid));
        watch(W_RRESP, 0, $isunknown(s_axi_rresp));
        if (s_axi_rvalid === 1'b1) begin
          watch(W_RDATA, 0, $isunknown(s_axi_rdata));
        end
      end else begin
        early_unknown[W_BVALID] = early_unknown[W_BVALID] + $isunknown(s_axi_bvalid);
        early_unknown[W_BRESP] = early_unknown[W_BRESP] + $isunknown(s_axi_bresp);
        early_unknown[W_RVALID] = early_unknown[W_RVALID] + $isunknown(s_axi_rvalid);
        early_unknown[W_RRESP] = early_unknown[W_RRESP] + $isunknown(s_axi_rresp);
        early_cycles = early_cycles + 1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // panel sources

  // one section: header beat, then 28 bytes per PRB packed little-endian into beats
  function automatic logic [8:0] mantissa(int prb, int subcarrier, int part);
    int value;
    value = ((prb * 12 + subcarrier) * (part == 0 ? 37 : 53) + 11 * part) % 200 - 100;
    return 9'(value);
  endfunction

  typedef logic [64:0] beat_t;

  function automatic void add_section(ref beat_t beats[$], input int stream, input int slot,
                                      input int symbol, input int first, input int count);
    logic [7:0] payload [$];
    logic [215:0] bits;
    logic [63:0] word;
    int beat_count;

    word = '0;
    word[2:0] = 3'(stream);
    word[15:8] = 8'(slot);
    word[19:16] = 4'(symbol);
    word[40:32] = 9'(first);
    word[56:48] = 9'(count);
    beats.push_back({1'b0, word});

    for (int p = first; p < first + count; p++) begin
      for (int k = 0; k < 12; k++) begin
        bits[215 - 18*k -: 9] = mantissa(p, k, 0);
        bits[206 - 18*k -: 9] = mantissa(p, k, 1);
      end
      payload.push_back(8'd8);
      for (int n = 0; n < 27; n++) begin
        payload.push_back(bits[215 - 8*n -: 8]);
      end
    end

    beat_count = (payload.size() + 7) / 8;
    for (int b = 0; b < beat_count; b++) begin
      word = '0;
      for (int n = 0; n < 8; n++) begin
        if (8*b + n < payload.size()) begin
          word[8*n +: 8] = payload[8*b + n];
        end
      end
      beats.push_back({b == beat_count - 1, word});
    end
  endfunction

  // valid and data change at the falling edge; a beat moves at a rising edge with ready high
  task automatic send(int j, beat_t beats[$]);
    foreach (beats[k]) begin
      pnl_data[j] = beats[k][63:0];
      pnl_last[j] = beats[k][64];
      pnl_valid[j] = 1'b1;
      while (pnl_ready[j] !== 1'b1) begin
        @(negedge clk);
      end
      @(negedge clk);
    end
    pnl_valid[j] = 1'b0;
    pnl_last[j] = 1'b0;
  endtask

  // The first beat after the reset ends a section and is discarded by the alignment. Slot 1
  // carries groups 0 and 1 of stream 0, and one PRB of slot 2 closes it.
  task automatic panel_traffic(int j);
    beat_t beats[$];
    beats.push_back({1'b1, 64'd0});
    add_section(beats, 0, 1, 0, 0, 12);
    add_section(beats, 0, 2, 0, 0, 1);
    send(j, beats);
  endtask

  // --------------------------------------------------------------------------
  // AXI master

  // to the falling edge of clk just before a rising edge of s_axi_aclk
  task automatic axi_step();
    @(negedge clk);
    while (s_axi_aclk) begin
      @(negedge clk);
    end
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    axi_step();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    while (s_axi_awready !== 1'b1) begin
      axi_step();
    end
    axi_step();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (s_axi_bvalid !== 1'b1) begin
      axi_step();
    end
    if (s_axi_bresp !== 2'b00) begin
      $display("note: write to 0x%04h answered %b", address, s_axi_bresp);
    end
    axi_step();
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    axi_step();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    while (s_axi_arready !== 1'b1) begin
      axi_step();
    end
    axi_step();
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1) begin
      axi_step();
    end
    data = s_axi_rdata;
    axi_step();
  endtask

  // --------------------------------------------------------------------------
  // run

  logic [31:0] read_value;
  logic [31:0] updates;
  int unsigned failures = 0;

  task automatic fail(string text);
    failures = failures + 1;
    $display("FAIL: %s", text);
  endtask

  function automatic string pad(string text);
    string padded;
    padded = text;
    while (padded.len() < 52) begin
      padded = {padded, " "};
    end
    return padded;
  endfunction

  task automatic finish_run();
    $display("");
    $display("%s %8s %8s  %s", pad("value"), "checked", "unknown", "first unknown (cycle)");
    for (int w = 0; w < W_COUNT; w++) begin
      if (unknown[w] != 0) begin
        $display("%s %8d %8d  %0d", pad(watch_name[w]), checked[w], unknown[w], first_unknown[w]);
      end else begin
        $display("%s %8d %8d", pad(watch_name[w]), checked[w], unknown[w]);
      end
    end
    $display("fetch responses %0d %0d %0d %0d, hits %0d, accumulator reads %0d %0d %0d %0d",
             fetches[0], fetches[1], fetches[2], fetches[3], hits,
             acc_reads[0], acc_reads[1], acc_reads[2], acc_reads[3]);
    $display("coefficient bus reads %0d %0d %0d %0d, writes %0d %0d %0d %0d, samples out %0d",
             cb_reads[0], cb_reads[1], cb_reads[2], cb_reads[3],
             cb_writes[0], cb_writes[1], cb_writes[2], cb_writes[3], samples);
    // Between the core reset and the first AXI reset these four are reported, not judged:
    // only the AXI reset defines the slave's state after power-up.
    for (int w = W_BVALID; w <= W_RRESP; w++) begin
      if (early_unknown[w] != 0) begin
        $display("note: %s unknown in %0d of the %0d AXI cycles between the core reset and the first AXI reset",
                 watch_name[w], early_unknown[w], early_cycles);
      end
    end

    for (int w = 0; w < W_COUNT; w++) begin
      if (unknown[w] != 0) begin
        fail($sformatf("%s unknown in %0d of %0d checks", watch_name[w], unknown[w], checked[w]));
      end else if (checked[w] == 0) begin
        fail($sformatf("%s never used, so never checked", watch_name[w]));
      end
    end
    for (int j = 0; j < PANELS; j++) begin
      if (acc_reads[j] == 0 || fetches[j] == 0 || cb_reads[j] == 0 || cb_writes[j] == 0) begin
        fail($sformatf("partition %0d: an accumulator read, fetch, coefficient read or write is missing", j));
      end
    end
    if (hits == 0) begin
      fail("no fetch hit, so the reference data path was not used");
    end

    if (failures == 0) begin
      $display("CHECK PASS four-state reset check");
    end else begin
      $error("CHECK FAIL four-state reset check: %0d findings", failures);
    end
    $finish;
  endtask

  initial begin
    // power-up: every register unknown, clocks running, no reset yet
    repeat (16) @(negedge clk);
    if (!$isunknown(pnl_ready) || !$isunknown(dut.u_tracker.pending)) begin
      fail("registers are known before any reset, so the simulator did not start from unknown values");
    end

    // core reset
    rst_n = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    core_released = 1'b1;
    repeat (8) @(negedge clk);

    // AXI reset, released just before a rising edge of s_axi_aclk
    axi_step();
    s_axi_aresetn = 1'b0;
    repeat (8) axi_step();
    s_axi_aresetn = 1'b1;
    axi_released = 1'b1;

    // registers, a partition window and the accumulator window
    axi_write(16'h0004, 32'h0000_0001);
    axi_read(16'h0000, read_value);
    if (read_value !== 32'h4450_4131) begin
      fail($sformatf("ID reads %h", read_value));
    end
    axi_read(16'h1400, read_value);
    axi_write(16'h180C, 32'h0000_0000);
    axi_read(16'h8000, read_value);

    // wait for the scrub, then one slot on every panel, panel 0 (the reference) first
    while (pnl_ready !== 4'b1111) begin
      @(negedge clk);
    end
    fork
      panel_traffic(0);
      begin
        repeat (80) @(negedge clk);
        panel_traffic(1);
      end
      begin
        repeat (120) @(negedge clk);
        panel_traffic(2);
      end
      begin
        repeat (160) @(negedge clk);
        panel_traffic(3);
      end
    join

    // let the tracker finish all four updates
    updates = 0;
    for (int poll = 0; poll < 200 && updates < 4; poll++) begin
      repeat (100) @(negedge clk);
      axi_read(16'h001C, updates);
    end
    $display("tracker updates %0d", updates);
    axi_read(16'h0020, read_value);
    $display("tracker skips %0d", read_value);
    repeat (100) @(negedge clk);
    finish_run();
  end

  // watchdog
  initial begin
    wait (cycle >= CYCLE_LIMIT);
    fail($sformatf("time-out after %0d cycles", CYCLE_LIMIT));
    finish_run();
  end

endmodule
