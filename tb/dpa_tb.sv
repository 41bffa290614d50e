// Self-checking top-level testbench of dpa_top, driven by the vectors in tests/cases/<test>/
`timescale 1ns/1ps

module dpa_tb;

  localparam int PANELS = 4;
  localparam int BEAT_DEPTH = 32768;
  localparam int EXPECT_DEPTH = 16384;
  localparam int COMMAND_DEPTH = 16384;
  localparam int STEP_DEPTH = 4096;
  localparam int AXI_TIMEOUT = 40000;
  localparam int RESET_SETTLE = 8;
  localparam int RESET_HOLD = 24;

  // command codes
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WAIT = 8'h01;
  localparam logic [7:0] OP_AXI_WR = 8'h02;
  localparam logic [7:0] OP_AXI_RD = 8'h03;
  localparam logic [7:0] OP_STEP = 8'h04;
  localparam logic [7:0] OP_BARRIER = 8'h05;
  localparam logic [7:0] OP_TRK_WAIT = 8'h06;
  localparam logic [7:0] OP_CORE_RESET = 8'h07;
  localparam logic [7:0] OP_AXI_RESET = 8'h08;
  localparam logic [7:0] OP_BF_MODE = 8'h09;
  localparam logic [7:0] OP_VALID_MODE = 8'h0A;
  localparam logic [7:0] OP_FIGURE = 8'h0B;
  localparam logic [7:0] OP_STATS_CLEAR = 8'h0C;
  localparam logic [7:0] OP_RT = 8'h0D;
  localparam logic [7:0] OP_AW_ONLY = 8'h0E;
  localparam logic [7:0] OP_SPRAY = 8'h0F;
  localparam logic [7:0] OP_SPRAY_STOP = 8'h10;
  localparam logic [7:0] OP_WAIT_OUT = 8'h11;
  localparam logic [7:0] OP_AXI_RD_NB = 8'h12;
  localparam logic [7:0] OP_AXI_WR_NB = 8'h13;
  localparam logic [7:0] OP_AXI_JOIN = 8'h14;
  localparam logic [7:0] MAGIC = 8'hA5;

  // beat and expectation entries
  localparam logic [7:0] BEAT = 8'h00;
  localparam logic [7:0] BEAT_LAST = 8'h01;
  localparam logic [7:0] MARK_STEP = 8'h10;
  localparam logic [7:0] MARK_RESET = 8'h20;
  localparam logic [7:0] MARK_END = 8'hFF;
  localparam logic [3:0] EXP_PRB = 4'h0;
  localparam logic [3:0] EXP_EPOCH = 4'h1;
  localparam logic [3:0] EXP_STEP = 4'h2;
  localparam logic [3:0] EXP_END = 4'hF;
  localparam logic [3:0] EXP_MAGIC = 4'hA;

  localparam logic [15:0] ADDR_STATUS = 16'h0010;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // clocks, resets
  logic clk = 1'b0;
  logic s_axi_aclk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;
  real period_ns;
  string test_name;
  longint unsigned cycle = 0;
  int reset_low_cycles = 0;
  int axi_reset_low_cycles = 0;
  logic started = 1'b0;

  // AXI4-Lite master
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic [2:0] s_axi_awprot = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic [2:0] s_axi_arprot = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  // panel and beamforming ports
  logic [63:0] pnl_data [PANELS];
  logic pnl_valid [PANELS];
  logic pnl_last [PANELS];
  logic pnl_ready [PANELS];
  logic [31:0] bf_data [PANELS];
  logic [27:0] bf_tag [PANELS];
  logic bf_valid [PANELS];
  logic bf_ready [PANELS];

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  dpa_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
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
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .pnl0_data     (pnl_data[0]),
    .pnl0_valid    (pnl_valid[0]),
    .pnl0_last     (pnl_last[0]),
    .pnl0_ready    (pnl_ready[0]),
    .pnl1_data     (pnl_data[1]),
    .pnl1_valid    (pnl_valid[1]),
    .pnl1_last     (pnl_last[1]),
    .pnl1_ready    (pnl_ready[1]),
    .pnl2_data     (pnl_data[2]),
    .pnl2_valid    (pnl_valid[2]),
    .pnl2_last     (pnl_last[2]),
    .pnl2_ready    (pnl_ready[2]),
    .pnl3_data     (pnl_data[3]),
    .pnl3_valid    (pnl_valid[3]),
    .pnl3_last     (pnl_last[3]),
    .pnl3_ready    (pnl_ready[3]),
    .bf0_data      (bf_data[0]),
    .bf0_tag       (bf_tag[0]),
    .bf0_valid     (bf_valid[0]),
    .bf0_ready     (bf_ready[0]),
    .bf1_data      (bf_data[1]),
    .bf1_tag       (bf_tag[1]),
    .bf1_valid     (bf_valid[1]),
    .bf1_ready     (bf_ready[1]),
    .bf2_data      (bf_data[2]),
    .bf2_tag       (bf_tag[2]),
    .bf2_valid     (bf_valid[2]),
    .bf2_ready     (bf_ready[2]),
    .bf3_data      (bf_data[3]),
    .bf3_tag       (bf_tag[3]),
    .bf3_valid     (bf_valid[3]),
    .bf3_ready     (bf_ready[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // vectors
  logic [135:0] commands [COMMAND_DEPTH];
  logic [71:0] beats [PANELS * BEAT_DEPTH];
  logic [411:0] expects [PANELS * EXPECT_DEPTH];

  // error reporting and statistics
  int errors = 0;
  int samples_checked = 0;
  int reads_checked = 0;
  int writes_checked = 0;
  int slverr_seen = 0;
  int error_limit = 40;

  task automatic report(input string message);
    errors++;
    if (errors <= error_limit)
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, message);
  endtask

  // Clocks. s_axi_aclk rises on every other rising edge of clk, in the same time step. The bench
  // samples the ports at a strobe shortly before each rising edge and drives them at the falling
  // edge, so no bench process runs at a rising edge and the result does not depend on how the
  // simulator orders processes within that time step.
  logic clk_sample = 1'b0;
  logic axi_sample = 1'b0;

  initial begin
    real strobe_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.904;
    strobe_ns = period_ns / 16.0;
    forever begin
      #(period_ns / 2.0 - strobe_ns);
      clk_sample = 1'b1;
      axi_sample = !s_axi_aclk;
      #(strobe_ns);
      clk = 1'b1;
      s_axi_aclk = ~s_axi_aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
      clk_sample = 1'b0;
      axi_sample = 1'b0;
    end
  end

  always @(posedge clk_sample) begin
    cycle = cycle + 1;
    reset_low_cycles = rst_n ? 0 : reset_low_cycles + 1;
  end

  always @(posedge axi_sample)
    axi_reset_low_cycles = s_axi_aresetn ? 0 : axi_reset_low_cycles + 1;

  // watchdog
  longint unsigned max_cycles = 64'd2000000;

  always @(posedge clk_sample) begin
    if (cycle > max_cycles) begin
      $display("ERROR watchdog: %0d cycles reached in test %s", cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // shared state of sequencer, sources and sinks
  int step_released = -1;
  longint unsigned step_start [STEP_DEPTH];
  int reset_index = 0;
  int epoch = 0;
  logic [1:0] bf_mode [PANELS];
  logic valid_mode [PANELS];

  function automatic logic [31:0] lfsr_next(input logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  // panel sources
  int beat_ptr [PANELS];
  int handshakes [PANELS];
  logic beat_taken [PANELS];
  logic source_idle [PANELS];
  logic source_done [PANELS];
  logic [31:0] source_lfsr [PANELS];

  initial begin
    for (int j = 0; j < PANELS; j++) begin
      beat_ptr[j] = 1;
      handshakes[j] = 0;
      beat_taken[j] = 1'b0;
      source_idle[j] = 1'b1;
      source_done[j] = 1'b0;
      source_lfsr[j] = 32'h1234_5678 + 32'(j) * 32'h0101_0101;
      pnl_valid[j] = 1'b0;
      pnl_last[j] = 1'b0;
      pnl_data[j] = '0;
      bf_mode[j] = 2'd0;
      valid_mode[j] = 1'b0;
      bf_ready[j] = 1'b0;
    end
  end

  // the scrub of the reference store takes 207 cycles after the core reset
  localparam int SCRUB_CYCLES = 207;
  int since_release = 1 << 20;

  always @(posedge clk_sample)
    since_release = rst_n ? since_release + 1 : 0;

  always @(posedge clk_sample) begin
    for (int j = 0; j < PANELS; j++) begin
      if (pnl_valid[j] && pnl_ready[j]) begin
        if (!rst_n && reset_low_cycles >= RESET_SETTLE)
          report($sformatf("pnl%0d: beat taken during core reset", j));
        if (rst_n && since_release < SCRUB_CYCLES)
          report($sformatf("pnl%0d: beat taken %0d cycles after the core reset, before the scrub can have ended",
                           j, since_release));
        beat_taken[j] = 1'b1;
      end
    end
  end

  always @(negedge clk) begin
    for (int j = 0; j < PANELS; j++) begin
      logic [71:0] entry;
      logic moved;
      logic gap;

      if (beat_taken[j]) begin
        beat_ptr[j] = beat_ptr[j] + 1;
        handshakes[j] = handshakes[j] + 1;
        beat_taken[j] = 1'b0;
      end

      source_lfsr[j] = lfsr_next(source_lfsr[j]);
      gap = valid_mode[j] && (source_lfsr[j][2:0] == 3'd0);
      moved = 1'b1;
      for (int hop = 0; hop < 4 && moved; hop++) begin
        entry = beats[j * BEAT_DEPTH + beat_ptr[j]];
        moved = 1'b0;
        case (entry[71:64])
          BEAT, BEAT_LAST: begin
            pnl_valid[j] = !gap && started;
            pnl_data[j] = entry[63:0];
            pnl_last[j] = entry[64];
            source_idle[j] = 1'b0;
          end
          MARK_STEP: begin
            pnl_valid[j] = 1'b0;
            source_idle[j] = 1'b1;
            if (step_released >= int'(entry[31:0]) &&
                cycle >= step_start[entry[11:0]] + longint'(entry[63:32])) begin
              beat_ptr[j] = beat_ptr[j] + 1;
              moved = 1'b1;
            end
          end
          MARK_RESET: begin
            pnl_valid[j] = 1'b0;
            source_idle[j] = 1'b1;
            // the source goes on presenting beats once the ready has dropped inside the reset
            if (reset_index >= int'(entry[31:0]) && !rst_n &&
                reset_low_cycles >= RESET_SETTLE && !pnl_ready[j]) begin
              beat_ptr[j] = beat_ptr[j] + 1;
              moved = 1'b1;
            end
          end
          MARK_END: begin
            pnl_valid[j] = 1'b0;
            source_idle[j] = 1'b1;
            source_done[j] = 1'b1;
          end
          default: begin
            pnl_valid[j] = 1'b0;
            report($sformatf("pnl%0d: bad beat entry %0h at %0d", j, entry[71:64], beat_ptr[j]));
            beat_ptr[j] = beat_ptr[j] + 1;
          end
        endcase
      end
    end
  end

  function automatic logic source_at_reset(input int j, input int index);
    logic [71:0] entry;
    entry = beats[j * BEAT_DEPTH + beat_ptr[j]];
    return entry[71:64] == MARK_RESET && int'(entry[31:0]) == index && !pnl_valid[j];
  endfunction

  // beamforming sinks and output checks
  int exp_ptr [PANELS];
  int sample_index [PANELS];
  int sink_epoch [PANELS];
  int epoch_prbs [PANELS];
  int bf_counter = 0;
  logic [31:0] sink_lfsr [PANELS];

  // throughput per panel and symbol burst
  logic [11:0] burst_key [PANELS];
  longint unsigned burst_first [PANELS];
  longint unsigned burst_last [PANELS];
  int burst_samples [PANELS];
  real worst_prb_cycles;
  int bursts_measured;
  logic stats_on = 1'b0;

  initial begin
    for (int j = 0; j < PANELS; j++) begin
      exp_ptr[j] = 1;
      sample_index[j] = 0;
      sink_epoch[j] = 0;
      epoch_prbs[j] = 0;
      burst_samples[j] = 0;
      sink_lfsr[j] = 32'h0BAD_F00D + 32'(j);
    end
    worst_prb_cycles = 0.0;
    bursts_measured = 0;
  end

  task automatic close_burst(input int j);
    real value;
    if (burst_samples[j] == 0)
      return;
    if (stats_on && burst_samples[j] >= 12) begin
      value = real'(burst_last[j] - burst_first[j] + 1) / (real'(burst_samples[j]) / 12.0);
      bursts_measured++;
      if (value > worst_prb_cycles)
        worst_prb_cycles = value;
    end
    burst_samples[j] = 0;
  endtask

  function automatic logic sink_idle(input int j);
    logic [411:0] entry;
    entry = expects[j * EXPECT_DEPTH + exp_ptr[j]];
    if (sample_index[j] != 0)
      return 1'b0;
    if (entry[411:408] == EXP_STEP)
      return int'(entry[407:384]) > step_released;
    return entry[411:408] == EXP_EPOCH || entry[411:408] == EXP_END;
  endfunction

  always @(posedge clk_sample) begin
    for (int j = 0; j < PANELS; j++) begin
      logic [411:0] entry;
      logic [31:0] expected_data;
      logic [27:0] expected_tag;

      // leave the previous epoch after a core reset
      if (sink_epoch[j] != epoch) begin
        for (int guard = 0; guard < EXPECT_DEPTH; guard++) begin
          entry = expects[j * EXPECT_DEPTH + exp_ptr[j]];
          if (entry[411:408] == EXP_END)
            break;
          exp_ptr[j] = exp_ptr[j] + 1;
          if (entry[411:408] == EXP_EPOCH && int'(entry[407:384]) == epoch)
            break;
        end
        sample_index[j] = 0;
        sink_epoch[j] = epoch;
        epoch_prbs[j] = 0;
        close_burst(j);
      end

      // released step marks
      for (int guard = 0; guard < 4; guard++) begin
        entry = expects[j * EXPECT_DEPTH + exp_ptr[j]];
        if (entry[411:408] == EXP_STEP && int'(entry[407:384]) <= step_released)
          exp_ptr[j] = exp_ptr[j] + 1;
      end

      if (bf_valid[j] && bf_ready[j] && rst_n && started) begin
        entry = expects[j * EXPECT_DEPTH + exp_ptr[j]];
        if (entry[411:408] != EXP_PRB) begin
          report($sformatf("bf%0d: unexpected sample data %08h tag %07h, no sample expected",
                           j, bf_data[j], bf_tag[j]));
        end else begin
          expected_data = entry[383 - 32 * sample_index[j] -: 32];
          samples_checked++;
          expected_tag = {entry[407:384], 4'(sample_index[j])};
          if (bf_data[j] !== expected_data || bf_tag[j] !== expected_tag)
            report($sformatf("bf%0d: PRB entry %0d sample %0d: expected data %08h tag %07h, seen data %08h tag %07h",
                             j, exp_ptr[j], sample_index[j], expected_data, expected_tag,
                             bf_data[j], bf_tag[j]));
          if (burst_samples[j] != 0 && burst_key[j] != bf_tag[j][27:16])
            close_burst(j);
          if (burst_samples[j] == 0) begin
            burst_key[j] = bf_tag[j][27:16];
            burst_first[j] = cycle;
          end
          burst_last[j] = cycle;
          burst_samples[j] = burst_samples[j] + 1;
          sample_index[j] = sample_index[j] + 1;
          if (sample_index[j] == 12) begin
            sample_index[j] = 0;
            exp_ptr[j] = exp_ptr[j] + 1;
            epoch_prbs[j] = epoch_prbs[j] + 1;
          end
        end
      end
    end
  end

  // sink readiness: always, low one cycle in 24, or pseudo-random
  always @(negedge clk) begin
    bf_counter = (bf_counter == 23) ? 0 : bf_counter + 1;
    for (int j = 0; j < PANELS; j++) begin
      sink_lfsr[j] = lfsr_next(sink_lfsr[j]);
      case (bf_mode[j])
        2'd0: bf_ready[j] = 1'b1;
        2'd1: bf_ready[j] = (bf_counter != 0);
        2'd2: bf_ready[j] = (sink_lfsr[j][1:0] != 2'd0);
        default: bf_ready[j] = 1'b0;
      endcase
    end
  end

  // port behaviour during resets
  always @(posedge clk_sample) begin
    if (started && !rst_n && reset_low_cycles >= RESET_SETTLE) begin
      for (int j = 0; j < PANELS; j++) begin
        if (pnl_ready[j])
          report($sformatf("pnl%0d_ready high during core reset", j));
        if (bf_valid[j])
          report($sformatf("bf%0d_valid high during core reset", j));
      end
    end
  end

  logic trace_axi = 1'b0;

  always @(posedge axi_sample) begin
    if (trace_axi)
      $display("%0d aw %b%b w %b%b b %b%b %0d ar %b%b r %b%b %0d %08h", cycle, s_axi_awvalid, s_axi_awready,
               s_axi_wvalid, s_axi_wready, s_axi_bvalid, s_axi_bready, s_axi_bresp, s_axi_arvalid,
               s_axi_arready, s_axi_rvalid, s_axi_rready, s_axi_rresp, s_axi_rdata);
    if (started && s_axi_aresetn && s_axi_awready !== s_axi_wready)
      report($sformatf("s_axi_awready %b differs from s_axi_wready %b", s_axi_awready, s_axi_wready));
    if (started && s_axi_awvalid && s_axi_awready && !s_axi_wvalid)
      report("write address accepted without write data");
    if (started && !s_axi_aresetn && axi_reset_low_cycles >= 4 &&
        (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
      report("AXI output high during AXI reset");
  end

  // sequencer helpers; every driving step happens at a falling edge of clk
  task automatic fall();
    @(negedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      @(negedge clk);
  endtask

  // the falling edge just before a rising edge of s_axi_aclk
  task automatic to_axi_slot();
    do
      @(negedge clk);
    while (s_axi_aclk);
  endtask

  // Payload of a channel whose valid is low. AXI4-Lite lets the address, data and strobes take
  // any value while their valid is low, so the master drives them with the next value of a
  // 32-bit xorshift sequence whenever it drops a valid. A slave that takes them outside the
  // handshake then sees another word than the one it accepted.
  logic [31:0] idle_state = 32'h1D87_2B41;

  function automatic logic [31:0] idle_value();
    idle_state = idle_state ^ (idle_state << 13);
    idle_state = idle_state ^ (idle_state >> 17);
    idle_state = idle_state ^ (idle_state << 5);
    return idle_state;
  endfunction

  task automatic drop_read_address();
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 16'(idle_value());
  endtask

  task automatic drop_write_data();
    s_axi_wvalid = 1'b0;
    s_axi_wdata = idle_value();
    s_axi_wstrb = 4'(idle_value());
  endtask

  task automatic drop_write_address();
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 16'(idle_value());
  endtask

  // AXI master; callers are at a falling edge of clk
  logic write_busy = 1'b0;
  logic read_busy = 1'b0;
  logic axi_abort = 1'b0;
  int pending_nb = 0;
  longint unsigned write_accept_cycle;
  longint unsigned read_accept_cycle;

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, output logic done);
    int count;
    while (write_busy)
      fall();
    write_busy = 1'b1;
    done = 1'b0;
    resp = 2'b11;
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    count = 0;
    do begin
      @(posedge axi_sample);
      count++;
    end while (!(s_axi_awready && s_axi_wready) && count < AXI_TIMEOUT && !axi_abort);
    write_accept_cycle = cycle;
    fall();
    drop_write_address();
    drop_write_data();
    if (axi_abort || count >= AXI_TIMEOUT) begin
      if (!axi_abort)
        report($sformatf("AXI write to %04h not accepted", addr));
      write_busy = 1'b0;
      return;
    end
    s_axi_bready = 1'b1;
    count = 0;
    do begin
      @(posedge axi_sample);
      count++;
    end while (!s_axi_bvalid && count < AXI_TIMEOUT && !axi_abort);
    if (!axi_abort) begin
      if (count >= AXI_TIMEOUT)
        report($sformatf("AXI write to %04h got no response", addr));
      else begin
        resp = s_axi_bresp;
        done = 1'b1;
      end
    end
    fall();
    s_axi_bready = 1'b0;
    write_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output logic done);
    int count;
    while (read_busy)
      fall();
    read_busy = 1'b1;
    done = 1'b0;
    resp = 2'b11;
    data = '0;
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    count = 0;
    do begin
      @(posedge axi_sample);
      count++;
    end while (!s_axi_arready && count < AXI_TIMEOUT && !axi_abort);
    read_accept_cycle = cycle;
    fall();
    drop_read_address();
    if (axi_abort || count >= AXI_TIMEOUT) begin
      if (!axi_abort)
        report($sformatf("AXI read of %04h not accepted", addr));
      read_busy = 1'b0;
      return;
    end
    s_axi_rready = 1'b1;
    count = 0;
    do begin
      @(posedge axi_sample);
      count++;
    end while (!s_axi_rvalid && count < AXI_TIMEOUT && !axi_abort);
    if (!axi_abort) begin
      if (count >= AXI_TIMEOUT)
        report($sformatf("AXI read of %04h got no data", addr));
      else begin
        data = s_axi_rdata;
        resp = s_axi_rresp;
        done = 1'b1;
      end
    end
    fall();
    s_axi_rready = 1'b0;
    read_busy = 1'b0;
  endtask

  task automatic checked_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                               input logic [1:0] expected_resp);
    logic [1:0] resp;
    logic done;
    axi_write(addr, data, strb, resp, done);
    writes_checked++;
    if (done && resp !== expected_resp)
      report($sformatf("AXI write %04h <= %08h strobe %h: expected response %0d, seen %0d",
                       addr, data, strb, expected_resp, resp));
  endtask

  task automatic checked_read(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                              input logic [1:0] expected_resp);
    logic [31:0] data;
    logic [1:0] resp;
    logic done;
    axi_read(addr, data, resp, done);
    reads_checked++;
    if (done && (resp !== expected_resp || (data & mask) !== (expected & mask)))
      report($sformatf("AXI read %04h: expected %08h (mask %08h) response %0d, seen %08h response %0d",
                       addr, expected, mask, expected_resp, data, resp));
  endtask

  // core reset: assert, hold, release just before a rising edge of s_axi_aclk
  longint unsigned assert_cycle;
  longint unsigned release_cycle;

  task automatic core_reset_pulse(input int hold);
    rst_n = 1'b0;
    assert_cycle = cycle;
    reset_index = reset_index + 1;
    epoch = epoch + 1;
    wait_cycles(hold);
    to_axi_slot();
    rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  function automatic logic all_idle();
    for (int j = 0; j < PANELS; j++)
      if (!source_idle[j] || !sink_idle(j))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [31:0] add_fields(input logic [31:0] word, input logic [31:0] delta);
    return {word[31:16] + delta[31:16], word[15:0] + delta[15:0]};
  endfunction

  // Repeated write and read-back of a coefficient word around a tracker update. Each read-back
  // must return the value just written, or that value plus the tracker's correction when the
  // tracker's read-modify-write came in between. A write lost inside that read-modify-write
  // shows as an older value plus the correction.
  logic spray_stop = 1'b0;
  logic spray_running = 1'b0;
  int spray_count;
  int spray_updates;

  task automatic spray(input logic [15:0] addr, input logic [31:0] base, input logic [31:0] delta);
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0] resp;
    logic done;
    spray_running = 1'b1;
    spray_count = 0;
    spray_updates = 0;
    while (!spray_stop) begin
      value = base + 32'(spray_count);
      axi_write(addr, value, 4'hF, resp, done);
      if (!done || resp !== OKAY)
        report($sformatf("spray write to %04h: response %0d", addr, resp));
      axi_read(addr, data, resp, done);
      if (!done || resp !== OKAY)
        report($sformatf("spray read of %04h: response %0d", addr, resp));
      else if (data === add_fields(value, delta))
        spray_updates++;
      else if (data !== value)
        report($sformatf("spray: COEF %08h after writing %08h, expected it or %08h with the tracker's correction",
                         data, value, add_fields(value, delta)));
      spray_count++;
    end
    spray_running = 1'b0;
  endtask

  // One access with a core reset at a given cycle of its round trip. Kind bit 0 selects a write,
  // bit 1 a register whose read can only return the value from before the reset once the read
  // was accepted before it (a partition word: its bus answers no request from before its reset).
  task automatic reset_round_trip(input logic [3:0] kind, input int offset, input logic [15:0] addr,
                                  input logic [31:0] value, input logic [31:0] reset_value);
    logic [31:0] data;
    logic [1:0] resp;
    logic done;
    logic accepted_after;
    logic accepted_before;
    longint unsigned present_cycle;
    to_axi_slot();
    present_cycle = cycle;
    fork
      begin
        if (!kind[0])
          axi_read(addr, data, resp, done);
        else
          axi_write(addr, value, 4'hF, resp, done);
      end
      begin
        while (cycle < present_cycle + longint'(offset))
          fall();
        core_reset_pulse(RESET_HOLD);
      end
    join
    if (!done) begin
      report($sformatf("reset at offset %0d: access to %04h never completed", offset, addr));
      return;
    end
    if (resp == SLVERR)
      slverr_seen++;
    if (!kind[0]) begin
      accepted_after = read_accept_cycle > release_cycle;
      accepted_before = read_accept_cycle <= assert_cycle;
      if (accepted_after) begin
        if (resp != OKAY || data !== reset_value)
          report($sformatf("reset at offset %0d: read %04h accepted after the reset gave %08h response %0d, expected %08h",
                           offset, addr, data, resp, reset_value));
      end else if (resp == OKAY) begin
        if (data !== value && (data !== reset_value || (kind[1] && accepted_before)))
          report($sformatf("reset at offset %0d: read %04h gave %08h, expected %08h%s",
                           offset, addr, data, value,
                           (kind[1] && accepted_before) ? "" : $sformatf(" or %08h", reset_value)));
      end else if (resp == SLVERR) begin
        if (data !== 32'h0)
          report($sformatf("reset at offset %0d: SLVERR read %04h with data %08h", offset, addr, data));
      end else
        report($sformatf("reset at offset %0d: read %04h response %0d", offset, addr, resp));
    end else begin
      accepted_after = write_accept_cycle > release_cycle;
      if (resp != OKAY && resp != SLVERR)
        report($sformatf("reset at offset %0d: write %04h response %0d", offset, addr, resp));
      if (accepted_after && resp != OKAY)
        report($sformatf("reset at offset %0d: write %04h accepted after the reset got response %0d",
                         offset, addr, resp));
      checked_read(addr, (accepted_after && resp == OKAY) ? value : reset_value, 32'hFFFF_FFFF, OKAY);
    end
  endtask

  // write address without data, with an optional core reset meanwhile
  task automatic address_only(input logic [15:0] addr, input logic [31:0] data, input int hold,
                              input logic with_reset);
    int count;
    while (write_busy)
      fall();
    write_busy = 1'b1;
    s_axi_awaddr = addr;
    s_axi_awvalid = 1'b1;
    drop_write_data();
    repeat (hold) begin
      @(posedge axi_sample);
      if (s_axi_awready)
        report("write address ready without write data");
    end
    if (with_reset) begin
      fall();
      core_reset_pulse(RESET_HOLD);
      repeat (hold) begin
        @(posedge axi_sample);
        if (s_axi_awready)
          report("write address ready without write data after a core reset");
      end
    end
    fall();
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    count = 0;
    do begin
      @(posedge axi_sample);
      count++;
    end while (!(s_axi_awready && s_axi_wready) && count < AXI_TIMEOUT);
    fall();
    drop_write_address();
    drop_write_data();
    s_axi_bready = 1'b1;
    count = 0;
    do begin
      @(posedge axi_sample);
      count++;
    end while (!s_axi_bvalid && count < AXI_TIMEOUT);
    if (count >= AXI_TIMEOUT)
      report($sformatf("address-only write to %04h never completed", addr));
    else if (s_axi_bresp != OKAY)
      report($sformatf("address-only write to %04h: response %0d", addr, s_axi_bresp));
    fall();
    s_axi_bready = 1'b0;
    write_busy = 1'b0;
    checked_read(addr, data, 32'hFFFF_FFFF, OKAY);
  endtask

  // ordering rule sections: ACC window of an open bank, REF_SEL written again
  localparam logic [7:0] OP_ACC_SEQUENCE = 8'h20;
  localparam logic [7:0] OP_ACC_POLL = 8'h21;
  localparam logic [7:0] OP_ACC_POLL_STOP = 8'h22;
  localparam logic [7:0] OP_ACC_CLOSED = 8'h23;
  localparam logic [7:0] OP_SEL_WRITE = 8'h24;
  localparam logic [7:0] OP_SEL_CASE = 8'h25;
  localparam logic [7:0] OP_SEL_SLOT = 8'h26;
  localparam logic [7:0] OP_SEL_READ = 8'h27;
  localparam logic [7:0] OP_SEL_CASE_END = 8'h28;
  localparam logic [7:0] OP_SEL_SECTION_END = 8'h29;
  localparam int ACC_SEQUENCE_DEPTH = 64;
  localparam logic [15:0] ADDR_REF_SEL = 16'h0008;

  // Partial sums of one group in the model's order, element 0 being the unwritten word. Every
  // half read while the partition accumulates the group must equal the same half of one element,
  // and a read that matches only an element other than the first and the last has met an update.
  logic [31:0] acc_sequence [ACC_SEQUENCE_DEPTH][2];
  int acc_elements = 0;
  logic acc_poll_stop = 1'b0;
  logic acc_poll_running = 1'b0;
  int acc_reads = 0;
  int acc_outside = 0;
  int acc_collisions = 0;
  int acc_closed_errors = 0;

  task automatic acc_poll(input logic [15:0] addr);
    logic [31:0] data;
    logic [1:0] resp;
    logic done;
    logic found;
    int half;
    acc_poll_running = 1'b1;
    half = 0;
    while (!acc_poll_stop) begin
      axi_read(addr | 16'(4 * half), data, resp, done);
      acc_reads++;
      found = 1'b0;
      for (int k = 0; k < acc_elements; k++)
        if (acc_sequence[k][half] === data)
          found = 1'b1;
      if (!done || resp !== OKAY || !found) begin
        acc_outside++;
        report($sformatf("acc_open_bank: %04h read %08h response %0d, not a partial sum of the group",
                         addr | 16'(4 * half), data, resp));
      end else if (data !== acc_sequence[0][half] && data !== acc_sequence[acc_elements - 1][half])
        acc_collisions++;
      half = 1 - half;
    end
    acc_poll_running = 1'b0;
  endtask

  task automatic acc_closed(input logic [15:0] addr);
    logic [31:0] data;
    logic [1:0] resp;
    logic done;
    for (int half = 0; half < 2; half++) begin
      axi_read(addr | 16'(4 * half), data, resp, done);
      if (!done || resp !== OKAY || data !== acc_sequence[acc_elements - 1][half]) begin
        acc_closed_errors++;
        report($sformatf("acc_open_bank: closed bank %04h read %08h response %0d, final sum %08h",
                         addr | 16'(4 * half), data, resp, acc_sequence[acc_elements - 1][half]));
      end
    end
    if (acc_collisions == 0)
      report("acc_open_bank: no window read met an update of the group");
    if (acc_collisions == 0 || acc_outside != 0 || acc_closed_errors != 0)
      $display("SECTION acc_open_bank FAIL collisions=%0d outside=%0d closed=%0d reads=%0d",
               acc_collisions, acc_outside, acc_closed_errors, acc_reads);
    else
      $display("SECTION acc_open_bank PASS collisions=%0d reads=%0d elements=%0d",
               acc_collisions, acc_reads, acc_elements);
  endtask

  // REF_SEL rewrites. Each case carries up to eight allowed sequences of slot outcomes (2 bits
  // each: candidate 0 to 2, or 3 for no capture). A read removes the sequences whose outcome for
  // the current slot does not give the value read, and at least one must remain.
  int sel_collisions = 0;
  int sel_errors = 0;
  int sel_case = 0;
  int sel_slot = 0;
  logic [7:0] sel_paths = '0;
  logic [15:0] sel_outcomes = '0;

  task automatic sel_write(input logic [4:0] value, input logic [4:0] target);
    logic [31:0] status;
    logic [1:0] resp;
    logic done;
    axi_read(ADDR_STATUS, status, resp, done);
    if (!done || resp !== OKAY) begin
      sel_errors++;
      report("ref_sel_rewrite: STATUS read failed before a REF_SEL write");
    end else if (!(status[2] && status[8:4] == target)) begin
      sel_collisions++;
      $display("%0d: REF_SEL <= %02h with STATUS %03h, change to %02h not completed", cycle, value, status[8:0],
               target);
    end
    axi_write(ADDR_REF_SEL, 32'(value), 4'hF, resp, done);
    if (!done || resp !== OKAY) begin
      sel_errors++;
      report($sformatf("ref_sel_rewrite: REF_SEL write %02h response %0d", value, resp));
    end
  endtask

  task automatic sel_read(input logic [15:0] addr, input logic [31:0] value0, input logic [31:0] value1,
                          input logic [31:0] value2);
    logic [31:0] data;
    logic [1:0] resp;
    logic done;
    logic [3:0] matched;
    logic [7:0] kept;
    axi_read(addr, data, resp, done);
    matched = {data === 32'h0, data === value2, data === value1, data === value0};
    kept = '0;
    for (int path = 0; path < 8; path++)
      if (sel_paths[path] && matched[sel_outcomes[2 * path +: 2]])
        kept[path] = 1'b1;
    if (!done || resp !== OKAY || kept == 0) begin
      sel_errors++;
      report($sformatf("ref_sel_rewrite: case %0d slot %0d: %04h read %08h response %0d fits no allowed sequence (%08h %08h %08h or zero, sequences %b)",
                       sel_case, sel_slot, addr, data, resp, value0, value1, value2, sel_paths));
    end else
      sel_paths = kept;
  endtask

  task automatic sel_case_end(input logic [4:0] selection);
    logic [31:0] data;
    logic [1:0] resp;
    logic done;
    axi_read(ADDR_STATUS, data, resp, done);
    if (!done || resp !== OKAY || !data[2] || data[8:4] != selection) begin
      sel_errors++;
      report($sformatf("ref_sel_rewrite: case %0d ends with STATUS %03h, expected capture active with selection %02h",
                       sel_case, data[8:0], selection));
    end
    axi_read(ADDR_REF_SEL, data, resp, done);
    if (!done || resp !== OKAY || data !== 32'(selection)) begin
      sel_errors++;
      report($sformatf("ref_sel_rewrite: case %0d: REF_SEL reads %08h, expected %02h", sel_case, data, selection));
    end
    $display("ref_sel_rewrite: case %0d, allowed sequences left %b, selection %02h", sel_case, sel_paths, selection);
  endtask

  // AXI reset sections: a reset at one edge of s_axi_aclk, and the outputs through a longer one
  localparam logic [7:0] OP_EDGE_TRIAL = 8'h34;
  localparam logic [7:0] OP_EDGE_END = 8'h35;
  localparam logic [7:0] OP_OUTPUTS_TRIAL = 8'h36;
  localparam logic [7:0] OP_OUTPUTS_END = 8'h37;
  localparam int EDGE_NO_RESET = 255;
  localparam int EDGE_STROBE_LIMIT = 400;

  // Responses owed at the ports. A response is owed from its address handshake until its own
  // handshake, and an AXI reset at a rising edge of s_axi_aclk drops whatever is owed, so any
  // response seen after that edge belongs to no transaction.
  int read_owed = 0;
  int write_owed = 0;
  int unowed_responses = 0;

  always @(posedge axi_sample) begin
    if (started && s_axi_rvalid && read_owed == 0) begin
      unowed_responses++;
      report($sformatf("s_axi_rvalid high with data %08h while no read is owed", s_axi_rdata));
    end
    if (started && s_axi_bvalid && write_owed == 0) begin
      unowed_responses++;
      report($sformatf("s_axi_bvalid high with response %0d while no write is owed", s_axi_bresp));
    end
    if (!s_axi_aresetn) begin
      read_owed = 0;
      write_owed = 0;
    end else begin
      if (s_axi_rvalid && s_axi_rready && read_owed > 0)
        read_owed--;
      if (s_axi_bvalid && s_axi_bready && write_owed > 0)
        write_owed--;
      if (s_axi_arvalid && s_axi_arready)
        read_owed++;
      if (s_axi_awvalid && s_axi_awready && s_axi_wvalid)
        write_owed++;
    end
  end

  task automatic present_access(input logic write, input logic [15:0] addr, input logic [31:0] data);
    if (write) begin
      s_axi_awaddr = addr;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
    end else begin
      s_axi_araddr = addr;
      s_axi_arvalid = 1'b1;
    end
  endtask

  task automatic withdraw_requests();
    drop_read_address();
    drop_write_address();
    drop_write_data();
  endtask

  // kinds: partition read, partition write, ACC window read
  int edge_accept [3] = '{0, 0, 0};
  int edge_latency [3] = '{0, 0, 0};
  int edge_finished [3] = '{0, 0, 0};
  int edge_trials = 0;
  int edge_accepted = 0;
  int edge_answered = 0;
  int edge_errors_before = 0;
  int edge_unowed_before = 0;
  longint unsigned edge_release_cycle = 0;

  function automatic string edge_kind_name(input int kind);
    return kind == 0 ? "partition read" : kind == 1 ? "partition write" : "ACC window read";
  endfunction

  // An access with an AXI reset that is low at exactly one rising edge of s_axi_aclk, asserted
  // offset clk cycles after the access was presented, and a second access of the same kind
  // presented together with the release. Strobe n is the sample before the n-th rising edge of
  // clk after presenting, so odd strobes precede a rising edge of s_axi_aclk. A trial with offset
  // EDGE_NO_RESET has no reset and gives the strobes of the address handshake and of the
  // response, against which the other trials are placed.
  //
  // The master keeps both ready inputs high and, like a simple master, takes the first response
  // after presenting as the answer to its access, so a response left over from the dropped
  // access would be taken for the second one.
  task automatic edge_trial(input logic write, input logic [15:0] addr, input logic [31:0] data, input int offset,
                            input logic [15:0] next_addr, input logic [31:0] next_data);
    int kind;
    int strobe;
    int reset_strobe;
    int accept_strobe;
    int shown;
    int taken;
    logic accepted;
    logic [31:0] seen_data;
    logic [1:0] seen_resp;
    logic next_accepted;
    logic next_taken;
    logic [31:0] next_seen;
    logic [1:0] next_resp;
    logic [31:0] check_data;
    logic [1:0] check_resp;
    logic check_done;
    string outcome;

    kind = write ? 1 : addr[15] ? 2 : 0;
    if (edge_trials == 0) begin
      edge_errors_before = errors;
      edge_unowed_before = unowed_responses;
    end
    while (read_busy || write_busy || pending_nb != 0)
      fall();
    read_busy = 1'b1;
    write_busy = 1'b1;

    // The slave leaves the reset two edges of s_axi_aclk after the release. Waiting longer keeps
    // a trial whose second access took a stale response from moving the next trial's timing.
    while (cycle < edge_release_cycle + 8)
      fall();

    // dropped access
    to_axi_slot();
    s_axi_rready = 1'b1;
    s_axi_bready = 1'b1;
    present_access(write, addr, data);
    strobe = 0;
    reset_strobe = 0;
    accept_strobe = 0;
    shown = 0;
    taken = 0;
    accepted = 1'b0;
    seen_data = '0;
    seen_resp = 2'b11;
    forever begin
      if (strobe == offset) begin
        s_axi_aresetn = 1'b0;
        withdraw_requests();
      end
      @(posedge clk_sample);
      strobe++;
      if (shown == 0 && taken == 0 && (write ? s_axi_bvalid : s_axi_rvalid))
        shown = strobe;
      if (!s_axi_aclk && !s_axi_aresetn)
        reset_strobe = strobe;
      else if (!s_axi_aclk && taken == 0) begin
        if (write ? s_axi_awvalid && s_axi_awready && s_axi_wvalid : s_axi_arvalid && s_axi_arready) begin
          accepted = 1'b1;
          accept_strobe = strobe;
        end
        if (write ? s_axi_bvalid : s_axi_rvalid) begin
          taken = strobe;
          seen_data = s_axi_rdata;
          seen_resp = write ? s_axi_bresp : s_axi_rresp;
        end
      end
      fall();
      if (accepted || taken != 0)
        withdraw_requests();
      if (reset_strobe != 0 || (offset == EDGE_NO_RESET && taken != 0) || strobe >= EDGE_STROBE_LIMIT)
        break;
    end

    // second access, presented with the release
    s_axi_aresetn = 1'b1;
    edge_release_cycle = cycle;
    present_access(write, next_addr, next_data);
    next_accepted = 1'b0;
    next_taken = 1'b0;
    next_seen = '0;
    next_resp = 2'b11;
    for (int count = 0; count < 2 * AXI_TIMEOUT && !next_taken; count++) begin
      @(posedge clk_sample);
      if (!s_axi_aclk) begin
        if (write ? s_axi_awvalid && s_axi_awready && s_axi_wvalid : s_axi_arvalid && s_axi_arready)
          next_accepted = 1'b1;
        if (write ? s_axi_bvalid : s_axi_rvalid) begin
          next_taken = 1'b1;
          next_seen = s_axi_rdata;
          next_resp = write ? s_axi_bresp : s_axi_rresp;
        end
      end
      fall();
      if (next_accepted || next_taken)
        withdraw_requests();
    end
    withdraw_requests();
    s_axi_rready = 1'b0;
    s_axi_bready = 1'b0;
    read_busy = 1'b0;
    write_busy = 1'b0;

    // dropped access
    edge_trials++;
    if (accepted)
      edge_accepted++;
    if (offset == EDGE_NO_RESET) begin
      edge_accept[kind] = accept_strobe;
      edge_latency[kind] = shown;
      outcome = $sformatf("no reset, accepted at strobe %0d, response at strobe %0d", accept_strobe, shown);
      if (taken == 0 || shown % 2 != 0)
        report($sformatf("axi_reset_edge: %s %04h without a reset: response at strobe %0d, taken at %0d",
                         edge_kind_name(kind), addr, shown, taken));
    end else if (edge_latency[kind] == 0) begin
      outcome = "not placed";
      report($sformatf("axi_reset_edge: no %s measured without a reset before the trials", edge_kind_name(kind)));
    end else if ((accepted && accept_strobe != edge_accept[kind]) || (shown != 0 && shown != edge_latency[kind])) begin
      outcome = "not placed";
      report($sformatf("axi_reset_edge: %s %04h accepted at strobe %0d and answered at %0d, against %0d and %0d without a reset, so the trial cannot be placed",
                       edge_kind_name(kind), addr, accept_strobe, shown, edge_accept[kind], edge_latency[kind]));
    end else if (taken != 0) begin
      edge_answered++;
      outcome = "answered before the reset";
    end else if (!accepted)
      outcome = "not accepted";
    else if (reset_strobe >= edge_latency[kind] - 1) begin
      edge_finished[kind]++;
      outcome = "clk side finished";
    end else
      outcome = "clk side running";
    if (taken != 0 && (seen_resp !== OKAY || (!write && seen_data !== data)))
      report($sformatf("axi_reset_edge: %s %04h answered before the reset with %08h response %0d, expected %08h",
                       edge_kind_name(kind), addr, seen_data, seen_resp, data));
    if (offset == EDGE_NO_RESET)
      $display("%0d: axi_reset_edge %s %04h, %s", cycle, edge_kind_name(kind), addr, outcome);
    else
      $display("%0d: axi_reset_edge %s %04h, reset asserted %0d cycles after presenting, edge after strobe %0d, %s",
               cycle, edge_kind_name(kind), addr, offset, reset_strobe, outcome);

    // second access
    if (!next_taken)
      report($sformatf("axi_reset_edge: %s %04h after the AXI reset got no response", edge_kind_name(kind), next_addr));
    else if (next_resp !== OKAY || (!write && next_seen !== next_data))
      report($sformatf("axi_reset_edge: %s %04h after the AXI reset gave %08h response %0d, expected %08h (dropped access %04h, %08h)",
                       edge_kind_name(kind), next_addr, next_seen, next_resp, next_data, addr, data));
    if (!write)
      reads_checked++;
    else begin
      writes_checked++;
      checked_read(next_addr, next_data, 32'hFFFF_FFFF, OKAY);

      // The word held the inverse of the data before. A write that was accepted may have taken
      // effect, one that was answered must have, and one never accepted must not.
      axi_read(addr, check_data, check_resp, check_done);
      reads_checked++;
      if (!check_done || check_resp !== OKAY
          || !((check_data === data && accepted) || (check_data === ~data && taken == 0)))
        report($sformatf("axi_reset_edge: %04h reads %08h response %0d after a write of %08h, %s",
                         addr, check_data, check_resp, data, outcome));
    end
  endtask

  task automatic edge_end();
    for (int kind = 0; kind < 3; kind++)
      if (edge_finished[kind] == 0)
        report($sformatf("axi_reset_edge: no %s met the reset after its clk side had finished", edge_kind_name(kind)));
    $display("SECTION axi_reset_edge %s trials=%0d accepted=%0d finished=%0d answered=%0d unowed=%0d",
             errors == edge_errors_before ? "PASS" : "FAIL", edge_trials, edge_accepted,
             edge_finished[0] + edge_finished[1] + edge_finished[2], edge_answered,
             unowed_responses - edge_unowed_before);
  endtask

  int outputs_trials = 0;
  int outputs_held = 0;
  int outputs_samples = 0;
  int outputs_errors_before = 0;

  // A read and a write answered and held (both ready inputs low), then an AXI reset of 8 cycles
  // asserted just before a rising edge of s_axi_aclk, or one clk cycle later when late is set.
  // Every AXI output must be low at each sample after the first edge of s_axi_aclk inside it.
  task automatic outputs_trial(input logic [15:0] read_addr, input logic [31:0] read_data,
                               input logic [15:0] write_addr, input logic [31:0] write_data, input logic late);
    logic read_accepted;
    logic write_accepted;
    logic held;
    logic after_edge;
    string high;

    if (outputs_trials == 0)
      outputs_errors_before = errors;
    while (read_busy || write_busy || pending_nb != 0)
      fall();
    read_busy = 1'b1;
    write_busy = 1'b1;

    // responses held
    to_axi_slot();
    s_axi_rready = 1'b0;
    s_axi_bready = 1'b0;
    present_access(1'b0, read_addr, '0);
    present_access(1'b1, write_addr, write_data);
    read_accepted = 1'b0;
    write_accepted = 1'b0;
    held = 1'b0;
    for (int count = 0; count < 2 * AXI_TIMEOUT && !held; count++) begin
      @(posedge clk_sample);
      if (!s_axi_aclk) begin
        read_accepted |= s_axi_arvalid && s_axi_arready;
        write_accepted |= s_axi_awvalid && s_axi_awready && s_axi_wvalid;
      end
      held = s_axi_rvalid && s_axi_bvalid;
      if (held && (s_axi_rdata !== read_data || s_axi_rresp !== OKAY || s_axi_bresp !== OKAY))
        report($sformatf("axi_reset_outputs: held read of %04h gave %08h response %0d, write of %04h response %0d, expected %08h",
                         read_addr, s_axi_rdata, s_axi_rresp, write_addr, s_axi_bresp, read_data));
      fall();
      if (read_accepted)
        drop_read_address();
      if (write_accepted) begin
        drop_write_address();
        drop_write_data();
      end
    end
    withdraw_requests();
    if (!held)
      report($sformatf("axi_reset_outputs: read of %04h and write of %04h not both answered", read_addr, write_addr));

    // AXI reset
    to_axi_slot();
    if (late)
      fall();
    s_axi_aresetn = 1'b0;
    after_edge = 1'b0;
    for (int count = 1; count <= 8; count++) begin
      @(posedge clk_sample);
      if (after_edge) begin
        outputs_samples++;
        high = "";
        if (s_axi_awready !== 1'b0) high = {high, $sformatf(" awready=%b", s_axi_awready)};
        if (s_axi_wready !== 1'b0) high = {high, $sformatf(" wready=%b", s_axi_wready)};
        if (s_axi_arready !== 1'b0) high = {high, $sformatf(" arready=%b", s_axi_arready)};
        if (s_axi_bvalid !== 1'b0) high = {high, $sformatf(" bvalid=%b", s_axi_bvalid)};
        if (s_axi_bresp !== 2'b00) high = {high, $sformatf(" bresp=%b", s_axi_bresp)};
        if (s_axi_rvalid !== 1'b0) high = {high, $sformatf(" rvalid=%b", s_axi_rvalid)};
        if (s_axi_rdata !== 32'h0) high = {high, $sformatf(" rdata=%08h", s_axi_rdata)};
        if (s_axi_rresp !== 2'b00) high = {high, $sformatf(" rresp=%b", s_axi_rresp)};
        if (high != "")
          report($sformatf("axi_reset_outputs: %0d cycles into the AXI reset, after its first edge of s_axi_aclk:%s",
                           count, high));
      end
      if (!s_axi_aclk)
        after_edge = 1'b1;
      fall();
    end
    s_axi_aresetn = 1'b1;
    read_busy = 1'b0;
    write_busy = 1'b0;
    outputs_trials++;
    if (held)
      outputs_held++;
    reads_checked++;
    writes_checked++;
  endtask

  task automatic outputs_end();
    if (outputs_held == 0)
      report("axi_reset_outputs: no AXI reset met held responses");
    $display("SECTION axi_reset_outputs %s trials=%0d held=%0d samples=%0d",
             errors == outputs_errors_before ? "PASS" : "FAIL", outputs_trials, outputs_held, outputs_samples);
  endtask

  // write and read of one address in progress together
  localparam logic [7:0] OP_SAME_ADDRESS = 8'h30;
  localparam logic [7:0] OP_SAME_ADDRESS_END = 8'h31;

  // handshakes at the ports, in AXI cycles
  longint unsigned axi_cycle = 0;
  longint unsigned aw_handshake = 0;
  longint unsigned b_handshake = 0;
  longint unsigned ar_handshake = 0;
  longint unsigned r_handshake = 0;

  always @(posedge axi_sample) begin
    axi_cycle++;
    if (s_axi_awvalid && s_axi_awready && s_axi_wvalid)
      aw_handshake = axi_cycle;
    if (s_axi_bvalid && s_axi_bready)
      b_handshake = axi_cycle;
    if (s_axi_arvalid && s_axi_arready)
      ar_handshake = axi_cycle;
    if (s_axi_rvalid && s_axi_rready)
      r_handshake = axi_cycle;
  end

  int same_collisions = 0;
  int same_old = 0;
  int same_new = 0;
  int same_errors = 0;

  task automatic same_error(input string message);
    same_errors++;
    report(message);
  endtask

  // Offset is the read's address handshake minus the write's, in AXI cycles. Both channels
  // are idle at the start, so each ready follows its valid by one AXI cycle and presenting the
  // later request that many AXI cycles later gives the offset.
  task automatic same_address(input logic [15:0] addr, input logic [31:0] wdata, input logic [31:0] old_value,
                              input logic [31:0] new_value, input int offset);
    logic [31:0] data;
    logic [1:0] write_resp;
    logic [1:0] read_resp;
    logic write_done;
    logic read_done;
    longint seen_offset;
    logic together;
    while (write_busy || read_busy)
      fall();
    to_axi_slot();
    fork
      begin
        if (offset < 0)
          repeat (-2 * offset) fall();
        axi_write(addr, wdata, 4'hF, write_resp, write_done);
      end
      begin
        if (offset > 0)
          repeat (2 * offset) fall();
        axi_read(addr, data, read_resp, read_done);
      end
    join
    reads_checked++;
    writes_checked++;
    if (!write_done || !read_done) begin
      same_error($sformatf("same address %04h: write or read never completed", addr));
      return;
    end
    if (write_resp !== OKAY || read_resp !== OKAY)
      same_error($sformatf("same address %04h: write response %0d, read response %0d", addr, write_resp, read_resp));

    seen_offset = longint'(ar_handshake) - longint'(aw_handshake);
    together = (ar_handshake >= aw_handshake && ar_handshake < b_handshake)
               || (aw_handshake > ar_handshake && aw_handshake < r_handshake);
    if (seen_offset != offset)
      same_error($sformatf("same address %04h: read address handshake %0d AXI cycles after the write's, expected %0d",
                           addr, seen_offset, offset));
    if (together)
      same_collisions++;

    if (data === old_value)
      same_old++;
    else if (data === new_value)
      same_new++;
    else
      same_error($sformatf("same address %04h: read gave %08h with a write of %08h in progress, expected the old %08h or the new %08h",
                           addr, data, wdata, old_value, new_value));
    $display("%0d: same address %04h, read %0d AXI cycles after the write, %s, read %08h (old %08h, new %08h)",
             cycle, addr, seen_offset, together ? "together" : "apart", data, old_value, new_value);
  endtask

  task automatic same_address_end();
    if (same_collisions == 0)
      same_error("no write and read of one address were in progress together");
    $display("SECTION axi_same_address %s collisions=%0d old=%0d new=%0d", same_errors == 0 ? "PASS" : "FAIL",
             same_collisions, same_old, same_new);
  endtask

  task automatic fail_now(input string message);
    report(message);
    $display("BENCH FAIL");
    $finish;
    @(negedge clk);
  endtask

  // sequencer
  initial begin
    logic [135:0] command;
    logic [7:0] op;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    int ptr;
    longint unsigned deadline;
    logic [31:0] data;
    logic [1:0] resp;
    logic done;

    if (!$value$plusargs("test=%s", test_name))
      fail_now("no +test=NAME given");
    for (int n = 0; n < COMMAND_DEPTH; n++)
      commands[n] = '0;
    for (int n = 0; n < PANELS * BEAT_DEPTH; n++)
      beats[n] = {MARK_END, 64'h0};
    for (int n = 0; n < PANELS * EXPECT_DEPTH; n++)
      expects[n] = {EXP_END, 408'h0};
    $readmemh($sformatf("tests/cases/%s/commands.hex", test_name), commands);
    for (int j = 0; j < PANELS; j++) begin
      $readmemh($sformatf("tests/cases/%s/beats%0d.hex", test_name, j), beats, j * BEAT_DEPTH);
      $readmemh($sformatf("tests/cases/%s/expect%0d.hex", test_name, j), expects, j * EXPECT_DEPTH);
    end
    if (commands[0][135:128] != MAGIC)
      fail_now($sformatf("vectors of test %s missing or unreadable", test_name));
    for (int j = 0; j < PANELS; j++)
      if (beats[j * BEAT_DEPTH][71:64] != MAGIC || expects[j * EXPECT_DEPTH][411:408] != EXP_MAGIC)
        fail_now($sformatf("vectors of panel %0d of test %s missing or unreadable", j, test_name));
    max_cycles = longint'(commands[0][127:96]);
    if ($test$plusargs("trace_axi"))
      trace_axi = 1'b1;
    void'($value$plusargs("error_limit=%d", error_limit));
    $display("test %s, clk period %0.3f ns, limit %0d cycles", test_name, period_ns, max_cycles);

    // power-up: both resets together
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    wait_cycles(32);
    to_axi_slot();
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    started = 1'b1;

    ptr = 1;
    forever begin
      command = commands[ptr];
      ptr++;
      op = command[135:128];
      a = command[127:96];
      b = command[95:64];
      c = command[63:32];
      d = command[31:0];
      case (op)
        OP_WAIT:
          wait_cycles(int'(a));
        OP_AXI_WR:
          checked_write(a[15:0], b, c[3:0], c[9:8]);
        OP_AXI_RD:
          checked_read(a[15:0], b, c, d[1:0]);
        OP_AXI_WR_NB: begin
          pending_nb++;
          fork
            automatic logic [31:0] fa = a;
            automatic logic [31:0] fb = b;
            automatic logic [31:0] fc = c;
            begin
              checked_write(fa[15:0], fb, fc[3:0], fc[9:8]);
              pending_nb--;
            end
          join_none
        end
        OP_AXI_RD_NB: begin
          pending_nb++;
          fork
            automatic logic [31:0] fa = a;
            automatic logic [31:0] fb = b;
            automatic logic [31:0] fc = c;
            automatic logic [31:0] fd = d;
            begin
              checked_read(fa[15:0], fb, fc, fd[1:0]);
              pending_nb--;
            end
          join_none
        end
        OP_AXI_JOIN: begin
          while (pending_nb != 0)
            fall();
        end
        OP_STEP: begin
          step_start[a[11:0]] = cycle;
          step_released = int'(a);
          while (cycle < step_start[a[11:0]] + longint'(b))
            fall();
        end
        OP_BARRIER: begin
          deadline = cycle + longint'(c);
          wait_cycles(2);
          while (!all_idle() && cycle < deadline)
            fall();
          if (!all_idle()) begin
            for (int j = 0; j < PANELS; j++)
              report($sformatf("barrier timeout: panel %0d source idle %b at beat %0d, sink at entry %0d sample %0d",
                               j, source_idle[j], beat_ptr[j], exp_ptr[j], sample_index[j]));
            fail_now("barrier not reached");
          end
          wait_cycles(int'(a));
        end
        OP_TRK_WAIT: begin
          deadline = cycle + longint'(a);
          data = 32'h1;
          while (data[0] && cycle < deadline) begin
            axi_read(ADDR_STATUS, data, resp, done);
            if (!done || resp != OKAY) begin
              report("STATUS read failed while waiting for the tracker");
              data = 32'h0;
            end
            if (data[0])
              wait_cycles(64);
          end
          if (data[0])
            report("tracker still busy at the end of its wait");
        end
        OP_CORE_RESET: begin
          deadline = cycle + 200000;
          while (cycle < deadline && !(source_at_reset(0, reset_index + 1) && source_at_reset(1, reset_index + 1) &&
                                       source_at_reset(2, reset_index + 1) && source_at_reset(3, reset_index + 1)))
            fall();
          if (cycle >= deadline)
            report("sources never reached the reset mark");
          core_reset_pulse(int'(a));
        end
        OP_AXI_RESET: begin
          if (b[0]) begin
            fork
              automatic logic [31:0] fc = c;
              begin
                logic [31:0] lost_data;
                logic [1:0] lost_resp;
                logic lost_done;
                axi_read(fc[15:0], lost_data, lost_resp, lost_done);
              end
            join_none
            repeat (d)
              @(posedge axi_sample);
            fall();
          end
          s_axi_aresetn = 1'b0;
          axi_abort = 1'b1;
          repeat (a)
            @(posedge axi_sample);
          fall();
          axi_abort = 1'b0;
          while (read_busy || write_busy)
            fall();
          to_axi_slot();
          s_axi_aresetn = 1'b1;
        end
        OP_BF_MODE: begin
          for (int j = 0; j < PANELS; j++)
            if (a[j])
              bf_mode[j] = b[1:0];
        end
        OP_VALID_MODE: begin
          for (int j = 0; j < PANELS; j++)
            if (a[j])
              valid_mode[j] = b[0];
        end
        OP_STATS_CLEAR: begin
          worst_prb_cycles = 0.0;
          bursts_measured = 0;
          stats_on = 1'b1;
        end
        OP_FIGURE: begin
          for (int j = 0; j < PANELS; j++)
            close_burst(j);
          if (bursts_measured == 0)
            report("no burst measured for prb_cycles");
          $display("bursts measured %0d", bursts_measured);
          $display("FIGURE prb_cycles %0.3f", worst_prb_cycles);
          if (b != 0 && (worst_prb_cycles < real'(a) / 1000.0 || worst_prb_cycles > real'(b) / 1000.0))
            report($sformatf("prb_cycles %0.3f outside %0.3f..%0.3f", worst_prb_cycles,
                             real'(a) / 1000.0, real'(b) / 1000.0));
        end
        OP_RT:
          reset_round_trip(a[3:0], int'(a[31:16]), b[15:0], c, d);
        OP_AW_ONLY:
          address_only(a[15:0], b, int'(c), d[0]);
        OP_SPRAY: begin
          spray_stop = 1'b0;
          fork
            automatic logic [31:0] fa = a;
            automatic logic [31:0] fb = b;
            automatic logic [31:0] fc = c;
            spray(fa[15:0], fb, fc);
          join_none
          fall();
        end
        OP_SPRAY_STOP: begin
          spray_stop = 1'b1;
          while (spray_running)
            fall();
          $display("spray: %0d writes, tracker update seen between write and read-back %0d times",
                   spray_count, spray_updates);
          if (spray_count == 0)
            report("spray made no write");
        end
        OP_WAIT_OUT: begin
          deadline = cycle + 200000;
          while (epoch_prbs[a[1:0]] < int'(b) && cycle < deadline)
            fall();
          if (epoch_prbs[a[1:0]] < int'(b))
            report($sformatf("panel %0d: only %0d of %0d PRBs arrived", a, epoch_prbs[a[1:0]], b));
        end
        OP_ACC_SEQUENCE: begin
          acc_sequence[a[5:0]][0] = b;
          acc_sequence[a[5:0]][1] = c;
          acc_elements = int'(a[5:0]) + 1;
        end
        OP_ACC_POLL: begin
          acc_poll_stop = 1'b0;
          fork
            automatic logic [31:0] fa = a;
            acc_poll(fa[15:0]);
          join_none
          fall();
        end
        OP_ACC_POLL_STOP: begin
          acc_poll_stop = 1'b1;
          while (acc_poll_running)
            fall();
        end
        OP_ACC_CLOSED:
          acc_closed(a[15:0]);
        OP_SEL_WRITE:
          sel_write(a[4:0], b[4:0]);
        OP_SEL_CASE: begin
          sel_case = int'(a);
          sel_paths = 8'((1 << b) - 1);
        end
        OP_SEL_SLOT: begin
          sel_outcomes = a[15:0];
          sel_slot = int'(b);
        end
        OP_SEL_READ:
          sel_read(a[15:0], b, c, d);
        OP_SEL_CASE_END:
          sel_case_end(b[4:0]);
        OP_SEL_SECTION_END: begin
          if (sel_collisions == 0) begin
            sel_errors++;
            report("ref_sel_rewrite: no REF_SEL write met a change in progress");
          end
          if (sel_errors == 0)
            $display("SECTION ref_sel_rewrite PASS collisions=%0d", sel_collisions);
          else
            $display("SECTION ref_sel_rewrite FAIL collisions=%0d errors=%0d", sel_collisions, sel_errors);
        end
        OP_EDGE_TRIAL:
          edge_trial(a[24], a[15:0], c, int'(a[23:16]), b[15:0], d);
        OP_EDGE_END:
          edge_end();
        OP_OUTPUTS_TRIAL:
          outputs_trial(a[15:0], b, c[15:0], d, a[16]);
        OP_OUTPUTS_END:
          outputs_end();
        OP_SAME_ADDRESS:
          same_address(a[15:0], b, c, d, int'($signed(a[23:16])));
        OP_SAME_ADDRESS_END:
          same_address_end();
        OP_END: begin
          for (int j = 0; j < PANELS; j++) begin
            if (!source_done[j])
              report($sformatf("panel %0d source stopped at beat %0d", j, beat_ptr[j]));
            if (expects[j * EXPECT_DEPTH + exp_ptr[j]][411:408] != EXP_END || sample_index[j] != 0)
              report($sformatf("panel %0d: samples missing from expectation entry %0d", j, exp_ptr[j]));
          end
          $display("test %s: %0d cycles, %0d samples, %0d reads and %0d writes checked, %0d SLVERR in reset round trips, %0d errors",
                   test_name, cycle, samples_checked, reads_checked, writes_checked, slverr_seen, errors);
          if (errors == 0)
            $display("BENCH PASS");
          else
            $display("BENCH FAIL");
          $finish;
        end
        default:
          fail_now($sformatf("unknown command %02h at %0d", op, ptr - 1));
      endcase
    end
  end

endmodule
