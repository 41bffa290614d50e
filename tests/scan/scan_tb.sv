// Scan shift through every chain of a stitched netlist. A different pseudo-random pattern goes
// into each scan input with scan_en high, and each scan output must return its own input's
// pattern after exactly the chain length traced in the netlist, inverted where the chain is.
module scan_tb;

  localparam real PERIOD_NS = 10.0;
  localparam int WINDOW = 64;

  `include "scan_chains.svh"

  logic shift_clock = 1'b0;
  logic scan_enable = 1'b1;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  wire [CHAIN_COUNT-1:0] scan_out;

  `include "scan_dut.svh"

  always begin
    #(PERIOD_NS / 2.0);
    shift_clock = !shift_clock;
  end

  logic pattern [CHAIN_COUNT][SHIFT_CYCLES];
  logic observed [CHAIN_COUNT][SHIFT_CYCLES];
  logic [31:0] state [CHAIN_COUNT];
  int unsigned failures = 0;
  string lengths = "";

  // xorshift, one stream per chain
  function automatic logic [31:0] next_state(logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // the delay and inversion under which scan_out[chain] repeats scan_in[chain], or -1
  function automatic int match(int chain, bit inverted);
    for (int delay = 0; delay <= SHIFT_CYCLES - WINDOW; delay++) begin
      bit same;
      same = 1'b1;
      for (int t = delay; t < SHIFT_CYCLES && same; t++) begin
        same = observed[chain][t] === (pattern[chain][t - delay] ^ inverted);
      end
      if (same) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      state[c] = 32'h9E37_79B9 ^ (32'(c + 1) * 32'h0101_0101);
      for (int t = 0; t < SHIFT_CYCLES; t++) begin
        state[c] = next_state(state[c]);
        pattern[c][t] = state[c][31];
      end
    end

    // drive at the falling edge, and read what the rising edge before it shifted out
    for (int t = 0; t <= SHIFT_CYCLES; t++) begin
      @(negedge shift_clock);
      if (t > 0) begin
        for (int c = 0; c < CHAIN_COUNT; c++) begin
          observed[c][t - 1] = scan_out[c];
        end
      end
      if (t < SHIFT_CYCLES) begin
        for (int c = 0; c < CHAIN_COUNT; c++) begin
          scan_in[c] = pattern[c][t];
        end
      end
    end

    for (int c = 0; c < CHAIN_COUNT; c++) begin
      int plain;
      int inverted;
      plain = match(c, 1'b0);
      inverted = match(c, 1'b1);
      if (plain < 0 && inverted < 0) begin
        failures = failures + 1;
        $display("FAIL: chain %0d: scan_out[%0d] does not return scan_in[%0d] within %0d cycles (netlist: %0d flops)",
                 c, c, c, SHIFT_CYCLES - WINDOW, CHAIN_LENGTH[c]);
      end else begin
        int length;
        bit inverts;
        inverts = plain < 0;
        length = (inverts ? inverted : plain) + 1;
        if (length != CHAIN_LENGTH[c] || inverts != CHAIN_INVERTS[c]) begin
          failures = failures + 1;
          $display("FAIL: chain %0d: shifts through %0d flops, %0s, where the netlist has %0d, %0s",
                   c, length, inverts ? "inverting" : "not inverting",
                   CHAIN_LENGTH[c], CHAIN_INVERTS[c] ? "inverting" : "not inverting");
        end else begin
          $display("chain %0d: %0d flops, %0s, as traced", c, length, inverts ? "inverting" : "not inverting");
          lengths = {lengths, $sformatf(" %0d", length)};
        end
      end
    end

    if (failures == 0) begin
      $display("FIGURE scan_chain_lengths%s", lengths);
      $display("CHECK PASS scan shift: %0d chains, %0d cycles", CHAIN_COUNT, SHIFT_CYCLES);
    end else begin
      $error("CHECK FAIL scan shift: %0d of %0d chains", failures, CHAIN_COUNT);
    end
    $finish;
  end

endmodule
