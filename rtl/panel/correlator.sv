// Per-PRB correlation with the reference.
// We multiply the upper eight bits of each rotated sample by the conjugate of its reference
// subcarrier and add the 12 products of a PRB. The sum leaves three cycles after subcarrier 11
// entered, with the PRB's fields.
module correlator
  import dpa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  sample_t in_sample,
  output logic out_valid,
  output prb_sum_t out_sum
);

  typedef struct packed {
    logic [2:0] stream;
    logic [7:0] slot;
    logic [8:0] prb;
    logic parity;
    logic slot_open;
    logic hit;
    logic [3:0] exponent;
  } fields_t;

  logic signed [7:0] data_i;
  logic signed [7:0] data_q;
  fields_t in_fields;

  logic product_valid;
  logic [3:0] product_sc;
  fields_t product_fields;
  logic signed [16:0] product_ii;
  logic signed [16:0] product_qq;
  logic signed [16:0] product_qi;
  logic signed [16:0] product_iq;

  logic term_valid;
  logic [3:0] term_sc;
  fields_t term_fields;
  logic signed [17:0] term_re;
  logic signed [17:0] term_im;

  logic signed [21:0] sum_re;
  logic signed [21:0] sum_im;
  fields_t sum_fields;

  // truncation to eight bits
  assign data_i = in_sample.i[15:8];
  assign data_q = in_sample.q[15:8];

  assign in_fields = '{
    stream: in_sample.stream,
    slot: in_sample.slot,
    prb: in_sample.prb,
    parity: in_sample.parity,
    slot_open: in_sample.slot_open,
    hit: in_sample.hit,
    exponent: in_sample.exponent
  };

  // products with the reference
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_sc <= in_sample.sc;
    product_fields <= in_fields;
    product_ii <= data_i * in_sample.ref_i;
    product_qq <= data_q * in_sample.ref_q;
    product_qi <= data_q * in_sample.ref_i;
    product_iq <= data_i * in_sample.ref_q;
  end

  // multiplication by the conjugate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    term_sc <= product_sc;
    term_fields <= product_fields;
    term_re <= 18'(product_ii) + 18'(product_qq);
    term_im <= 18'(product_qi) - 18'(product_iq);
  end

  // sum over the PRB, restarted at subcarrier 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= term_valid & (term_sc == 4'd11);
    end
  end

  always_ff @(posedge clk) begin
    if (term_valid) begin
      if (term_sc == 4'd0) begin
        sum_re <= 22'(term_re);
        sum_im <= 22'(term_im);
      end else begin
        sum_re <= sum_re + 22'(term_re);
        sum_im <= sum_im + 22'(term_im);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (term_valid && term_sc == 4'd11) begin
      sum_fields <= term_fields;
    end
  end

  assign out_sum = '{
    re: sum_re,
    im: sum_im,
    stream: sum_fields.stream,
    slot: sum_fields.slot,
    prb: sum_fields.prb,
    parity: sum_fields.parity,
    slot_open: sum_fields.slot_open,
    hit: sum_fields.hit,
    exponent: sum_fields.exponent
  };

endmodule
