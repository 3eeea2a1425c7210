// Common constants and functions

`ifndef RRG_LANES
`define RRG_LANES 8
`endif

package rrg_pkg;

  // Block sizes
  localparam int LINKS = 16;
  localparam int TAPS = 16;
  localparam int BURST_LENGTH = 32;
  localparam int RING_SPAN = 224;
  localparam int WINDOW_LATENCY = 3;

  // Lane count and beats
  localparam int LANES = `RRG_LANES;

  function automatic int beats_for(input int lanes);
    return (TAPS + lanes - 1) / lanes;
  endfunction

  localparam int BEATS = beats_for(LANES);

  // Edges from the acceptance of a sample to its first tap read
  localparam int FIR_START = 20;

  // Edges from acceptance to the residual port register
  localparam int LATENCY = FIR_START + BEATS + 4;

  // Smallest acceptance distance at which a tap update is seen
  // verilator lint_off UNUSEDPARAM
  localparam int VISIBLE = BEATS + 9;
  // verilator lint_on UNUSEDPARAM

  // Start taps of a fresh link
  localparam int CENTER_TAP = 8;
  localparam logic [15:0] TAP_ONE = 16'd16384;

  // Recode a 6-bit symbol part into three radix-4 digits of {negative, one, two}
  function automatic logic [8:0] booth_digits(input logic [5:0] part);
    logic [6:0] bits;
    logic [2:0] triple;
    logic [8:0] digits;
    bits = {part, 1'b0};
    for (int k = 0; k < 3; k++) begin
      triple = bits[2 * k +: 3];
      digits[3 * k] = triple[2];
      digits[3 * k + 1] = triple[1] ^ triple[0];
      digits[3 * k + 2] = (triple == 3'b011) || (triple == 3'b100);
    end
    return digits;
  endfunction

  // Multiply a 12-bit value by a recoded symbol part. Negative digits are inverted here and
  // their ones are added with the partial products, so no digit needs an adder of its own.
  function automatic logic [17:0] booth_product(input logic [11:0] value, input logic [8:0] digits);
    logic [12:0] magnitude;
    logic [17:0] total;
    logic [17:0] ones;
    total = '0;
    ones = '0;
    for (int k = 0; k < 3; k++) begin
      if (digits[3 * k + 1]) begin
        magnitude = {value[11], value};
      end else if (digits[3 * k + 2]) begin
        magnitude = {value, 1'b0};
      end else begin
        magnitude = '0;
      end
      magnitude = magnitude ^ {13{digits[3 * k]}};
      total = total + (18'($signed(magnitude)) << (2 * k));
      ones[2 * k] = digits[3 * k];
    end
    return total + ones;
  endfunction

  // Per-sample fields that travel down the pipeline
  typedef struct packed {
    logic [1:0] tag;
    logic [3:0] link;
    logic [2:0] step;
    logic       phase;
    logic       bank;
  } sample_info_t;

endpackage
