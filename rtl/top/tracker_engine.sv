// Estimation engine of the slot tracker, on the gated clock
// One stream at a time: read passes over the closed bank for the block shift, the lag
// products and the derotated sum, two vectoring angles and one rotation per written group on
// two CORDIC lanes, then the loop filter and a locked read-modify-write of the COEF word.
// Pass 1 already forms the lag products with the stream's previous block shift, so the
// second pass is only needed when the shift has changed. Reads run ahead of the arithmetic
// with up to four reads reserved, so the read port stays busy.
module tracker_engine (
  input  logic        clk,
  input  logic        rst_n,

  // stream to process, from the staging register, and the slot events of this cycle
  input  logic        start,
  input  logic [4:0]  start_index,
  input  logic        start_bank,
  input  logic        start_enough,
  input  logic [31:0] event_bits,
  input  logic [15:0] gain,
  output logic        idle,
  output logic [3:0]  live_hits,
  output logic [2:0]  index,
  output logic        bank,

  // accumulator reads of the active stream, one request bit per lane
  output logic [3:0]  read_request,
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

  // cycles from the load of a lane to the result of its first vector
  localparam logic [5:0] LANE_RESULT = 6'd51;
  localparam logic [5:0] LANE_IDLE = 6'd60;
  // filter stages behind the phase angle, and coefficient stages behind the COEF word
  localparam logic [3:0] FILTER_WAIT = 4'd11;
  localparam logic [3:0] COEF_WAIT_CYCLES = 4'd2;

  typedef enum logic [4:0] {
    IDLE,
    PASS1,
    SHIFT,
    PASS2,
    LAG_WAIT,
    VECTOR_NORM,
    VECTOR_BITS,
    VECTOR_SHIFT,
    VECTOR_LOAD,
    VECTOR_ITERATE,
    VECTOR_DONE,
    PASS3,
    SUM_WAIT,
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
  logic [4:0] stream_select;
  logic [1:0] stream_panel;
  logic       stream_bank;
  logic       live;
  logic       live_hit;
  logic       abort_pending;
  logic       drain_skip;
  logic       vector_sum;
  logic [3:0] wait_count;

  // read issue
  logic [1:0] issue_pass;
  logic [5:0] issue_group;
  logic       issue_end;
  logic [45:0] issue_mask;
  logic       issue_want;
  logic       issue_load;
  logic       read_valid;
  logic [1:0] inflight;
  logic [2:0] fifo_count;
  logic       credit;

  // first pass
  logic [5:0]  pass1_count;
  logic [27:0] ored;
  logic [45:0] written;
  logic [45:0] needed;
  logic        response_written;
  logic [4:0]  block_shift;
  logic [4:0]  ored_bits;
  logic [4:0]  measured_shift;
  logic [4:0]  previous_shift [32];
  logic [4:0]  shift_lookup;
  logic        shift_kept;
  logic        any_pair;
  logic        shift_decided;

  // scaled response queue
  logic [24:0] fifo_entry [4];
  logic        fifo_write;
  logic [1:0]  fifo_read;
  logic        fifo_pop;
  logic signed [27:0] response_real;
  logic signed [27:0] response_imag;
  logic signed [11:0] scaled_real;
  logic signed [11:0] scaled_imag;
  logic [24:0] fifo_head;

  // lag products
  logic [5:0]  walk_group;
  logic [45:0] walk_mask;
  logic        walk_advance;
  logic        previous_popped;
  logic        previous_written;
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
  logic        sum_clear;
  logic        sum_add;
  logic        sum_finish;
  logic        sum_done;
  logic signed [29:0] sum_real;
  logic signed [29:0] sum_imag;

  // vectoring
  logic [29:0] vector_ored;
  logic [4:0]  vector_bits;
  logic [3:0]  vector_shift;
  logic        vector_small;
  logic signed [15:0] normal_real;
  logic signed [15:0] normal_imag;
  logic signed [19:0] scaled_vector_real;
  logic signed [19:0] scaled_vector_imag;
  logic signed [17:0] lag_angle;
  logic signed [17:0] phase_angle;

  // third pass
  logic signed [17:0] walk_angle;
  logic [17:0] walk_step_angle;
  logic [9:0]  walk_low;
  logic        walk_busy;
  logic        walk_step;
  logic [2:0]  slot_fill;
  logic [23:0] slot_data [6];
  logic [17:0] slot_angle [6];
  logic [5:0]  slot_used;
  logic        rotate_load;
  logic        add_second;
  logic        add_third;

  // CORDIC lanes
  logic        lane_start;
  logic        lane_first;
  logic        lane_second;
  logic        lane_third;
  logic        lane_load;
  logic        lane_vectoring;
  logic [5:0]  lane_count;
  logic        lanes_free;
  logic signed [19:0] lane0_x_in;
  logic signed [19:0] lane0_y_in;
  logic signed [17:0] lane0_z_in;
  logic               lane0_x_carry;
  logic               lane0_y_carry;
  logic signed [19:0] lane1_x_in;
  logic signed [19:0] lane1_y_in;
  logic signed [17:0] lane1_z_in;
  logic               lane1_x_carry;
  logic               lane1_y_carry;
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
  logic        loop_valid_held;
  logic        loop_request;
  logic        loop_capture;
  logic [45:0] loop_read;
  logic [45:0] loop_word;
  logic [45:0] new_loop_word;
  logic [15:0] gain_held;
  logic        gain_hold;
  logic        cb_sent;
  logic [31:0] coef_word;
  logic [31:0] new_coef_word;
  logic        commit;
  logic        sram_enable;
  logic        sram_write;

  assign index = stream_index[2:0];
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
        else if (!sum_done)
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
        else if (sum_done)
          next_state = VECTOR_NORM;
      VECTOR_NORM:
        if (abort_pending)
          next_state = DRAIN;
        else
          next_state = VECTOR_BITS;
      VECTOR_BITS:
        if (abort_pending)
          next_state = DRAIN;
        else
          next_state = VECTOR_SHIFT;
      VECTOR_SHIFT:
        if (abort_pending || vector_small)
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
        else if (lane_count == LANE_RESULT)
          next_state = VECTOR_DONE;
      VECTOR_DONE:
        if (abort_pending)
          next_state = DRAIN;
        else if (vector_sum)
          next_state = FILTER;
        else
          next_state = PASS3;
      PASS3:
        if (abort_pending)
          next_state = DRAIN;
        else if (walk_group == 6'(GROUPS) && slot_fill == 3'd0 && lane_count > LANE_RESULT + 6'd2)
          next_state = SUM_WAIT;
      SUM_WAIT:
        if (abort_pending)
          next_state = DRAIN;
        else if (sum_done)
          next_state = VECTOR_NORM;
      FILTER:
        if (abort_pending)
          next_state = DRAIN;
        else if (wait_count == 4'd0)
          next_state = COEF_READ;
      COEF_READ:
        if (cb_sent)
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
        else if (wait_count == 4'd0)
          next_state = COEF_WRITE;
      COEF_WRITE:
        if (cb_sent)
          next_state = WRITE_WAIT;
      WRITE_WAIT:
        if (cb_rsp_valid)
          next_state = IDLE;
      DRAIN:
        if (inflight == 2'd0 && !read_take && !response_valid) begin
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
  assign commit = (state == COEF_CALC) && (wait_count == 4'd0) && !abort_pending;
  assign live = !idle && state != SKIP && state != DRAIN && state != COEF_WRITE
                && state != WRITE_WAIT && !(state == COEF_CALC && wait_count == 4'd0);

  // A slot event for the stream in the engine, or for the stream that starts in that cycle,
  // aborts the estimate; the tracker counts it as an overrun. The only way into DRAIN without
  // an abort is a vector below its minimum.
  assign live_hit = live && event_bits[stream_select];

  always_comb begin
    live_hits = '0;
    live_hits[stream_select[4:3]] = live_hit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_pending <= 1'b0;
      drain_skip <= 1'b0;
    end else begin
      if (state == IDLE)
        abort_pending <= start && event_bits[start_index];
      else if (live_hit)
        abort_pending <= 1'b1;
      if (state == IDLE)
        drain_skip <= 1'b0;
      else if (state == VECTOR_SHIFT && vector_small && !abort_pending)
        drain_skip <= 1'b1;
    end
  end

  // Reset so that the coefficient-bus fields are known while the bus is idle. The copies
  // of the index serve the event check and the coefficient bus alone, to keep their load low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_index <= '0;
      stream_select <= '0;
      stream_panel <= '0;
      stream_bank <= 1'b0;
    end else if (start && state == IDLE) begin
      stream_index <= start_index;
      stream_select <= start_index;
      stream_panel <= start_index[4:3];
      stream_bank <= start_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (state == VECTOR_DONE)
      wait_count <= FILTER_WAIT;
    else if (state == COEF_WAIT)
      wait_count <= COEF_WAIT_CYCLES;
    else if (wait_count != 4'd0)
      wait_count <= wait_count - 4'd1;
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
  // pass 3 every written group; the request waits in read_request until the lane takes it

  // The groups to read in passes 2 and 3 shift down a mask as the issue pointer moves, so
  // that bit 0 belongs to the group under the pointer.
  assign issue_want = !issue_end && issue_pass != 2'd0
                      && (issue_pass == 2'd1 || issue_mask[0]);

  assign credit = ({1'b0, inflight} + fifo_count < 3'd4);
  assign issue_load = issue_want && credit && !read_valid && !abort_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_request <= '0;
    end else if (state == IDLE || state == DRAIN || abort_pending || read_take) begin
      read_valid <= 1'b0;
      read_request <= '0;
    end else if (issue_load) begin
      read_valid <= 1'b1;
      read_request <= 4'd1 << stream_index[4:3];
    end
  end

  always_ff @(posedge clk) begin
    if (issue_load)
      read_group <= issue_group;
  end

  // issue_end is set with the pointer at the end of the groups, so no compare is on the loop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_pass <= 2'd0;
      issue_group <= '0;
      issue_end <= 1'b0;
    end else if (state == IDLE) begin
      issue_pass <= (start && start_enough) ? 2'd1 : 2'd0;
      issue_group <= '0;
      issue_end <= 1'b0;
    end else if (abort_pending || state == DRAIN) begin
      issue_pass <= 2'd0;
      issue_group <= '0;
      issue_end <= 1'b0;
    end else if (state == SHIFT) begin
      if (sum_done) begin
        issue_pass <= !any_pair ? 2'd0 : shift_kept ? 2'd3 : 2'd2;
        issue_group <= '0;
        issue_end <= 1'b0;
      end
    end else if (issue_pass != 2'd0) begin
      if (issue_end) begin
        issue_pass <= (issue_pass == 2'd2) ? 2'd3 : 2'd0;
        issue_group <= '0;
        issue_end <= 1'b0;
      end else if (!issue_want || issue_load) begin
        issue_group <= issue_group + 6'd1;
        issue_end <= (issue_group == 6'(GROUPS - 1));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shift_decided)
      issue_mask <= shift_kept ? written : needed;
    else if (issue_pass == 2'd2 && issue_end)
      issue_mask <= written;
    else if (issue_pass != 2'd0 && !issue_end && (!issue_want || issue_load))
      issue_mask <= issue_mask >> 1;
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

  assign response_written = (response_data != '0);

  always_ff @(posedge clk) begin
    if (state == PASS1 && response_valid)
      written[pass1_count] <= response_written;
  end

  always_comb begin
    ored_bits = '0;
    for (int bit_index = 0; bit_index < 28; bit_index++)
      if (ored[bit_index])
        ored_bits = 5'(bit_index + 1);
  end

  // Pass 1 scales with the stream's previous shift. When the measured shift is the same,
  // the lag sum of pass 1 equals that of pass 2 bit for bit and pass 2 is left out.
  // The measured shift and the pair flag are registered. Their inputs are final before
  // SHIFT begins, and SHIFT lasts at least until the sums are resolved (five cycles).
  always_ff @(posedge clk) begin
    measured_shift <= (ored_bits > 5'd11) ? ored_bits - 5'd11 : 5'd0;
    any_pair <= |(written[44:0] & written[45:1]);
  end

  assign shift_kept = (measured_shift == block_shift);
  assign shift_decided = (state == SHIFT) && sum_done && !abort_pending;

  // The first response comes several cycles after the start, so the stream's previous shift
  // is looked up in the first cycle after it and taken in the second.
  assign needed = written & ({written[44:0], 1'b0} | {1'b0, written[45:1]});

  always_ff @(posedge clk) begin
    shift_lookup <= previous_shift[stream_index];
    if (loop_capture)
      block_shift <= shift_lookup;
    else if (shift_decided)
      block_shift <= measured_shift;
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 32; entry++) begin
      if (!rst_n)
        previous_shift[entry] <= '0;
      else if (shift_decided && stream_index == 5'(entry))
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
      fifo_count <= 3'd0;
      fifo_read <= 2'd0;
    end else if (state == IDLE || state == DRAIN) begin
      fifo_count <= 3'd0;
      fifo_read <= 2'd0;
    end else begin
      if (fifo_write && !fifo_pop)
        fifo_count <= fifo_count + 3'd1;
      else if (!fifo_write && fifo_pop)
        fifo_count <= fifo_count - 3'd1;
      if (fifo_pop)
        fifo_read <= fifo_read + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_write)
      fifo_entry[fifo_read + fifo_count[1:0]] <= {response_written, scaled_imag, scaled_real};
  end

  // --------------------------------------------------------------------------
  // passes 1 and 2: lag products S[g+1] * conj(S[g]) on one multiplier, four issues a group

  // The walk through the groups shifts a mask of the groups to take (needed in pass 2,
  // written in pass 3) so that bit 0 belongs to the group under walk_group. A lag product
  // starts when the group taken and the one taken before it are both written neighbours.
  assign walk_step = (state == PASS3) && !rotate_load && !walk_busy && slot_fill != 3'd6
                     && walk_group != 6'(GROUPS) && (!walk_mask[0] || fifo_count != 3'd0);

  always_comb begin
    fifo_pop = 1'b0;
    walk_advance = 1'b0;
    if (state == PASS1 && product_step == 3'd0 && walk_group != 6'(GROUPS) && fifo_count != 3'd0) begin
      fifo_pop = 1'b1;
      walk_advance = 1'b1;
    end
    if (state == PASS2 && product_step == 3'd0 && walk_group != 6'(GROUPS)
        && (!walk_mask[0] || fifo_count != 3'd0)) begin
      fifo_pop = walk_mask[0];
      walk_advance = 1'b1;
    end
    if (walk_step) begin
      fifo_pop = walk_mask[0];
      walk_advance = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE || state == SHIFT || state == VECTOR_DONE) begin
      walk_group <= '0;
      previous_popped <= 1'b0;
    end else if (walk_advance) begin
      walk_group <= walk_group + 6'd1;
      previous_popped <= fifo_pop;
    end
    if (fifo_pop)
      previous_written <= fifo_head[24];
  end

  always_ff @(posedge clk) begin
    if (shift_decided)
      walk_mask <= needed;
    else if (state == VECTOR_DONE)
      walk_mask <= written;
    else if (walk_advance)
      walk_mask <= walk_mask >> 1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      product_step <= 3'd0;
    else if (state != PASS1 && state != PASS2)
      product_step <= 3'd0;
    else if (product_step != 3'd0)
      product_step <= (product_step == 3'd4) ? 3'd0 : product_step + 3'd1;
    else if (fifo_pop && previous_popped && previous_written && fifo_head[24])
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

  // the lag sums are cleared for pass 2 and, once the lag angle is taken, for pass 3
  assign sum_clear = (state == IDLE) || (shift_decided && any_pair && !shift_kept)
                     || (state == VECTOR_DONE);
  assign sum_add = (state == PASS3 && lane_count == LANE_RESULT) || add_second || add_third;
  assign sum_finish = (state == SHIFT) || (state == LAG_WAIT) || (state == SUM_WAIT);

  tracker_lag u_lag (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (sum_clear),
    .issue        (lag_issue),
    .multiplicand (lag_multiplicand),
    .multiplier   (lag_multiplier),
    .to_imag      (lag_to_imag),
    .negate       (lag_negate),
    .add          (sum_add),
    .real_first   (lane0_x),
    .real_second  (lane1_x),
    .imag_first   (lane0_y),
    .imag_second  (lane1_y),
    .finish       (sum_finish),
    .sum_real     (sum_real),
    .sum_imag     (sum_imag),
    .done         (sum_done)
  );

  // --------------------------------------------------------------------------
  // vectoring: normalize to 16 bits, fold into the right half plane, 16 iterations

  always_comb begin
    vector_bits = '0;
    for (int bit_index = 0; bit_index < 30; bit_index++)
      if (vector_ored[bit_index])
        vector_bits = 5'(bit_index + 1);
  end

  always_ff @(posedge clk) begin
    if (state == VECTOR_NORM)
      vector_ored <= (sum_real[29] ? ~sum_real : sum_real) | (sum_imag[29] ? ~sum_imag : sum_imag);
    // minimum magnitudes: 2^10 for the lag sum, 2^11 for the derotated sum
    if (state == VECTOR_BITS) begin
      vector_shift <= (vector_bits > 5'd15) ? 4'(vector_bits - 5'd15) : 4'd0;
      vector_small <= vector_sum ? (vector_bits <= 5'd11) : (vector_bits <= 5'd10);
    end
    if (state == VECTOR_SHIFT) begin
      normal_real <= 16'(sum_real >>> vector_shift);
      normal_imag <= 16'(sum_imag >>> vector_shift);
    end
  end

  // the fold into the right half plane negates both parts, as the inverse and a load carry
  assign scaled_vector_real = 20'(normal_real) <<< 2;
  assign scaled_vector_imag = 20'(normal_imag) <<< 2;

  always_ff @(posedge clk) begin
    if (state == VECTOR_ITERATE && lane_count == LANE_RESULT) begin
      if (vector_sum)
        phase_angle <= lane0_z;
      else
        lag_angle <= lane0_z;
    end
  end

  // --------------------------------------------------------------------------
  // third pass: each written group rotated by -lag * g, up to six groups at a time

  // The walk subtracts the lag angle from its own inverted copy, the low nine bits in the
  // cycle of a step and the high bits in the next, so a step takes two cycles.
  always_ff @(posedge clk) begin
    if (walk_step)
      walk_low <= {1'b0, walk_angle[8:0]} + {1'b0, walk_step_angle[8:0]} + 10'd1;
    if (state == VECTOR_DONE) begin
      walk_angle <= 18'sh08000;
      walk_step_angle <= ~lag_angle;
    end else if (walk_busy) begin
      walk_angle <= {walk_angle[17:9] + walk_step_angle[17:9] + 9'(walk_low[9]), walk_low[8:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      walk_busy <= 1'b0;
    else
      walk_busy <= walk_step;
  end

  // Groups wait in six slots. Once the lanes are free, the filled slots are loaded, lane 0
  // taking slots 0 to 2 and lane 1 slots 3 to 5 in three cycles. The slots refill from the
  // bottom meanwhile, each one in or after the cycle of its own load.
  assign lanes_free = lane_count >= LANE_RESULT;
  assign rotate_load = (state == PASS3) && lanes_free && slot_fill != 3'd0;

  always_ff @(posedge clk) begin
    if (state != PASS3)
      slot_fill <= 3'd0;
    else if (rotate_load)
      slot_fill <= 3'd0;
    else if (fifo_pop)
      slot_fill <= slot_fill + 3'd1;
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 6; slot++) begin
      if (state == PASS3 && fifo_pop && slot_fill == 3'(slot)) begin
        slot_data[slot] <= fifo_head[23:0];
        slot_angle[slot] <= walk_angle;
      end
    end
  end

  // --------------------------------------------------------------------------
  // CORDIC lanes: lane 0 also does both vectoring angles

  assign lane_start = rotate_load || (state == VECTOR_LOAD);
  assign lane_load = lane_first || lane_second || lane_third;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_first <= 1'b0;
      lane_second <= 1'b0;
      lane_third <= 1'b0;
      lane_count <= LANE_IDLE;
      add_second <= 1'b0;
      add_third <= 1'b0;
    end else begin
      lane_first <= lane_start;
      lane_second <= lane_first;
      lane_third <= lane_second;
      if (state == IDLE)
        lane_count <= LANE_IDLE;
      else if (lane_start)
        lane_count <= '0;
      else if (lane_count != LANE_IDLE)
        lane_count <= lane_count + 6'd1;
      add_second <= (state == PASS3 && lane_count == LANE_RESULT);
      add_third <= add_second;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_start) begin
      lane_vectoring <= (state == VECTOR_LOAD);
      for (int slot = 0; slot < 6; slot++)
        slot_used[slot] <= (slot_fill > 3'(slot));
    end
  end

  // Pre-rotation by quarter turns. The walk angle carries an offset of 2^15, so its top two
  // bits are the quadrant and the rest, with bit 15 inverted, is the residual angle. A negated
  // part is given as its inverse with a load carry, which the lane's adder adds.
  function automatic logic [59:0] turned_group(input logic [23:0] data, input logic [17:0] angle);
    logic [19:0] group_real;
    logic [19:0] group_imag;
    logic [19:0] turned_real;
    logic [19:0] turned_imag;
    logic        real_carry;
    logic        imag_carry;
    logic [17:0] residual;
    group_real = {{2{data[11]}}, data[11:0], 6'b0};
    group_imag = {{2{data[23]}}, data[23:12], 6'b0};
    residual = {{3{!angle[15]}}, angle[14:0]};
    case (angle[17:16])
      2'd1: begin
        turned_real = ~group_imag;
        turned_imag = group_real;
        real_carry = 1'b1;
        imag_carry = 1'b0;
      end
      2'd2: begin
        turned_real = ~group_real;
        turned_imag = ~group_imag;
        real_carry = 1'b1;
        imag_carry = 1'b1;
      end
      2'd3: begin
        turned_real = group_imag;
        turned_imag = ~group_real;
        real_carry = 1'b0;
        imag_carry = 1'b1;
      end
      default: begin
        turned_real = group_real;
        turned_imag = group_imag;
        real_carry = 1'b0;
        imag_carry = 1'b0;
      end
    endcase
    return {turned_real, turned_imag, residual, real_carry, imag_carry};
  endfunction

  // an empty slot rotates zero
  always_comb begin
    {lane0_x_in, lane0_y_in, lane0_z_in, lane0_x_carry, lane0_y_carry} = '0;
    {lane1_x_in, lane1_y_in, lane1_z_in, lane1_x_carry, lane1_y_carry} = '0;
    if (lane_vectoring) begin
      if (lane_first) begin
        lane0_x_in = normal_real[15] ? ~scaled_vector_real : scaled_vector_real;
        lane0_y_in = normal_real[15] ? ~scaled_vector_imag : scaled_vector_imag;
        lane0_z_in = normal_real[15] ? 18'sh20000 : 18'sh00000;
        lane0_x_carry = normal_real[15];
        lane0_y_carry = normal_real[15];
      end
    end else if (lane_first) begin
      if (slot_used[0])
        {lane0_x_in, lane0_y_in, lane0_z_in, lane0_x_carry, lane0_y_carry}
          = turned_group(slot_data[0], slot_angle[0]);
      if (slot_used[3])
        {lane1_x_in, lane1_y_in, lane1_z_in, lane1_x_carry, lane1_y_carry}
          = turned_group(slot_data[3], slot_angle[3]);
    end else if (lane_second) begin
      if (slot_used[1])
        {lane0_x_in, lane0_y_in, lane0_z_in, lane0_x_carry, lane0_y_carry}
          = turned_group(slot_data[1], slot_angle[1]);
      if (slot_used[4])
        {lane1_x_in, lane1_y_in, lane1_z_in, lane1_x_carry, lane1_y_carry}
          = turned_group(slot_data[4], slot_angle[4]);
    end else begin
      if (slot_used[2])
        {lane0_x_in, lane0_y_in, lane0_z_in, lane0_x_carry, lane0_y_carry}
          = turned_group(slot_data[2], slot_angle[2]);
      if (slot_used[5])
        {lane1_x_in, lane1_y_in, lane1_z_in, lane1_x_carry, lane1_y_carry}
          = turned_group(slot_data[5], slot_angle[5]);
    end
  end

  tracker_lane u_lane0 (
    .clk        (clk),
    .load       (lane_load),
    .vectoring  (lane_vectoring),
    .x_in       (lane0_x_in),
    .y_in       (lane0_y_in),
    .z_in       (lane0_z_in),
    .x_in_carry (lane0_x_carry),
    .y_in_carry (lane0_y_carry),
    .x          (lane0_x),
    .y          (lane0_y),
    .z          (lane0_z)
  );

  tracker_lane u_lane1 (
    .clk        (clk),
    .load       (lane_load),
    .vectoring  (1'b0),
    .x_in       (lane1_x_in),
    .y_in       (lane1_y_in),
    .z_in       (lane1_z_in),
    .x_in_carry (lane1_x_carry),
    .y_in_carry (lane1_y_carry),
    .x          (lane1_x),
    .y          (lane1_y),
    .z          (lane1_z)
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
    if (state == IDLE && start)
      loop_valid_held <= loop_valid[start_index];
    if (loop_capture)
      loop_word <= loop_valid_held ? loop_read : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      loop_valid <= '0;
    else if (commit)
      loop_valid[stream_index] <= 1'b1;
  end

  // TRK_GAIN is followed until the phase angle is taken and held from then on.
  always_ff @(posedge clk) begin
    if (!rst_n)
      gain_hold <= 1'b0;
    else if (state == IDLE)
      gain_hold <= 1'b0;
    else if (state == VECTOR_DONE && vector_sum)
      gain_hold <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!gain_hold)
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

  // A transfer is noted one cycle late, because cb_req_ready comes from the far coefficient
  // bus. The request drops in that cycle, so it is never sent twice, and the lock lasts one
  // cycle past the acceptance of the write.
  always_ff @(posedge clk) begin
    if (!rst_n)
      cb_sent <= 1'b0;
    else
      cb_sent <= cb_req_valid && cb_req_ready;
  end

  assign cb_req_valid = ((state == COEF_READ) || (state == COEF_WRITE)) && !cb_sent;
  assign cb_req_write = (state == COEF_WRITE);
  assign cb_req_panel = stream_panel;
  assign cb_req_addr = {5'd0, stream_index[2:0]};
  assign cb_req_wdata = (state == COEF_WRITE) ? new_coef_word : '0;
  assign cb_lock = (state == COEF_READ) || (state == COEF_WAIT) || (state == COEF_CALC)
                   || (state == COEF_WRITE);

endmodule
