// Slot tracker: turns each closed bank's group sums into new ramp coefficients
// Slot events set a pending flag per stream (panel * 8 + stream). A scan pointer hands
// pending streams one at a time to the estimation engine, which runs on a gated clock.
// This level also owns the four accumulator read lanes, which it shares between the
// engine (first) and the register window, and the event counters.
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
  logic [4:0]  pointer;
  logic        pointer_hit;
  logic        start;

  logic        engine_clk;
  logic        engine_idle;
  logic        engine_live;
  logic [4:0]  engine_index;
  logic        engine_bank;
  logic        engine_updated;
  logic        engine_skipped;
  logic        abort;

  logic [3:0]  event_valid;
  logic [4:0]  event_index [4];
  logic [3:0]  event_overrun;
  logic [3:0]  event_abort;
  logic [2:0]  overrun_count;

  logic        read_valid;
  logic [5:0]  read_group;
  logic        read_take;
  logic        response_valid;
  logic [55:0] response_data;

  logic [3:0]  request_window;
  logic [3:0]  outstanding_window;
  logic [3:0]  loadable;
  logic [3:0]  engine_load;
  logic [3:0]  window_load;
  logic        window_busy;

  // --------------------------------------------------------------------------
  // slot events

  for (genvar lane = 0; lane < 4; lane++) begin : g_event
    assign event_valid[lane] = enable && slot_valid[lane];
    assign event_index[lane] = {2'(lane), slot_stream[3*lane +: 3]};
    assign event_abort[lane] = event_valid[lane] && engine_live && engine_index == event_index[lane];
    assign event_overrun[lane] = event_abort[lane] || (event_valid[lane] && pending[event_index[lane]]);
  end

  assign abort = |event_abort;
  assign overrun_count = 3'(event_overrun[0]) + 3'(event_overrun[1])
                       + 3'(event_overrun[2]) + 3'(event_overrun[3]);

  // An event for the stream under the pointer holds the pick for a cycle, so that the
  // stream starts with the newest bank and the older event counts as an overrun.
  assign pointer_hit = (event_valid[0] && event_index[0] == pointer)
                    || (event_valid[1] && event_index[1] == pointer)
                    || (event_valid[2] && event_index[2] == pointer)
                    || (event_valid[3] && event_index[3] == pointer);
  assign start = engine_idle && pending[pointer] && !pointer_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      pointer <= '0;
    end else begin
      if (start)
        pending[pointer] <= 1'b0;
      for (int lane = 0; lane < 4; lane++)
        if (event_valid[lane])
          pending[event_index[lane]] <= 1'b1;
      if (!pending[pointer] || start)
        pointer <= pointer + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (event_valid[lane]) begin
        pending_bank[event_index[lane]] <= slot_bank[lane];
        pending_enough[event_index[lane]] <= (slot_groups[6*lane +: 6] >= 6'd2);
      end
    end
  end

  // --------------------------------------------------------------------------
  // counters, wrapping

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overruns <= '0;
      updates <= '0;
      skips <= '0;
    end else begin
      overruns <= overruns + 16'(overrun_count);
      if (engine_updated)
        updates <= updates + 16'd1;
      if (engine_skipped)
        skips <= skips + 16'd1;
    end
  end

  assign busy = (|pending) || !engine_idle;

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
    .start_index    (pointer),
    .start_bank     (pending_bank[pointer]),
    .start_enough   (pending_enough[pointer]),
    .abort          (abort),
    .gain           (gain[15:0]),
    .idle           (engine_idle),
    .live           (engine_live),
    .index          (engine_index),
    .bank           (engine_bank),
    .read_valid     (read_valid),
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

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign loadable[lane] = !acc_req_valid[lane] || acc_req_ready[lane];
    assign engine_load[lane] = read_valid && engine_index[4:3] == 2'(lane) && loadable[lane];
    assign window_load[lane] = win_req_valid && !window_busy && win_req_panel == 2'(lane)
                               && loadable[lane]
                               && !(read_valid && engine_index[4:3] == 2'(lane));
  end

  assign read_take = |engine_load;
  assign win_req_ready = |window_load;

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
        if (acc_req_valid[lane] && acc_req_ready[lane])
          outstanding_window[lane] <= request_window[lane];
      end
    end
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
          acc_req_stream[3*lane +: 3] <= engine_index[2:0];
          acc_req_group[6*lane +: 6] <= read_group;
        end else if (window_load[lane]) begin
          acc_req_bank[lane] <= win_req_bank;
          acc_req_stream[3*lane +: 3] <= win_req_stream;
          acc_req_group[6*lane +: 6] <= win_req_group;
        end
      end
    end
  end

  // responses: the engine reads one lane at a time, the window has one read in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      win_rsp_valid <= 1'b0;
      window_busy <= 1'b0;
    end else begin
      response_valid <= |(acc_rsp_valid & ~outstanding_window);
      win_rsp_valid <= |(acc_rsp_valid & outstanding_window);
      if (win_req_ready)
        window_busy <= 1'b1;
      else if (|(acc_rsp_valid & outstanding_window))
        window_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (acc_rsp_valid[lane] && !outstanding_window[lane])
        response_data <= acc_rsp_data[64*lane +: 56];
      if (acc_rsp_valid[lane] && outstanding_window[lane])
        win_rsp_data <= acc_rsp_data[64*lane +: 64];
    end
  end

endmodule
