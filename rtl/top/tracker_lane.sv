// One iterative CORDIC lane of the tracker, one micro-rotation per cycle
module tracker_lane (
  input  logic               clk,
  input  logic               load,
  input  logic               step,
  input  logic               vectoring,
  input  logic [3:0]         index,
  input  logic [16:0]        atan,
  input  logic signed [19:0] x_in,
  input  logic signed [19:0] y_in,
  input  logic signed [17:0] z_in,
  output logic signed [19:0] x,
  output logic signed [19:0] y,
  output logic signed [17:0] z
);

  logic signed [19:0] x_shifted;
  logic signed [19:0] y_shifted;
  logic signed [17:0] angle;
  logic               counterclockwise;

  assign x_shifted = x >>> index;
  assign y_shifted = y >>> index;
  assign angle = $signed({1'b0, atan});

  // vectoring drives y to zero, rotation drives z to zero
  assign counterclockwise = vectoring ? y[19] : !z[17];

  always_ff @(posedge clk) begin
    if (load) begin
      x <= x_in;
      y <= y_in;
      z <= z_in;
    end else if (step) begin
      if (counterclockwise) begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - angle;
      end else begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + angle;
      end
    end
  end

endmodule
