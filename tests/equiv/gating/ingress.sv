// Ingress before and after its clock gates, from a reset at the first edge, scan_en low
module gating_ingress
  import dpa_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        beat_valid,
  input logic [63:0] beat_data,
  input logic        beat_last,
  input logic        prb_pop,
  input logic        fetch_issue
);

  logic       base_ready;
  logic       base_prb_valid;
  prb_t       base_prb;
  logic       base_fetch_valid;
  logic [7:0] base_fetch_slot;
  logic [3:0] base_fetch_symbol;
  logic [8:0] base_fetch_prb;
  logic       base_hdr_error;
  logic       base_aligned;
  logic       head_ready;
  logic       head_prb_valid;
  prb_t       head_prb;
  logic       head_fetch_valid;
  logic [7:0] head_fetch_slot;
  logic [3:0] head_fetch_symbol;
  logic [8:0] head_fetch_prb;
  logic       head_hdr_error;
  logic       head_aligned;

  ingress_base u_base (
    .clk          (clk),
    .rst_n        (rst_n),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_last    (beat_last),
    .ready        (base_ready),
    .prb_valid    (base_prb_valid),
    .prb          (base_prb),
    .prb_pop      (prb_pop),
    .fetch_valid  (base_fetch_valid),
    .fetch_slot   (base_fetch_slot),
    .fetch_symbol (base_fetch_symbol),
    .fetch_prb    (base_fetch_prb),
    .fetch_issue  (fetch_issue),
    .hdr_error    (base_hdr_error),
    .aligned      (base_aligned)
  );

  ingress u_head (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_last    (beat_last),
    .ready        (head_ready),
    .prb_valid    (head_prb_valid),
    .prb          (head_prb),
    .prb_pop      (prb_pop),
    .fetch_valid  (head_fetch_valid),
    .fetch_slot   (head_fetch_slot),
    .fetch_symbol (head_fetch_symbol),
    .fetch_prb    (head_fetch_prb),
    .fetch_issue  (fetch_issue),
    .hdr_error    (head_hdr_error),
    .aligned      (head_aligned)
  );

  logic started;
  logic edge_seen;
  logic paired_equal;

  proof_clock u_clock (
    .clk          (clk),
    .rst_n        (rst_n),
    .stimulus     (2048'({rst_n, beat_valid, beat_data, beat_last, prb_pop, fetch_issue})),
    .paired_equal (paired_equal),
    .started      (started),
    .edge_seen    (edge_seen)
  );

  // Every register of the ungated ingress has its copy in the gated one, and the two hold the
  // same value at every step, but for the stage (below).
  logic [23:0] beat_equal;
  logic [7:0]  slot_equal;
  logic [5:0]  word_equal;
  logic [3:0]  queue_equal;
  logic        control_equal;
  logic        stage_equal;

  always_comb begin
    for (int k = 0; k < 24; k++) begin
      beat_equal[k] = u_base.beat_store[k] == u_head.beat_store[k];
    end
    for (int s = 0; s < 8; s++) begin
      slot_equal[s] = u_base.stream_slot[s] == u_head.stream_slot[s];
    end
    for (int w = 0; w < 6; w++) begin
      word_equal[w] = u_base.word[w] == u_head.word[w];
    end
    for (int k = 0; k < 4; k++) begin
      queue_equal[k] = u_base.queue[k] == u_head.queue[k];
    end
  end

  assign control_equal = u_base.beat_write_ptr == u_head.beat_write_ptr
                         && u_base.beat_read_ptr == u_head.beat_read_ptr
                         && u_base.beat_count == u_head.beat_count
                         && u_base.stage_valid == u_head.stage_valid
                         && u_base.state == u_head.state
                         && u_base.hdr_error == u_head.hdr_error
                         && u_base.aligned == u_head.aligned
                         && u_base.stream_seen == u_head.stream_seen
                         && u_base.stream_parity == u_head.stream_parity
                         && u_base.stream_open == u_head.stream_open
                         && u_base.section_stream == u_head.section_stream
                         && u_base.section_slot == u_head.section_slot
                         && u_base.section_symbol == u_head.section_symbol
                         && u_base.section_prb == u_head.section_prb
                         && u_base.section_left == u_head.section_left
                         && u_base.section_parity == u_head.section_parity
                         && u_base.section_open == u_head.section_open
                         && u_base.phase == u_head.phase
                         && u_base.beat_index == u_head.beat_index
                         && u_base.queue_write_ptr == u_head.queue_write_ptr
                         && u_base.queue_read_ptr == u_head.queue_read_ptr
                         && u_base.queue_fetch_ptr == u_head.queue_fetch_ptr
                         && u_base.queue_count == u_head.queue_count
                         && u_base.queue_unfetched == u_head.queue_unfetched;

  assign stage_equal = u_base.stage_header_ok == u_head.stage_header_ok
                       && u_base.stage_last == u_head.stage_last
                       && u_base.stage_data == u_head.stage_data;

  assign paired_equal = &beat_equal && &slot_equal && &word_equal && &queue_equal && control_equal
                        && stage_equal;

  // A FIFO pointer past entry 23 reads x in both versions, and a power-up pointer can do so at
  // the first edge. The stage loaded there may differ until its next load. Reset clears
  // stage_valid at that edge, so the parser never reads it.
  logic stage_unknown = 1'b0;

  always_ff @(posedge clk) begin
    if (u_base.beat_pop) begin
      stage_unknown <= !edge_seen && u_base.beat_read_ptr > 5'd23;
    end
  end

  always_comb begin
    if (started) begin
      assert (base_ready == head_ready);
      assert (base_prb_valid == head_prb_valid);
      assert (base_prb == head_prb);
      assert (base_fetch_valid == head_fetch_valid);
      assert (base_fetch_slot == head_fetch_slot);
      assert (base_fetch_symbol == head_fetch_symbol);
      assert (base_fetch_prb == head_fetch_prb);
      assert (base_hdr_error == head_hdr_error);
      assert (base_aligned == head_aligned);
      assert (&beat_equal && &slot_equal && &word_equal && &queue_equal && control_equal);
    end

    if (started) begin
      assert (stage_unknown ? !u_base.stage_valid : stage_equal);
    end
    // FIFO pointers in range from the reset on
    if (edge_seen) begin
      assert (u_base.beat_read_ptr <= 5'd23);
      assert (u_base.beat_write_ptr <= 5'd23);
    end
  end

endmodule
