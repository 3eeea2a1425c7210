// Register file, 64 x 64, one read and one write port, each with its own clock gate

module rrg_sram_64x64_1r1w (
  input  logic        clk,
  input  logic        clock_force,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_mask,
  input  logic [63:0] write_data
);

  // Each clock pin gets the edges of its own port's accesses, and every edge while clock_force
  // (core reset) or the test enable (shift) is high.
  logic read_clk;
  logic write_clk;

  rrg_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable || clock_force),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  rrg_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable || clock_force),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wmask_in  (write_mask),
    .wdata_in  (write_data)
  );

endmodule
