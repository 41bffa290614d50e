// Serializer start cluster of the partition, as one module with the cut as its ports
module start_cluster
  import dpa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beat_valid,
  input  logic [63:0]  beat_data,
  input  logic         beat_last,
  input  logic         rsp_valid,
  input  logic         rsp_hit,
  input  logic [215:0] rsp_mant,
  input  logic         decomp_ready,
  input  logic         egress_room,
  output logic         ready,
  output prb_t         queue_prb,
  output logic         hdr_error,
  output logic         aligned,
  output logic         req_valid,
  output logic [7:0]   req_slot,
  output logic [3:0]   req_symbol,
  output logic [8:0]   req_prb,
  output logic [215:0] ref_mant,
  output logic         ref_hit,
  output logic         start_valid,
  output logic         prb_start
);

  logic       queue_valid;
  logic       fetch_valid;
  logic [7:0] fetch_slot;
  logic [3:0] fetch_symbol;
  logic [8:0] fetch_prb;
  logic       fetch_issue;
  logic       ref_valid;

  ingress u_ingress (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_last    (beat_last),
    .ready        (ready),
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

  refbuf u_refbuf (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .fetch_valid  (fetch_valid),
    .fetch_slot   (fetch_slot),
    .fetch_symbol (fetch_symbol),
    .fetch_prb    (fetch_prb),
    .fetch_issue  (fetch_issue),
    .req_valid    (req_valid),
    .req_slot     (req_slot),
    .req_symbol   (req_symbol),
    .req_prb      (req_prb),
    .rsp_valid    (rsp_valid),
    .rsp_hit      (rsp_hit),
    .rsp_mant     (rsp_mant),
    .ref_valid    (ref_valid),
    .ref_mant     (ref_mant),
    .ref_hit      (ref_hit),
    .ref_pop      (prb_start)
  );

  assign start_valid = queue_valid && ref_valid && egress_room;
  assign prb_start = start_valid && decomp_ready;

endmodule
