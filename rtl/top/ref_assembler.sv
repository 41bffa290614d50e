// Reference PRB assembler for one pair of reference store banks.
// It follows the capture's beat stream, collects each PRB's seven 32-bit words and writes every
// PRB of its own two banks (bank = PRB mod 4) with its tag, one cycle after the beat that
// completes it. Sections that the capture does not take are parsed and dropped.
module ref_assembler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pair,

  // beat stream and section decision from the capture
  input  logic         beat_valid,
  input  logic         beat_last,
  input  logic [63:0]  beat_data,
  input  logic         expect_header,
  input  logic         section_capture,
  input  logic [1:0]   section_region,

  // store write
  output logic         write_valid,
  output logic         write_bank,
  output logic [7:0]   write_addr,
  output logic [255:0] write_data
);

  logic        in_section;
  logic [2:0]  fill;
  logic [31:0] words [6];
  logic [8:0]  prb;
  logic [8:0]  left;
  logic [7:0]  slot;
  logic [3:0]  symbol;

  logic        header;
  logic        payload;
  logic        complete;
  logic [31:0] low;
  logic [31:0] high;

  assign header = beat_valid && expect_header;
  assign payload = beat_valid && !expect_header && in_section;
  assign complete = payload && (fill == 3'd5 || fill == 3'd6);
  assign low = beat_data[31:0];
  assign high = beat_data[63:32];

  // section state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_section <= 1'b0;
      fill <= 3'd0;
    end else if (header) begin
      in_section <= !beat_last;
      fill <= 3'd0;
    end else if (payload) begin
      in_section <= !beat_last;
      if (fill == 3'd5) begin
        fill <= 3'd0;
      end else if (fill == 3'd6) begin
        fill <= 3'd1;
      end else begin
        fill <= fill + 3'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      slot <= beat_data[15:8];
      symbol <= beat_data[19:16];
      prb <= beat_data[40:32];
      left <= beat_data[56:48];
    end else if (complete && left != 9'd0) begin
      prb <= prb + 9'd1;
      left <= left - 9'd1;
    end
  end

  // word buffer
  always_ff @(posedge clk) begin
    for (int k = 0; k < 6; k++) begin
      if (payload && fill == 3'd6 && k == 0) begin
        words[k] <= high;
      end else if (payload && fill < 3'd5 && 3'(k) == fill) begin
        words[k] <= low;
      end else if (payload && fill < 3'd5 && 3'(k) == fill + 3'd1) begin
        words[k] <= high;
      end
    end
  end

  // PRB of 28 bytes: byte 0 in the low byte of word 0
  logic [223:0] bytes;

  always_comb begin
    if (fill == 3'd5) begin
      bytes = {high, low, words[4], words[3], words[2], words[1], words[0]};
    end else begin
      bytes = {low, words[5], words[4], words[3], words[2], words[1], words[0]};
    end
  end

  logic [215:0] mant;

  always_comb begin
    for (int n = 1; n < 28; n++) begin
      mant[8*(27-n) +: 8] = bytes[8*n +: 8];
    end
  end

  // store write
  // The section's region is copied here, a cycle after its header, so that the address adder
  // works from registers beside it. The first write of a section comes several beats later.
  logic [1:0] region;
  logic [7:0] base;

  always_ff @(posedge clk) begin
    region <= section_region;
  end

  always_comb begin
    case (region)
      2'd1: base = 8'd69;
      2'd2: base = 8'd138;
      default: base = 8'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= complete && section_capture && left != 9'd0 && prb[1] == pair;
    end
  end

  // only the fields of the word are registered, its constant bits are added after
  logic [20:0]  write_tag;
  logic [3:0]   write_exponent;
  logic [215:0] write_mant;

  always_ff @(posedge clk) begin
    write_bank <= prb[0];
    write_addr <= base + {1'b0, prb[8:2]};
    write_tag <= {slot, symbol, prb};
    write_exponent <= bytes[3:0];
    write_mant <= mant;
  end

  assign write_data = {1'b1, 9'b0, write_tag, 1'b0, 4'b0, write_exponent, write_mant};

endmodule
