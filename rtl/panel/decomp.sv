// PRB decompression and subcarrier serializer.
// We take a PRB with its reference mantissas and send its 12 subcarriers on 12 consecutive cycles.
// The mantissas wait in a shift register that moves one subcarrier up every cycle, so no wide
// select is needed. A new PRB is taken in the cycle that subcarrier 11 is selected, which keeps
// PRBs back to back.
module decomp
  import dpa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic prb_valid,
  output logic prb_ready,
  input  prb_t prb,
  input  logic [215:0] ref_mant,
  input  logic ref_hit,
  output logic sample_valid,
  output sample_t sample
);

  localparam int PAIR = 18;
  localparam int REST = 11 * PAIR;

  logic accept;
  logic select_valid;
  logic [3:0] select_sc;
  logic [REST-1:0] data_rest;
  logic [REST-1:0] ref_rest;
  logic signed [8:0] select_i;
  logic signed [8:0] select_q;
  logic signed [8:0] select_ref_i;
  logic signed [8:0] select_ref_q;
  logic [3:0] held_exponent;
  logic [2:0] held_stream;
  logic [7:0] held_slot;
  logic [3:0] held_symbol;
  logic [8:0] held_prb;
  logic held_parity;
  logic held_slot_open;
  logic held_hit;
  logic signed [24:0] shifted_i;
  logic signed [24:0] shifted_q;
  logic signed [15:0] value_i;
  logic signed [15:0] value_q;
  logic signed [15:0] out_i;
  logic signed [15:0] out_q;
  logic signed [8:0] out_ref_i;
  logic signed [8:0] out_ref_q;
  logic [2:0] out_stream;
  logic [7:0] out_slot;
  logic [3:0] out_symbol;
  logic [8:0] out_prb;
  logic [3:0] out_sc;
  logic out_parity;
  logic out_slot_open;
  logic out_hit;
  logic [3:0] out_exponent;

  assign accept = prb_valid & prb_ready;

  // subcarrier select control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_sc <= 4'd0;
      prb_ready <= 1'b1;
    end else if (accept) begin
      select_valid <= 1'b1;
      select_sc <= 4'd0;
      prb_ready <= 1'b0;
    end else if (select_valid && select_sc != 4'd11) begin
      select_sc <= select_sc + 4'd1;
      prb_ready <= (select_sc == 4'd10);
    end else begin
      select_valid <= 1'b0;
      prb_ready <= 1'b1;
    end
  end

  // mantissa shift registers
  always_ff @(posedge clk) begin
    if (accept) begin
      select_i <= prb.mant[215:207];
      select_q <= prb.mant[206:198];
      select_ref_i <= ref_mant[215:207];
      select_ref_q <= ref_mant[206:198];
      data_rest <= prb.mant[REST-1:0];
      ref_rest <= ref_mant[REST-1:0];
    end else begin
      select_i <= data_rest[REST-1 -: 9];
      select_q <= data_rest[REST-10 -: 9];
      select_ref_i <= ref_rest[REST-1 -: 9];
      select_ref_q <= ref_rest[REST-10 -: 9];
      data_rest <= {data_rest[REST-PAIR-1:0], {PAIR{1'b0}}};
      ref_rest <= {ref_rest[REST-PAIR-1:0], {PAIR{1'b0}}};
    end
  end

  // PRB fields
  always_ff @(posedge clk) begin
    if (accept) begin
      held_exponent <= prb.exponent;
      held_stream <= prb.stream;
      held_slot <= prb.slot;
      held_symbol <= prb.symbol;
      held_prb <= prb.prb;
      held_parity <= prb.parity;
      held_slot_open <= prb.slot_open;
      held_hit <= ref_hit;
    end
  end

  // decompression with saturation
  assign shifted_i = 25'(select_i) <<< held_exponent;
  assign shifted_q = 25'(select_q) <<< held_exponent;

  always_comb begin
    value_i = shifted_i[15:0];
    if (shifted_i[24:15] != {10{shifted_i[24]}}) begin
      value_i = shifted_i[24] ? 16'sh8000 : 16'sh7fff;
    end
    value_q = shifted_q[15:0];
    if (shifted_q[24:15] != {10{shifted_q[24]}}) begin
      value_q = shifted_q[24] ? 16'sh8000 : 16'sh7fff;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_i <= value_i;
    out_q <= value_q;
    out_ref_i <= select_ref_i;
    out_ref_q <= select_ref_q;
    out_stream <= held_stream;
    out_slot <= held_slot;
    out_symbol <= held_symbol;
    out_prb <= held_prb;
    out_sc <= select_sc;
    out_parity <= held_parity;
    out_slot_open <= held_slot_open;
    out_hit <= held_hit;
    out_exponent <= held_exponent;
  end

  assign sample = '{
    i: out_i,
    q: out_q,
    ref_i: out_ref_i,
    ref_q: out_ref_q,
    phase: 16'd0,
    stream: out_stream,
    slot: out_slot,
    symbol: out_symbol,
    prb: out_prb,
    sc: out_sc,
    parity: out_parity,
    slot_open: out_slot_open,
    hit: out_hit,
    exponent: out_exponent
  };

endmodule
