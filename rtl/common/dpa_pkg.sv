// Shared sizes and record types
package dpa_pkg;

  // CORDIC depth: 13 brings the partition nearest its planned 25,000 cells
  // (33,549 cells at 13 stages, 34,814 at 16, 35,501 at 18)
  localparam int CORDIC_STAGES = 13;

  localparam int PRBS_PER_BAND = 273;
  localparam int GROUPS = 46;
  localparam int STREAMS = 8;
  localparam int SUM_WIDTH = 28;

  // one assembled PRB, as it leaves the ingress
  typedef struct packed {
    logic [215:0] mant;
    logic [3:0] exponent;
    logic [2:0] stream;
    logic [7:0] slot;
    logic [3:0] symbol;
    logic [8:0] prb;
    logic parity;
    logic slot_open;
  } prb_t;

  // one subcarrier on its way through ramp, CORDIC and correlator
  typedef struct packed {
    logic signed [15:0] i;
    logic signed [15:0] q;
    logic signed [8:0] ref_i;
    logic signed [8:0] ref_q;
    logic [15:0] phase;
    logic [2:0] stream;
    logic [7:0] slot;
    logic [3:0] symbol;
    logic [8:0] prb;
    logic [3:0] sc;
    logic parity;
    logic slot_open;
    logic hit;
    logic [3:0] exponent;
  } sample_t;

  // one PRB's correlation, from the correlator to the accumulator
  typedef struct packed {
    logic signed [21:0] re;
    logic signed [21:0] im;
    logic [2:0] stream;
    logic [7:0] slot;
    logic [8:0] prb;
    logic parity;
    logic slot_open;
    logic hit;
    logic [3:0] exponent;
  } prb_sum_t;

endpackage
