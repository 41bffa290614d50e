// AXI4-Lite slave on s_axi_aclk and the top register file on clk. The slave takes one write
// (AW and W together) and one read at a time, answers errors itself and hands every other access
// to the clk side over a level handshake: it raises a request only while the clk side is idle,
// the clk side answers with done and goes idle again once the request falls. The two clocks are
// synchronous, so the handshake needs no synchronizers.
module axi_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_axi_aclk,
  input  logic         axi_rst_n,
  input  logic         axi_core_rst_n,

  // AXI4-Lite
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // register values
  output logic         trk_enable,
  output logic [31:0]  trk_gain,
  input  logic [31:0]  gain_reset_value,
  output logic [1:0]   ref_panel,
  output logic [2:0]   ref_stream,

  // status and counters
  input  logic         trk_busy,
  input  logic         scrub_done,
  input  logic         capture_active,
  input  logic [1:0]   active_panel,
  input  logic [2:0]   active_stream,
  input  logic [15:0]  order_errors,
  input  logic [15:0]  trk_overruns,
  input  logic [15:0]  trk_updates,
  input  logic [15:0]  trk_skips,

  // coefficient bus client
  output logic         cb_valid,
  input  logic         cb_ready,
  output logic [1:0]   cb_panel,
  output logic         cb_write,
  output logic [7:0]   cb_addr,
  output logic [31:0]  cb_wdata,
  input  logic         cb_rsp_valid,
  input  logic [31:0]  cb_rsp_data,

  // accumulator window client
  output logic         win_valid,
  input  logic         win_ready,
  output logic [1:0]   win_panel,
  output logic         win_bank,
  output logic [2:0]   win_stream,
  output logic [5:0]   win_group,
  input  logic         win_rsp_valid,
  input  logic [63:0]  win_rsp_data
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE = 32'h4450_4131;

  // address map
  function automatic logic is_top(input logic [15:2] addr);
    return addr[15:12] == 4'h0 && addr[11:2] <= 10'd8;
  endfunction

  function automatic logic is_panel(input logic [15:12] addr);
    return addr[15:12] == 4'h1;
  endfunction

  function automatic logic is_window(input logic window, input logic [5:0] group);
    return window && group <= 6'd45;
  endfunction

  function automatic logic is_mapped(input logic [15:2] addr);
    return is_top(addr) || is_panel(addr[15:12]) || is_window(addr[15], addr[8:3]);
  endfunction

  function automatic logic is_writable(input logic [15:2] addr);
    return is_panel(addr[15:12]) || (addr[15:4] == 12'h000 && addr[3:2] != 2'd0);
  endfunction

  // AXI side
  localparam logic [1:0] SLAVE_IDLE = 2'd0;
  localparam logic [1:0] SLAVE_HOLD = 2'd1;
  localparam logic [1:0] SLAVE_REQUEST = 2'd2;
  localparam logic [1:0] SLAVE_RESPOND = 2'd3;

  logic [1:0]  write_state;
  logic [1:0]  read_state;
  logic        write_request;
  logic        read_request;
  logic [15:2] write_addr;
  logic [31:0] write_wdata;
  logic [15:2] read_addr;

  logic        write_busy;
  logic        write_done;
  logic        read_busy;
  logic        read_done;
  logic [31:0] read_result;

  logic        write_accept;
  logic        read_accept;

  assign s_axi_wready = s_axi_awready;
  assign write_accept = s_axi_awready && s_axi_awvalid && s_axi_wvalid;
  assign read_accept = s_axi_arready && s_axi_arvalid;

  // ready pulses: raised for one cycle once both AW and W (or AR) are waiting
  always_ff @(posedge s_axi_aclk) begin
    if (!axi_rst_n || !axi_core_rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_awready <= !s_axi_awready && write_state == SLAVE_IDLE
                       && s_axi_awvalid && s_axi_wvalid;
      s_axi_arready <= !s_axi_arready && read_state == SLAVE_IDLE && s_axi_arvalid;
    end
  end

  // write channel, answered with SLVERR if the core reset comes first
  always_ff @(posedge s_axi_aclk) begin
    if (!axi_rst_n) begin
      write_state <= SLAVE_IDLE;
      write_request <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else if (!axi_core_rst_n) begin
      write_request <= 1'b0;
      if (write_state == SLAVE_HOLD || write_state == SLAVE_REQUEST || write_accept) begin
        write_state <= SLAVE_RESPOND;
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= RESP_SLVERR;
      end else if (s_axi_bvalid && s_axi_bready) begin
        write_state <= SLAVE_IDLE;
        s_axi_bvalid <= 1'b0;
      end
    end else begin
      case (write_state)
        SLAVE_IDLE: begin
          if (write_accept) begin
            if (s_axi_wstrb != 4'hF || !is_mapped(s_axi_awaddr[15:2])) begin
              write_state <= SLAVE_RESPOND;
              s_axi_bvalid <= 1'b1;
              s_axi_bresp <= RESP_SLVERR;
            end else if (!is_writable(s_axi_awaddr[15:2])) begin
              write_state <= SLAVE_RESPOND;
              s_axi_bvalid <= 1'b1;
              s_axi_bresp <= RESP_OKAY;
            end else begin
              write_state <= SLAVE_HOLD;
            end
          end
        end
        SLAVE_HOLD: begin
          if (!write_busy) begin
            write_state <= SLAVE_REQUEST;
            write_request <= 1'b1;
          end
        end
        SLAVE_REQUEST: begin
          if (write_done) begin
            write_state <= SLAVE_RESPOND;
            write_request <= 1'b0;
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= RESP_OKAY;
          end
        end
        default: begin
          if (s_axi_bready) begin
            write_state <= SLAVE_IDLE;
            s_axi_bvalid <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge s_axi_aclk) begin
    if (write_accept && write_state == SLAVE_IDLE) begin
      write_addr <= s_axi_awaddr[15:2];
      write_wdata <= s_axi_wdata;
    end
  end

  // read channel, answered with SLVERR and zero data if the core reset comes first
  always_ff @(posedge s_axi_aclk) begin
    if (!axi_rst_n) begin
      read_state <= SLAVE_IDLE;
      read_request <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= 32'd0;
    end else if (!axi_core_rst_n) begin
      read_request <= 1'b0;
      if (read_state == SLAVE_HOLD || read_state == SLAVE_REQUEST || read_accept) begin
        read_state <= SLAVE_RESPOND;
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= RESP_SLVERR;
        s_axi_rdata <= 32'd0;
      end else if (s_axi_rvalid && s_axi_rready) begin
        read_state <= SLAVE_IDLE;
        s_axi_rvalid <= 1'b0;
      end
    end else begin
      case (read_state)
        SLAVE_IDLE: begin
          if (read_accept) begin
            if (!is_mapped(s_axi_araddr[15:2])) begin
              read_state <= SLAVE_RESPOND;
              s_axi_rvalid <= 1'b1;
              s_axi_rresp <= RESP_SLVERR;
              s_axi_rdata <= 32'd0;
            end else begin
              read_state <= SLAVE_HOLD;
            end
          end
        end
        SLAVE_HOLD: begin
          if (!read_busy) begin
            read_state <= SLAVE_REQUEST;
            read_request <= 1'b1;
          end
        end
        SLAVE_REQUEST: begin
          if (read_done) begin
            read_state <= SLAVE_RESPOND;
            read_request <= 1'b0;
            s_axi_rvalid <= 1'b1;
            s_axi_rresp <= RESP_OKAY;
            s_axi_rdata <= read_result;
          end
        end
        default: begin
          if (s_axi_rready) begin
            read_state <= SLAVE_IDLE;
            s_axi_rvalid <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge s_axi_aclk) begin
    if (read_accept && read_state == SLAVE_IDLE) begin
      read_addr <= s_axi_araddr[15:2];
    end
  end

  // clk side

  // The handshake stays idle until the slave has left the core reset too, so a request that the
  // slave already answered with SLVERR is never carried out afterwards.
  logic handshake_rst_n;

  assign handshake_rst_n = rst_n && axi_core_rst_n;

  localparam logic [1:0] AGENT_IDLE = 2'd0;
  localparam logic [1:0] AGENT_PENDING = 2'd1;
  localparam logic [1:0] AGENT_EXECUTE = 2'd2;
  localparam logic [1:0] AGENT_DONE = 2'd3;

  logic [1:0]  write_agent;
  logic [1:0]  read_agent;
  logic        engine_busy;
  logic        engine_window;
  logic        engine_half;
  logic        finish;
  logic [31:0] finish_data;
  logic        write_next;
  logic        start_write;
  logic        start_read;
  logic [31:0] top_value;

  assign write_next = write_agent == AGENT_PENDING && write_request;
  assign start_write = !engine_busy && write_next;
  assign start_read = !engine_busy && !start_write && read_agent == AGENT_PENDING && read_request;

  // top register read
  // The register is chosen one cycle ahead, from copies of read_addr's decode. read_addr is
  // loaded on the AXI side at least three clk cycles before start_read, so the copies have
  // settled by then.
  logic [8:0] top_select;
  logic       read_top;

  always_ff @(posedge clk) begin
    read_top <= is_top(read_addr[15:2]);
    for (int k = 0; k < 9; k++) begin
      top_select[k] <= read_addr[5:2] == 4'(k);
    end
  end

  always_comb begin
    top_value = {32{top_select[0]}} & ID_VALUE;
    top_value = top_value | {31'd0, top_select[1] & trk_enable};
    top_value = top_value | {27'd0, {5{top_select[2]}} & {ref_stream, ref_panel}};
    top_value = top_value | ({32{top_select[3]}} & trk_gain);
    top_value = top_value | {23'd0, {9{top_select[4]}} & {active_stream, active_panel, 1'b0,
                                                         capture_active, scrub_done, trk_busy}};
    top_value = top_value | {16'd0, {16{top_select[5]}} & order_errors};
    top_value = top_value | {16'd0, {16{top_select[6]}} & trk_overruns};
    top_value = top_value | {16'd0, {16{top_select[7]}} & trk_updates};
    top_value = top_value | {16'd0, {16{top_select[8]}} & trk_skips};
  end

  // coefficient bus and window responses
  assign finish = engine_busy && !cb_valid && !win_valid
                  && (engine_window ? win_rsp_valid : cb_rsp_valid);
  assign finish_data = !engine_window ? cb_rsp_data
                       : engine_half ? win_rsp_data[63:32] : win_rsp_data[31:0];

  // agents
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      write_agent <= AGENT_IDLE;
      read_agent <= AGENT_IDLE;
    end else begin
      case (write_agent)
        AGENT_IDLE: begin
          if (write_request) begin
            write_agent <= AGENT_PENDING;
          end
        end
        AGENT_PENDING: begin
          if (!write_request) begin
            write_agent <= AGENT_IDLE;
          end else if (start_write) begin
            write_agent <= is_panel(write_addr[15:12]) ? AGENT_EXECUTE : AGENT_DONE;
          end
        end
        AGENT_EXECUTE: begin
          if (finish) begin
            write_agent <= AGENT_DONE;
          end
        end
        default: begin
          if (!write_request) begin
            write_agent <= AGENT_IDLE;
          end
        end
      endcase

      case (read_agent)
        AGENT_IDLE: begin
          if (read_request) begin
            read_agent <= AGENT_PENDING;
          end
        end
        AGENT_PENDING: begin
          if (!read_request) begin
            read_agent <= AGENT_IDLE;
          end else if (start_read) begin
            read_agent <= read_top ? AGENT_DONE : AGENT_EXECUTE;
          end
        end
        AGENT_EXECUTE: begin
          if (finish) begin
            read_agent <= AGENT_DONE;
          end
        end
        default: begin
          if (!read_request) begin
            read_agent <= AGENT_IDLE;
          end
        end
      endcase
    end
  end

  assign write_busy = write_agent != AGENT_IDLE;
  assign write_done = write_agent == AGENT_DONE;
  assign read_busy = read_agent != AGENT_IDLE;
  assign read_done = read_agent == AGENT_DONE;

  // read_result follows the engine's response data while the engine runs the read, which ends
  // with the cycle of the response, and otherwise the top register named by read_addr. The AXI
  // side copies it in the first AXI cycle after the read agent is done, so a top register read
  // returns its value from within the transaction. read_running is the read agent's execute
  // state, kept apart so that the 32 selects do not load the agent.
  logic read_running;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      read_running <= 1'b0;
    end else if (start_read && !read_top) begin
      read_running <= 1'b1;
    end else if (finish) begin
      read_running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_running) begin
      read_result <= finish_data;
    end else if (read_top) begin
      read_result <= top_value;
    end
  end

  // engine for partition windows and the accumulator window
  // cb_ready and win_ready come late, so each only selects the next value of its valid bit.
  logic start_bus;
  logic start_window;

  assign start_bus = (start_write && is_panel(write_addr[15:12]))
                     || (start_read && is_panel(read_addr[15:12]));
  assign start_window = start_read && !read_top && !is_panel(read_addr[15:12]);

  // engine_idle is the inverted copy of engine_busy that enables the request fields below.
  logic engine_idle;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      engine_busy <= 1'b0;
      engine_idle <= 1'b1;
      cb_valid <= 1'b0;
      win_valid <= 1'b0;
    end else begin
      if (start_bus || start_window) begin
        engine_busy <= 1'b1;
        engine_idle <= 1'b0;
      end else if (finish) begin
        engine_busy <= 1'b0;
        engine_idle <= 1'b1;
      end
      cb_valid <= cb_valid ? !cb_ready : start_bus;
      win_valid <= win_valid ? !win_ready : start_window;
    end
  end

  // The request fields follow the access that would start next while the engine is idle and
  // hold once it has started, so that the start decision reaches only the valid bits.
  always_ff @(posedge clk) begin
    if (engine_idle) begin
      engine_window <= !write_next && read_addr[15];
      engine_half <= read_addr[2];
      cb_write <= write_next;
      cb_panel <= write_next ? write_addr[11:10] : read_addr[11:10];
      cb_addr <= write_next ? write_addr[9:2] : read_addr[9:2];
      cb_wdata <= write_wdata;
      win_panel <= read_addr[14:13];
      win_bank <= read_addr[12];
      win_stream <= read_addr[11:9];
      win_group <= read_addr[8:3];
    end
  end

  // register file, written in the cycle after the write starts
  logic [3:1] file_write;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      file_write <= 3'b0;
    end else begin
      for (int k = 1; k < 4; k++) begin
        file_write[k] <= start_write && !is_panel(write_addr[15:12]) && write_addr[3:2] == 2'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trk_enable <= 1'b0;
      ref_panel <= 2'd0;
      ref_stream <= 3'd0;
      trk_gain <= gain_reset_value;
    end else begin
      if (file_write[1]) begin
        trk_enable <= write_wdata[0];
      end
      if (file_write[2]) begin
        {ref_stream, ref_panel} <= write_wdata[4:0];
      end
      if (file_write[3]) begin
        trk_gain <= write_wdata;
      end
    end
  end

endmodule
