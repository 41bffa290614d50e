// Aligner partition for one panel. Every port is registered next to its pin,
// and the reset is registered once and then used synchronously. A PRB starts
// serializing only when its reference has arrived and the output FIFO has room
// for it, so nothing between the serializer and the FIFO ever stalls.
module dpa_panel
  import dpa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // panel beats
  input  logic [63:0] in_data,
  input  logic in_valid,
  input  logic in_last,
  output logic in_ready,

  // aligned samples
  output logic [31:0] out_data,
  output logic [27:0] out_tag,
  output logic out_valid,
  input  logic out_ready,

  // reference fetch
  output logic ref_req_valid,
  output logic [7:0] ref_req_slot,
  output logic [3:0] ref_req_symbol,
  output logic [8:0] ref_req_prb,
  input  logic ref_rsp_valid,
  input  logic ref_rsp_hit,
  input  logic [255:0] ref_rsp_data,

  // slot events
  output logic slot_valid,
  output logic [2:0] slot_stream,
  output logic slot_bank,
  output logic [7:0] slot_number,
  output logic [5:0] slot_groups,

  // accumulator read
  input  logic acc_req_valid,
  output logic acc_req_ready,
  input  logic acc_req_bank,
  input  logic [2:0] acc_req_stream,
  input  logic [5:0] acc_req_group,
  output logic acc_rsp_valid,
  output logic [63:0] acc_rsp_data,

  // coefficient bus
  input  logic cb_valid,
  input  logic cb_write,
  input  logic [7:0] cb_addr,
  input  logic [31:0] cb_wdata,
  output logic cb_rvalid,
  output logic [31:0] cb_rdata,

  // test
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // Chains are stitched by the flow, so the scan ports carry nothing in RTL.
  assign scan_out = 8'd0;

  // reset pin register
  logic core_rst_n;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // input pin registers
  logic [63:0] in_data_q;
  logic in_valid_q;
  logic in_last_q;
  logic out_ready_q;
  logic ref_rsp_valid_q;
  logic ref_rsp_hit_q;
  logic [215:0] ref_rsp_mant_q;
  logic acc_req_valid_q;
  logic acc_req_bank_q;
  logic [2:0] acc_req_stream_q;
  logic [5:0] acc_req_group_q;
  logic cb_valid_q;
  logic cb_write_q;
  logic [7:0] cb_addr_q;
  logic [31:0] cb_wdata_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      in_valid_q <= 1'b0;
      out_ready_q <= 1'b0;
      ref_rsp_valid_q <= 1'b0;
      acc_req_valid_q <= 1'b0;
      cb_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      out_ready_q <= out_ready;
      ref_rsp_valid_q <= ref_rsp_valid;
      acc_req_valid_q <= acc_req_valid;
      cb_valid_q <= cb_valid;
    end
  end

  // Only the mantissas of the reference word are used here. Its exponent and
  // tag bits [255:216] are left unconnected.
  always_ff @(posedge clk) begin
    in_data_q <= in_data;
    in_last_q <= in_last;
    ref_rsp_hit_q <= ref_rsp_hit;
    ref_rsp_mant_q <= ref_rsp_data[215:0];
    acc_req_bank_q <= acc_req_bank;
    acc_req_stream_q <= acc_req_stream;
    acc_req_group_q <= acc_req_group;
    cb_write_q <= cb_write;
    cb_addr_q <= cb_addr;
    cb_wdata_q <= cb_wdata;
  end

  // ingress
  logic ingress_ready;
  logic queue_valid;
  prb_t queue_prb;
  logic fetch_valid;
  logic [7:0] fetch_slot;
  logic [3:0] fetch_symbol;
  logic [8:0] fetch_prb;
  logic fetch_issue;
  logic hdr_error;
  logic aligned;
  logic prb_start;

  ingress u_ingress (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .beat_valid   (in_valid_q),
    .beat_data    (in_data_q),
    .beat_last    (in_last_q),
    .ready        (ingress_ready),
    .prb_valid    (queue_valid),
    .prb          (queue_prb),
    .prb_pop      (prb_start),
    .fetch_valid  (fetch_valid),
    .fetch_slot   (fetch_slot),
    .fetch_symbol (fetch_symbol),
    .fetch_prb    (fetch_prb),
    .fetch_issue  (fetch_issue),
    .hdr_error    (hdr_error),
    .aligned      (aligned)
  );

  // reference buffer
  logic req_valid;
  logic [7:0] req_slot;
  logic [3:0] req_symbol;
  logic [8:0] req_prb;
  logic ref_valid;
  logic [215:0] ref_mant;
  logic ref_hit;

  refbuf u_refbuf (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .fetch_valid  (fetch_valid),
    .fetch_slot   (fetch_slot),
    .fetch_symbol (fetch_symbol),
    .fetch_prb    (fetch_prb),
    .fetch_issue  (fetch_issue),
    .req_valid    (req_valid),
    .req_slot     (req_slot),
    .req_symbol   (req_symbol),
    .req_prb      (req_prb),
    .rsp_valid    (ref_rsp_valid_q),
    .rsp_hit      (ref_rsp_hit_q),
    .rsp_mant     (ref_rsp_mant_q),
    .ref_valid    (ref_valid),
    .ref_mant     (ref_mant),
    .ref_hit      (ref_hit),
    .ref_pop      (prb_start)
  );

  // serializer start
  logic egress_room;
  logic start_valid;
  logic decomp_ready;

  assign start_valid = queue_valid && ref_valid && egress_room;
  assign prb_start = start_valid && decomp_ready;

  // datapath
  logic decomp_valid;
  sample_t decomp_sample;
  logic ramp_valid;
  sample_t ramp_sample;
  logic cordic_valid;
  sample_t cordic_sample;
  logic sum_valid;
  prb_sum_t sum;
  logic coef_write;
  logic [2:0] coef_stream;
  logic [31:0] coef_wdata;
  logic [255:0] coef_pending;
  logic [255:0] coef_set0;
  logic [255:0] coef_set1;

  decomp u_decomp (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .prb_valid    (start_valid),
    .prb_ready    (decomp_ready),
    .prb          (queue_prb),
    .ref_mant     (ref_mant),
    .ref_hit      (ref_hit),
    .sample_valid (decomp_valid),
    .sample       (decomp_sample)
  );

  ramp u_ramp (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .in_valid     (decomp_valid),
    .in_sample    (decomp_sample),
    .out_valid    (ramp_valid),
    .out_sample   (ramp_sample),
    .coef_write   (coef_write),
    .coef_stream  (coef_stream),
    .coef_wdata   (coef_wdata),
    .coef_pending (coef_pending),
    .coef_set0    (coef_set0),
    .coef_set1    (coef_set1)
  );

  cordic u_cordic (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (ramp_valid),
    .in_sample  (ramp_sample),
    .out_valid  (cordic_valid),
    .out_sample (cordic_sample)
  );

  correlator u_correlator (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (cordic_valid),
    .in_sample (cordic_sample),
    .out_valid (sum_valid),
    .out_sum   (sum)
  );

  // accumulator
  logic acc_slot_valid;
  logic [2:0] acc_slot_stream;
  logic acc_slot_bank;
  logic [7:0] acc_slot_number;
  logic [5:0] acc_slot_groups;
  logic acc_ready;
  logic acc_valid;
  logic [63:0] acc_data;
  logic prb_done;
  logic prb_hit;
  logic [2:0] prb_stream;

  accum u_accum (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .sum_valid      (sum_valid),
    .sum            (sum),
    .slot_valid     (acc_slot_valid),
    .slot_stream    (acc_slot_stream),
    .slot_bank      (acc_slot_bank),
    .slot_number    (acc_slot_number),
    .slot_groups    (acc_slot_groups),
    .acc_req_valid  (acc_req_valid_q),
    .acc_req_bank   (acc_req_bank_q),
    .acc_req_stream (acc_req_stream_q),
    .acc_req_group  (acc_req_group_q),
    .acc_req_ready  (acc_ready),
    .acc_rsp_valid  (acc_valid),
    .acc_rsp_data   (acc_data),
    .prb_done       (prb_done),
    .prb_hit        (prb_hit),
    .prb_stream     (prb_stream)
  );

  // registers
  logic regs_rvalid;
  logic [31:0] regs_rdata;

  panel_regs u_panel_regs (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .cb_valid     (cb_valid_q),
    .cb_write     (cb_write_q),
    .cb_addr      (cb_addr_q),
    .cb_wdata     (cb_wdata_q),
    .cb_rvalid    (regs_rvalid),
    .cb_rdata     (regs_rdata),
    .coef_write   (coef_write),
    .coef_stream  (coef_stream),
    .coef_wdata   (coef_wdata),
    .coef_pending (coef_pending),
    .coef_set0    (coef_set0),
    .coef_set1    (coef_set1),
    .prb_done     (prb_done),
    .prb_hit      (prb_hit),
    .prb_stream   (prb_stream),
    .hdr_error    (hdr_error),
    .aligned      (aligned)
  );

  // egress
  logic egress_valid;
  logic [31:0] egress_data;
  logic [27:0] egress_tag;

  egress u_egress (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .sample_valid (cordic_valid),
    .sample       (cordic_sample),
    .book         (prb_start),
    .room         (egress_room),
    .out_ready    (out_ready_q),
    .out_valid    (egress_valid),
    .out_data     (egress_data),
    .out_tag      (egress_tag)
  );

  // output pin registers
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      in_ready <= 1'b0;
      out_valid <= 1'b0;
      ref_req_valid <= 1'b0;
      slot_valid <= 1'b0;
      acc_req_ready <= 1'b0;
      acc_rsp_valid <= 1'b0;
      cb_rvalid <= 1'b0;
    end else begin
      in_ready <= ingress_ready;
      out_valid <= egress_valid;
      ref_req_valid <= req_valid;
      slot_valid <= acc_slot_valid;
      acc_req_ready <= acc_ready;
      acc_rsp_valid <= acc_valid;
      cb_rvalid <= regs_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= egress_data;
    out_tag <= egress_tag;
    ref_req_slot <= req_slot;
    ref_req_symbol <= req_symbol;
    ref_req_prb <= req_prb;
    slot_stream <= acc_slot_stream;
    slot_bank <= acc_slot_bank;
    slot_number <= acc_slot_number;
    slot_groups <= acc_slot_groups;
    acc_rsp_data <= acc_data;
    cb_rdata <= regs_rdata;
  end

endmodule
