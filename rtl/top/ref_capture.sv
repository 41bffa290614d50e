// Reference capture: takes the selected panel's beat stream one register after its port
// handshake, checks each header and decides which sections of the reference stream are kept.
// Every kept {slot, symbol} gets a region of the store (three regions, allocated in turn), and
// the two assemblers write the PRBs. A selection change waits for the old stream's next slot,
// then realigns on the new panel and starts at the new stream's first complete slot.
module ref_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // beats at the partition ingress ports, lane j = panel j
  input  logic [3:0]   beat_valid,
  input  logic [3:0]   beat_last,
  input  logic [255:0] beat_data,

  // requested selection from REF_SEL
  input  logic [1:0]   select_panel,
  input  logic [2:0]   select_stream,

  // region table
  output logic [2:0]   region_valid,
  output logic [23:0]  region_slot,
  output logic [11:0]  region_symbol,

  // store writes, one port per bank pair
  output logic [1:0]   write_valid,
  output logic [1:0]   write_bank,
  output logic [15:0]  write_addr,
  output logic [511:0] write_data,

  // status
  output logic [1:0]   active_panel,
  output logic [2:0]   active_stream,
  output logic         capture_active,
  output logic [15:0]  order_errors
);

  localparam logic [1:0] MODE_CAPTURE = 2'd0;
  localparam logic [1:0] MODE_FIRST = 2'd1;
  localparam logic [1:0] MODE_WAIT = 2'd2;

  logic [1:0]  mode;
  logic [1:0]  tap_panel;
  logic [2:0]  tap_stream;
  logic [1:0]  request_panel;
  logic        expect_header;
  logic        slot_known;
  logic [7:0]  current_slot;
  logic [7:0]  first_slot;
  logic        switch_now;

  // beat stream of the active panel, in two registers
  // The first takes the beat from its station and the second holds it for the header logic
  // below, with the header checks made on the way. A selection change drops the beats of the
  // old panel in both, so the stream comparison made on the way never meets one of them.
  logic        early_valid;
  logic        early_last;
  logic [63:0] early_data;
  logic        tap_valid;
  logic        tap_last;
  logic [63:0] tap_data;
  logic        header_ok;
  logic        header_selected;

  // The beat that enters the first register as the selection changes is still from the old
  // panel, so the second register drops it a cycle later. The first register's lane is chosen
  // by a one-hot copy of tap_panel, which keeps its 66 selects off the control state.
  logic [3:0] lane;
  logic       switched;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane <= 4'b0001;
      early_valid <= 1'b0;
      tap_valid <= 1'b0;
      switched <= 1'b0;
    end else begin
      if (switch_now) begin
        lane <= 4'b0001 << request_panel;
      end
      early_valid <= |(beat_valid & lane);
      tap_valid <= early_valid && !switch_now && !switched;
      switched <= switch_now;
    end
  end

  logic        lane_last;
  logic [63:0] lane_data;

  always_comb begin
    lane_last = 1'b0;
    lane_data = 64'd0;
    for (int j = 0; j < 4; j++) begin
      lane_last = lane_last | (lane[j] & beat_last[j]);
      lane_data = lane_data | ({64{lane[j]}} & beat_data[64*j +: 64]);
    end
  end

  logic [9:0] early_end;

  assign early_end = {1'b0, early_data[40:32]} + {1'b0, early_data[56:48]};

  always_ff @(posedge clk) begin
    early_last <= lane_last;
    early_data <= lane_data;
    tap_last <= early_last;
    tap_data <= early_data;
    header_ok <= early_data[7:3] == 5'd0
                 && early_data[19:16] <= 4'd13
                 && early_data[56:48] != 9'd0
                 && early_end <= 10'd273;
    header_selected <= early_data[2:0] == tap_stream;
  end

  // header fields and checks
  logic       header;
  logic [7:0] header_slot;
  logic [3:0] header_symbol;

  assign header = tap_valid && expect_header;
  assign header_slot = tap_data[15:8];
  assign header_symbol = tap_data[19:16];

  // selection
  // The requested selection is copied here, and whether it differs from the active one is kept
  // in a register of its own, so that neither comparison lies in the loop from one header to
  // the next.
  logic [2:0] request_stream;
  logic       pending;
  logic       reference_header;
  logic       take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_panel <= 2'd0;
      request_stream <= 3'd0;
      pending <= 1'b0;
    end else begin
      request_panel <= select_panel;
      request_stream <= select_stream;
      if (switch_now) begin
        pending <= select_panel != request_panel || select_stream != request_stream;
      end else begin
        pending <= select_panel != tap_panel || select_stream != tap_stream;
      end
    end
  end

  assign reference_header = header && header_ok && header_selected;
  assign switch_now = pending
                      && (!slot_known || (reference_header && header_slot != current_slot));

  always_comb begin
    take = 1'b0;
    if (reference_header && !switch_now) begin
      if (mode == MODE_CAPTURE) begin
        take = 1'b1;
      end else if (mode == MODE_WAIT) begin
        take = header_slot != first_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= MODE_CAPTURE;
      expect_header <= 1'b0;
      slot_known <= 1'b0;
      tap_panel <= 2'd0;
      tap_stream <= 3'd0;
    end else if (switch_now) begin
      mode <= MODE_FIRST;
      expect_header <= 1'b0;
      slot_known <= 1'b0;
      tap_panel <= request_panel;
      tap_stream <= request_stream;
    end else begin
      if (tap_valid) begin
        expect_header <= tap_last;
      end
      if (take) begin
        mode <= MODE_CAPTURE;
        slot_known <= 1'b1;
      end else if (reference_header && mode == MODE_FIRST) begin
        mode <= MODE_WAIT;
      end
    end
  end

  // header copies, clocked only on a header
  // current_slot only matters once a header has been taken, so every reference header may load it.
  logic header_clk;

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (reference_header) begin
      current_slot <= header_slot;
    end
    if (reference_header && mode == MODE_FIRST) begin
      first_slot <= header_slot;
    end
  end

  // status, from copies so that the register file's read mux stays off the control state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_panel <= 2'd0;
      active_stream <= 3'd0;
      capture_active <= 1'b0;
    end else begin
      active_panel <= tap_panel;
      active_stream <= tap_stream;
      capture_active <= mode == MODE_CAPTURE && slot_known;
    end
  end

  // region table
  // A new region is written one cycle after its header, from a copy of the header fields, so the
  // late take decision drives only a few enables. Until then the entry reads as invalid, and a
  // header in the very next cycle is compared with the copy instead.
  logic [2:0] region_match;
  logic [1:0] region_next;
  logic [1:0] section_region;
  logic       section_capture;
  logic       allocate;
  logic       commit;
  logic [1:0] commit_region;
  logic [7:0] candidate_slot;
  logic [3:0] candidate_symbol;
  logic       candidate_match;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      region_match[r] = region_valid[r]
                        && region_slot[8*r +: 8] == header_slot
                        && region_symbol[4*r +: 4] == header_symbol;
    end
  end

  assign candidate_match = commit
                           && candidate_slot == header_slot
                           && candidate_symbol == header_symbol;
  assign allocate = take && region_match == 3'b0 && !candidate_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_valid <= 3'b0;
      region_next <= 2'd0;
      section_capture <= 1'b0;
      commit <= 1'b0;
    end else begin
      if (header || switch_now) begin
        section_capture <= take;
      end
      commit <= allocate;
      if (commit) begin
        region_valid[commit_region] <= 1'b1;
      end
      if (allocate) begin
        region_valid[region_next] <= 1'b0;
        region_next <= region_next == 2'd2 ? 2'd0 : region_next + 2'd1;
      end
    end
  end

  always_ff @(posedge header_clk) begin
    candidate_slot <= header_slot;
    candidate_symbol <= header_symbol;
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      commit_region <= region_next;
    end
  end

  // region entries, one clock gate each
  for (genvar r = 0; r < 3; r++) begin : g_region
    logic region_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (commit && commit_region == 2'(r)),
      .test_enable (scan_en),
      .gated_clk   (region_clk)
    );

    logic [7:0] slot;
    logic [3:0] symbol;

    always_ff @(posedge region_clk) begin
      slot <= candidate_slot;
      symbol <= candidate_symbol;
    end

    assign region_slot[8*r +: 8] = slot;
    assign region_symbol[4*r +: 4] = symbol;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      if (region_match[0]) begin
        section_region <= 2'd0;
      end else if (region_match[1]) begin
        section_region <= 2'd1;
      end else if (region_match[2]) begin
        section_region <= 2'd2;
      end else if (candidate_match) begin
        section_region <= commit_region;
      end else begin
        section_region <= region_next;
      end
    end
  end

  // order errors: a new symbol of the reference panel that opens with another stream
  logic       previous_known;
  logic [7:0] previous_slot;
  logic [3:0] previous_symbol;
  logic       order_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_known <= 1'b0;
      order_error <= 1'b0;
      order_errors <= 16'd0;
    end else begin
      if (switch_now) begin
        previous_known <= 1'b0;
      end else if (header && header_ok) begin
        previous_known <= 1'b1;
      end
      order_error <= header && header_ok && previous_known && !header_selected
                     && (header_slot != previous_slot || header_symbol != previous_symbol);
      if (order_error && order_errors != 16'hFFFF) begin
        order_errors <= order_errors + 16'd1;
      end
    end
  end

  always_ff @(posedge header_clk) begin
    if (header_ok) begin
      previous_slot <= header_slot;
      previous_symbol <= header_symbol;
    end
  end

  // assemblers, one beside each bank pair
  ref_assembler u_assembler_low (
    .clk             (clk),
    .rst_n           (rst_n),
    .pair            (1'b0),
    .beat_valid      (tap_valid),
    .beat_last       (tap_last),
    .beat_data       (tap_data),
    .expect_header   (expect_header),
    .section_capture (section_capture),
    .section_region  (section_region),
    .write_valid     (write_valid[0]),
    .write_bank      (write_bank[0]),
    .write_addr      (write_addr[7:0]),
    .write_data      (write_data[255:0])
  );

  ref_assembler u_assembler_high (
    .clk             (clk),
    .rst_n           (rst_n),
    .pair            (1'b1),
    .beat_valid      (tap_valid),
    .beat_last       (tap_last),
    .beat_data       (tap_data),
    .expect_header   (expect_header),
    .section_capture (section_capture),
    .section_region  (section_region),
    .write_valid     (write_valid[1]),
    .write_bank      (write_bank[1]),
    .write_addr      (write_addr[15:8]),
    .write_data      (write_data[511:256])
  );

endmodule
