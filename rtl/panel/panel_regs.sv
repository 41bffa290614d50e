// Coefficient bus registers of one partition. A request from the pin registers is decoded in its
// own cycle and answered from one register stage, so every request gets its cb_rvalid 3 cycles
// after it reached the partition port. COEF writes go straight to the ramp, which holds the
// coefficient words, and the PRB and header counters live here.
module panel_regs
  import dpa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic cb_valid,
  input  logic cb_write,
  input  logic [7:0] cb_addr,
  input  logic [31:0] cb_wdata,
  output logic cb_rvalid,
  output logic [31:0] cb_rdata,
  output logic coef_write,
  output logic [2:0] coef_stream,
  output logic [31:0] coef_wdata,
  input  logic [255:0] coef_pending,
  input  logic [255:0] coef_set0,
  input  logic [255:0] coef_set1,
  input  logic prb_done,
  input  logic prb_hit,
  input  logic [2:0] prb_stream,
  input  logic hdr_error,
  input  logic aligned
);

  localparam logic [4:0] PAGE_COEF = 5'h00;
  localparam logic [4:0] PAGE_SET0 = 5'h01;
  localparam logic [4:0] PAGE_SET1 = 5'h02;
  localparam logic [4:0] PAGE_MISSES = 5'h03;
  localparam logic [4:0] PAGE_PRBS = 5'h04;
  localparam logic [4:0] PAGE_MISC = 5'h05;
  localparam logic [2:0] WORD_HDR_ERRORS = 3'd0;
  localparam logic [2:0] WORD_STATUS = 3'd1;

  // COEF write to the ramp
  assign coef_write = cb_valid & cb_write & (cb_addr[7:3] == PAGE_COEF);
  assign coef_stream = cb_addr[2:0];
  assign coef_wdata = cb_wdata;

  // counters
  logic [15:0] misses [STREAMS];
  logic [15:0] prbs [STREAMS];
  logic [15:0] hdr_errors;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < STREAMS; s++) begin
        misses[s] <= '0;
        prbs[s] <= '0;
      end
    end else if (prb_done) begin
      if (prb_hit) begin
        prbs[prb_stream] <= prbs[prb_stream] + 16'd1;
      end else if (misses[prb_stream] != 16'hFFFF) begin
        misses[prb_stream] <= misses[prb_stream] + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_errors <= '0;
    end else if (hdr_error && (hdr_errors != 16'hFFFF)) begin
      hdr_errors <= hdr_errors + 16'd1;
    end
  end

  // read decode
  logic [2:0] word;
  logic [31:0] read_data;

  assign word = cb_addr[2:0];

  always_comb begin
    read_data = '0;
    case (cb_addr[7:3])
      PAGE_COEF: read_data = coef_pending[32*word +: 32];
      PAGE_SET0: read_data = coef_set0[32*word +: 32];
      PAGE_SET1: read_data = coef_set1[32*word +: 32];
      PAGE_MISSES: read_data = {16'd0, misses[word]};
      PAGE_PRBS: read_data = {16'd0, prbs[word]};
      PAGE_MISC: begin
        if (word == WORD_HDR_ERRORS) begin
          read_data = {16'd0, hdr_errors};
        end else if (word == WORD_STATUS) begin
          read_data = {31'd0, aligned};
        end
      end
      default: read_data = '0;
    endcase
  end

  // response register, zero for writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cb_rvalid <= 1'b0;
    end else begin
      cb_rvalid <= cb_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cb_valid && !cb_write) begin
      cb_rdata <= read_data;
    end else begin
      cb_rdata <= '0;
    end
  end

endmodule
