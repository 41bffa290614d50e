// One CORDIC lane of the tracker, three vectors interleaved on a three-stage micro-rotation
// A micro-rotation takes three cycles: the first shifts the operands and folds in the
// direction, the second adds the low bits and forms each upper piece both with and without a
// carry in, and the third picks the upper pieces by the carries. Three vectors take turns in the
// three stages, so the lane still does one micro-rotation a cycle and no stage has a carry
// chain longer than eight bits. A load takes three cycles, one vector each, and enters the
// first stage with zero terms so that the adders pass it on; a load carry adds one, so that a
// negated input can come in as its inverse. The first vector's result is in x, y, z 51 cycles
// after its load, the others one and two cycles later.
module tracker_lane (
  input  logic               clk,
  input  logic               load,
  input  logic               vectoring,
  input  logic signed [19:0] x_in,
  input  logic signed [19:0] y_in,
  input  logic signed [17:0] z_in,
  input  logic               x_in_carry,
  input  logic               y_in_carry,
  output logic signed [19:0] x,
  output logic signed [19:0] y,
  output logic signed [17:0] z
);

  logic [1:0]         turn;
  logic [3:0]         index;
  logic [16:0]        atan;
  logic               counterclockwise;
  logic signed [19:0] x_shifted;
  logic signed [19:0] y_shifted;

  logic [19:0]        x_held;
  logic [19:0]        y_held;
  logic [17:0]        z_held;
  logic [19:0]        x_term;
  logic [19:0]        y_term;
  logic [17:0]        z_term;
  logic               x_carry;
  logic               y_carry;
  logic               z_carry;

  // pieces of the sums, per coordinate x, y, z; the high piece of z has four bits
  logic [19:0]        sum_a [3];
  logic [19:0]        sum_b [3];
  logic               sum_carry [3];
  logic [7:0]         piece_low [3];
  logic [7:0]         piece_middle [3];
  logic [7:0]         piece_middle_carried [3];
  logic [5:0]         piece_high [2];
  logic [5:0]         piece_high_carried [2];
  logic [3:0]         z_high;
  logic [3:0]         z_high_carried;
  logic [13:0]        picked_low [3];
  logic               middle_carry [3];

  // the three vectors take turns, so the iteration index steps every third cycle
  always_ff @(posedge clk) begin
    if (load) begin
      turn <= '0;
      index <= '0;
    end else if (turn == 2'd2) begin
      turn <= '0;
      index <= index + 4'd1;
    end else begin
      turn <= turn + 2'd1;
    end
  end

  always_comb begin
    case (index)
      4'd0: atan = 17'd32768;
      4'd1: atan = 17'd19344;
      4'd2: atan = 17'd10221;
      4'd3: atan = 17'd5188;
      4'd4: atan = 17'd2604;
      4'd5: atan = 17'd1303;
      4'd6: atan = 17'd652;
      4'd7: atan = 17'd326;
      4'd8: atan = 17'd163;
      4'd9: atan = 17'd81;
      4'd10: atan = 17'd41;
      4'd11: atan = 17'd20;
      4'd12: atan = 17'd10;
      4'd13: atan = 17'd5;
      4'd14: atan = 17'd3;
      default: atan = 17'd1;
    endcase
  end

  // first stage: shift and direction
  // vectoring drives y to zero, rotation drives z to zero
  assign counterclockwise = vectoring ? y[19] : !z[17];
  assign x_shifted = x >>> index;
  assign y_shifted = y >>> index;

  // a subtraction is the sum with the inverted term and a carry in
  always_ff @(posedge clk) begin
    if (load) begin
      x_held <= x_in;
      y_held <= y_in;
      z_held <= z_in;
      x_term <= '0;
      y_term <= '0;
      z_term <= '0;
      x_carry <= x_in_carry;
      y_carry <= y_in_carry;
      z_carry <= 1'b0;
    end else begin
      x_held <= x;
      y_held <= y;
      z_held <= z;
      x_term <= counterclockwise ? ~y_shifted : y_shifted;
      y_term <= counterclockwise ? x_shifted : ~x_shifted;
      z_term <= counterclockwise ? ~{1'b0, atan} : {1'b0, atan};
      x_carry <= counterclockwise;
      y_carry <= !counterclockwise;
      z_carry <= counterclockwise;
    end
  end

  // Second stage: the sum in pieces of seven, seven and six bits (four for z), the low piece
  // with the carry in and each upper piece once plain and once with a carry in. The latter is
  // formed as ~(~a + ~b), so that it shares no adder with the plain one. The low and middle
  // pieces keep their carry out.
  assign sum_a[0] = x_held;
  assign sum_b[0] = x_term;
  assign sum_carry[0] = x_carry;
  assign sum_a[1] = y_held;
  assign sum_b[1] = y_term;
  assign sum_carry[1] = y_carry;
  assign sum_a[2] = 20'(z_held);
  assign sum_b[2] = 20'(z_term);
  assign sum_carry[2] = z_carry;

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      piece_low[axis] <= {1'b0, sum_a[axis][6:0]} + {1'b0, sum_b[axis][6:0]} + 8'(sum_carry[axis]);
      piece_middle[axis] <= {1'b0, sum_a[axis][13:7]} + {1'b0, sum_b[axis][13:7]};
      piece_middle_carried[axis] <= ~(~{1'b0, sum_a[axis][13:7]} + ~{1'b0, sum_b[axis][13:7]});
    end
    for (int axis = 0; axis < 2; axis++) begin
      piece_high[axis] <= sum_a[axis][19:14] + sum_b[axis][19:14];
      piece_high_carried[axis] <= ~(~sum_a[axis][19:14] + ~sum_b[axis][19:14]);
    end
    z_high <= z_held[17:14] + z_term[17:14];
    z_high_carried <= ~(~z_held[17:14] + ~z_term[17:14]);
  end

  // third stage: the carries pick the upper pieces
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      middle_carry[axis] = piece_low[axis][7] ? piece_middle_carried[axis][7] : piece_middle[axis][7];
      picked_low[axis] = {piece_low[axis][7] ? piece_middle_carried[axis][6:0] : piece_middle[axis][6:0],
                          piece_low[axis][6:0]};
    end
  end

  always_ff @(posedge clk) begin
    x <= {middle_carry[0] ? piece_high_carried[0] : piece_high[0], picked_low[0]};
    y <= {middle_carry[1] ? piece_high_carried[1] : piece_high[1], picked_low[1]};
    z <= {middle_carry[2] ? z_high_carried : z_high, picked_low[2]};
  end

endmodule
