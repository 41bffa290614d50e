// Pipelined CORDIC rotator.
// We rotate each sample by its phase in CORDIC_STAGES micro-rotations, one per cycle, on 18-bit
// x and y (two guard bits), then multiply by the inverse gain and saturate to 16 bits. The
// quarter-turn pre-rotation and the first 45-degree step are merged into one cycle, and the gain
// multiply takes two, so the latency is CORDIC_STAGES + 2. The angle table and the gain are
// computed from the stage count at elaboration.
module cordic
  import dpa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  input  sample_t in_sample,
  output logic out_valid,
  output sample_t out_sample
);

  localparam int LATENCY = CORDIC_STAGES + 2;

  // fraction bits of the elaboration arithmetic, which stays within 64-bit integers
  localparam int ANGLE_FRACTION = 40;
  localparam int GAIN_FRACTION = 24;

  // atan(1/divisor) scaled by 2^ANGLE_FRACTION, from its power series
  function automatic longint arctan_reciprocal(input longint divisor);
    longint power;
    longint sum;
    power = (longint'(1) <<< ANGLE_FRACTION) / divisor;
    sum = 0;
    for (int term = 0; term < 32; term++) begin
      if (term % 2 == 0) begin
        sum = sum + power / (2 * term + 1);
      end else begin
        sum = sum - power / (2 * term + 1);
      end
      power = power / (divisor * divisor);
    end
    return sum;
  endfunction

  // pi scaled by 2^ANGLE_FRACTION, by Machin's formula
  function automatic longint pi_scaled();
    return 4 * (4 * arctan_reciprocal(5) - arctan_reciprocal(239));
  endfunction

  // A[stage] = round(atan(2^-stage) / (2*pi) * 2^18)
  function automatic longint angle_step(input int stage);
    longint pi;
    longint angle;
    pi = pi_scaled();
    if (stage == 0) begin
      angle = pi / 4;
    end else begin
      angle = arctan_reciprocal(longint'(1) <<< stage);
    end
    return ((angle <<< 18) + pi) / (2 * pi);
  endfunction

  // G = round(2^16 / K): the largest G with (2G - 1)^2 * K^2 <= 2^34
  function automatic longint gain_inverse(input int stages);
    longint gain_square;
    longint result;
    longint trial;
    gain_square = longint'(1) <<< GAIN_FRACTION;
    for (int stage = 0; stage < stages; stage++) begin
      gain_square = gain_square + (gain_square >>> (2 * stage));
    end
    result = 0;
    for (int bit_index = 16; bit_index >= 0; bit_index--) begin
      trial = result | (longint'(1) <<< bit_index);
      if ((2 * trial - 1) * (2 * trial - 1) * gain_square <= (longint'(1) <<< (34 + GAIN_FRACTION))) begin
        result = trial;
      end
    end
    return result;
  endfunction

  localparam longint GAIN = gain_inverse(CORDIC_STAGES);
  localparam logic [7:0] GAIN_HIGH = 8'(GAIN >>> 8);
  localparam logic [7:0] GAIN_LOW = 8'(GAIN);

  typedef struct packed {
    logic signed [8:0] ref_i;
    logic signed [8:0] ref_q;
    logic [2:0] stream;
    logic [7:0] slot;
    logic [3:0] symbol;
    logic [8:0] prb;
    logic [3:0] sc;
    logic parity;
    logic slot_open;
    logic hit;
    logic [3:0] exponent;
  } side_t;

  logic [LATENCY:1] valid;
  logic pipe_enable;
  logic pipe_clk;
  side_t side [LATENCY:0];
  logic signed [17:0] x [CORDIC_STAGES:1];
  logic signed [17:0] y [CORDIC_STAGES:1];
  logic [15:0] z [CORDIC_STAGES-1:1];

  // valid chain and clock gate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-1:1], in_valid};
    end
  end

  assign pipe_enable = in_valid | (|valid[LATENCY-1:1]);

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // side fields
  assign side[0] = '{
    ref_i: in_sample.ref_i,
    ref_q: in_sample.ref_q,
    stream: in_sample.stream,
    slot: in_sample.slot,
    symbol: in_sample.symbol,
    prb: in_sample.prb,
    sc: in_sample.sc,
    parity: in_sample.parity,
    slot_open: in_sample.slot_open,
    hit: in_sample.hit,
    exponent: in_sample.exponent
  };

  for (genvar stage = 1; stage <= LATENCY; stage++) begin : g_side
    always_ff @(posedge pipe_clk) begin
      side[stage] <= side[stage-1];
    end
  end

  // quarter-turn pre-rotation and first step
  // With q from the phase and the first step's direction from the sign of z, the two together
  // rotate by 45 + 90 * phase[15:14] degrees, so x1 and y1 are each a signed sum of I and Q.
  localparam logic [15:0] ANGLE_ZERO = 16'(angle_step(0));

  logic [1:0] octant;
  logic signed [17:0] in_x;
  logic signed [17:0] in_y;
  logic x_negate_i;
  logic x_negate_q;
  logic y_negate_i;
  logic y_negate_q;
  logic signed [17:0] first_x;
  logic signed [17:0] first_y;
  logic [15:0] first_z;

  assign octant = in_sample.phase[15:14];
  assign in_x = 18'(in_sample.i);
  assign in_y = 18'(in_sample.q);
  assign x_negate_i = octant[1] ^ octant[0];
  assign x_negate_q = ~octant[1];
  assign y_negate_i = octant[1];
  assign y_negate_q = octant[1] ^ octant[0];

  assign first_x = (in_x ^ {18{x_negate_i}}) + (in_y ^ {18{x_negate_q}}) + 18'(x_negate_i) + 18'(x_negate_q);
  assign first_y = (in_x ^ {18{y_negate_i}}) + (in_y ^ {18{y_negate_q}}) + 18'(y_negate_i) + 18'(y_negate_q);

  assign first_z = in_sample.phase[13] ? {in_sample.phase[13:0], 2'd0} + ANGLE_ZERO : {in_sample.phase[13:0], 2'd0} - ANGLE_ZERO;

  always_ff @(posedge pipe_clk) begin
    x[1] <= first_x;
    y[1] <= first_y;
  end

  if (CORDIC_STAGES > 1) begin : g_first_z
    always_ff @(posedge pipe_clk) begin
      z[1] <= first_z;
    end
  end

  // micro-rotations
  for (genvar stage = 1; stage < CORDIC_STAGES; stage++) begin : g_stage
    localparam logic [15:0] ANGLE = 16'(angle_step(stage));
    logic positive;
    logic negative;
    logic signed [17:0] x_shifted;
    logic signed [17:0] y_shifted;

    assign positive = ~z[stage][15];
    assign negative = z[stage][15];
    assign x_shifted = x[stage] >>> stage;
    assign y_shifted = y[stage] >>> stage;

    always_ff @(posedge pipe_clk) begin
      x[stage+1] <= x[stage] + (y_shifted ^ {18{positive}}) + 18'(positive);
      y[stage+1] <= y[stage] + (x_shifted ^ {18{negative}}) + 18'(negative);
    end

    if (stage < CORDIC_STAGES - 1) begin : g_next_z
      always_ff @(posedge pipe_clk) begin
        z[stage+1] <= positive ? z[stage] - ANGLE : z[stage] + ANGLE;
      end
    end
  end

  // gain correction in two halves of the gain
  logic signed [25:0] x_high;
  logic signed [25:0] x_low;
  logic signed [25:0] y_high;
  logic signed [25:0] y_low;
  logic signed [25:0] x_scaled;
  logic signed [25:0] y_scaled;
  logic signed [15:0] out_x;
  logic signed [15:0] out_y;
  logic signed [15:0] result_x;
  logic signed [15:0] result_y;

  always_ff @(posedge pipe_clk) begin
    x_high <= x[CORDIC_STAGES] * $signed({1'b0, GAIN_HIGH});
    x_low <= x[CORDIC_STAGES] * $signed({1'b0, GAIN_LOW});
    y_high <= y[CORDIC_STAGES] * $signed({1'b0, GAIN_HIGH});
    y_low <= y[CORDIC_STAGES] * $signed({1'b0, GAIN_LOW});
  end

  // floor(x * G / 2^8); the low product can be shifted before the add because the high one is whole
  assign x_scaled = x_high + (x_low >>> 8);
  assign y_scaled = y_high + (y_low >>> 8);

  // saturation
  always_comb begin
    out_x = x_scaled[23:8];
    if (x_scaled[25:23] != {3{x_scaled[25]}}) begin
      out_x = x_scaled[25] ? 16'sh8000 : 16'sh7fff;
    end
    out_y = y_scaled[23:8];
    if (y_scaled[25:23] != {3{y_scaled[25]}}) begin
      out_y = y_scaled[25] ? 16'sh8000 : 16'sh7fff;
    end
  end

  always_ff @(posedge pipe_clk) begin
    result_x <= out_x;
    result_y <= out_y;
  end

  assign out_valid = valid[LATENCY];

  assign out_sample = '{
    i: result_x,
    q: result_y,
    ref_i: side[LATENCY].ref_i,
    ref_q: side[LATENCY].ref_q,
    phase: 16'd0,
    stream: side[LATENCY].stream,
    slot: side[LATENCY].slot,
    symbol: side[LATENCY].symbol,
    prb: side[LATENCY].prb,
    sc: side[LATENCY].sc,
    parity: side[LATENCY].parity,
    slot_open: side[LATENCY].slot_open,
    hit: side[LATENCY].hit,
    exponent: side[LATENCY].exponent
  };

endmodule
