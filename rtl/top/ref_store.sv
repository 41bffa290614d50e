// Reference store: four banks of one 256x256 SRAM each, bank = PRB mod 4, word =
// region * 69 + PRB / 4. A fetch comes from the panel station as the partition sent it. The
// request stage beside the store looks up its region and keeps the result, with the tag, until
// the response has left; capture writes go first, partitions take turns. After the core reset
// every bank's 207 used words are written with an empty tag.
module ref_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // capture writes, one port per bank pair
  input  logic [1:0]   write_valid,
  input  logic [1:0]   write_bank,
  input  logic [15:0]  write_addr,
  input  logic [511:0] write_data,

  // region table
  input  logic [2:0]   region_valid,
  input  logic [23:0]  region_slot,
  input  logic [11:0]  region_symbol,

  // fetches from the panel stations
  input  logic [3:0]   fetch_valid,
  input  logic [31:0]  fetch_slot,
  input  logic [15:0]  fetch_symbol,
  input  logic [35:0]  fetch_prb,

  // read data and its request, per bank, in the cycle after the SRAM access
  output logic [1023:0] read_data,
  output logic [15:0]  read_select,
  output logic [3:0]   read_found,
  output logic [83:0]  read_tag,

  output logic         scrub_done
);

  localparam int USED_WORDS = 207;

  // scrub
  logic [7:0] scrub_addr;
  logic       scrub_active;

  assign scrub_active = !scrub_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_addr <= 8'd0;
      scrub_done <= 1'b0;
    end else if (scrub_active) begin
      scrub_addr <= scrub_addr + 8'd1;
      scrub_done <= scrub_addr == 8'(USED_WORDS - 1);
    end
  end

  // request stage: region lookup
  // The lookup only finds the region, one-hot. The word addresses of the second and third
  // region are formed beside it from the PRB alone, and the bank picks among all of them.
  logic [3:0]  lookup_found;
  logic [11:0] lookup_base;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [2:0] match;
      for (int r = 0; r < 3; r++) begin
        match[r] = region_valid[r]
                   && region_slot[8*r +: 8] == fetch_slot[8*j +: 8]
                   && region_symbol[4*r +: 4] == fetch_symbol[4*j +: 4];
      end
      lookup_found[j] = match != 3'b0;
      lookup_base[3*j +: 3] = {match[2], match[1], !match[2] && !match[1]};
    end
  end

  // The station holds each fetch until the partition sends the next one, which comes only after
  // the response, so these follow it without an enable.
  logic [3:0]  request_found;
  logic [11:0] request_base;
  logic [83:0] request_tag;
  logic [31:0] request_second;
  logic [31:0] request_third;

  always_ff @(posedge clk) begin
    request_found <= lookup_found;
    request_base <= lookup_base;
    for (int j = 0; j < 4; j++) begin
      request_tag[21*j +: 21] <= {fetch_slot[8*j +: 8], fetch_symbol[4*j +: 4],
                                  fetch_prb[9*j +: 9]};
      request_second[8*j +: 8] <= {1'b0, fetch_prb[9*j+2 +: 7]} + 8'd69;
      request_third[8*j +: 8] <= {1'b0, fetch_prb[9*j+2 +: 7]} + 8'd138;
    end
  end

  // The read tag registers below hold zero but for a read, so they are clocked only for a read,
  // in the cycle after it and from reset to the first cycle after it.
  logic reset_tail;

  always_ff @(posedge clk) begin
    reset_tail <= !rst_n;
  end

  // bank arbiters
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic         write;
    logic [3:0]   want;
    logic [3:0]   first;
    logic [3:0]   turn;
    logic [3:0]   pick;
    logic [7:0]   grant_addr;
    logic [7:0]   addr;
    logic [255:0] wdata;

    assign write = scrub_active || (write_valid[b / 2] && write_bank[b / 2] == 1'(b % 2));

    // a partition's fetch waits here, beside its bank, until it is served
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        want <= 4'b0;
      end else begin
        for (int j = 0; j < 4; j++) begin
          if (fetch_valid[j] && fetch_prb[9*j +: 2] == 2'(b)) begin
            want[j] <= 1'b1;
          end else if (pick[j]) begin
            want[j] <= 1'b0;
          end
        end
      end
    end

    // round robin: one fixed order per starting partition, chosen by the one-hot first
    // The address is formed from the partition whose turn it is, because a write overrides it
    // anyway, and only the served pick waits for the write decision.
    always_comb begin
      turn = 4'b0;
      for (int start = 0; start < 4; start++) begin
        logic [3:0] order_pick;
        logic       taken;
        order_pick = 4'b0;
        taken = 1'b0;
        for (int step = 0; step < 4; step++) begin
          if (want[(start + step) % 4] && !taken) begin
            order_pick[(start + step) % 4] = 1'b1;
            taken = 1'b1;
          end
        end
        turn = turn | ({4{first[start]}} & order_pick);
      end
    end

    assign pick = turn & {4{!write}};

    // the word of the partition in turn, with its region chosen here and not before
    always_comb begin
      grant_addr = 8'd0;
      for (int j = 0; j < 4; j++) begin
        grant_addr = grant_addr
                     | ({8{turn[j] & request_base[3*j]}} & {1'b0, request_tag[21*j + 2 +: 7]})
                     | ({8{turn[j] & request_base[3*j + 1]}} & request_second[8*j +: 8])
                     | ({8{turn[j] & request_base[3*j + 2]}} & request_third[8*j +: 8]);
      end
    end

    assign addr = scrub_active ? scrub_addr
                  : write ? write_addr[8*(b / 2) +: 8]
                  : grant_addr;

    // an empty tag during the scrub; the rest of a scrubbed word is never used
    assign wdata = {write_data[256*(b / 2) + 224 +: 32] & {32{!scrub_active}},
                    write_data[256*(b / 2) +: 224]};

    sram_256x256 u_sram (
      .clk   (clk),
      .ce    (write || turn != 4'b0),
      .we    (write),
      .addr  (addr),
      .wdata (wdata),
      .rdata (read_data[256*b +: 256])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_select[4*b +: 4] <= 4'b0;
        first <= 4'b0001;
      end else begin
        read_select[4*b +: 4] <= pick;
        if (pick != 4'b0) begin
          first <= {pick[2:0], pick[3]};
        end
      end
    end

    // the served partition's region and tag, registered beside the SRAM with its read
    logic        served_found;
    logic [20:0] served_tag;

    always_comb begin
      served_found = 1'b0;
      served_tag = 21'd0;
      for (int j = 0; j < 4; j++) begin
        served_found = served_found | (pick[j] & request_found[j]);
        served_tag = served_tag | ({21{pick[j]}} & request_tag[21*j +: 21]);
      end
    end

    logic read_clk;

    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (pick != 4'b0 || read_select[4*b +: 4] != 4'b0 || !rst_n || reset_tail),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    logic        found;
    logic [20:0] tag;

    always_ff @(posedge read_clk) begin
      found <= served_found;
      tag <= served_tag;
    end

    assign read_found[b] = found;
    assign read_tag[21*b +: 21] = tag;
  end

endmodule
