// Reference crossbar: registers each bank's read data at the SRAM, with the check of the word's
// tag against the fetch, and selects the bank for the requesting partition into a second register.
// The tag is checked on the SRAM output, so both registers carry the word's sample bits [215:0]
// and the hit bit only.
module ref_xbar (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // per bank, in the cycle after the SRAM access
  input  logic [1023:0] read_data,
  input  logic [15:0]   read_select,
  input  logic [3:0]    read_found,
  input  logic [83:0]   read_tag,

  // per partition, to the panel stations
  output logic [3:0]    rsp_valid,
  output logic [3:0]    rsp_hit,
  output logic [863:0]  rsp_data
);

  // tag check at the SRAM output: valid bit, then {slot, symbol, prb}
  // The fetch's tag is registered beside the SRAM with the read, so the check stays there.
  logic [3:0] read_hit;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_hit[b] = read_found[b]
                    && read_data[256*b + 255]
                    && read_data[256*b + 225 +: 21] == read_tag[21*b +: 21];
    end
  end

  // SRAM output registers
  logic [863:0]  bank_data;
  logic [15:0]   bank_select;
  logic [3:0]    bank_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_select <= 16'b0;
    end else begin
      bank_select <= read_select;
    end
  end

  // Each bank's data and hit are loaded only when the bank is read. The select registers pass a
  // bank's word on only while its bank_select bits are set, and those are loaded at the same edge,
  // so a bank that was not read holds a stale word that nothing selects.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic bank_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (|read_select[4*b +: 4]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    logic [215:0] data;
    logic         hit;

    always_ff @(posedge bank_clk) begin
      data <= read_data[256*b +: 216];
      hit <= read_hit[b];
    end

    assign bank_data[216*b +: 216] = data;
    assign bank_hit[b] = hit;
  end

  // select registers
  logic [15:0] pick;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int b = 0; b < 4; b++) begin
        pick[4*j + b] = bank_select[4*b + j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 4'b0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        rsp_valid[j] <= |pick[4*j +: 4];
      end
    end
  end

  logic [3:0]    select_hit;
  logic [863:0]  select_data;

  always_comb begin
    select_hit = 4'b0;
    select_data = 864'b0;
    for (int j = 0; j < 4; j++) begin
      for (int b = 0; b < 4; b++) begin
        select_hit[j] = select_hit[j] | (pick[4*j + b] & bank_hit[b]);
        select_data[216*j +: 216] = select_data[216*j +: 216]
                                    | ({216{pick[4*j + b]}} & bank_data[216*b +: 216]);
      end
    end
  end

  // A partition's response registers take the zero that follows a response, so they are
  // clocked while it has a pick, in the cycle after one, and from reset to the first cycle after
  // it. Without the last term a one-cycle reset could leave a stale word in place of zero.
  logic reset_tail;

  always_ff @(posedge clk) begin
    reset_tail <= !rst_n;
  end

  for (genvar j = 0; j < 4; j++) begin : g_response
    logic response_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (|pick[4*j +: 4] || rsp_valid[j] || !rst_n || reset_tail),
      .test_enable (scan_en),
      .gated_clk   (response_clk)
    );

    logic [215:0] data;
    logic         hit;

    always_ff @(posedge response_clk) begin
      data <= select_data[216*j +: 216];
      hit <= select_hit[j];
    end

    assign rsp_data[216*j +: 216] = data;
    assign rsp_hit[j] = hit;
  end

endmodule
