// Reference store: four banks of one 256x256 SRAM each, bank = PRB mod 4, word =
// region * 69 + PRB / 4. A fetch arrives with its region already looked up by the panel
// station and waits in the partition's request slot until its bank is free; capture writes go
// first, partitions take turns. After the core reset every bank's 207 used words are written
// with an empty tag.
module ref_store (
  input  logic         clk,
  input  logic         rst_n,

  // capture writes, one port per bank pair
  input  logic [1:0]   write_valid,
  input  logic [1:0]   write_bank,
  input  logic [15:0]  write_addr,
  input  logic [511:0] write_data,

  // fetches from the panel stations
  input  logic [3:0]   fetch_valid,
  input  logic [3:0]   fetch_found,
  input  logic [7:0]   fetch_region,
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

  // word address of arriving fetches
  logic [3:0]  new_found;
  logic [31:0] new_addr;
  logic [83:0] new_tag;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [7:0] quarter;
      quarter = {1'b0, fetch_prb[9*j+2 +: 7]};
      new_found[j] = fetch_found[j];
      case (fetch_region[2*j +: 2])
        2'd1: new_addr[8*j +: 8] = quarter + 8'd69;
        2'd2: new_addr[8*j +: 8] = quarter + 8'd138;
        default: new_addr[8*j +: 8] = quarter;
      endcase
      new_tag[21*j +: 21] = {fetch_slot[8*j +: 8], fetch_symbol[4*j +: 4], fetch_prb[9*j +: 9]};
    end
  end

  // request slots, one per partition
  logic [3:0]  slot_valid;
  logic [3:0]  slot_found;
  logic [7:0]  slot_bank;
  logic [31:0] slot_addr;
  logic [83:0] slot_tag;

  logic [3:0]  request_valid;
  logic [3:0]  request_found;
  logic [7:0]  request_bank;
  logic [31:0] request_addr;
  logic [83:0] request_tag;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      request_valid[j] = slot_valid[j] || fetch_valid[j];
      if (slot_valid[j]) begin
        request_found[j] = slot_found[j];
        request_bank[2*j +: 2] = slot_bank[2*j +: 2];
        request_addr[8*j +: 8] = slot_addr[8*j +: 8];
        request_tag[21*j +: 21] = slot_tag[21*j +: 21];
      end else begin
        request_found[j] = new_found[j];
        request_bank[2*j +: 2] = fetch_prb[9*j +: 2];
        request_addr[8*j +: 8] = new_addr[8*j +: 8];
        request_tag[21*j +: 21] = new_tag[21*j +: 21];
      end
    end
  end

  // bank arbiters
  logic [15:0] grant;
  logic [3:0]  granted;
  logic [15:0] first;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic         write;
    logic [3:0]   want;
    logic [3:0]   pick;
    logic [7:0]   addr;
    logic [7:0]   grant_addr;
    logic         grant_found;
    logic [20:0]  grant_tag;
    logic [255:0] wdata;

    assign write = scrub_active || (write_valid[b / 2] && write_bank[b / 2] == 1'(b % 2));

    always_comb begin
      for (int j = 0; j < 4; j++) begin
        want[j] = request_valid[j] && request_bank[2*j +: 2] == 2'(b);
      end
    end

    // round robin: one fixed order per starting partition, chosen by the one-hot first
    always_comb begin
      pick = 4'b0;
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
        pick = pick | ({4{first[4*b + start]}} & order_pick);
      end
      pick = pick & {4{!write}};
    end

    assign grant[4*b +: 4] = pick;

    always_comb begin
      grant_addr = 8'd0;
      grant_found = 1'b0;
      grant_tag = 21'd0;
      for (int j = 0; j < 4; j++) begin
        grant_addr = grant_addr | ({8{pick[j]}} & request_addr[8*j +: 8]);
        grant_found = grant_found | (pick[j] & request_found[j]);
        grant_tag = grant_tag | ({21{pick[j]}} & request_tag[21*j +: 21]);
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
      .ce    (write || pick != 4'b0),
      .we    (write),
      .addr  (addr),
      .wdata (wdata),
      .rdata (read_data[256*b +: 256])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_select[4*b +: 4] <= 4'b0;
        first[4*b +: 4] <= 4'b0001;
      end else begin
        read_select[4*b +: 4] <= pick;
        if (pick != 4'b0) begin
          first[4*b +: 4] <= {pick[2:0], pick[3]};
        end
      end
    end

    always_ff @(posedge clk) begin
      read_found[b] <= grant_found;
      read_tag[21*b +: 21] <= grant_tag;
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      granted[j] = grant[j] || grant[4 + j] || grant[8 + j] || grant[12 + j];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 4'b0;
    end else begin
      slot_valid <= request_valid & ~granted;
    end
  end

  // an empty slot follows the station, so the late fetch_valid only reaches the arbiters
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (!slot_valid[j]) begin
        slot_found[j] <= new_found[j];
        slot_bank[2*j +: 2] <= fetch_prb[9*j +: 2];
        slot_addr[8*j +: 8] <= new_addr[8*j +: 8];
        slot_tag[21*j +: 21] <= new_tag[21*j +: 21];
      end
    end
  end

endmodule
