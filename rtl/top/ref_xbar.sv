// Reference crossbar: registers each bank's read data at the SRAM, with the check of the word's
// tag against the fetch, and selects the bank for the requesting partition into a second register.
module ref_xbar (
  input  logic          clk,
  input  logic          rst_n,

  // per bank, in the cycle after the SRAM access
  input  logic [1023:0] read_data,
  input  logic [15:0]   read_select,
  input  logic [3:0]    read_found,
  input  logic [83:0]   read_tag,

  // per partition, to the panel stations
  output logic [3:0]    rsp_valid,
  output logic [3:0]    rsp_hit,
  output logic [1023:0] rsp_data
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
  logic [1023:0] bank_data;
  logic [15:0]   bank_select;
  logic [3:0]    bank_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_select <= 16'b0;
    end else begin
      bank_select <= read_select;
    end
  end

  always_ff @(posedge clk) begin
    bank_data <= read_data;
    bank_hit <= read_hit;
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
  logic [1023:0] select_data;

  always_comb begin
    select_hit = 4'b0;
    select_data = 1024'b0;
    for (int j = 0; j < 4; j++) begin
      for (int b = 0; b < 4; b++) begin
        select_hit[j] = select_hit[j] | (pick[4*j + b] & bank_hit[b]);
        select_data[256*j +: 256] = select_data[256*j +: 256]
                                    | ({256{pick[4*j + b]}} & bank_data[256*b +: 256]);
      end
    end
  end

  always_ff @(posedge clk) begin
    rsp_hit <= select_hit;
    rsp_data <= select_data;
  end

endmodule
