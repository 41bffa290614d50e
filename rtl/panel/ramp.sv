// Phase ramp generator.
// Each stream has a pending coefficient word and one active set per slot parity. The first
// subcarrier of a PRB that opens a slot copies the pending word into the set of its parity and
// uses it directly, and every other subcarrier reads the set of its parity. The copy happens at
// the input, in sample order, so samples of the old slot still in the pipeline keep their set.
module ramp
  import dpa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  input  sample_t in_sample,
  output logic out_valid,
  output sample_t out_sample,
  input  logic coef_write,
  input  logic [2:0] coef_stream,
  input  logic [31:0] coef_wdata,
  output logic [8*32-1:0] coef_pending,
  output logic [8*32-1:0] coef_set0,
  output logic [8*32-1:0] coef_set1
);

  typedef struct packed {
    logic signed [15:0] i;
    logic signed [15:0] q;
    logic signed [8:0] ref_i;
    logic signed [8:0] ref_q;
    logic [2:0] stream;
    logic [7:0] slot;
    logic [3:0] symbol;
    logic [8:0] prb;
    logic [3:0] sc;
    logic parity;
    logic slot_open;
    logic hit;
    logic [3:0] exponent;
  } carried_t;

  logic copy;
  logic [31:0] pending_word;
  logic [31:0] set_word;
  logic [31:0] coef_word;
  logic [11:0] index;
  carried_t carried;

  logic select_valid;
  carried_t select_sample;
  logic signed [15:0] select_slope;
  logic [15:0] select_phase0;
  logic [11:0] select_index;

  logic product_valid;
  carried_t product_sample;
  logic [15:0] product_phase0;
  logic [15:0] product;
  logic signed [23:0] product_next;

  logic [15:0] phase;

  assign copy = in_valid & in_sample.slot_open & (in_sample.sc == 4'd0);

  // coefficient registers
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic pending_enable;
    logic set0_enable;
    logic set1_enable;
    logic pending_clk;
    logic set0_clk;
    logic set1_clk;
    logic [31:0] pending;
    logic [31:0] set0;
    logic [31:0] set1;

    assign pending_enable = ~rst_n | (coef_write & (coef_stream == 3'(s)));
    assign set0_enable = ~rst_n | (copy & (in_sample.stream == 3'(s)) & ~in_sample.parity);
    assign set1_enable = ~rst_n | (copy & (in_sample.stream == 3'(s)) & in_sample.parity);

    clock_gate u_pending_gate (
      .clk         (clk),
      .enable      (pending_enable),
      .test_enable (scan_en),
      .gated_clk   (pending_clk)
    );

    clock_gate u_set0_gate (
      .clk         (clk),
      .enable      (set0_enable),
      .test_enable (scan_en),
      .gated_clk   (set0_clk)
    );

    clock_gate u_set1_gate (
      .clk         (clk),
      .enable      (set1_enable),
      .test_enable (scan_en),
      .gated_clk   (set1_clk)
    );

    always_ff @(posedge pending_clk) begin
      if (!rst_n) begin
        pending <= 32'd0;
      end else begin
        pending <= coef_wdata;
      end
    end

    always_ff @(posedge set0_clk) begin
      if (!rst_n) begin
        set0 <= 32'd0;
      end else begin
        set0 <= pending;
      end
    end

    always_ff @(posedge set1_clk) begin
      if (!rst_n) begin
        set1 <= 32'd0;
      end else begin
        set1 <= pending;
      end
    end

    assign coef_pending[32*s +: 32] = pending;
    assign coef_set0[32*s +: 32] = set0;
    assign coef_set1[32*s +: 32] = set1;
  end

  // coefficient select and subcarrier index
  assign pending_word = coef_pending[32*in_sample.stream +: 32];
  assign set_word = in_sample.parity ? coef_set1[32*in_sample.stream +: 32] : coef_set0[32*in_sample.stream +: 32];
  assign coef_word = copy ? pending_word : set_word;
  assign index = {in_sample.prb, 3'd0} + {1'b0, in_sample.prb, 2'd0} + {8'd0, in_sample.sc};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= in_valid;
    end
  end

  assign carried = '{
    i: in_sample.i,
    q: in_sample.q,
    ref_i: in_sample.ref_i,
    ref_q: in_sample.ref_q,
    stream: in_sample.stream,
    slot: in_sample.slot,
    symbol: in_sample.symbol,
    prb: in_sample.prb,
    sc: in_sample.sc,
    parity: in_sample.parity,
    slot_open: in_sample.slot_open,
    hit: in_sample.hit,
    exponent: in_sample.exponent
  };

  always_ff @(posedge clk) begin
    select_sample <= carried;
    select_slope <= coef_word[31:16];
    select_phase0 <= coef_word[15:0];
    select_index <= index;
  end

  // slope times index, modulo 2^24 because only bits 23:8 reach the phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= select_valid;
    end
  end

  assign product_next = select_slope * $signed({1'b0, select_index});

  always_ff @(posedge clk) begin
    product_sample <= select_sample;
    product_phase0 <= select_phase0;
    product <= product_next[23:8];
  end

  // phase
  assign phase = product_phase0 + product;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_sample.i <= product_sample.i;
    out_sample.q <= product_sample.q;
    out_sample.ref_i <= product_sample.ref_i;
    out_sample.ref_q <= product_sample.ref_q;
    out_sample.phase <= phase;
    out_sample.stream <= product_sample.stream;
    out_sample.slot <= product_sample.slot;
    out_sample.symbol <= product_sample.symbol;
    out_sample.prb <= product_sample.prb;
    out_sample.sc <= product_sample.sc;
    out_sample.parity <= product_sample.parity;
    out_sample.slot_open <= product_sample.slot_open;
    out_sample.hit <= product_sample.hit;
    out_sample.exponent <= product_sample.exponent;
  end

endmodule
