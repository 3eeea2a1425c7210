// Single-port SRAM, 256 x 64, with its own clock gate

module rrg_sram_256x64 (
  input  logic        clk,
  input  logic        clock_enable,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // The gate passes the edges at which the SRAM is accessed. The caller's clock enable covers
  // every edge with enable high, and the test enable opens the gate while the chains shift.
  logic gated_clk;

  rrg_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (gated_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
