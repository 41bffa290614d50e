// Top registers at one partition's ports, with the egress station FIFO.
// Every partition-side signal passes through a register placed next to the partition pins.
// The egress FIFO (16 entries plus the output register) lowers out_ready while fewer than six
// entries are free, which covers the pushes still in flight through the port registers.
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
  input  logic [2:0]   region_valid,
  input  logic [23:0]  region_slot,
  input  logic [11:0]  region_symbol,
  output logic         fetch_valid,
  output logic         fetch_found,
  output logic [1:0]   fetch_region,
  output logic [7:0]   fetch_slot,
  output logic [3:0]   fetch_symbol,
  output logic [8:0]   fetch_prb,
  input  logic         fetch_rsp_valid,
  input  logic         fetch_rsp_hit,
  input  logic [255:0] fetch_rsp_data,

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

  localparam int DEPTH = 16;
  localparam int ENTRY_WIDTH = 60;
  localparam int READY_FREE = 6;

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

  // egress port register
  logic                   push;
  logic [ENTRY_WIDTH-1:0] push_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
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
  logic [3:0]             write_pointer;
  logic [3:0]             read_pointer;
  logic [4:0]             count;
  logic [DEPTH-1:0]       entry_clk;

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 4'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[k])
    );

    logic [ENTRY_WIDTH-1:0] entry;

    always_ff @(posedge entry_clk[k]) begin
      entry <= push_entry;
    end

    assign entries[k] = entry;
  end

  // output register
  // bf_ready arrives late in the cycle, so it only selects between values prepared from
  // registers: the count and read pointer after a pop, and whether anything is stored.
  logic       stored;
  logic       load;
  logic [4:0] count_keep;
  logic [4:0] count_pop;

  assign load = stored && (!bf_valid || bf_ready);
  assign count_keep = count + 5'(push);
  assign count_pop = count_keep - 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
      stored <= 1'b0;
      bf_valid <= 1'b0;
      out_ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (load) begin
        read_pointer <= read_pointer + 4'd1;
        count <= count_pop;
        stored <= count_pop != 5'd0;
        bf_valid <= 1'b1;
      end else begin
        count <= count_keep;
        stored <= count_keep != 5'd0;
        if (bf_ready) begin
          bf_valid <= 1'b0;
        end
      end
      out_ready <= count <= 5'(DEPTH - READY_FREE);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      {bf_data, bf_tag} <= entries[read_pointer];
    end
  end

  // reference fetch, with the region lookup ahead of the station register
  logic [2:0] region_match;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      region_match[r] = region_valid[r]
                        && region_slot[8*r +: 8] == ref_req_slot
                        && region_symbol[4*r +: 4] == ref_req_symbol;
    end
  end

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
    fetch_found <= region_match != 3'b0;
    fetch_region <= {region_match[2], region_match[1]};
    fetch_slot <= ref_req_slot;
    fetch_symbol <= ref_req_symbol;
    fetch_prb <= ref_req_prb;
    ref_rsp_hit <= fetch_rsp_hit;
    ref_rsp_data <= fetch_rsp_data;
  end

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
