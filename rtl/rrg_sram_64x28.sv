// Single-port SRAM, 64 x 28, with its own clock gate

module rrg_sram_64x28 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [27:0] write_data,
  output logic [27:0] read_data
);

  // The gate takes the chip enable itself, which the caller loads from registers, so it passes
  // exactly the edges of a read or a write. The test enable opens it while the chains shift.
  logic gated_clk;

  rrg_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  fakeram7_64x28 u_macro (
    .clk     (gated_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
