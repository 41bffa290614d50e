// Estimation engine of the slot tracker, on the gated clock
// One stream at a time: read passes over the closed bank for the block shift, the lag
// products and the derotated sum, two vectoring angles and one rotation per written group on
// two CORDIC lanes, then the loop filter and a locked read-modify-write of the COEF word.
// Pass 1 already forms the lag products with the stream's previous block shift, so the
// second pass is only needed when the shift has changed. Reads run ahead of the arithmetic
// with at most two reads reserved, so the read port stays busy.
module tracker_engine (
  input  logic        clk,
  input  logic        rst_n,

  // stream to process, from the event queue
  input  logic        start,
  input  logic [4:0]  start_index,
  input  logic        start_bank,
  input  logic        start_enough,
  input  logic        abort,
  input  logic [15:0] gain,
  output logic        idle,
  output logic        live,
  output logic [4:0]  index,
  output logic        bank,

  // accumulator reads of the active stream
  output logic        read_valid,
  output logic [5:0]  read_group,
  input  logic        read_take,
  input  logic        response_valid,
  input  logic [55:0] response_data,

  // coefficient bus
  output logic        cb_req_valid,
  input  logic        cb_req_ready,
  output logic [1:0]  cb_req_panel,
  output logic        cb_req_write,
  output logic [7:0]  cb_req_addr,
  output logic [31:0] cb_req_wdata,
  output logic        cb_lock,
  input  logic        cb_rsp_valid,
  input  logic [31:0] cb_rsp_data,

  output logic        updated,
  output logic        skipped
);

  import dpa_pkg::GROUPS;

  localparam int ITERATIONS = 16;

  typedef enum logic [4:0] {
    IDLE,
    PASS1,
    SHIFT,
    PASS2,
    LAG_WAIT,
    VECTOR_NORM,
    VECTOR_SHIFT,
    VECTOR_LOAD,
    VECTOR_ITERATE,
    VECTOR_DONE,
    PASS3,
    FILTER,
    COEF_READ,
    COEF_WAIT,
    COEF_CALC,
    COEF_WRITE,
    WRITE_WAIT,
    DRAIN,
    SKIP
  } state_t;

  state_t state;
  state_t next_state;

  logic [4:0] stream_index;
  logic       stream_bank;
  logic       abort_pending;
  logic       drain_skip;
  logic       vector_sum;
  logic [2:0] wait_count;

  // read issue
  logic [1:0] issue_pass;
  logic [5:0] issue_group;
  logic       issue_want;
  logic [1:0] inflight;
  logic [1:0] fifo_count;
  logic       credit;

  // first pass
  logic [5:0]  pass1_count;
  logic [27:0] ored;
  logic [45:0] written;
  logic [45:0] needed;
  logic [4:0]  block_shift;
  logic [4:0]  measured_shift;
  logic [4:0]  previous_shift [32];
  logic        shift_kept;
  logic        lag_busy;
  logic        lag_clear;
  logic [4:0]  ored_bits;
  logic        any_pair;

  // scaled response queue
  logic [23:0] fifo_entry [2];
  logic        fifo_write;
  logic        fifo_read;
  logic        fifo_pop;
  logic signed [27:0] response_real;
  logic signed [27:0] response_imag;
  logic signed [11:0] scaled_real;
  logic signed [11:0] scaled_imag;
  logic [23:0] fifo_head;

  // second pass
  logic [5:0]  walk_group;
  logic [2:0]  product_step;
  logic signed [11:0] current_real;
  logic signed [11:0] current_imag;
  logic signed [11:0] previous_real;
  logic signed [11:0] previous_imag;
  logic        lag_issue;
  logic signed [11:0] lag_multiplicand;
  logic signed [11:0] lag_multiplier;
  logic        lag_to_imag;
  logic        lag_negate;
  logic signed [29:0] lag_real;
  logic signed [29:0] lag_imag;

  // vectoring
  logic signed [29:0] vector_real;
  logic signed [29:0] vector_imag;
  logic [29:0] vector_ored;
  logic [4:0]  vector_bits;
  logic [3:0]  vector_shift;
  logic        vector_small;
  logic signed [15:0] normal_real;
  logic signed [15:0] normal_imag;
  logic signed [17:0] lag_angle;
  logic signed [17:0] phase_angle;

  // third pass
  logic signed [17:0] walk_angle;
  logic [1:0]  slot_fill;
  logic [23:0] slot_data [2];
  logic [17:0] slot_angle [2];
  logic        rotate_busy;
  logic        rotate_load;
  logic        sum_pending;
  logic signed [25:0] sum_real;
  logic signed [25:0] sum_imag;

  // CORDIC lanes
  logic [3:0]  iteration;
  logic [16:0] atan;
  logic        lane_load;
  logic        lane_step;
  logic        lane_vectoring;
  logic signed [19:0] lane0_x_in;
  logic signed [19:0] lane0_y_in;
  logic signed [17:0] lane0_z_in;
  logic signed [19:0] lane1_x_in;
  logic signed [19:0] lane1_y_in;
  logic signed [17:0] lane1_z_in;
  logic signed [19:0] lane0_x;
  logic signed [19:0] lane0_y;
  logic signed [17:0] lane0_z;
  logic signed [19:0] lane1_x;
  logic signed [19:0] lane1_y;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [17:0] lane1_z;
  /* verilator lint_on UNUSEDSIGNAL */

  // loop state and filter
  logic [31:0] loop_valid;
  logic        loop_request;
  logic        loop_capture;
  logic [45:0] loop_read;
  logic [45:0] loop_word;
  logic [45:0] new_loop_word;
  logic [15:0] gain_held;
  logic [31:0] coef_word;
  logic [31:0] new_coef_word;
  logic        commit;
  logic        sram_enable;
  logic        sram_write;

  assign index = stream_index;
  assign bank = stream_bank;
  assign idle = (state == IDLE);

  // --------------------------------------------------------------------------
  // sequencing

  always_comb begin
    next_state = state;
    case (state)
      IDLE:
        if (start) begin
          if (start_enough)
            next_state = PASS1;
          else
            next_state = SKIP;
        end
      PASS1:
        if (abort_pending)
          next_state = DRAIN;
        else if (walk_group == 6'(GROUPS) && product_step == 3'd0)
          next_state = SHIFT;
      SHIFT:
        if (abort_pending)
          next_state = DRAIN;
        else if (lag_busy)
          next_state = SHIFT;
        else if (!any_pair)
          next_state = SKIP;
        else if (shift_kept)
          next_state = VECTOR_NORM;
        else
          next_state = PASS2;
      PASS2:
        if (abort_pending)
          next_state = DRAIN;
        else if (walk_group == 6'(GROUPS) && product_step == 3'd0)
          next_state = LAG_WAIT;
      LAG_WAIT:
        if (abort_pending)
          next_state = DRAIN;
        else if (wait_count == 3'd0)
          next_state = VECTOR_NORM;
      VECTOR_NORM:
        if (abort_pending || vector_small)
          next_state = DRAIN;
        else
          next_state = VECTOR_SHIFT;
      VECTOR_SHIFT:
        if (abort_pending)
          next_state = DRAIN;
        else
          next_state = VECTOR_LOAD;
      VECTOR_LOAD:
        if (abort_pending)
          next_state = DRAIN;
        else
          next_state = VECTOR_ITERATE;
      VECTOR_ITERATE:
        if (abort_pending)
          next_state = DRAIN;
        else if (iteration == 4'(ITERATIONS - 1))
          next_state = VECTOR_DONE;
      VECTOR_DONE:
        if (abort_pending)
          next_state = DRAIN;
        else
          if (vector_sum)
            next_state = FILTER;
          else
            next_state = PASS3;
      PASS3:
        if (abort_pending)
          next_state = DRAIN;
        else if (walk_group == 6'(GROUPS) && slot_fill == 2'd0 && !rotate_busy && !sum_pending)
          next_state = VECTOR_NORM;
      FILTER:
        if (abort_pending)
          next_state = DRAIN;
        else if (wait_count == 3'd0)
          next_state = COEF_READ;
      COEF_READ:
        if (cb_req_ready)
          next_state = COEF_WAIT;
      COEF_WAIT:
        if (cb_rsp_valid) begin
          if (abort_pending)
            next_state = IDLE;
          else
            next_state = COEF_CALC;
        end
      COEF_CALC:
        if (abort_pending)
          next_state = IDLE;
        else
          next_state = COEF_WRITE;
      COEF_WRITE:
        if (cb_req_ready)
          next_state = WRITE_WAIT;
      WRITE_WAIT:
        if (cb_rsp_valid)
          next_state = IDLE;
      DRAIN:
        if (inflight == 2'd0 && !response_valid) begin
          if (drain_skip && !abort_pending)
            next_state = SKIP;
          else
            next_state = IDLE;
        end
      SKIP:
        next_state = IDLE;
      default:
        next_state = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      state <= IDLE;
    else
      state <= next_state;
  end

  // A slot event for the active stream drops the estimate in every state up to the one that
  // commits the coefficient write. A skip decided in the same cycle is dropped with it.
  assign commit = (state == COEF_CALC) && !abort_pending;
  assign live = !idle && state != SKIP && state != DRAIN && state != COEF_CALC
                && state != COEF_WRITE && state != WRITE_WAIT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_pending <= 1'b0;
      drain_skip <= 1'b0;
    end else begin
      if (state == IDLE)
        abort_pending <= 1'b0;
      else if (abort)
        abort_pending <= 1'b1;
      if (state == IDLE)
        drain_skip <= 1'b0;
      else if (next_state == DRAIN && !abort_pending)
        drain_skip <= 1'b1;
    end
  end

  // reset so that the coefficient-bus fields are known while the bus is idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_index <= '0;
      stream_bank <= 1'b0;
    end else if (start && state == IDLE) begin
      stream_index <= start_index;
      stream_bank <= start_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (state == PASS2 || state == VECTOR_DONE)
      wait_count <= 3'd3;
    else if (wait_count != 3'd0)
      wait_count <= wait_count - 3'd1;
  end

  always_ff @(posedge clk) begin
    if (state == SHIFT)
      vector_sum <= 1'b0;
    else if (state == PASS3)
      vector_sum <= 1'b1;
  end

  assign updated = commit;
  assign skipped = (state == SKIP) && !abort_pending;

  // --------------------------------------------------------------------------
  // read issue: pass 1 reads every group, pass 2 the groups of adjacent written pairs,
  // pass 3 every written group

  always_comb begin
    issue_want = 1'b0;
    if (issue_group != 6'(GROUPS)) begin
      case (issue_pass)
        2'd1: issue_want = 1'b1;
        2'd2: issue_want = needed[issue_group];
        2'd3: issue_want = written[issue_group];
        default: issue_want = 1'b0;
      endcase
    end
  end

  assign credit = ({1'b0, inflight} + {1'b0, fifo_count} < 3'd2);
  assign read_valid = issue_want && credit && !abort_pending;
  assign read_group = issue_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_pass <= 2'd0;
      issue_group <= '0;
    end else if (state == IDLE) begin
      issue_pass <= (start && start_enough) ? 2'd1 : 2'd0;
      issue_group <= '0;
    end else if (abort_pending || state == DRAIN) begin
      issue_pass <= 2'd0;
      issue_group <= '0;
    end else if (state == SHIFT) begin
      if (!lag_busy) begin
        issue_pass <= !any_pair ? 2'd0 : shift_kept ? 2'd3 : 2'd2;
        issue_group <= '0;
      end
    end else if (issue_pass != 2'd0) begin
      if (issue_group == 6'(GROUPS)) begin
        issue_pass <= (issue_pass == 2'd2) ? 2'd3 : 2'd0;
        issue_group <= '0;
      end else if (!issue_want || read_take) begin
        issue_group <= issue_group + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      inflight <= 2'd0;
    else if (read_take && !response_valid)
      inflight <= inflight + 2'd1;
    else if (!read_take && response_valid)
      inflight <= inflight - 2'd1;
  end

  // --------------------------------------------------------------------------
  // first pass: written groups and the common block shift

  assign response_real = response_data[27:0];
  assign response_imag = response_data[55:28];

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      pass1_count <= '0;
      ored <= '0;
    end else if (state == PASS1 && response_valid) begin
      pass1_count <= pass1_count + 6'd1;
      ored <= ored | (response_real[27] ? ~response_real : response_real)
                   | (response_imag[27] ? ~response_imag : response_imag);
    end
  end

  always_ff @(posedge clk) begin
    if (state == PASS1 && response_valid)
      written[pass1_count] <= (response_data != '0);
  end

  always_comb begin
    ored_bits = '0;
    for (int bit_index = 0; bit_index < 28; bit_index++)
      if (ored[bit_index])
        ored_bits = 5'(bit_index + 1);
  end

  assign any_pair = |(written[44:0] & written[45:1]);

  // Pass 1 scales with the stream's previous shift. When the measured shift is the same,
  // the lag sum of pass 1 equals that of pass 2 bit for bit and pass 2 is left out.
  assign measured_shift = (ored_bits > 5'd11) ? ored_bits - 5'd11 : 5'd0;
  assign shift_kept = (measured_shift == block_shift);

  always_ff @(posedge clk) begin
    if (state == IDLE && start)
      block_shift <= previous_shift[start_index];
    else if (state == SHIFT && !lag_busy)
      block_shift <= measured_shift;
    if (state == SHIFT)
      needed <= written & ({written[44:0], 1'b0} | {1'b0, written[45:1]});
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 32; entry++) begin
      if (!rst_n)
        previous_shift[entry] <= '0;
      else if (state == SHIFT && !lag_busy && stream_index == 5'(entry))
        previous_shift[entry] <= measured_shift;
    end
  end

  // --------------------------------------------------------------------------
  // scaled response queue

  // the block shift leaves every scaled part within 12 bits
  assign scaled_real = 12'(response_real >>> block_shift);
  assign scaled_imag = 12'(response_imag >>> block_shift);
  assign fifo_write = response_valid && (state != DRAIN);
  assign fifo_head = fifo_entry[fifo_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= 2'd0;
      fifo_read <= 1'b0;
    end else if (state == IDLE || state == DRAIN) begin
      fifo_count <= 2'd0;
      fifo_read <= 1'b0;
    end else begin
      if (fifo_write && !fifo_pop)
        fifo_count <= fifo_count + 2'd1;
      else if (!fifo_write && fifo_pop)
        fifo_count <= fifo_count - 2'd1;
      if (fifo_pop)
        fifo_read <= !fifo_read;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_write)
      fifo_entry[fifo_read ^ fifo_count[0]] <= {scaled_imag, scaled_real};
  end

  // --------------------------------------------------------------------------
  // passes 1 and 2: lag products S[g+1] * conj(S[g]) on one multiplier, four issues a group

  always_comb begin
    fifo_pop = 1'b0;
    if (state == PASS1 && product_step == 3'd0 && walk_group != 6'(GROUPS) && fifo_count != 2'd0)
      fifo_pop = 1'b1;
    if (state == PASS2 && product_step == 3'd0 && walk_group != 6'(GROUPS)
        && needed[walk_group] && fifo_count != 2'd0)
      fifo_pop = 1'b1;
    if (state == PASS3 && !rotate_load && slot_fill != 2'd2 && walk_group != 6'(GROUPS)
        && written[walk_group] && fifo_count != 2'd0)
      fifo_pop = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (state == IDLE || state == SHIFT || state == VECTOR_DONE) begin
      walk_group <= '0;
    end else if (state == PASS1 && fifo_pop) begin
      walk_group <= walk_group + 6'd1;
    end else if (state == PASS2 && product_step == 3'd0 && walk_group != 6'(GROUPS)) begin
      if (!needed[walk_group] || fifo_count != 2'd0)
        walk_group <= walk_group + 6'd1;
    end else if (state == PASS3 && !rotate_load && slot_fill != 2'd2 && walk_group != 6'(GROUPS)) begin
      if (!written[walk_group] || fifo_count != 2'd0)
        walk_group <= walk_group + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      product_step <= 3'd0;
    else if (state != PASS1 && state != PASS2)
      product_step <= 3'd0;
    else if (product_step != 3'd0)
      product_step <= (product_step == 3'd4) ? 3'd0 : product_step + 3'd1;
    else if (fifo_pop && walk_group != 6'd0 && written[walk_group - 6'd1] && written[walk_group])
      product_step <= 3'd1;
  end

  always_ff @(posedge clk) begin
    if ((state == PASS1 || state == PASS2) && fifo_pop) begin
      previous_real <= current_real;
      previous_imag <= current_imag;
      current_real <= fifo_head[11:0];
      current_imag <= fifo_head[23:12];
    end
  end

  always_comb begin
    lag_issue = (product_step != 3'd0);
    lag_multiplicand = current_real;
    lag_multiplier = previous_real;
    lag_to_imag = 1'b0;
    lag_negate = 1'b0;
    case (product_step)
      3'd2: begin
        lag_multiplicand = current_imag;
        lag_multiplier = previous_imag;
      end
      3'd3: begin
        lag_multiplicand = current_imag;
        lag_to_imag = 1'b1;
      end
      3'd4: begin
        lag_multiplier = previous_imag;
        lag_to_imag = 1'b1;
        lag_negate = 1'b1;
      end
      default: ;
    endcase
  end

  tracker_lag u_lag (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (lag_clear),
    .issue        (lag_issue),
    .multiplicand (lag_multiplicand),
    .multiplier   (lag_multiplier),
    .to_imag      (lag_to_imag),
    .negate       (lag_negate),
    .lag_real     (lag_real),
    .lag_imag     (lag_imag),
    .busy         (lag_busy)
  );

  assign lag_clear = (state == IDLE) || (state == SHIFT && next_state == PASS2);

  // --------------------------------------------------------------------------
  // vectoring: normalize to 16 bits, fold into the right half plane, 16 iterations

  assign vector_real = vector_sum ? 30'(sum_real) : lag_real;
  assign vector_imag = vector_sum ? 30'(sum_imag) : lag_imag;
  assign vector_ored = (vector_real[29] ? ~vector_real : vector_real)
                     | (vector_imag[29] ? ~vector_imag : vector_imag);

  always_comb begin
    vector_bits = '0;
    for (int bit_index = 0; bit_index < 30; bit_index++)
      if (vector_ored[bit_index])
        vector_bits = 5'(bit_index + 1);
  end

  // minimum magnitudes: 2^10 for the lag sum, 2^11 for the derotated sum
  assign vector_small = vector_sum ? (vector_bits <= 5'd11) : (vector_bits <= 5'd10);

  always_ff @(posedge clk) begin
    if (state == VECTOR_NORM)
      vector_shift <= (vector_bits > 5'd15) ? 4'(vector_bits - 5'd15) : 4'd0;
    if (state == VECTOR_SHIFT) begin
      normal_real <= 16'(vector_real >>> vector_shift);
      normal_imag <= 16'(vector_imag >>> vector_shift);
    end
  end

  always_ff @(posedge clk) begin
    if (state == VECTOR_DONE) begin
      if (vector_sum)
        phase_angle <= lane0_z;
      else
        lag_angle <= lane0_z;
    end
  end

  // --------------------------------------------------------------------------
  // third pass: each written group rotated by -lag * g, two groups at a time

  always_ff @(posedge clk) begin
    if (state == VECTOR_DONE)
      walk_angle <= 18'sh08000;
    else if (state == PASS3 && !rotate_load && slot_fill != 2'd2 && walk_group != 6'(GROUPS)
             && (!written[walk_group] || fifo_count != 2'd0))
      walk_angle <= walk_angle - lag_angle;
  end

  assign rotate_load = (state == PASS3) && !rotate_busy
                       && (slot_fill == 2'd2 || (slot_fill == 2'd1 && walk_group == 6'(GROUPS)));

  always_ff @(posedge clk) begin
    if (state != PASS3)
      slot_fill <= 2'd0;
    else if (rotate_load)
      slot_fill <= 2'd0;
    else if (fifo_pop)
      slot_fill <= slot_fill + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (state == PASS3 && fifo_pop) begin
      slot_data[slot_fill[0]] <= fifo_head;
      slot_angle[slot_fill[0]] <= walk_angle;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate_busy <= 1'b0;
      sum_pending <= 1'b0;
    end else begin
      if (rotate_load)
        rotate_busy <= 1'b1;
      else if (iteration == 4'(ITERATIONS - 1))
        rotate_busy <= 1'b0;
      sum_pending <= rotate_busy && iteration == 4'(ITERATIONS - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (state == VECTOR_DONE) begin
      sum_real <= '0;
      sum_imag <= '0;
    end else if (sum_pending) begin
      sum_real <= sum_real + 26'(lane0_x) + 26'(lane1_x);
      sum_imag <= sum_imag + 26'(lane0_y) + 26'(lane1_y);
    end
  end

  // --------------------------------------------------------------------------
  // CORDIC lanes: lane 0 also does both vectoring angles

  always_ff @(posedge clk) begin
    if (lane_load || !lane_step)
      iteration <= '0;
    else
      iteration <= iteration + 4'd1;
  end

  assign lane_load = (state == VECTOR_LOAD) || rotate_load;
  assign lane_step = (state == VECTOR_ITERATE) || rotate_busy;
  assign lane_vectoring = (state == VECTOR_ITERATE);

  always_comb begin
    case (iteration)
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

  // Pre-rotation by quarter turns. The walk angle carries an offset of 2^15, so its top two
  // bits are the quadrant and the rest, with bit 15 inverted, is the residual angle.
  function automatic logic [57:0] turned_group(input logic [23:0] data, input logic [17:0] angle);
    logic signed [19:0] group_real;
    logic signed [19:0] group_imag;
    logic signed [19:0] turned_real;
    logic signed [19:0] turned_imag;
    logic [17:0]        residual;
    group_real = {{2{data[11]}}, data[11:0], 6'b0};
    group_imag = {{2{data[23]}}, data[23:12], 6'b0};
    residual = {{3{!angle[15]}}, angle[14:0]};
    case (angle[17:16])
      2'd1: begin
        turned_real = -group_imag;
        turned_imag = group_real;
      end
      2'd2: begin
        turned_real = -group_real;
        turned_imag = -group_imag;
      end
      2'd3: begin
        turned_real = group_imag;
        turned_imag = -group_real;
      end
      default: begin
        turned_real = group_real;
        turned_imag = group_imag;
      end
    endcase
    return {turned_real, turned_imag, residual};
  endfunction

  always_comb begin
    if (state == VECTOR_LOAD) begin
      lane0_x_in = normal_real[15] ? -(20'(normal_real) <<< 2) : 20'(normal_real) <<< 2;
      lane0_y_in = normal_real[15] ? -(20'(normal_imag) <<< 2) : 20'(normal_imag) <<< 2;
      lane0_z_in = normal_real[15] ? 18'sh20000 : 18'sh00000;
    end else begin
      {lane0_x_in, lane0_y_in, lane0_z_in} = turned_group(slot_data[0], slot_angle[0]);
    end
  end

  // the second lane rotates zero when the last pair has only one group
  always_comb begin
    if (slot_fill == 2'd2)
      {lane1_x_in, lane1_y_in, lane1_z_in} = turned_group(slot_data[1], slot_angle[1]);
    else
      {lane1_x_in, lane1_y_in, lane1_z_in} = '0;
  end

  tracker_lane u_lane0 (
    .clk       (clk),
    .load      (lane_load),
    .step      (lane_step),
    .vectoring (lane_vectoring),
    .index     (iteration),
    .atan      (atan),
    .x_in      (lane0_x_in),
    .y_in      (lane0_y_in),
    .z_in      (lane0_z_in),
    .x         (lane0_x),
    .y         (lane0_y),
    .z         (lane0_z)
  );

  tracker_lane u_lane1 (
    .clk       (clk),
    .load      (rotate_load),
    .step      (rotate_busy),
    .vectoring (1'b0),
    .index     (iteration),
    .atan      (atan),
    .x_in      (lane1_x_in),
    .y_in      (lane1_y_in),
    .z_in      (lane1_z_in),
    .x         (lane1_x),
    .y         (lane1_y),
    .z         (lane1_z)
  );

  // --------------------------------------------------------------------------
  // loop state: one word per stream, read after the start, written at the commit

  assign sram_enable = loop_request || commit;
  assign sram_write = commit;

  sram_32x46 u_loop_state (
    .clk   (clk),
    .ce    (sram_enable),
    .we    (sram_write),
    .addr  (stream_index),
    .wdata (new_loop_word),
    .rdata (loop_read)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_request <= 1'b0;
      loop_capture <= 1'b0;
    end else begin
      loop_request <= (state == IDLE && start);
      loop_capture <= loop_request;
    end
  end

  always_ff @(posedge clk) begin
    if (loop_capture)
      loop_word <= loop_valid[stream_index] ? loop_read : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      loop_valid <= '0;
    else if (commit)
      loop_valid[stream_index] <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (state == VECTOR_DONE && vector_sum)
      gain_held <= gain;
    if (state == COEF_WAIT && cb_rsp_valid)
      coef_word <= cb_rsp_data;
  end

  tracker_filter u_filter (
    .clk           (clk),
    .lag           (lag_angle),
    .phase         (phase_angle),
    .gain          (gain_held),
    .loop_word     (loop_word),
    .coef_word     (coef_word),
    .new_loop_word (new_loop_word),
    .new_coef_word (new_coef_word)
  );

  // --------------------------------------------------------------------------
  // coefficient bus: locked read of COEF[stream], then the write of the new word

  assign cb_req_valid = (state == COEF_READ) || (state == COEF_WRITE);
  assign cb_req_write = (state == COEF_WRITE);
  assign cb_req_panel = stream_index[4:3];
  assign cb_req_addr = {5'd0, stream_index[2:0]};
  assign cb_req_wdata = (state == COEF_WRITE) ? new_coef_word : '0;
  assign cb_lock = (state == COEF_READ) || (state == COEF_WAIT) || (state == COEF_CALC)
                   || (state == COEF_WRITE);

endmodule
