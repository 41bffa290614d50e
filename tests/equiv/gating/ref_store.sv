// Reference store before and after its clock gates, from a reset at the first edge, scan_en low
module gating_ref_store (
  input logic         clk,
  input logic         rst_n,
  input logic [1:0]   write_valid,
  input logic [1:0]   write_bank,
  input logic [15:0]  write_addr,
  input logic [511:0] write_data,
  input logic [2:0]   region_valid,
  input logic [23:0]  region_slot,
  input logic [11:0]  region_symbol,
  input logic [3:0]   fetch_valid,
  input logic [31:0]  fetch_slot,
  input logic [15:0]  fetch_symbol,
  input logic [35:0]  fetch_prb
);

  logic [1023:0] base_read_data;
  logic [15:0]   base_read_select;
  logic [3:0]    base_read_found;
  logic [83:0]   base_read_tag;
  logic          base_scrub_done;
  logic [1023:0] head_read_data;
  logic [15:0]   head_read_select;
  logic [3:0]    head_read_found;
  logic [83:0]   head_read_tag;
  logic          head_scrub_done;

  ref_store_base u_base (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .region_valid  (region_valid),
    .region_slot   (region_slot),
    .region_symbol (region_symbol),
    .fetch_valid   (fetch_valid),
    .fetch_slot    (fetch_slot),
    .fetch_symbol  (fetch_symbol),
    .fetch_prb     (fetch_prb),
    .read_data     (base_read_data),
    .read_select   (base_read_select),
    .read_found    (base_read_found),
    .read_tag      (base_read_tag),
    .scrub_done    (base_scrub_done)
  );

  ref_store u_head (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .region_valid  (region_valid),
    .region_slot   (region_slot),
    .region_symbol (region_symbol),
    .fetch_valid   (fetch_valid),
    .fetch_slot    (fetch_slot),
    .fetch_symbol  (fetch_symbol),
    .fetch_prb     (fetch_prb),
    .read_data     (head_read_data),
    .read_select   (head_read_select),
    .read_found    (head_read_found),
    .read_tag      (head_read_tag),
    .scrub_done    (head_scrub_done)
  );

  logic started;
  logic edge_seen;
  logic paired_equal;

  proof_clock u_clock (
    .clk          (clk),
    .rst_n        (rst_n),
    .stimulus     (2048'({rst_n, write_valid, write_bank, write_addr, write_data, region_valid,
                          region_slot, region_symbol, fetch_valid, fetch_slot, fetch_symbol,
                          fetch_prb})),
    .paired_equal (paired_equal),
    .started      (started),
    .edge_seen    (edge_seen)
  );

  // registers of both designs, the pins of each bank's SRAM and its watched word
  logic [3:0] bank_equal;
  logic [3:0] pins_equal;
  logic [3:0] sram_equal;
  logic [3:0] watch_read;
  logic       control_equal;

  for (genvar b = 0; b < 4; b++) begin : g_compare
    assign bank_equal[b] = u_base.g_bank[b].want == u_head.g_bank[b].want
                           && u_base.g_bank[b].first == u_head.g_bank[b].first;

    assign pins_equal[b] = u_base.g_bank[b].u_sram.ce == u_head.g_bank[b].u_sram.ce
                           && u_base.g_bank[b].u_sram.we == u_head.g_bank[b].u_sram.we
                           && u_base.g_bank[b].u_sram.addr == u_head.g_bank[b].u_sram.addr
                           && u_base.g_bank[b].u_sram.wdata == u_head.g_bank[b].u_sram.wdata;

    assign sram_equal[b] = u_base.g_bank[b].u_sram.watch_addr == u_head.g_bank[b].u_sram.watch_addr
                           && u_base.g_bank[b].u_sram.watch_word == u_head.g_bank[b].u_sram.watch_word
                           && u_base.g_bank[b].u_sram.watch_read == u_head.g_bank[b].u_sram.watch_read;

    assign watch_read[b] = u_base.g_bank[b].u_sram.watch_read;
  end

  assign control_equal = u_base.scrub_addr == u_head.scrub_addr
                         && u_base.request_found == u_head.request_found
                         && u_base.request_base == u_head.request_base
                         && u_base.request_tag == u_head.request_tag
                         && u_base.request_second == u_head.request_second
                         && u_base.request_third == u_head.request_third;

  assign paired_equal = &bank_equal && &sram_equal && control_equal
                        && base_read_select == head_read_select
                        && base_read_found == head_read_found
                        && base_read_tag == head_read_tag
                        && base_scrub_done == head_scrub_done;

  always_comb begin
    if (started) begin
      assert (base_read_select == head_read_select);
      assert (base_read_found == head_read_found);
      assert (base_read_tag == head_read_tag);
      assert (base_scrub_done == head_scrub_done);
      assert (&pins_equal);
      assert (&bank_equal && &sram_equal && control_equal);
      for (int b = 0; b < 4; b++) begin
        if (edge_seen && watch_read[b]) begin
          assert (base_read_data[256*b +: 256] == head_read_data[256*b +: 256]);
        end
        if (edge_seen && !u_head.reset_tail && head_read_select[4*b +: 4] == 4'b0) begin
          assert (!head_read_found[b]);
          assert (head_read_tag[21*b +: 21] == 21'b0);
        end
      end
    end
  end

endmodule
