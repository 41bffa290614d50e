// Loop filter and coefficient update of the tracker
// The stages run freely on stable inputs: the new loop word is valid three cycles after
// lag, phase, gain and loop word settle, the corrections one cycle later, and the new
// coefficient word one cycle after the coefficient input.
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

  logic signed [17:0] slope_error;
  logic signed [17:0] phase_error;
  logic signed [23:0] lag_times_57;

  logic signed [24:0] slope_scaled;
  logic signed [22:0] phase_scaled;
  logic signed [24:0] slope_proportional;
  logic signed [24:0] slope_integral;
  logic signed [22:0] phase_proportional;
  logic signed [22:0] phase_integral;

  logic signed [22:0] slope_integrator;
  logic signed [22:0] phase_integrator;
  logic signed [25:0] slope_sum;
  logic signed [24:0] phase_sum;
  logic signed [22:0] slope_next;
  logic signed [22:0] phase_next;
  logic signed [24:0] slope_proportional_delayed;
  logic signed [22:0] phase_proportional_delayed;

  logic signed [26:0] slope_total;
  logic signed [22:0] phase_total;
  logic signed [19:0] slope_correction;
  logic [15:0]        phase_correction;

  logic signed [15:0] slope_coef;
  logic signed [20:0] slope_difference;
  logic signed [15:0] slope_new;
  logic [15:0]        phase_new;

  // errors: slope in 2^-24 turn per subcarrier, phase at subcarrier 0 in 2^-18 turn
  assign lag_times_57 = 24'(lag) * 24'sd57;

  always_ff @(posedge clk) begin
    slope_error <= 18'(lag_times_57 >>> 6);
    phase_error <= phase - (lag >>> 1) + (lag >>> 7);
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

  // integrators, saturated to 23 bits
  assign slope_integrator = loop_word[22:0];
  assign phase_integrator = loop_word[45:23];
  assign slope_sum = 26'(slope_integrator) + 26'(slope_integral);
  assign phase_sum = 25'(phase_integrator) + 25'(phase_integral);

  always_ff @(posedge clk) begin
    if (slope_sum > 26'sd4194303)
      slope_next <= 23'sd4194303;
    else if (slope_sum < -26'sd4194304)
      slope_next <= -23'sd4194304;
    else
      slope_next <= 23'(slope_sum);
    if (phase_sum > 25'sd4194303)
      phase_next <= 23'sd4194303;
    else if (phase_sum < -25'sd4194304)
      phase_next <= -23'sd4194304;
    else
      phase_next <= 23'(phase_sum);
    slope_proportional_delayed <= slope_proportional;
    phase_proportional_delayed <= phase_proportional;
  end

  assign new_loop_word = {phase_next, slope_next};

  // corrections in coefficient units
  assign slope_total = 27'(slope_proportional_delayed) + 27'(slope_next);
  assign phase_total = phase_proportional_delayed + phase_next;

  always_ff @(posedge clk) begin
    slope_correction <= 20'(slope_total >>> 7);
    phase_correction <= 16'(phase_total >>> 7);
  end

  // new coefficient word
  assign slope_coef = coef_word[31:16];
  assign slope_difference = 21'(slope_coef) - 21'(slope_correction);

  always_ff @(posedge clk) begin
    if (slope_difference > 21'sd32767)
      slope_new <= 16'sd32767;
    else if (slope_difference < -21'sd32768)
      slope_new <= -16'sd32768;
    else
      slope_new <= 16'(slope_difference);
    phase_new <= coef_word[15:0] - phase_correction;
  end

  assign new_coef_word = {slope_new, phase_new};

endmodule
