// Simulation model of the low-transparent latch
/* verilator lint_off LATCH */

module DLLx1_ASAP7_75t_L (
  input  CLK,
  input  D,
  output Q
);

  reg state;

  // Follow D while the clock is low, hold while it is high
  always @(CLK or D) begin
    if (!CLK) begin
      state = D;
    end
  end

  assign Q = state;

endmodule
