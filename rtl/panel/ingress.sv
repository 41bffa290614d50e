// Ingress of the panel beat stream. Beats wait in a FIFO, and a parser checks
// each section header and packs the 28-byte PRBs into records tagged with their
// stream's slot parity. After reset, and after a failing header or a bad length,
// beats are dropped up to the next last. Finished PRBs wait in a four-entry
// queue that the reference buffer reads ahead of the serializer.
module ingress
  import dpa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // beats from the pin registers
  input  logic beat_valid,
  input  logic [63:0] beat_data,
  input  logic beat_last,
  output logic ready,

  // queue head, for the serializer
  output logic prb_valid,
  output prb_t prb,
  input  logic prb_pop,

  // oldest PRB without a reference fetch
  output logic fetch_valid,
  output logic [7:0] fetch_slot,
  output logic [3:0] fetch_symbol,
  output logic [8:0] fetch_prb,
  input  logic fetch_issue,

  // status
  output logic hdr_error,
  output logic aligned
);

  localparam int BEAT_DEPTH = 24;
  localparam int BEAT_MARGIN = 8;
  localparam int QUEUE_DEPTH = 4;
  localparam int PRB_LIMIT = PRBS_PER_BAND;
  localparam int LAST_SYMBOL = 13;

  typedef enum logic [1:0] {
    HEADER,
    PAYLOAD,
    DISCARD
  } parse_state_t;

  // header check on entry
  // Every beat is checked as a header while it is written, and the result is
  // stored beside it. This keeps the adder out of the parser's cycle.
  logic [9:0] beat_prb_end;
  logic beat_header_ok;

  assign beat_prb_end = {1'b0, beat_data[40:32]} + {1'b0, beat_data[56:48]};
  assign beat_header_ok = (beat_data[7:3] == 5'd0)
                       && (beat_data[19:16] <= 4'(LAST_SYMBOL))
                       && (beat_data[56:48] != 9'd0)
                       && (beat_prb_end <= 10'(PRB_LIMIT));

  // beat FIFO, one clock gate per entry
  logic [65:0] beat_store [BEAT_DEPTH];
  logic [4:0] beat_write_ptr;
  logic [4:0] beat_read_ptr;
  logic [4:0] beat_count;
  logic beat_pop;

  for (genvar k = 0; k < BEAT_DEPTH; k++) begin : g_beat
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_valid && beat_write_ptr == 5'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [65:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= {beat_header_ok, beat_last, beat_data};
    end

    assign beat_store[k] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_write_ptr <= '0;
      beat_read_ptr <= '0;
      beat_count <= '0;
    end else begin
      if (beat_valid) begin
        beat_write_ptr <= (beat_write_ptr == 5'(BEAT_DEPTH - 1)) ? 5'd0 : beat_write_ptr + 5'd1;
      end
      if (beat_pop) begin
        beat_read_ptr <= (beat_read_ptr == 5'(BEAT_DEPTH - 1)) ? 5'd0 : beat_read_ptr + 5'd1;
      end
      beat_count <= beat_count + 5'(beat_valid) - 5'(beat_pop);
    end
  end

  // Ready drops with fewer than BEAT_MARGIN free entries. Beats pushed on an
  // earlier ready are at most four cycles behind the count.
  assign ready = (beat_count <= 5'(BEAT_DEPTH - BEAT_MARGIN));

  // parser stage
  logic stage_valid;
  logic stage_header_ok;
  logic stage_last;
  logic [63:0] stage_data;
  logic stage_take;

  assign beat_pop = (beat_count != 5'd0) && (!stage_valid || stage_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= beat_pop || (stage_valid && !stage_take);
    end
  end

  logic stage_clk;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (beat_pop),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    {stage_header_ok, stage_last, stage_data} <= beat_store[beat_read_ptr];
  end

  // header fields
  logic [2:0] header_stream;
  logic [7:0] header_slot;
  logic [3:0] header_symbol;
  logic [8:0] header_first;
  logic [8:0] header_count;

  assign header_stream = stage_data[2:0];
  assign header_slot = stage_data[15:8];
  assign header_symbol = stage_data[19:16];
  assign header_first = stage_data[40:32];
  assign header_count = stage_data[56:48];

  // parser control
  parse_state_t state;
  logic [2:0] section_stream;
  logic [7:0] section_slot;
  logic [3:0] section_symbol;
  logic [8:0] section_prb;
  logic [8:0] section_left;
  logic section_parity;
  logic section_open;
  logic phase;
  logic [1:0] beat_index;
  logic queue_full;
  logic prb_complete;
  logic prb_final;
  logic prb_emit;
  logic header_accept;
  logic header_reject;
  logic length_error;

  // Phase 0: the PRB starts at byte 0 of a beat and ends in the low half of
  // its fourth beat. Phase 1: it starts in the high half and ends with a beat.
  assign prb_complete = phase ? (beat_index == 2'd2) : (beat_index == 2'd3);
  assign prb_final = (section_left == 9'd1);

  assign stage_take = stage_valid && !((state == PAYLOAD) && prb_complete && queue_full);
  assign prb_emit = stage_valid && (state == PAYLOAD) && prb_complete && !queue_full;

  assign header_accept = stage_valid && (state == HEADER) && stage_header_ok && !stage_last;
  assign header_reject = stage_valid && (state == HEADER) && !header_accept;

  // last before the final PRB is complete, or no last with it
  assign length_error = (stage_take && (state == PAYLOAD) && stage_last && !(prb_complete && prb_final))
                     || (prb_emit && prb_final && !stage_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= DISCARD;
    end else if (stage_take) begin
      unique case (state)
        HEADER: begin
          if (header_accept) begin
            state <= PAYLOAD;
          end else if (!stage_last) begin
            state <= DISCARD;
          end
        end
        PAYLOAD: begin
          if (stage_last) begin
            state <= HEADER;
          end else if (prb_emit && prb_final) begin
            state <= DISCARD;
          end
        end
        default: begin
          if (stage_last) begin
            state <= HEADER;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_error <= 1'b0;
      aligned <= 1'b0;
    end else begin
      hdr_error <= header_reject || length_error;
      aligned <= aligned || (stage_take && stage_last);
    end
  end

  // stream slot table
  logic [7:0] stream_seen;
  logic [7:0] stream_parity;
  logic [7:0] stream_open;
  logic [7:0] stream_slot [STREAMS];
  logic header_known;
  logic header_new_slot;
  logic header_parity;
  logic header_open;

  assign header_known = stream_seen[header_stream];
  assign header_new_slot = !header_known || (stream_slot[header_stream] != header_slot);
  assign header_parity = header_known && (stream_parity[header_stream] ^ header_new_slot);

  // A stream's open flag stays set until a PRB has carried slot_open, so a
  // section cut short before its first PRB does not lose the bank opening.
  assign header_open = header_new_slot || stream_open[header_stream];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_seen <= '0;
      stream_parity <= '0;
      stream_open <= '0;
    end else if (header_accept) begin
      stream_seen[header_stream] <= 1'b1;
      stream_parity[header_stream] <= header_parity;
      stream_open[header_stream] <= header_open;
    end else if (prb_emit) begin
      stream_open[section_stream] <= 1'b0;
    end
  end

  // slot table and section header fields, written only by an accepted header
  logic header_clk;

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_accept),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    stream_slot[header_stream] <= header_slot;
    section_stream <= header_stream;
    section_slot <= header_slot;
    section_symbol <= header_symbol;
    section_parity <= header_parity;
  end

  // section registers
  always_ff @(posedge clk) begin
    if (header_accept) begin
      section_prb <= header_first;
      section_left <= header_count;
      section_open <= header_open;
      phase <= 1'b0;
      beat_index <= 2'd0;
    end else if (prb_emit) begin
      section_prb <= section_prb + 9'd1;
      section_left <= section_left - 9'd1;
      section_open <= 1'b0;
      phase <= !phase;
      beat_index <= 2'd0;
    end else if (stage_take && (state == PAYLOAD)) begin
      beat_index <= beat_index + 2'd1;
    end
  end

  // PRB word assembly, one clock gate per word
  logic [31:0] word [6];
  logic [31:0] low_half;
  logic [31:0] high_half;
  logic word_write;
  logic [5:0] word_load;
  logic [31:0] word_next [6];

  assign low_half = stage_data[31:0];
  assign high_half = stage_data[63:32];
  assign word_write = stage_take && (state == PAYLOAD);

  always_comb begin
    word_load = 6'b0;
    for (int w = 0; w < 6; w++) begin
      word_next[w] = low_half;
    end
    case ({phase, beat_index})
      3'b000: begin
        word_load[1:0] = 2'b11;
        word_next[1] = high_half;
      end
      3'b001: begin
        word_load[3:2] = 2'b11;
        word_next[3] = high_half;
      end
      3'b010: begin
        word_load[5:4] = 2'b11;
        word_next[5] = high_half;
      end
      3'b011: begin
        word_load[0] = 1'b1;
        word_next[0] = high_half;
      end
      3'b100: begin
        word_load[2:1] = 2'b11;
        word_next[2] = high_half;
      end
      3'b101: begin
        word_load[4:3] = 2'b11;
        word_next[4] = high_half;
      end
      default: begin
      end
    endcase
  end

  for (genvar w = 0; w < 6; w++) begin : g_word
    logic word_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (word_write && word_load[w]),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    logic [31:0] value;

    always_ff @(posedge word_clk) begin
      value <= word_next[w];
    end

    assign word[w] = value;
  end

  // record of the completed PRB
  logic [31:0] prb_word [7];
  prb_t record;

  always_comb begin
    for (int w = 0; w < 5; w++) begin
      prb_word[w] = word[w];
    end
    prb_word[5] = phase ? low_half : word[5];
    prb_word[6] = phase ? high_half : low_half;
  end

  // Byte 0 holds the exponent. Bytes 1 to 27 are the mantissa bit string,
  // first byte in the most significant position.
  always_comb begin
    for (int b = 1; b < 28; b++) begin
      record.mant[215 - 8 * (b - 1) -: 8] = prb_word[b / 4][8 * (b % 4) +: 8];
    end
    record.exponent = prb_word[0][3:0];
    record.stream = section_stream;
    record.slot = section_slot;
    record.symbol = section_symbol;
    record.prb = section_prb;
    record.parity = section_parity;
    record.slot_open = section_open;
  end

  // PRB queue, one clock gate per entry
  prb_t queue [QUEUE_DEPTH];
  logic [1:0] queue_write_ptr;
  logic [1:0] queue_read_ptr;
  logic [1:0] queue_fetch_ptr;
  logic [2:0] queue_count;
  logic [2:0] queue_unfetched;

  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_queue
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (prb_emit && queue_write_ptr == 2'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    prb_t entry;

    always_ff @(posedge entry_clk) begin
      entry <= record;
    end

    assign queue[k] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_ptr <= '0;
      queue_read_ptr <= '0;
      queue_fetch_ptr <= '0;
      queue_count <= '0;
      queue_unfetched <= '0;
    end else begin
      queue_write_ptr <= queue_write_ptr + 2'(prb_emit);
      queue_read_ptr <= queue_read_ptr + 2'(prb_pop);
      queue_fetch_ptr <= queue_fetch_ptr + 2'(fetch_issue);
      queue_count <= queue_count + 3'(prb_emit) - 3'(prb_pop);
      queue_unfetched <= queue_unfetched + 3'(prb_emit) - 3'(fetch_issue);
    end
  end

  assign queue_full = (queue_count == 3'(QUEUE_DEPTH));

  assign prb_valid = (queue_count != 3'd0);
  assign prb = queue[queue_read_ptr];

  assign fetch_valid = (queue_unfetched != 3'd0);
  assign fetch_slot = queue[queue_fetch_ptr].slot;
  assign fetch_symbol = queue[queue_fetch_ptr].symbol;
  assign fetch_prb = queue[queue_fetch_ptr].prb;

endmodule
