// Crossbar before and after its clock gates, from a reset at the first edge, scan_en low
module gating_ref_xbar (
  input logic          clk,
  input logic          rst_n,
  input logic [1023:0] read_data,
  input logic [15:0]   read_select,
  input logic [3:0]    read_found,
  input logic [83:0]   read_tag
);

  logic [3:0]    base_valid;
  logic [3:0]    base_hit;
  logic [1023:0] base_data;
  logic [3:0]    head_valid;
  logic [3:0]    head_hit;
  logic [1023:0] head_data;

  ref_xbar_base u_base (
    .clk         (clk),
    .rst_n       (rst_n),
    .read_data   (read_data),
    .read_select (read_select),
    .read_found  (read_found),
    .read_tag    (read_tag),
    .rsp_valid   (base_valid),
    .rsp_hit     (base_hit),
    .rsp_data    (base_data)
  );

  ref_xbar u_head (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .read_data   (read_data),
    .read_select (read_select),
    .read_found  (read_found),
    .read_tag    (read_tag),
    .rsp_valid   (head_valid),
    .rsp_hit     (head_hit),
    .rsp_data    (head_data)
  );

  logic started;
  logic edge_seen;
  logic paired_equal;

  proof_clock u_clock (
    .clk          (clk),
    .rst_n        (rst_n),
    .stimulus     (2048'({rst_n, read_data, read_select, read_found, read_tag})),
    .paired_equal (paired_equal),
    .started      (started),
    .edge_seen    (edge_seen)
  );

  // registers that both designs have start equal
  assign paired_equal = u_base.bank_select == u_head.bank_select
                        && u_base.bank_data == u_head.bank_data
                        && u_base.bank_hit == u_head.bank_hit
                        && base_valid == head_valid
                        && base_hit == head_hit
                        && base_data == head_data;

  // outputs, and the relation that carries them from edge to edge
  always_comb begin
    if (started) begin
      assert (base_valid == head_valid);
      assert (base_hit == head_hit);
      assert (base_data == head_data);
      assert (u_base.bank_select == u_head.bank_select);
      for (int b = 0; b < 4; b++) begin
        if (u_base.bank_select[4*b +: 4] != 4'b0) begin
          assert (u_base.bank_data[256*b +: 256] == u_head.bank_data[256*b +: 256]);
          assert (u_base.bank_hit[b] == u_head.bank_hit[b]);
        end
      end
      for (int j = 0; j < 4; j++) begin
        if (edge_seen && !u_head.reset_tail && !head_valid[j]) begin
          assert (head_data[256*j +: 256] == 256'b0);
          assert (!head_hit[j]);
        end
      end
    end
  end

endmodule
