// Regnitz-RRG row scan shift testbench

`timescale 1ns / 1ps

module regnitz_rrg_quad_scan_tb;

  localparam realtime HALF_PERIOD_NS = 5.0;

  // shift clocks, both at 10 ns and in phase
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always begin
    #(HALF_PERIOD_NS);
    clk = ~clk;
    pclk = ~pclk;
  end

  // ports
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [3:0]  symbol_ready;
  logic [3:0]  residual_valid;
  logic [3:0]  residual_start;
  logic [15:0] residual_link;
  logic [95:0] residual_sample;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic [3:0]  irq;

  regnitz_rrg_quad dut (
    .clk(clk),
    .rst_n(1'b1),
    .pclk(pclk),
    .presetn(1'b1),
    .composite_valid(4'd0),
    .composite_start(4'd0),
    .composite_link(16'd0),
    .composite_sample(96'd0),
    .symbol_valid(4'd0),
    .symbol_ready(symbol_ready),
    .symbol_index(20'd0),
    .symbol_link(16'd0),
    .residual_valid(residual_valid),
    .residual_start(residual_start),
    .residual_link(residual_link),
    .residual_sample(residual_sample),
    .paddr(14'd0),
    .psel(1'b0),
    .penable(1'b0),
    .pwrite(1'b0),
    .pwdata(32'd0),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .scan_mode(1'b1),
    .scan_enable(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // one xorshift generator for each chain
  logic [31:0] state [16];

  function automatic logic [31:0] next_state(logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Sample the outputs and drive the next bits at every falling edge
  // A line holds the bits that the next rising edge takes in and the outputs as they stood
  // before it, so a chain of N flops shows a bit N lines after it went in. The lock-up latches
  // are open while the clocks are low and add no line.
  initial begin
    int cycles;
    logic [15:0] sampled;
    cycles = 4000;
    void'($value$plusargs("cycles=%d", cycles));
    for (int chain = 0; chain < 16; chain++) state[chain] = 32'h9e37_79b9 * (chain + 1);
    $display("scan: shifting %0d cycles", cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      sampled = scan_out;
      for (int chain = 0; chain < 16; chain++) begin
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][31];
      end
      $display("shift %0d %b %b", cycle, scan_in, sampled);
    end
    $display("scan: done");
    $finish;
  end

endmodule
