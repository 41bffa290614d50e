// Slot tracker: turns each closed bank's group sums into new ramp coefficients
// Slot events set a pending flag per stream (panel * 8 + stream). A scan pointer moves
// pending streams one at a time into a staging register, from which the estimation engine,
// on a gated clock, takes them. This level also owns the four accumulator read lanes, which
// it shares between the engine (first) and the register window, and the event counters.
module tracker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [3:0]   slot_valid,
  input  logic [11:0]  slot_stream,
  input  logic [3:0]   slot_bank,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  slot_number,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [23:0]  slot_groups,

  output logic [3:0]   acc_req_valid,
  input  logic [3:0]   acc_req_ready,
  output logic [3:0]   acc_req_bank,
  output logic [11:0]  acc_req_stream,
  output logic [23:0]  acc_req_group,
  input  logic [3:0]   acc_rsp_valid,
  input  logic [255:0] acc_rsp_data,

  output logic         cb_req_valid,
  input  logic         cb_req_ready,
  output logic [1:0]   cb_req_panel,
  output logic         cb_req_write,
  output logic [7:0]   cb_req_addr,
  output logic [31:0]  cb_req_wdata,
  output logic         cb_lock,
  input  logic         cb_rsp_valid,
  input  logic [31:0]  cb_rsp_data,

  input  logic         win_req_valid,
  output logic         win_req_ready,
  input  logic [1:0]   win_req_panel,
  input  logic         win_req_bank,
  input  logic [2:0]   win_req_stream,
  input  logic [5:0]   win_req_group,
  output logic         win_rsp_valid,
  output logic [63:0]  win_rsp_data,

  input  logic         enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  gain,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  gain_reset_value,
  output logic         busy,
  output logic [15:0]  overruns,
  output logic [15:0]  updates,
  output logic [15:0]  skips
);

  // slope proportional 2^-2, phase proportional 2^-2, both integral terms off
  assign gain_reset_value = 32'h0000_F2F2;

  logic [31:0] pending;
  logic [31:0] pending_bank;
  logic [31:0] pending_enough;
  logic [31:0] pending_free;
  logic [4:0]  pointer;
  logic        pick;
  logic        staged;
  logic [31:0] staged_bits;
  logic [4:0]  staged_index;
  logic        staged_bank;
  logic        staged_enough;
  logic        staged_hit;
  logic        start;

  logic        engine_clk;
  logic        engine_idle;
  logic [3:0]  engine_hits;
  logic [2:0]  engine_index;
  logic        engine_bank;
  logic        engine_updated;
  logic        engine_skipped;
  logic        updated;
  logic        skipped;

  logic [3:0]  arrival_valid;
  logic [11:0] arrival_stream;
  logic [3:0]  arrival_bank;
  logic [3:0]  arrival_enough;
  logic [31:0] event_bits;
  logic [3:0]  event_bank;
  logic [3:0]  event_enough;
  logic [31:0] taken_bits;
  logic [3:0]  event_overrun;
  logic [3:0]  overrun_flags;
  logic [2:0]  overrun_count;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0] overruns_next;
  logic [19:0] updates_next;
  logic [19:0] skips_next;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [3:0]  read_request;
  logic [5:0]  read_group;
  logic        read_take;
  logic        read_taken;
  logic        response_valid;
  logic [55:0] response_data;

  logic [3:0]  request_window;
  logic [3:0]  outstanding_window;
  logic [3:0]  transfer_seen;
  logic [3:0]  transfer_window;
  logic [3:0]  engine_load;
  logic [3:0]  window_load;
  logic        window_busy;
  logic        window_held;
  logic [1:0]  engine_lane;
  logic [1:0]  held_panel;
  logic        held_bank;
  logic [2:0]  held_stream;
  logic [5:0]  held_group;

  // --------------------------------------------------------------------------
  // slot events, through two registers because they come from the stations at the partitions;
  // the second holds them as one bit per stream

  always_ff @(posedge clk) begin
    if (!rst_n)
      arrival_valid <= '0;
    else
      arrival_valid <= slot_valid & {4{enable}};
  end

  always_ff @(posedge clk) begin
    arrival_stream <= slot_stream;
    arrival_bank <= slot_bank;
    for (int lane = 0; lane < 4; lane++)
      arrival_enough[lane] <= (slot_groups[6*lane +: 6] >= 6'd2);
  end

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < 32; stream++) begin
      if (!rst_n)
        event_bits[stream] <= 1'b0;
      else
        event_bits[stream] <= arrival_valid[stream / 8] && arrival_stream[3 * (stream / 8) +: 3] == 3'(stream % 8);
    end
    event_bank <= arrival_bank;
    event_enough <= arrival_enough;
  end

  // A second event for a stream that is pending, staged or in the engine counts an overrun;
  // the engine checks its own stream and reports the hit. An event for a staged stream drops
  // the staged entry and sets the stream pending again, like an event for a pending stream, so
  // the stream starts with the newest bank. If the engine takes the staged stream in that
  // cycle, the engine aborts it there.
  assign taken_bits = pending | staged_bits;

  for (genvar lane = 0; lane < 4; lane++) begin : g_event
    assign event_overrun[lane] = |(event_bits[8*lane +: 8] & taken_bits[8*lane +: 8])
                                 || engine_hits[lane];
  end

  assign staged_hit = |(event_bits & staged_bits);

  // An event for the stream under the pointer holds the pick for a cycle, so that the
  // stream starts with the newest bank and the older event counts as an overrun.
  assign pending_free = pending & ~event_bits;
  assign pick = !staged && pending_free[pointer];
  assign start = staged && engine_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      pointer <= '0;
      staged <= 1'b0;
      staged_bits <= '0;
    end else begin
      if (pick)
        pending[pointer] <= 1'b0;
      for (int stream = 0; stream < 32; stream++)
        if (event_bits[stream])
          pending[stream] <= 1'b1;
      if (!pending[pointer] || pick)
        pointer <= pointer + 5'd1;
      if (pick) begin
        staged <= 1'b1;
        staged_bits <= 32'd1 << pointer;
      end else if (staged_hit || start) begin
        staged <= 1'b0;
        staged_bits <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      staged_index <= pointer;
      staged_bank <= pending_bank[pointer];
      staged_enough <= pending_enough[pointer];
    end
  end

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < 32; stream++) begin
      if (event_bits[stream]) begin
        pending_bank[stream] <= event_bank[stream / 8];
        pending_enough[stream] <= event_enough[stream / 8];
      end
    end
  end

  // --------------------------------------------------------------------------
  // counters, wrapping; the overruns of a cycle are counted two cycles later

  // a + b modulo 2^20 as four 5-bit blocks, each summed with and without a carry in
  function automatic logic [19:0] select_sum(input logic [19:0] a, input logic [19:0] b);
    logic [19:0] sum;
    logic        carry;
    logic [5:0]  plain;
    logic [5:0]  carried;
    carry = 1'b0;
    for (int block = 0; block < 4; block++) begin
      plain = {1'b0, a[5*block +: 5]} + {1'b0, b[5*block +: 5]};
      carried = {1'b0, a[5*block +: 5]} + {1'b0, b[5*block +: 5]} + 6'd1;
      sum[5*block +: 5] = carry ? carried[4:0] : plain[4:0];
      carry = carry ? carried[5] : plain[5];
    end
    return sum;
  endfunction

  // the engine's update and skip pulses are registered here too, so they count a cycle late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun_flags <= '0;
      overrun_count <= '0;
      updated <= 1'b0;
      skipped <= 1'b0;
    end else begin
      updated <= engine_updated;
      skipped <= engine_skipped;
      overrun_flags <= event_overrun;
      overrun_count <= 3'(overrun_flags[0]) + 3'(overrun_flags[1])
                       + 3'(overrun_flags[2]) + 3'(overrun_flags[3]);
    end
  end

  assign overruns_next = select_sum(20'(overruns), 20'(overrun_count));
  assign updates_next = select_sum(20'(updates), 20'd1);
  assign skips_next = select_sum(20'(skips), 20'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overruns <= '0;
      updates <= '0;
      skips <= '0;
    end else begin
      overruns <= overruns_next[15:0];
      if (updated)
        updates <= updates_next[15:0];
      if (skipped)
        skips <= skips_next[15:0];
    end
  end

  assign busy = (|arrival_valid) || (|event_bits) || (|pending) || staged || !engine_idle
                || updated || skipped;

  // --------------------------------------------------------------------------
  // estimation engine on the gated clock; the clock also runs in reset so that the
  // engine's synchronous reset takes effect

  clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (busy || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  tracker_engine u_engine (
    .clk            (engine_clk),
    .rst_n          (rst_n),
    .start          (start),
    .start_index    (staged_index),
    .start_bank     (staged_bank),
    .start_enough   (staged_enough),
    .event_bits     (event_bits),
    .gain           (gain[15:0]),
    .idle           (engine_idle),
    .live_hits      (engine_hits),
    .index          (engine_index),
    .bank           (engine_bank),
    .read_request   (read_request),
    .read_group     (read_group),
    .read_take      (read_take),
    .response_valid (response_valid),
    .response_data  (response_data),
    .cb_req_valid   (cb_req_valid),
    .cb_req_ready   (cb_req_ready),
    .cb_req_panel   (cb_req_panel),
    .cb_req_write   (cb_req_write),
    .cb_req_addr    (cb_req_addr),
    .cb_req_wdata   (cb_req_wdata),
    .cb_lock        (cb_lock),
    .cb_rsp_valid   (cb_rsp_valid),
    .cb_rsp_data    (cb_rsp_data),
    .updated        (engine_updated),
    .skipped        (engine_skipped)
  );

  // --------------------------------------------------------------------------
  // accumulator read lanes: one held request register per partition, engine first

  // A request register loads only when empty, which keeps acc_req_ready, from the far
  // stations, out of the load path. The lane is busy until the response anyway, and the
  // next request waits in the register by then.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign engine_load[lane] = read_request[lane] && !acc_req_valid[lane];
    assign window_load[lane] = window_held && held_panel == 2'(lane)
                               && !acc_req_valid[lane] && !read_request[lane];
  end

  // The engine sees the take one cycle late. Its request cannot be taken twice, because the
  // lane register stays full in the cycle after a load.
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_taken <= 1'b0;
    else
      read_taken <= |engine_load;
  end

  assign read_take = read_taken;
  // A window read is taken into a holding register first, with win_req_ready from a register,
  // because the register file lies far away. It has at most one window read outstanding.
  assign win_req_ready = !window_busy;

  always_ff @(posedge clk) begin
    if (win_req_valid && !window_busy) begin
      held_panel <= win_req_panel;
      held_bank <= win_req_bank;
      held_stream <= win_req_stream;
      held_group <= win_req_group;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_req_valid <= '0;
      request_window <= '0;
      outstanding_window <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (engine_load[lane] || window_load[lane])
          acc_req_valid[lane] <= 1'b1;
        else if (acc_req_ready[lane])
          acc_req_valid[lane] <= 1'b0;
        if (engine_load[lane] || window_load[lane])
          request_window[lane] <= window_load[lane];
        if (transfer_seen[lane])
          outstanding_window[lane] <= transfer_window[lane];
      end
    end
  end

  // A transfer is noted one cycle late, because acc_req_ready comes from the far station. The
  // response of a read comes several cycles after its transfer, so the note is in time.
  always_ff @(posedge clk) begin
    if (!rst_n)
      transfer_seen <= '0;
    else
      transfer_seen <= acc_req_valid & acc_req_ready;
    transfer_window <= request_window;
  end

  // the request fields are reset as well, so the partition ports never see unknown values
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_req_bank <= '0;
      acc_req_stream <= '0;
      acc_req_group <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (engine_load[lane]) begin
          acc_req_bank[lane] <= engine_bank;
          acc_req_stream[3*lane +: 3] <= engine_index;
          acc_req_group[6*lane +: 6] <= read_group;
        end else if (window_load[lane]) begin
          acc_req_bank[lane] <= held_bank;
          acc_req_stream[3*lane +: 3] <= held_stream;
          acc_req_group[6*lane +: 6] <= held_group;
        end
      end
    end
  end

  // Responses: the engine reads one lane at a time, the window has one read in flight. The
  // data are taken every cycle from the lane of the last engine read and from the window's
  // lane, which are local registers, so the valid bits from the far stations only reach the
  // two valid registers; a valid word is there in the cycle of its valid bit.
  always_ff @(posedge clk) begin
    if (!rst_n)
      engine_lane <= '0;
    else
      for (int lane = 0; lane < 4; lane++)
        if (engine_load[lane])
          engine_lane <= 2'(lane);
  end

  always_ff @(posedge clk) begin
    response_data <= acc_rsp_data[64*engine_lane +: 56];
    win_rsp_data <= acc_rsp_data[64*held_panel +: 64];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      win_rsp_valid <= 1'b0;
      window_busy <= 1'b0;
      window_held <= 1'b0;
    end else begin
      response_valid <= acc_rsp_valid[engine_lane] && !outstanding_window[engine_lane];
      win_rsp_valid <= |(acc_rsp_valid & outstanding_window);
      if (win_req_valid && !window_busy)
        window_busy <= 1'b1;
      else if (|(acc_rsp_valid & outstanding_window))
        window_busy <= 1'b0;
      if (win_req_valid && !window_busy)
        window_held <= 1'b1;
      else if (|window_load)
        window_held <= 1'b0;
    end
  end

endmodule
