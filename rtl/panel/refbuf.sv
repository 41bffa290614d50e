// Reference buffer. We fetch the reference PRB for every PRB in the ingress
// queue, in queue order with one request outstanding, and keep up to two
// responses. The oldest response stands beside the queue head and is freed when
// the serializer takes that PRB, which lets the next fetch go out.
module refbuf (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // oldest PRB without a fetch
  input  logic fetch_valid,
  input  logic [7:0] fetch_slot,
  input  logic [3:0] fetch_symbol,
  input  logic [8:0] fetch_prb,
  output logic fetch_issue,

  // request, to the pin registers
  output logic req_valid,
  output logic [7:0] req_slot,
  output logic [3:0] req_symbol,
  output logic [8:0] req_prb,

  // response, from the pin registers
  input  logic rsp_valid,
  input  logic rsp_hit,
  input  logic [215:0] rsp_mant,

  // oldest response, for the serializer
  output logic ref_valid,
  output logic [215:0] ref_mant,
  output logic ref_hit,
  input  logic ref_pop
);

  logic outstanding;
  logic [1:0] held;
  logic write_ptr;
  logic read_ptr;
  logic rsp_take;
  logic [215:0] entry_mant [2];
  logic [1:0] entry_hit;

  // A response with no request outstanding is one that left before a reset.
  assign rsp_take = rsp_valid && outstanding;

  // With one request outstanding the next fetch leaves in the cycle the
  // previous response is taken, so a PRB every 12 cycles holds for responses
  // up to 10 cycles after the request, contention included.
  assign fetch_issue = fetch_valid
                    && (!outstanding || rsp_take)
                    && ((held == 2'd0) || ((held == 2'd1) && !rsp_take));

  assign req_valid = fetch_issue;
  assign req_slot = fetch_slot;
  assign req_symbol = fetch_symbol;
  assign req_prb = fetch_prb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 1'b0;
      held <= '0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
    end else begin
      outstanding <= fetch_issue || (outstanding && !rsp_take);
      held <= held + 2'(rsp_take) - 2'(ref_pop);
      write_ptr <= write_ptr ^ rsp_take;
      read_ptr <= read_ptr ^ ref_pop;
    end
  end

  // response entries, one clock gate each
  for (genvar k = 0; k < 2; k++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (rsp_take && write_ptr == 1'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [215:0] mant;
    logic hit;

    always_ff @(posedge entry_clk) begin
      mant <= rsp_mant;
      hit <= rsp_hit;
    end

    assign entry_mant[k] = mant;
    assign entry_hit[k] = hit;
  end

  assign ref_valid = (held != 2'd0);
  assign ref_mant = entry_mant[read_ptr];
  assign ref_hit = entry_hit[read_ptr];

endmodule
