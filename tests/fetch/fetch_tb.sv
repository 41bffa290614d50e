// Reference fetch latency of dpa_top, from a partition's request to the response at its port.
// The partitions' request registers are forced, so every partition can fetch from every bank
// on its own, and all four together with a capture write on the same bank. Every response at
// the partition pins must carry the word written for its fetch, with pins [255:216] at 0.
module fetch_tb;

  localparam real PERIOD_NS = 0.904;
  localparam int PANELS = 4;
  localparam int BANKS = 4;
  localparam int LIMIT_CYCLES = 9;
  localparam int WAIT_CYCLES = 40;
  localparam int CYCLE_LIMIT = 20000;
  localparam int WORDS = 256;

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

  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;

  dpa_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (16'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (16'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .pnl0_data     (64'd0),
    .pnl0_valid    (1'b0),
    .pnl0_last     (1'b0),
    .pnl0_ready    (),
    .bf0_data      (),
    .bf0_tag       (),
    .bf0_valid     (),
    .bf0_ready     (1'b1),
    .pnl1_data     (64'd0),
    .pnl1_valid    (1'b0),
    .pnl1_last     (1'b0),
    .pnl1_ready    (),
    .bf1_data      (),
    .bf1_tag       (),
    .bf1_valid     (),
    .bf1_ready     (1'b1),
    .pnl2_data     (64'd0),
    .pnl2_valid    (1'b0),
    .pnl2_last     (1'b0),
    .pnl2_ready    (),
    .bf2_data      (),
    .bf2_tag       (),
    .bf2_valid     (),
    .bf2_ready     (1'b1),
    .pnl3_data     (64'd0),
    .pnl3_valid    (1'b0),
    .pnl3_last     (1'b0),
    .pnl3_ready    (),
    .bf3_data      (),
    .bf3_tag       (),
    .bf3_valid     (),
    .bf3_ready     (1'b1),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      ()
  );

  // the request at the partition's output register, the response at its input register
  logic [3:0] request_port;
  logic [3:0] response_port;
  logic [3:0] response_pin;

  assign request_port = dut.ref_req_valid;
  assign response_port = dut.ref_rsp_valid;
  assign response_pin = {dut.u_panel3.ref_rsp_valid_q, dut.u_panel2.ref_rsp_valid_q,
                         dut.u_panel1.ref_rsp_valid_q, dut.u_panel0.ref_rsp_valid_q};

  // forced request fields, one PRB per partition
  logic [8:0] request_prb [PANELS];

  initial begin
    for (int j = 0; j < PANELS; j++) begin
      request_prb[j] = '0;
    end
  end

  logic request_value = 1'b0;

  task automatic force_request(int j);
    case (j)
      0: begin
        force dut.u_panel0.ref_req_valid = request_value;
        force dut.u_panel0.ref_req_prb = request_prb[0];
        force dut.u_panel0.ref_req_slot = 8'd0;
        force dut.u_panel0.ref_req_symbol = 4'd0;
      end
      1: begin
        force dut.u_panel1.ref_req_valid = request_value;
        force dut.u_panel1.ref_req_prb = request_prb[1];
        force dut.u_panel1.ref_req_slot = 8'd0;
        force dut.u_panel1.ref_req_symbol = 4'd0;
      end
      2: begin
        force dut.u_panel2.ref_req_valid = request_value;
        force dut.u_panel2.ref_req_prb = request_prb[2];
        force dut.u_panel2.ref_req_slot = 8'd0;
        force dut.u_panel2.ref_req_symbol = 4'd0;
      end
      default: begin
        force dut.u_panel3.ref_req_valid = request_value;
        force dut.u_panel3.ref_req_prb = request_prb[3];
        force dut.u_panel3.ref_req_slot = 8'd0;
        force dut.u_panel3.ref_req_symbol = 4'd0;
      end
    endcase
  endtask

  // The register keeps a released value until its next clock edge, which assigns it again.
  task automatic release_request(int j);
    case (j)
      0: begin
        release dut.u_panel0.ref_req_valid;
        release dut.u_panel0.ref_req_prb;
        release dut.u_panel0.ref_req_slot;
        release dut.u_panel0.ref_req_symbol;
      end
      1: begin
        release dut.u_panel1.ref_req_valid;
        release dut.u_panel1.ref_req_prb;
        release dut.u_panel1.ref_req_slot;
        release dut.u_panel1.ref_req_symbol;
      end
      2: begin
        release dut.u_panel2.ref_req_valid;
        release dut.u_panel2.ref_req_prb;
        release dut.u_panel2.ref_req_slot;
        release dut.u_panel2.ref_req_symbol;
      end
      default: begin
        release dut.u_panel3.ref_req_valid;
        release dut.u_panel3.ref_req_prb;
        release dut.u_panel3.ref_req_slot;
        release dut.u_panel3.ref_req_symbol;
      end
    endcase
  endtask

  // a capture write to one bank for one cycle, into a word that no region uses
  logic [1:0] pair_valid;
  logic [1:0] pair_bank;

  // the words in the store as the bench wrote them
  logic [255:0] stored_word [BANKS][WORDS];

  task automatic force_write(int bank);
    pair_valid = '0;
    pair_bank = '0;
    pair_valid[bank / 2] = 1'b1;
    pair_bank[bank / 2] = 1'(bank % 2);
    stored_word[bank][255] = '0;
    force dut.write_valid = pair_valid;
    force dut.write_bank = pair_bank;
    force dut.write_addr = {8'd255, 8'd255};
    force dut.write_data = '0;
  endtask

  task automatic release_write();
    release dut.write_valid;
    release dut.write_bank;
    release dut.write_addr;
    release dut.write_data;
  endtask

  // a word of its own for every bank and address, the upper bits included
  function automatic logic [255:0] word_pattern(int bank, int address);
    logic [31:0] lane;
    lane = 32'(1 + WORDS * bank + address) * 32'h9e3779b1;
    for (int k = 0; k < 8; k++) begin
      lane = lane * 32'd1664525 + 32'd1013904223;
      word_pattern[32*k +: 32] = lane;
    end
  endfunction

  // every word of every bank after the scrub, one bank of each pair per cycle
  logic [15:0]  fill_addr;
  logic [511:0] fill_data;

  task automatic fill_store();
    for (int address = 0; address < WORDS; address++) begin
      for (int half = 0; half < 2; half++) begin
        @(negedge clk);
        for (int pair = 0; pair < 2; pair++) begin
          stored_word[2*pair + half][address] = word_pattern(2*pair + half, address);
          fill_data[256*pair +: 256] = stored_word[2*pair + half][address];
        end
        pair_valid = 2'b11;
        pair_bank = {1'(half), 1'(half)};
        fill_addr = {8'(address), 8'(address)};
        force dut.write_valid = pair_valid;
        force dut.write_bank = pair_bank;
        force dut.write_addr = fill_addr;
        force dut.write_data = fill_data;
      end
    end
    @(negedge clk);
    release_write();
  endtask

  // One fetch round: the partitions in mask request in the same cycle (cycle 0), and a capture
  // write to write_bank is forced write_offset cycles after the requests reach the store.
  // Latencies count rising edges from the request at the port to the response register.
  int latency [PANELS];
  int port_latency [PANELS];
  int served_bank [PANELS];
  int unsigned failures = 0;

  task automatic fail(string text);
    failures = failures + 1;
    $display("FAIL: %s", text);
  endtask

  task automatic fetch_round(logic [3:0] mask, int write_bank, int write_offset);
    int unsigned start;
    logic [3:0] pending;
    logic [3:0] pending_port;

    @(negedge clk);
    start = cycle;
    request_value = 1'b1;
    for (int j = 0; j < PANELS; j++) begin
      latency[j] = -1;
      port_latency[j] = -1;
      served_bank[j] = -1;
      if (mask[j]) begin
        force_request(j);
      end
    end
    pending = mask;
    pending_port = mask;

    for (int step = 1; step <= WAIT_CYCLES && (pending != 0 || pending_port != 0); step++) begin
      @(negedge clk);
      if (step == 1) begin
        request_value = 1'b0;
        for (int j = 0; j < PANELS; j++) begin
          if (mask[j]) begin
            force_request(j);
          end
        end
      end
      if (step == 2) begin
        for (int j = 0; j < PANELS; j++) begin
          if (mask[j]) begin
            release_request(j);
          end
        end
      end
      if (write_bank >= 0 && step == 1 + write_offset) begin
        force_write(write_bank);
      end
      if (write_bank >= 0 && step == 2 + write_offset) begin
        release_write();
      end
      if ($isunknown(response_pin) || $isunknown(response_port)) begin
        fail($sformatf("unknown response valid at cycle %0d", cycle));
      end
      for (int j = 0; j < PANELS; j++) begin
        for (int b = 0; b < BANKS; b++) begin
          if (dut.read_select[4*b + j] === 1'b1) begin
            served_bank[j] = b;
          end
        end
        if (response_port[j] === 1'b1) begin
          if (!pending_port[j]) begin
            fail($sformatf("partition %0d: response at the port without a request", j));
          end
          pending_port[j] = 1'b0;
          port_latency[j] = cycle - start;
        end
        if (response_pin[j] === 1'b1) begin
          if (!pending[j]) begin
            fail($sformatf("partition %0d: response without a request", j));
          end
          pending[j] = 1'b0;
          latency[j] = cycle - start;
        end
      end
    end
    release_write();
    for (int j = 0; j < PANELS; j++) begin
      if (pending[j] || pending_port[j]) begin
        fail($sformatf("partition %0d: no response within %0d cycles (time-out)", j, WAIT_CYCLES));
      end
      if (mask[j] && served_bank[j] != int'(request_prb[j][1:0])) begin
        fail($sformatf("partition %0d: PRB %0d read from bank %0d", j, request_prb[j], served_bank[j]));
      end
    end
    repeat (8) @(negedge clk);
  endtask

  // words at the partition pins, checked at every cycle
  // With no region set, a fetch reads word PRB / 4 of bank PRB mod 4.
  logic [255:0] response_data [PANELS];
  logic [255:0] expected_word;
  int unsigned compared = 0;
  int unsigned different = 0;
  int unsigned pin_cycles = 0;
  int unsigned upper_set [PANELS];
  int unsigned upper_unknown [PANELS];
  int unsigned upper_first [PANELS];
  logic [39:0] upper_first_value [PANELS];

  assign response_data[0] = dut.u_panel0.ref_rsp_data;
  assign response_data[1] = dut.u_panel1.ref_rsp_data;
  assign response_data[2] = dut.u_panel2.ref_rsp_data;
  assign response_data[3] = dut.u_panel3.ref_rsp_data;

  initial begin
    for (int j = 0; j < PANELS; j++) begin
      upper_set[j] = 0;
      upper_unknown[j] = 0;
    end
  end

  always @(negedge clk) begin
    for (int j = 0; j < PANELS; j++) begin
      pin_cycles = pin_cycles + 1;
      if ($isunknown(response_data[j][255:216])) begin
        upper_unknown[j] = upper_unknown[j] + 1;
      end else if (response_data[j][255:216] != '0) begin
        if (upper_set[j] == 0) begin
          upper_first[j] = cycle;
          upper_first_value[j] = response_data[j][255:216];
        end
        upper_set[j] = upper_set[j] + 1;
      end
      if (response_port[j] === 1'b1) begin
        expected_word = stored_word[request_prb[j][1:0]][request_prb[j][8:2]];
        compared = compared + 1;
        if (response_data[j][215:0] !== expected_word[215:0]) begin
          different = different + 1;
          fail($sformatf("partition %0d: PRB %0d word %h at cycle %0d, %h written",
                         j, request_prb[j], response_data[j][215:0], cycle, expected_word[215:0]));
        end
      end
    end
  end

  int worst;
  int worst_contended;
  int worst_panel;
  int worst_bank;
  int worst_offset;
  int measured;

  initial begin
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;

    while (dut.scrub_done !== 1'b1 && cycle < CYCLE_LIMIT) begin
      @(negedge clk);
    end
    if (dut.scrub_done !== 1'b1) begin
      fail("the reference store's scrub never ended (time-out)");
    end
    repeat (8) @(negedge clk);
    fill_store();
    repeat (8) @(negedge clk);

    // every partition and bank alone
    worst = 0;
    measured = 0;
    for (int j = 0; j < PANELS; j++) begin
      for (int b = 0; b < BANKS; b++) begin
        request_prb[j] = 9'(4 * (j + 5 * b) + b);
        fetch_round(4'(1 << j), -1, 0);
        if (latency[j] >= 0) begin
          measured = measured + 1;
          $display("partition %0d bank %0d: %0d cycles (%0d to the partition's port signal)",
                   j, b, latency[j], port_latency[j]);
          if (latency[j] > worst) begin
            worst = latency[j];
          end
          if (latency[j] > LIMIT_CYCLES) begin
            fail($sformatf("partition %0d bank %0d: %0d cycles, above the limit of %0d",
                           j, b, latency[j], LIMIT_CYCLES));
          end
        end
      end
    end
    if (measured != PANELS * BANKS) begin
      fail($sformatf("only %0d of %0d fetches measured", measured, PANELS * BANKS));
    end
    $display("FIGURE fetch_cycles %0d", worst);

    // all four partitions on one bank, with a capture write at each offset, and without one
    worst_contended = 0;
    worst_panel = -1;
    worst_bank = -1;
    worst_offset = -1;
    for (int b = 0; b < BANKS; b++) begin
      for (int offset = -1; offset < 4; offset++) begin
        for (int j = 0; j < PANELS; j++) begin
          request_prb[j] = 9'(4 * (j + 9) + b);
        end
        fetch_round(4'b1111, offset < 0 ? -1 : b, offset < 0 ? 0 : offset);
        for (int j = 0; j < PANELS; j++) begin
          if (latency[j] > worst_contended) begin
            worst_contended = latency[j];
            worst_panel = j;
            worst_bank = b;
            worst_offset = offset;
          end
        end
      end
    end
    $display("FIGURE fetch_cycles_contended %0d (partition %0d, bank %0d, capture write %0s)",
             worst_contended, worst_panel, worst_bank,
             worst_offset < 0 ? "none" : $sformatf("%0d cycles after the requests reach the store", worst_offset));

    // words and upper pins
    for (int j = 0; j < PANELS; j++) begin
      if (upper_unknown[j] != 0) begin
        fail($sformatf("partition %0d: ref_rsp_data[255:216] unknown in %0d cycles", j, upper_unknown[j]));
      end
      if (upper_set[j] != 0) begin
        fail($sformatf("partition %0d: ref_rsp_data[255:216] not 0 in %0d cycles, first at cycle %0d (%h)",
                       j, upper_set[j], upper_first[j], upper_first_value[j]));
      end
    end
    if (compared == 0) begin
      fail("no response compared with the word written for its fetch");
    end
    $display("FIGURE fetch_words %0d compared, %0d different, ref_rsp_data[255:216] not 0 in %0d of %0d partition cycles",
             compared, different, upper_set[0] + upper_set[1] + upper_set[2] + upper_set[3]
             + upper_unknown[0] + upper_unknown[1] + upper_unknown[2] + upper_unknown[3], pin_cycles);

    if (failures == 0) begin
      $display("CHECK PASS fetch latency and words: %0d cycles alone (limit %0d), %0d with three other partitions and a capture write, %0d words as written",
               worst, LIMIT_CYCLES, worst_contended, compared);
    end else begin
      $error("CHECK FAIL fetch latency and words: %0d findings", failures);
    end
    $finish;
  end

  // watchdog
  initial begin
    wait (cycle >= CYCLE_LIMIT + 4000);
    $error("CHECK FAIL fetch latency and words: time-out after %0d cycles", cycle);
    $finish;
  end

endmodule
