// Loop filter and coefficient update of the tracker
// The stages run freely on stable inputs. Every wide sum is cut into pieces of at most nine
// bits (eleven in the coefficient word), one stage each, and a piece takes the carry of the
// piece below from its register and the operands from the stable registers of the stage before.
// The new loop word is valid nine cycles after lag and phase settle and the corrections
// thirteen cycles after. The new coefficient word is valid three cycles after the coefficient
// input and the corrections settle.
module tracker_filter (
  input  logic               clk,
  input  logic signed [17:0] lag,
  input  logic signed [17:0] phase,
  input  logic [15:0]        gain,
  input  logic [45:0]        loop_word,
  input  logic [31:0]        coef_word,
  output logic [45:0]        new_loop_word,
  output logic [31:0]        new_coef_word
);

  localparam logic [3:0] GAIN_OFF = 4'd15;

  logic [23:0]        lag_wide;
  logic [23:0]        slope_a;
  logic [23:0]        slope_b;
  logic [23:0]        slope_c;
  logic [17:0]        phase_a;
  logic [17:0]        phase_b;
  logic [17:0]        phase_c;
  logic [23:0]        slope_row_sum;
  logic [23:0]        slope_row_carry;
  logic [17:0]        phase_row_sum;
  logic [17:0]        phase_row_carry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0]         slope_error_sum;
  logic [7:0]         slope_total_sum;
  logic [8:0]         phase_total_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]         slope_error_low;
  logic [10:0]        slope_error_middle;
  logic [9:0]         phase_error_low;
  logic signed [17:0] slope_error;
  logic signed [17:0] phase_error;

  logic signed [24:0] slope_scaled;
  logic signed [22:0] phase_scaled;
  logic signed [24:0] slope_proportional;
  logic signed [24:0] slope_integral;
  logic signed [22:0] phase_proportional;
  logic signed [22:0] phase_integral;

  logic [25:0]        slope_integrator;
  logic [25:0]        slope_increment;
  logic [24:0]        phase_integrator;
  logic [24:0]        phase_increment;
  logic [9:0]         slope_sum_low;
  logic [18:0]        slope_sum_middle;
  logic [25:0]        slope_sum;
  logic [9:0]         phase_sum_low;
  logic [18:0]        phase_sum_middle;
  logic [24:0]        phase_sum;
  logic signed [22:0] slope_next;
  logic signed [22:0] phase_next;

  logic [26:0]        slope_left;
  logic [26:0]        slope_right;
  logic [22:0]        phase_left;
  logic [22:0]        phase_right;
  logic               slope_total_low;
  logic [7:0]         slope_total_middle;
  logic [14:0]        slope_total_upper;
  logic [1:0]         phase_total_low;
  logic [9:0]         phase_total_middle;
  logic signed [19:0] slope_correction;
  logic [15:0]        phase_correction;

  logic [20:0]        slope_coef;
  logic [20:0]        slope_subtrahend;
  logic [11:0]        slope_difference_low;
  logic [20:0]        slope_difference;
  logic [8:0]         phase_difference_low;
  logic signed [15:0] slope_new;
  logic [15:0]        phase_new;

  // errors: slope in 2^-24 turn per subcarrier, phase at subcarrier 0 in 2^-18 turn
  // 57 * lag is 64 * lag - 8 * lag + lag, and each subtraction an inverted row and a one, which
  // goes into the free bottom bit of the carry row
  assign lag_wide = 24'(lag);
  assign slope_a = lag_wide << 6;
  assign slope_b = ~(lag_wide << 3);
  assign slope_c = lag_wide;
  assign phase_a = phase;
  assign phase_b = ~(lag >>> 1);
  assign phase_c = lag >>> 7;

  always_ff @(posedge clk) begin
    slope_row_sum <= slope_a ^ slope_b ^ slope_c;
    slope_row_carry <= {(slope_a[22:0] & slope_b[22:0]) | (slope_a[22:0] & slope_c[22:0])
                        | (slope_b[22:0] & slope_c[22:0]), 1'b1};
    phase_row_sum <= phase_a ^ phase_b ^ phase_c;
    phase_row_carry <= {(phase_a[16:0] & phase_b[16:0]) | (phase_a[16:0] & phase_c[16:0])
                        | (phase_b[16:0] & phase_c[16:0]), 1'b1};
  end

  // bits 5:0 of the product only give their carry
  assign slope_error_sum = {1'b0, slope_row_sum[7:0]} + {1'b0, slope_row_carry[7:0]};

  always_ff @(posedge clk) begin
    slope_error_low <= slope_error_sum[8:6];
    phase_error_low <= {1'b0, phase_row_sum[8:0]} + {1'b0, phase_row_carry[8:0]};
  end

  always_ff @(posedge clk) begin
    slope_error_middle <= {{1'b0, slope_row_sum[15:8]} + {1'b0, slope_row_carry[15:8]}
                           + 9'(slope_error_low[2]), slope_error_low[1:0]};
    phase_error <= {phase_row_sum[17:9] + phase_row_carry[17:9] + 9'(phase_error_low[9]),
                    phase_error_low[8:0]};
  end

  always_ff @(posedge clk) begin
    slope_error <= {slope_row_sum[23:16] + slope_row_carry[23:16] + 8'(slope_error_middle[10]),
                    slope_error_middle[9:0]};
  end

  // gains as right shifts, 15 switches a term off
  assign slope_scaled = 25'(slope_error) <<< 7;
  assign phase_scaled = 23'(phase_error) <<< 5;

  always_ff @(posedge clk) begin
    slope_proportional <= (gain[3:0] == GAIN_OFF) ? 25'sd0 : slope_scaled >>> gain[3:0];
    slope_integral <= (gain[7:4] == GAIN_OFF) ? 25'sd0 : slope_scaled >>> gain[7:4];
    phase_proportional <= (gain[11:8] == GAIN_OFF) ? 23'sd0 : phase_scaled >>> gain[11:8];
    phase_integral <= (gain[15:12] == GAIN_OFF) ? 23'sd0 : phase_scaled >>> gain[15:12];
  end

  // integrators, in three pieces, then saturated to 23 bits
  assign slope_integrator = 26'($signed(loop_word[22:0]));
  assign slope_increment = 26'(slope_integral);
  assign phase_integrator = 25'($signed(loop_word[45:23]));
  assign phase_increment = 25'(phase_integral);

  always_ff @(posedge clk) begin
    slope_sum_low <= {1'b0, slope_integrator[8:0]} + {1'b0, slope_increment[8:0]};
    phase_sum_low <= {1'b0, phase_integrator[8:0]} + {1'b0, phase_increment[8:0]};
  end

  always_ff @(posedge clk) begin
    slope_sum_middle <= {{1'b0, slope_integrator[17:9]} + {1'b0, slope_increment[17:9]}
                         + 10'(slope_sum_low[9]), slope_sum_low[8:0]};
    phase_sum_middle <= {{1'b0, phase_integrator[17:9]} + {1'b0, phase_increment[17:9]}
                         + 10'(phase_sum_low[9]), phase_sum_low[8:0]};
  end

  always_ff @(posedge clk) begin
    slope_sum <= {slope_integrator[25:18] + slope_increment[25:18] + 8'(slope_sum_middle[18]),
                  slope_sum_middle[17:0]};
    phase_sum <= {phase_integrator[24:18] + phase_increment[24:18] + 7'(phase_sum_middle[18]),
                  phase_sum_middle[17:0]};
  end

  // in range when the bits above the 23-bit word all equal its sign
  always_ff @(posedge clk) begin
    if (!slope_sum[25] && slope_sum[24:22] != 3'b000)
      slope_next <= 23'sd4194303;
    else if (slope_sum[25] && slope_sum[24:22] != 3'b111)
      slope_next <= -23'sd4194304;
    else
      slope_next <= slope_sum[22:0];
    if (!phase_sum[24] && phase_sum[23:22] != 2'b00)
      phase_next <= 23'sd4194303;
    else if (phase_sum[24] && phase_sum[23:22] != 2'b11)
      phase_next <= -23'sd4194304;
    else
      phase_next <= phase_sum[22:0];
  end

  assign new_loop_word = {phase_next, slope_next};

  // corrections in coefficient units, in four pieces for the slope and three for the phase
  assign slope_left = 27'(slope_proportional);
  assign slope_right = 27'(slope_next);
  assign phase_left = phase_proportional;
  assign phase_right = phase_next;

  // bits 6:0 of the totals only give their carry
  assign slope_total_sum = {1'b0, slope_left[6:0]} + {1'b0, slope_right[6:0]};
  assign phase_total_sum = {1'b0, phase_left[7:0]} + {1'b0, phase_right[7:0]};

  always_ff @(posedge clk) begin
    slope_total_low <= slope_total_sum[7];
    phase_total_low <= phase_total_sum[8:7];
  end

  always_ff @(posedge clk) begin
    slope_total_middle <= {1'b0, slope_left[13:7]} + {1'b0, slope_right[13:7]}
                          + 8'(slope_total_low);
    phase_total_middle <= {{1'b0, phase_left[15:8]} + {1'b0, phase_right[15:8]}
                           + 9'(phase_total_low[1]), phase_total_low[0]};
  end

  always_ff @(posedge clk) begin
    slope_total_upper <= {{1'b0, slope_left[20:14]} + {1'b0, slope_right[20:14]}
                          + 8'(slope_total_middle[7]), slope_total_middle[6:0]};
    phase_correction <= {phase_left[22:16] + phase_right[22:16] + 7'(phase_total_middle[9]),
                         phase_total_middle[8:0]};
  end

  always_ff @(posedge clk) begin
    slope_correction <= {slope_left[26:21] + slope_right[26:21] + 6'(slope_total_upper[14]),
                         slope_total_upper[13:0]};
  end

  // new coefficient word, each subtraction as the inverted term and a one carried in
  assign slope_coef = 21'($signed(coef_word[31:16]));
  assign slope_subtrahend = ~21'(slope_correction);

  always_ff @(posedge clk) begin
    slope_difference_low <= {1'b0, slope_coef[10:0]} + {1'b0, slope_subtrahend[10:0]} + 12'd1;
    phase_difference_low <= {1'b0, coef_word[7:0]} + {1'b0, ~phase_correction[7:0]} + 9'd1;
  end

  always_ff @(posedge clk) begin
    slope_difference <= {slope_coef[20:11] + slope_subtrahend[20:11]
                         + 10'(slope_difference_low[11]), slope_difference_low[10:0]};
    phase_new <= {coef_word[15:8] + ~phase_correction[15:8] + 8'(phase_difference_low[8]),
                  phase_difference_low[7:0]};
  end

  // saturated to 16 bits when the bits above the word differ from its sign
  always_ff @(posedge clk) begin
    if (!slope_difference[20] && slope_difference[19:15] != 5'b00000)
      slope_new <= 16'sd32767;
    else if (slope_difference[20] && slope_difference[19:15] != 5'b11111)
      slope_new <= -16'sd32768;
    else
      slope_new <= slope_difference[15:0];
  end

  assign new_coef_word = {slope_new, phase_new};

endmodule
