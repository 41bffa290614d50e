// Top registers at one partition's ports, with the egress station FIFO.
// Every partition-side signal passes through a register placed next to the partition pins.
// The egress FIFO (8 entries plus the output register) keeps out_ready high while at most 4
// entries are taken, which covers the pushes still on their way round the port registers.
module panel_station (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scrub_done,

  // panel ingress port
  input  logic [63:0]  pnl_data,
  input  logic         pnl_valid,
  input  logic         pnl_last,
  output logic         pnl_ready,

  // beamforming port
  output logic [31:0]  bf_data,
  output logic [27:0]  bf_tag,
  output logic         bf_valid,
  input  logic         bf_ready,

  // partition ingress and egress
  output logic [63:0]  in_data,
  output logic         in_valid,
  output logic         in_last,
  input  logic         in_ready,
  input  logic [31:0]  out_data,
  input  logic [27:0]  out_tag,
  input  logic         out_valid,
  output logic         out_ready,

  // partition reference fetch
  input  logic         ref_req_valid,
  input  logic [7:0]   ref_req_slot,
  input  logic [3:0]   ref_req_symbol,
  input  logic [8:0]   ref_req_prb,
  output logic         ref_rsp_valid,
  output logic         ref_rsp_hit,
  output logic [255:0] ref_rsp_data,

  // partition slot events
  input  logic         slot_valid,
  input  logic [2:0]   slot_stream,
  input  logic         slot_bank,
  input  logic [7:0]   slot_number,
  input  logic [5:0]   slot_groups,

  // partition accumulator read
  output logic         acc_req_valid,
  input  logic         acc_req_ready,
  output logic         acc_req_bank,
  output logic [2:0]   acc_req_stream,
  output logic [5:0]   acc_req_group,
  input  logic         acc_rsp_valid,
  input  logic [63:0]  acc_rsp_data,

  // partition coefficient bus
  output logic         cb_valid,
  output logic         cb_write,
  output logic [7:0]   cb_addr,
  output logic [31:0]  cb_wdata,
  input  logic         cb_rvalid,
  input  logic [31:0]  cb_rdata,

  // reference store side
  output logic         fetch_valid,
  output logic [7:0]   fetch_slot,
  output logic [3:0]   fetch_symbol,
  output logic [8:0]   fetch_prb,
  input  logic         fetch_rsp_valid,
  input  logic         fetch_rsp_hit,
  input  logic [215:0] fetch_rsp_data,

  // tracker side
  output logic         event_valid,
  output logic [2:0]   event_stream,
  output logic         event_bank,
  output logic [7:0]   event_number,
  output logic [5:0]   event_groups,
  input  logic         read_valid,
  output logic         read_ready,
  input  logic         read_bank,
  input  logic [2:0]   read_stream,
  input  logic [5:0]   read_group,
  output logic         read_rsp_valid,
  output logic [63:0]  read_rsp_data,

  // coefficient bus side
  input  logic         bus_valid,
  input  logic         bus_write,
  input  logic [7:0]   bus_addr,
  input  logic [31:0]  bus_wdata,
  output logic         bus_rvalid,
  output logic [31:0]  bus_rdata
);

  localparam int DEPTH = 8;
  localparam int ENTRY_WIDTH = 60;
  localparam int READY_LIMIT = 4;

  // ingress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pnl_ready <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      pnl_ready <= in_ready && scrub_done;
      in_valid <= pnl_valid && pnl_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= pnl_data;
    in_last <= pnl_last;
  end

  // egress reset, taken again at the south end of the channel
  logic egress_rst_n;

  always_ff @(posedge clk) begin
    egress_rst_n <= rst_n;
  end

  // egress port register
  logic                   push;
  logic [ENTRY_WIDTH-1:0] push_entry;

  always_ff @(posedge clk) begin
    if (!egress_rst_n) begin
      push <= 1'b0;
    end else begin
      push <= out_valid;
    end
  end

  always_ff @(posedge clk) begin
    push_entry <= {out_data, out_tag};
  end

  // egress FIFO storage, one clock gate per entry
  logic [ENTRY_WIDTH-1:0] entries [DEPTH];
  logic [2:0]             write_pointer;
  logic [DEPTH-1:0]       sample_pointer;
  logic [DEPTH-1:0]       tag_pointer;
  logic [3:0]             count;
  logic [DEPTH-1:0]       entry_clk;

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 3'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[k])
    );

    logic [ENTRY_WIDTH-1:0] entry;

    always_ff @(posedge entry_clk[k]) begin
      entry <= push_entry;
    end

    assign entries[k] = entry;
  end

  // output register and permission
  // bf_ready arrives late in the cycle, so it only selects between values prepared from
  // registers. out_ready follows the count after this edge, and a push that it permits is
  // counted four edges later (partition pin, partition output, push register, count).
  logic       stored;
  logic       load;
  logic [3:0] count_keep;
  logic [3:0] count_pop;
  logic       ready_keep;
  logic       ready_pop;
  logic       ready_taken;
  logic       ready_held;

  assign load = stored && (!bf_valid || bf_ready);
  assign count_keep = count + 4'(push);
  assign count_pop = count_keep - 4'd1;
  assign ready_keep = count_keep <= 4'(READY_LIMIT);
  assign ready_pop = count_pop <= 4'(READY_LIMIT);
  assign ready_taken = stored ? ready_pop : ready_keep;
  assign ready_held = (stored && !bf_valid) ? ready_pop : ready_keep;

  always_ff @(posedge clk) begin
    if (!egress_rst_n) begin
      write_pointer <= 3'd0;
      sample_pointer <= DEPTH'(1);
      tag_pointer <= DEPTH'(1);
      count <= 4'd0;
      stored <= 1'b0;
      bf_valid <= 1'b0;
      out_ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (load) begin
        sample_pointer <= {sample_pointer[DEPTH-2:0], sample_pointer[DEPTH-1]};
        tag_pointer <= {tag_pointer[DEPTH-2:0], tag_pointer[DEPTH-1]};
        count <= count_pop;
        stored <= count_pop != 4'd0;
        bf_valid <= 1'b1;
      end else begin
        count <= count_keep;
        stored <= count_keep != 4'd0;
        if (bf_ready) begin
          bf_valid <= 1'b0;
        end
      end
      out_ready <= bf_ready ? ready_taken : ready_held;
    end
  end

  // the oldest entry, by a one-hot read pointer
  // The pointer is kept twice, one copy for the sample and one for the tag, because a single
  // one drives too many gates along the channel.
  logic [31:0] oldest_sample;
  logic [27:0] oldest_tag;

  always_comb begin
    oldest_sample = '0;
    oldest_tag = '0;
    for (int k = 0; k < DEPTH; k++) begin
      oldest_sample = oldest_sample | ({32{sample_pointer[k]}} & entries[k][ENTRY_WIDTH-1 -: 32]);
      oldest_tag = oldest_tag | ({28{tag_pointer[k]}} & entries[k][27:0]);
    end
  end

  // The output register has a clock gate of its own, so that the late bf_ready reaches one gate
  // and not an enable at every bit.
  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    bf_data <= oldest_sample;
    bf_tag <= oldest_tag;
  end

  // reference fetch, held from the request until the next one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      ref_rsp_valid <= 1'b0;
    end else begin
      fetch_valid <= ref_req_valid;
      ref_rsp_valid <= fetch_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ref_req_valid) begin
      fetch_slot <= ref_req_slot;
      fetch_symbol <= ref_req_symbol;
      fetch_prb <= ref_req_prb;
    end
  end

  // The partition reads bits [215:0] of the reference word; its pins [255:216] are tied low.
  logic [215:0] rsp_word;

  always_ff @(posedge clk) begin
    ref_rsp_hit <= fetch_rsp_hit;
    rsp_word <= fetch_rsp_data;
  end

  assign ref_rsp_data = {40'd0, rsp_word};

  // slot events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    event_stream <= slot_stream;
    event_bank <= slot_bank;
    event_number <= slot_number;
    event_groups <= slot_groups;
  end

  // accumulator read: one request outstanding, sent only after acc_req_ready was high
  logic read_busy;
  logic read_busy_next;
  logic read_waiting;

  always_comb begin
    read_busy_next = read_busy;
    if (read_valid && read_ready) begin
      read_busy_next = 1'b1;
    end else if (acc_rsp_valid) begin
      read_busy_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
      read_ready <= 1'b0;
      read_waiting <= 1'b0;
      acc_req_valid <= 1'b0;
      read_rsp_valid <= 1'b0;
    end else begin
      read_busy <= read_busy_next;
      read_ready <= !read_busy_next;
      if (read_valid && read_ready) begin
        read_waiting <= 1'b1;
      end else if (acc_req_ready) begin
        read_waiting <= 1'b0;
      end
      acc_req_valid <= read_waiting && acc_req_ready;
      read_rsp_valid <= acc_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid && read_ready) begin
      acc_req_bank <= read_bank;
      acc_req_stream <= read_stream;
      acc_req_group <= read_group;
    end
    read_rsp_data <= acc_rsp_data;
  end

  // coefficient bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cb_valid <= 1'b0;
      bus_rvalid <= 1'b0;
    end else begin
      cb_valid <= bus_valid;
      bus_rvalid <= cb_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    cb_write <= bus_write;
    cb_addr <= bus_addr;
    cb_wdata <= bus_wdata;
    bus_rdata <= cb_rdata;
  end

endmodule
