// Scan lock-up latch

module rrg_quad_lockup_latch (
  input  logic clk,
  input  logic d,
  output logic q
);

  // Transparent while clk is low
  DLLx1_ASAP7_75t_L u_cell (
    .CLK (clk),
    .D   (d),
    .Q   (q)
  );

endmodule
