// Lag multiplier and the carry-save accumulators of the tracker
// The accumulators take the lag products of passes 1 and 2 and later the rotated groups of
// pass 3. Each sum is held as two words whose total is the sum modulo 2^30, so that adding a
// term takes two full-adder levels. A product issued in cycle t is in the accumulators after
// cycle t+2, and the rotated groups given with add after the same cycle. Once finish is high
// and nothing is in flight, five steps resolve the two words into sum_real and sum_imag, six
// bits at a time from the bottom with the carry in between, and done rises.
module tracker_lag (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               issue,
  input  logic signed [11:0] multiplicand,
  input  logic signed [11:0] multiplier,
  input  logic               to_imag,
  input  logic               negate,
  input  logic               add,
  input  logic signed [19:0] real_first,
  input  logic signed [19:0] real_second,
  input  logic signed [19:0] imag_first,
  input  logic signed [19:0] imag_second,
  input  logic               finish,
  output logic signed [29:0] sum_real,
  output logic signed [29:0] sum_imag,
  output logic               done
);

  logic               operand_valid;
  logic [13:0]        digit_multiple [6];
  logic [5:0]         digit_negative;
  logic               operand_imag;

  logic [29:0]        rows [7];
  logic [59:0]        rows_ab;
  logic [59:0]        rows_cd;
  logic [59:0]        rows_abcd;
  logic [59:0]        rows_last;
  logic [59:0]        rows_final;

  logic               row_valid;
  logic               row_imag;
  logic [29:0]        row_sum;
  logic [29:0]        row_carry;

  logic [29:0]        real_carry;
  logic [29:0]        imag_carry;
  logic [29:0]        real_second_term;
  logic [29:0]        real_third_term;
  logic [29:0]        imag_second_term;
  logic [29:0]        imag_third_term;
  logic [59:0]        real_half;
  logic [59:0]        imag_half;
  logic [59:0]        real_next;
  logic [59:0]        imag_next;
  logic               real_take;
  logic               imag_take;
  logic               resolve;
  logic [2:0]         resolved;
  logic               real_chunk_carry;
  logic               imag_chunk_carry;
  logic [6:0]         real_chunk [5];
  logic [6:0]         imag_chunk [5];

  // three rows to two: {carry, sum}, modulo 2^30
  function automatic logic [59:0] compress(input logic [29:0] a, input logic [29:0] b,
                                           input logic [29:0] c);
    logic [29:0] sum;
    logic [29:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[28:0] & b[28:0]) | (a[28:0] & c[28:0]) | (b[28:0] & c[28:0]), 1'b0};
    return {carry, sum};
  endfunction

  // Operand registers: the multiplier in radix-4 Booth digits, each held as its multiple of
  // the multiplicand (0, 1 or 2 times, 14 bits). A negative digit holds the inverted multiple,
  // and its one goes into the correction row. Negate flips the sign of every digit.
  always_ff @(posedge clk) begin
    if (!rst_n)
      operand_valid <= 1'b0;
    else
      operand_valid <= issue;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      operand_imag <= to_imag;
      for (int digit = 0; digit < 6; digit++) begin
        logic        low;
        logic        one;
        logic        two;
        logic        negative;
        logic [13:0] multiple;
        low = (digit == 0) ? 1'b0 : multiplier[2 * digit - 1];
        one = multiplier[2 * digit] ^ low;
        two = (multiplier[2 * digit + 1] && !multiplier[2 * digit] && !low)
              || (!multiplier[2 * digit + 1] && multiplier[2 * digit] && low);
        negative = multiplier[2 * digit + 1] ^ negate;
        if (one)
          multiple = 14'(multiplicand);
        else if (two)
          multiple = 14'(multiplicand) << 1;
        else
          multiple = '0;
        digit_multiple[digit] <= negative ? ~multiple : multiple;
        digit_negative[digit] <= negative;
      end
    end
  end

  always_comb begin
    rows[6] = '0;
    for (int digit = 0; digit < 6; digit++) begin
      rows[digit] = 30'($signed(digit_multiple[digit])) << (2 * digit);
      rows[6][2 * digit] = digit_negative[digit];
    end
  end

  // seven rows to two in four levels
  assign rows_ab = compress(rows[0], rows[1], rows[2]);
  assign rows_cd = compress(rows[3], rows[4], rows[5]);
  assign rows_abcd = compress(rows_ab[29:0], rows_ab[59:30], rows_cd[29:0]);
  assign rows_last = compress(rows_abcd[29:0], rows_abcd[59:30], rows_cd[59:30]);
  assign rows_final = compress(rows_last[29:0], rows_last[59:30], rows[6]);

  always_ff @(posedge clk) begin
    if (!rst_n)
      row_valid <= 1'b0;
    else
      row_valid <= operand_valid;
  end

  always_ff @(posedge clk) begin
    row_sum <= rows_final[29:0];
    row_carry <= rows_final[59:30];
    row_imag <= operand_imag;
  end

  // accumulation: a product goes to one sum, a pair of rotated groups to both
  assign real_second_term = row_valid ? row_sum : 30'(real_first);
  assign real_third_term = row_valid ? row_carry : 30'(real_second);
  assign imag_second_term = row_valid ? row_sum : 30'(imag_first);
  assign imag_third_term = row_valid ? row_carry : 30'(imag_second);
  assign real_half = compress(sum_real, real_carry, real_second_term);
  assign real_next = compress(real_half[29:0], real_half[59:30], real_third_term);
  assign imag_half = compress(sum_imag, imag_carry, imag_second_term);
  assign imag_next = compress(imag_half[29:0], imag_half[59:30], imag_third_term);
  assign real_take = (row_valid && !row_imag) || add;
  assign imag_take = (row_valid && row_imag) || add;

  // resolution of the two words, six bits a step
  assign resolve = finish && !operand_valid && !row_valid && !add && resolved != 3'd5;

  for (genvar chunk = 0; chunk < 5; chunk++) begin : g_chunk
    assign real_chunk[chunk] = {1'b0, sum_real[6 * chunk +: 6]} + {1'b0, real_carry[6 * chunk +: 6]}
                               + 7'(chunk != 0 && real_chunk_carry);
    assign imag_chunk[chunk] = {1'b0, sum_imag[6 * chunk +: 6]} + {1'b0, imag_carry[6 * chunk +: 6]}
                               + 7'(chunk != 0 && imag_chunk_carry);
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      sum_real <= '0;
      real_carry <= '0;
      sum_imag <= '0;
      imag_carry <= '0;
    end else if (resolve) begin
      for (int chunk = 0; chunk < 5; chunk++) begin
        if (resolved == 3'(chunk)) begin
          sum_real[6 * chunk +: 6] <= real_chunk[chunk][5:0];
          real_carry[6 * chunk +: 6] <= '0;
          sum_imag[6 * chunk +: 6] <= imag_chunk[chunk][5:0];
          imag_carry[6 * chunk +: 6] <= '0;
        end
      end
    end else begin
      if (real_take) begin
        sum_real <= real_next[29:0];
        real_carry <= real_next[59:30];
      end
      if (imag_take) begin
        sum_imag <= imag_next[29:0];
        imag_carry <= imag_next[59:30];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear || row_valid || add)
      resolved <= 3'd0;
    else if (resolve)
      resolved <= resolved + 3'd1;
    for (int chunk = 0; chunk < 4; chunk++) begin
      if (resolve && resolved == 3'(chunk)) begin
        real_chunk_carry <= real_chunk[chunk][6];
        imag_chunk_carry <= imag_chunk[chunk][6];
      end
    end
  end

  assign done = (resolved == 3'd5) && !operand_valid && !row_valid;

endmodule
