// Serializer start cluster (ingress, reference buffer, start logic), released against mutated
module mutant_start
  import dpa_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         beat_valid,
  input logic [63:0]  beat_data,
  input logic         beat_last,
  input logic         rsp_valid,
  input logic         rsp_hit,
  input logic [215:0] rsp_mant,
  input logic         decomp_ready,
  input logic         egress_room
);

  // released cluster
  logic         base_ready;
  logic         base_queue_valid;
  prb_t         base_queue_prb;
  logic         base_fetch_valid;
  logic [7:0]   base_fetch_slot;
  logic [3:0]   base_fetch_symbol;
  logic [8:0]   base_fetch_prb;
  logic         base_fetch_issue;
  logic         base_hdr_error;
  logic         base_aligned;
  logic         base_req_valid;
  logic [7:0]   base_req_slot;
  logic [3:0]   base_req_symbol;
  logic [8:0]   base_req_prb;
  logic         base_ref_valid;
  logic [215:0] base_ref_mant;
  logic         base_ref_hit;
  logic         base_start_valid;
  logic         base_prb_start;

  ingress u_base (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_last    (beat_last),
    .ready        (base_ready),
    .prb_valid    (base_queue_valid),
    .prb          (base_queue_prb),
    .prb_pop      (base_prb_start),
    .fetch_valid  (base_fetch_valid),
    .fetch_slot   (base_fetch_slot),
    .fetch_symbol (base_fetch_symbol),
    .fetch_prb    (base_fetch_prb),
    .fetch_issue  (base_fetch_issue),
    .hdr_error    (base_hdr_error),
    .aligned      (base_aligned)
  );

  refbuf u_base_refbuf (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .fetch_valid  (base_fetch_valid),
    .fetch_slot   (base_fetch_slot),
    .fetch_symbol (base_fetch_symbol),
    .fetch_prb    (base_fetch_prb),
    .fetch_issue  (base_fetch_issue),
    .req_valid    (base_req_valid),
    .req_slot     (base_req_slot),
    .req_symbol   (base_req_symbol),
    .req_prb      (base_req_prb),
    .rsp_valid    (rsp_valid),
    .rsp_hit      (rsp_hit),
    .rsp_mant     (rsp_mant),
    .ref_valid    (base_ref_valid),
    .ref_mant     (base_ref_mant),
    .ref_hit      (base_ref_hit),
    .ref_pop      (base_prb_start)
  );

  assign base_start_valid = base_queue_valid && base_ref_valid && egress_room;
  assign base_prb_start = base_start_valid && decomp_ready;

  // mutated cluster
  logic         mutant_ready;
  logic         mutant_queue_valid;
  prb_t         mutant_queue_prb;
  logic         mutant_fetch_valid;
  logic [7:0]   mutant_fetch_slot;
  logic [3:0]   mutant_fetch_symbol;
  logic [8:0]   mutant_fetch_prb;
  logic         mutant_fetch_issue;
  logic         mutant_hdr_error;
  logic         mutant_aligned;
  logic         mutant_req_valid;
  logic [7:0]   mutant_req_slot;
  logic [3:0]   mutant_req_symbol;
  logic [8:0]   mutant_req_prb;
  logic         mutant_ref_valid;
  logic [215:0] mutant_ref_mant;
  logic         mutant_ref_hit;
  logic         mutant_start_valid;
  logic         mutant_prb_start;

  ingress_mutant u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_last    (beat_last),
    .ready        (mutant_ready),
    .prb_valid    (mutant_queue_valid),
    .prb          (mutant_queue_prb),
    .prb_pop      (mutant_prb_start),
    .fetch_valid  (mutant_fetch_valid),
    .fetch_slot   (mutant_fetch_slot),
    .fetch_symbol (mutant_fetch_symbol),
    .fetch_prb    (mutant_fetch_prb),
    .fetch_issue  (mutant_fetch_issue),
    .hdr_error    (mutant_hdr_error),
    .aligned      (mutant_aligned)
  );

  refbuf u_mutant_refbuf (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .fetch_valid  (mutant_fetch_valid),
    .fetch_slot   (mutant_fetch_slot),
    .fetch_symbol (mutant_fetch_symbol),
    .fetch_prb    (mutant_fetch_prb),
    .fetch_issue  (mutant_fetch_issue),
    .req_valid    (mutant_req_valid),
    .req_slot     (mutant_req_slot),
    .req_symbol   (mutant_req_symbol),
    .req_prb      (mutant_req_prb),
    .rsp_valid    (rsp_valid),
    .rsp_hit      (rsp_hit),
    .rsp_mant     (rsp_mant),
    .ref_valid    (mutant_ref_valid),
    .ref_mant     (mutant_ref_mant),
    .ref_hit      (mutant_ref_hit),
    .ref_pop      (mutant_prb_start)
  );

  assign mutant_start_valid = mutant_queue_valid && mutant_ref_valid && egress_room;
  assign mutant_prb_start = mutant_start_valid && decomp_ready;

  // proof clock
  logic started;
  logic edge_seen;
  logic paired_equal;

  proof_clock u_clock (
    .clk          (clk),
    .rst_n        (rst_n),
    .stimulus     (2048'({rst_n, beat_valid, beat_data, beat_last, rsp_valid, rsp_hit, rsp_mant,
                          decomp_ready, egress_room})),
    .paired_equal (paired_equal),
    .started      (started),
    .edge_seen    (edge_seen)
  );

  // register pairs
  logic [23:0] beat_equal;
  logic [7:0]  slot_equal;
  logic [5:0]  word_equal;
  logic [3:0]  queue_equal;
  logic [1:0]  entry_equal;
  logic        control_equal;
  logic        refbuf_equal;
  logic        stage_equal;

  always_comb begin
    for (int k = 0; k < 24; k++) begin
      beat_equal[k] = u_base.beat_store[k] == u_mutant.beat_store[k];
    end
    for (int s = 0; s < 8; s++) begin
      slot_equal[s] = u_base.stream_slot[s] == u_mutant.stream_slot[s];
    end
    for (int w = 0; w < 6; w++) begin
      word_equal[w] = u_base.word[w] == u_mutant.word[w];
    end
    for (int k = 0; k < 4; k++) begin
      queue_equal[k] = u_base.queue[k] == u_mutant.queue[k];
    end
    for (int k = 0; k < 2; k++) begin
      entry_equal[k] = u_base_refbuf.entry_mant[k] == u_mutant_refbuf.entry_mant[k]
                       && u_base_refbuf.entry_hit[k] == u_mutant_refbuf.entry_hit[k];
    end
  end

  assign control_equal = u_base.beat_write_ptr == u_mutant.beat_write_ptr
                         && u_base.beat_read_ptr == u_mutant.beat_read_ptr
                         && u_base.beat_count == u_mutant.beat_count
                         && u_base.stage_valid == u_mutant.stage_valid
                         && u_base.state == u_mutant.state
                         && u_base.hdr_error == u_mutant.hdr_error
                         && u_base.aligned == u_mutant.aligned
                         && u_base.stream_seen == u_mutant.stream_seen
                         && u_base.stream_parity == u_mutant.stream_parity
                         && u_base.stream_open == u_mutant.stream_open
                         && u_base.section_stream == u_mutant.section_stream
                         && u_base.section_slot == u_mutant.section_slot
                         && u_base.section_symbol == u_mutant.section_symbol
                         && u_base.section_prb == u_mutant.section_prb
                         && u_base.section_left == u_mutant.section_left
                         && u_base.section_parity == u_mutant.section_parity
                         && u_base.section_open == u_mutant.section_open
                         && u_base.phase == u_mutant.phase
                         && u_base.beat_index == u_mutant.beat_index
                         && u_base.queue_write_ptr == u_mutant.queue_write_ptr
                         && u_base.queue_read_ptr == u_mutant.queue_read_ptr
                         && u_base.queue_fetch_ptr == u_mutant.queue_fetch_ptr
                         && u_base.queue_count == u_mutant.queue_count
                         && u_base.queue_unfetched == u_mutant.queue_unfetched;

  assign refbuf_equal = u_base_refbuf.outstanding == u_mutant_refbuf.outstanding
                        && u_base_refbuf.held == u_mutant_refbuf.held
                        && u_base_refbuf.write_ptr == u_mutant_refbuf.write_ptr
                        && u_base_refbuf.read_ptr == u_mutant_refbuf.read_ptr;

  assign stage_equal = u_base.stage_header_ok == u_mutant.stage_header_ok
                       && u_base.stage_last == u_mutant.stage_last
                       && u_base.stage_data == u_mutant.stage_data;

  assign paired_equal = &beat_equal && &slot_equal && &word_equal && &queue_equal && &entry_equal
                        && control_equal && refbuf_equal && stage_equal;

  // A beat FIFO read past entry 23 gives x, which the proof takes as a free value on each side.
  // A power-up read pointer can do so at the first edge, and the stage may then differ until its
  // next load. Reset clears stage_valid at that edge, so the parser never reads it.
  logic stage_unknown = 1'b0;

  always_ff @(posedge clk) begin
    if (u_base.beat_pop) begin
      stage_unknown <= !edge_seen && u_base.beat_read_ptr > 5'd23;
    end
  end

  // Every held response belongs to a fetched queue entry, and at most two responses are held or
  // outstanding. The queue counters are three bits wide, so the sum is taken in four.
  logic [3:0] queue_fetched;
  logic [3:0] refbuf_owed;

  assign queue_fetched = 4'(u_base.queue_count) - 4'(u_base.queue_unfetched);
  assign refbuf_owed = 4'(u_base_refbuf.held) + 4'(u_base_refbuf.outstanding);

  // The mutant starts a PRB from a power-up state that holds a reference beside an empty queue,
  // before any reset. Such a state is taken out at power-up, and the start of zeros is kept.
  always_comb begin
    if (!started) begin
      assume (!u_base_refbuf.ref_valid || u_base.prb_valid);
    end
  end

  always_comb begin
    if (started) begin
      assert (base_ready == mutant_ready);
      assert (base_queue_prb == mutant_queue_prb);
      assert (base_hdr_error == mutant_hdr_error);
      assert (base_aligned == mutant_aligned);
      assert (base_req_valid == mutant_req_valid);
      assert (base_req_slot == mutant_req_slot);
      assert (base_req_symbol == mutant_req_symbol);
      assert (base_req_prb == mutant_req_prb);
      assert (base_ref_mant == mutant_ref_mant);
      assert (base_ref_hit == mutant_ref_hit);
      assert (base_start_valid == mutant_start_valid);
      assert (base_prb_start == mutant_prb_start);
      assert (&beat_equal && &slot_equal && &word_equal && &queue_equal && &entry_equal);
      assert (control_equal && refbuf_equal);
      assert (stage_unknown ? !u_base.stage_valid : stage_equal);
    end

    // counters from the reset on
    if (edge_seen) begin
      assert (u_base.beat_read_ptr <= 5'd23);
      assert (u_base.beat_write_ptr <= 5'd23);
      assert (u_base.queue_count <= 3'd4);
      assert (u_base.queue_unfetched <= u_base.queue_count);
      assert (refbuf_owed <= 4'd2);
      assert (queue_fetched == refbuf_owed);
      assert (!u_base_refbuf.ref_valid || u_base.prb_valid);
    end
  end

endmodule
