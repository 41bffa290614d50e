// Reference SRAM of the store's gating proof: the macro's behaviour at one watched word
module sram_256x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // The watched address starts free and is never loaded, so it is a free constant. The miter
  // gives both sides the same address and the same word there, and the proof then holds for
  // every word. Reads of other words, and the cycle after an edge without ce, give any value.
  logic [7:0]   watch_addr;
  logic [255:0] watch_word;
  logic         watch_read;
  logic [255:0] other_word;
  logic         hit;

  assign hit = ce && addr == watch_addr;

  always_ff @(posedge clk) begin
    watch_addr <= watch_addr;
    watch_read <= hit;
    rdata <= hit ? watch_word : other_word;
    if (hit && we) begin
      watch_word <= wdata;
    end
  end

endmodule
