// Group accumulator of one partition. Every PRB sum is added into its group's word of the bank
// that the PRB's slot parity selects, by a read, a registered add and a write back, and the first
// write to a group after its bank opened replaces the word. Written masks make the tracker's reads
// answer zero for unwritten groups, and a slot event with the count of written groups closes the
// old bank when a stream opens the other one. Tracker reads take the cycles the read-add-write
// leaves free on their SRAM.
module accum
  import dpa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic sum_valid,
  input  prb_sum_t sum,
  output logic slot_valid,
  output logic [2:0] slot_stream,
  output logic slot_bank,
  output logic [7:0] slot_number,
  output logic [5:0] slot_groups,
  input  logic acc_req_valid,
  input  logic acc_req_bank,
  input  logic [2:0] acc_req_stream,
  input  logic [5:0] acc_req_group,
  output logic acc_req_ready,
  output logic acc_rsp_valid,
  output logic [63:0] acc_rsp_data,
  output logic prb_done,
  output logic prb_hit,
  output logic [2:0] prb_stream
);

  localparam int SRAMS = 4;
  localparam int CHUNKS = 6;

  // group of the incoming PRB
  logic [5:0] in_group;

  // division by 6 as a multiply by 171/1024, exact for every 9-bit PRB number
  assign in_group = 6'(({7'd0, sum.prb} * 16'd171) >> 10);

  // stage a: PRB control
  logic a_valid;
  logic a_hit;
  logic a_slot_open;
  logic a_bank;
  logic [2:0] a_stream;
  logic [7:0] a_slot;
  logic [5:0] a_group;
  logic signed [21:0] a_re;
  logic signed [21:0] a_im;
  logic [3:0] a_exponent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_hit <= sum.hit;
    a_slot_open <= sum.slot_open;
    a_bank <= sum.parity;
    a_stream <= sum.stream;
    a_slot <= sum.slot;
    a_group <= in_group;
    a_re <= sum.re;
    a_im <= sum.im;
    a_exponent <= sum.exponent;
  end

  // written masks
  logic [GROUPS-1:0] written [2][STREAMS];
  logic a_written;
  logic [7:0] a_addr;

  logic [GROUPS-1:0] a_row;

  assign a_row = written[a_bank][a_stream];
  assign a_written = a_row[a_group];
  assign a_addr = 8'({6'd0, a_stream[1:0]} * 8'd46) + {2'd0, a_group};

  // stage r: SRAM read
  logic r_valid;
  logic r_hit;
  logic r_first;
  logic r_bank;
  logic [2:0] r_stream;
  logic [5:0] r_group;
  logic [7:0] r_addr;
  logic signed [21:0] r_re;
  logic signed [21:0] r_im;
  logic [3:0] r_exponent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    r_hit <= a_hit;
    r_first <= a_slot_open | ~a_written;
    r_bank <= a_bank;
    r_stream <= a_stream;
    r_group <= a_group;
    r_addr <= a_addr;
    r_re <= a_re;
    r_im <= a_im;
    r_exponent <= a_exponent;
  end

  // stage l: SRAM data out
  logic l_valid;
  logic l_hit;
  logic l_first;
  logic l_bank;
  logic [2:0] l_stream;
  logic [5:0] l_group;
  logic [7:0] l_addr;
  logic signed [21:0] l_re;
  logic signed [21:0] l_im;
  logic [3:0] l_exponent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l_valid <= 1'b0;
    end else begin
      l_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    l_hit <= r_hit;
    l_first <= r_first;
    l_bank <= r_bank;
    l_stream <= r_stream;
    l_group <= r_group;
    l_addr <= r_addr;
    l_re <= r_re;
    l_im <= r_im;
    l_exponent <= r_exponent;
  end

  // SRAMs
  logic [SRAMS-1:0] sram_ce;
  logic [SRAMS-1:0] sram_we;
  logic [7:0] sram_addr [SRAMS];
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata [SRAMS];

  for (genvar k = 0; k < SRAMS; k++) begin : gen_sram
    sram_256x64 u_sram (
      .clk   (clk),
      .ce    (sram_ce[k]),
      .we    (sram_we[k]),
      .addr  (sram_addr[k]),
      .wdata (sram_wdata),
      .rdata (sram_rdata[k])
    );
  end

  // stage d: add
  logic d_valid;
  logic d_hit;
  logic d_bank;
  logic [2:0] d_stream;
  logic [5:0] d_group;
  logic [7:0] d_addr;
  logic signed [21:0] d_re;
  logic signed [21:0] d_im;
  logic [3:0] d_exponent;
  logic [SUM_WIDTH-1:0] d_base_i;
  logic [SUM_WIDTH-1:0] d_base_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= l_valid;
    end
  end

  always_ff @(posedge clk) begin
    d_hit <= l_hit;
    d_bank <= l_bank;
    d_stream <= l_stream;
    d_group <= l_group;
    d_addr <= l_addr;
    d_re <= l_re;
    d_im <= l_im;
    d_exponent <= l_exponent;
  end

  // old word, or zero for the first write, so the add stage holds the adder alone
  logic [2*SUM_WIDTH-1:0] l_old;

  assign l_old = sram_rdata[{l_bank, l_stream[2]}][2*SUM_WIDTH-1:0];

  always_ff @(posedge clk) begin
    if (l_first) begin
      d_base_i <= '0;
      d_base_q <= '0;
    end else begin
      d_base_i <= l_old[SUM_WIDTH-1:0];
      d_base_q <= l_old[2*SUM_WIDTH-1:SUM_WIDTH];
    end
  end

  // stage w: SRAM write
  logic w_valid;
  logic w_hit;
  logic w_bank;
  logic [2:0] w_stream;
  logic [5:0] w_group;
  logic [7:0] w_addr;
  logic [SUM_WIDTH-1:0] w_sum_i;
  logic [SUM_WIDTH-1:0] w_sum_q;

  // The exponent rides along to the write stage unused, kept for skipping groups by exponent.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] w_exponent;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= d_valid;
    end
  end

  always_ff @(posedge clk) begin
    w_hit <= d_hit;
    w_bank <= d_bank;
    w_stream <= d_stream;
    w_group <= d_group;
    w_addr <= d_addr;
    w_sum_i <= d_base_i + SUM_WIDTH'(d_re);
    w_sum_q <= d_base_q + SUM_WIDTH'(d_im);
    w_exponent <= d_exponent;
  end

  assign sram_wdata = {8'd0, w_sum_q, w_sum_i};

  // tracker request
  logic trk_pending;
  logic trk_bank;
  logic [2:0] trk_stream;
  logic [5:0] trk_group;
  logic [7:0] trk_addr;
  logic trk_grant;
  logic trk_reading;
  logic [1:0] trk_sram;
  logic trk_written;

  assign trk_sram = {trk_bank, trk_stream[2]};
  logic [GROUPS-1:0] trk_row;

  assign trk_row = written[trk_bank][trk_stream];
  assign trk_written = trk_row[trk_group];
  assign acc_req_ready = ~trk_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trk_pending <= 1'b0;
    end else if (acc_req_valid && !trk_pending) begin
      trk_pending <= 1'b1;
    end else if (trk_grant) begin
      trk_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_req_valid && !trk_pending) begin
      trk_bank <= acc_req_bank;
      trk_stream <= acc_req_stream;
      trk_group <= acc_req_group;
      trk_addr <= 8'({6'd0, acc_req_stream[1:0]} * 8'd46) + {2'd0, acc_req_group};
    end
  end

  // SRAM port sharing, read-add-write first
  logic rmw_read;
  logic rmw_write;
  logic [1:0] rmw_read_sram;
  logic [1:0] rmw_write_sram;

  assign rmw_read = r_valid & r_hit;
  assign rmw_write = w_valid & w_hit;
  assign rmw_read_sram = {r_bank, r_stream[2]};
  assign rmw_write_sram = {w_bank, w_stream[2]};
  assign trk_grant = trk_pending
                   & ~(rmw_read & (rmw_read_sram == trk_sram))
                   & ~(rmw_write & (rmw_write_sram == trk_sram));

  always_comb begin
    for (int k = 0; k < SRAMS; k++) begin
      sram_we[k] = rmw_write && (rmw_write_sram == 2'(k));
      sram_ce[k] = sram_we[k]
                 || (rmw_read && (rmw_read_sram == 2'(k)))
                 || (trk_grant && (trk_sram == 2'(k)));
      if (sram_we[k]) begin
        sram_addr[k] = w_addr;
      end else if (rmw_read && (rmw_read_sram == 2'(k))) begin
        sram_addr[k] = r_addr;
      end else begin
        sram_addr[k] = trk_addr;
      end
    end
  end

  // tracker response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trk_reading <= 1'b0;
      acc_rsp_valid <= 1'b0;
    end else begin
      trk_reading <= trk_grant;
      acc_rsp_valid <= trk_reading;
    end
  end

  always_ff @(posedge clk) begin
    if (trk_reading && trk_written) begin
      acc_rsp_data <= sram_rdata[trk_sram];
    end else begin
      acc_rsp_data <= '0;
    end
  end

  // mask update, bank opening wins over a set
  logic bank_opening;

  assign bank_opening = a_valid & a_slot_open;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int s = 0; s < STREAMS; s++) begin
        for (int g = 0; g < GROUPS; g++) begin
          if (!rst_n) begin
            written[b][s][g] <= 1'b0;
          end else if (bank_opening && (a_bank == 1'(b)) && (a_stream == 3'(s))) begin
            written[b][s][g] <= 1'b0;
          end else if (rmw_write && (w_bank == 1'(b)) && (w_stream == 3'(s)) && (w_group == 6'(g))) begin
            written[b][s][g] <= 1'b1;
          end
        end
      end
    end
  end

  // PRB done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prb_done <= 1'b0;
    end else begin
      prb_done <= w_valid;
    end
  end

  always_ff @(posedge clk) begin
    prb_hit <= w_hit;
    prb_stream <= w_stream;
  end

  // per-stream slot state
  logic [STREAMS-1:0] seen;
  logic [STREAMS-1:0] open_bank;
  logic [7:0] open_slot [STREAMS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen <= '0;
    end else if (bank_opening) begin
      seen[a_stream] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_opening) begin
      open_bank[a_stream] <= a_bank;
      open_slot[a_stream] <= a_slot;
    end
  end

  // Slot event, mask taken when the opening PRB is in stage a. Sums arrive at least 12 cycles
  // apart and a PRB writes 4 cycles after stage a, so every write of the old bank has completed.
  logic m_valid;
  logic m_bank;
  logic [2:0] m_stream;
  logic [7:0] m_slot;
  logic [GROUPS-1:0] m_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
    end else begin
      m_valid <= bank_opening & seen[a_stream];
    end
  end

  always_ff @(posedge clk) begin
    m_bank <= open_bank[a_stream];
    m_stream <= a_stream;
    m_slot <= open_slot[a_stream];
    m_written <= written[open_bank[a_stream]][a_stream];
  end

  // popcount of 8-bit chunks
  logic [8*CHUNKS-1:0] m_padded;
  logic [1:0] pair_count [CHUNKS][4];
  logic [2:0] quad_count [CHUNKS][2];
  logic [3:0] chunk_count [CHUNKS];

  assign m_padded = {(8*CHUNKS-GROUPS)'(0), m_written};

  always_comb begin
    for (int c = 0; c < CHUNKS; c++) begin
      for (int j = 0; j < 4; j++) begin
        pair_count[c][j] = {1'b0, m_padded[8*c+2*j]} + {1'b0, m_padded[8*c+2*j+1]};
      end
      for (int j = 0; j < 2; j++) begin
        quad_count[c][j] = {1'b0, pair_count[c][2*j]} + {1'b0, pair_count[c][2*j+1]};
      end
      chunk_count[c] = {1'b0, quad_count[c][0]} + {1'b0, quad_count[c][1]};
    end
  end

  logic p_valid;
  logic p_bank;
  logic [2:0] p_stream;
  logic [7:0] p_slot;
  logic [3:0] p_count [CHUNKS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= m_valid;
    end
  end

  always_ff @(posedge clk) begin
    p_bank <= m_bank;
    p_stream <= m_stream;
    p_slot <= m_slot;
    p_count <= chunk_count;
  end

  // group total and event out
  logic [4:0] p_sum01;
  logic [4:0] p_sum23;
  logic [4:0] p_sum45;

  assign p_sum01 = {1'b0, p_count[0]} + {1'b0, p_count[1]};
  assign p_sum23 = {1'b0, p_count[2]} + {1'b0, p_count[3]};
  assign p_sum45 = {1'b0, p_count[4]} + {1'b0, p_count[5]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= p_valid;
    end
  end

  always_ff @(posedge clk) begin
    slot_bank <= p_bank;
    slot_stream <= p_stream;
    slot_number <= p_slot;
    slot_groups <= {1'b0, p_sum01} + {1'b0, p_sum23} + {1'b0, p_sum45};
  end

endmodule
