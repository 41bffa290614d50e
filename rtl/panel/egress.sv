// Output FIFO towards the beamforming port. The serializer books twelve entries
// before it starts a PRB and every sample returns its booking as it leaves, so a
// sample in the pipeline always finds room and the pipeline never stalls. Each
// entry has its own clock gate, enabled only in the cycle the entry is written.
module egress
  import dpa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // rotated samples
  input  logic sample_valid,
  input  sample_t sample,

  // booking by the serializer
  input  logic book,
  output logic room,

  // port side: ready from its pin register, sample to the pin registers
  input  logic out_ready,
  output logic out_valid,
  output logic [31:0] out_data,
  output logic [27:0] out_tag
);

  // The booking is held from the serializer's start until the pop of each
  // sample, which is the pipeline latency (decomp 2, ramp 3, CORDIC stages + 2)
  // plus the write cycle. A PRB every 12 cycles then needs that much plus 12
  // entries, 36 with 16 CORDIC stages. With one entry fewer the output has gaps.
  localparam int PRB_SAMPLES = 12;
  localparam int LATENCY = 2 + 3 + CORDIC_STAGES + 2;
  localparam int DEPTH = LATENCY + 1 + PRB_SAMPLES;

  logic [5:0] write_ptr;
  logic [5:0] read_ptr;
  logic [5:0] count;
  logic [5:0] booked;
  logic pop;
  logic [59:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_clk;

  // storage, one gated clock per entry
  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    assign entry_write[e] = sample_valid && (write_ptr == 6'(e));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [59:0] word;

    always_ff @(posedge entry_clk[e]) begin
      word <= {sample.slot, sample.symbol, sample.stream, sample.prb, sample.sc, sample.q, sample.i};
    end

    assign entry[e] = word;
  end

  // pointers and booking
  assign pop = (count != 6'd0) && out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      booked <= '0;
    end else begin
      if (sample_valid) begin
        write_ptr <= (write_ptr == 6'(DEPTH - 1)) ? 6'd0 : write_ptr + 6'd1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == 6'(DEPTH - 1)) ? 6'd0 : read_ptr + 6'd1;
      end
      count <= count + 6'(sample_valid) - 6'(pop);
      booked <= booked + (book ? 6'(PRB_SAMPLES) : 6'd0) - 6'(pop);
    end
  end

  assign room = (booked <= 6'(DEPTH - PRB_SAMPLES));

  assign out_valid = pop;
  assign {out_tag, out_data} = entry[read_ptr];

endmodule
