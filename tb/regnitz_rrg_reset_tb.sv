// Regnitz-RRG four-state reset testbench

`timescale 1ns / 1ps

module regnitz_rrg_reset_tb;

  localparam int APB_WAIT_LIMIT = 600;
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] IRQ_MASK_ADDRESS = 12'h008;
  localparam logic [11:0] LINK_ADDRESS = 12'h100;

  // clocks
  realtime period_ns = 0.8333;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Start pclk at an odd phase so that its edges drift across those of clk.
  initial begin
    #3.71;
    forever #5.0 pclk = ~pclk;
  end

  // ports, with both resets unknown until they are first driven
  logic rst_n;
  logic presetn;
  logic composite_valid = 1'b0;
  logic composite_start = 1'b0;
  logic [3:0] composite_link = '0;
  logic [23:0] composite_sample = '0;
  logic symbol_valid = 1'b0;
  logic symbol_ready;
  logic [4:0] symbol_index = '0;
  logic [3:0] symbol_link = '0;
  logic residual_valid;
  logic residual_start;
  logic [3:0] residual_link;
  logic [23:0] residual_sample;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;
  logic [15:0] scan_out;

  regnitz_rrg dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .composite_valid(composite_valid),
    .composite_start(composite_start),
    .composite_link(composite_link),
    .composite_sample(composite_sample),
    .symbol_valid(symbol_valid),
    .symbol_ready(symbol_ready),
    .symbol_index(symbol_index),
    .symbol_link(symbol_link),
    .residual_valid(residual_valid),
    .residual_start(residual_start),
    .residual_link(residual_link),
    .residual_sample(residual_sample),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .scan_mode(1'b0),
    .scan_enable(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // Judge every output once both resets have acted, each at an edge of its own clock
  logic core_acted = 1'b0;
  logic apb_acted = 1'b0;
  logic judged;
  int unknowns = 0;
  int unserved = 0;
  longint core_checks = 0;
  longint apb_checks = 0;

  always @(posedge clk) if (rst_n === 1'b0) core_acted <= 1'b1;
  always @(posedge pclk) if (presetn === 1'b0) apb_acted <= 1'b1;
  assign judged = core_acted && apb_acted;

  function automatic void report_unknown(string name, logic [31:0] value);
    unknowns++;
    if (unknowns <= 20) $display("[%0t] unknown: %s = %b", $time, name, value);
  endfunction

  // Check the control outputs
  // scan_out is left out, because outside shift it shows the data of each chain's last flop,
  // which a reset need not clear.
  always @(negedge clk) begin
    if (judged) begin
      core_checks++;
      if ($isunknown(symbol_ready)) report_unknown("symbol_ready", 32'(symbol_ready));
      if ($isunknown(residual_valid)) report_unknown("residual_valid", 32'(residual_valid));
    end
  end

  always @(negedge pclk) begin
    if (judged) begin
      apb_checks++;
      if ($isunknown(pready)) report_unknown("pready", 32'(pready));
      if ($isunknown(pslverr)) report_unknown("pslverr", 32'(pslverr));
      if ($isunknown(irq)) report_unknown("irq", 32'(irq));
    end
  end

  // APB transfer, driven on the falling edge of pclk
  task automatic apb_transfer(logic write, logic [11:0] address, logic [31:0] data);
    int wait_cycles;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge pclk);
      wait_cycles++;
    end while (pready !== 1'b1 && wait_cycles < APB_WAIT_LIMIT);
    if (pready !== 1'b1) begin
      unserved++;
      $display("[%0t] APB transfer to %03h not served", $time, address);
    end else begin
      $display("[%0t] APB %s %03h: prdata %08h, pslverr %b", $time, write ? "write" : "read", address, prdata, pslverr);
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // One burst of samples on a link, every second edge
  task automatic burst(logic [3:0] link);
    for (int k = 0; k < 32; k++) begin
      @(negedge clk);
      composite_valid = 1'b1;
      composite_start = k == 0;
      composite_link = link;
      composite_sample = 24'($urandom);
      @(negedge clk);
      composite_valid = 1'b0;
    end
  endtask

  task automatic offer_symbols(int count);
    for (int k = 0; k < count; k++) begin
      @(negedge clk);
      symbol_valid = 1'b1;
      symbol_index = 5'($urandom);
      symbol_link = 4'($urandom);
    end
    @(negedge clk);
    symbol_valid = 1'b0;
  endtask

  // Pull a reset low for some cycles of its clock
  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    $display("[%0t] core reset released after %0d cycles", $time, cycles);
  endtask

  task automatic apb_reset(int cycles);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (cycles) @(negedge pclk);
    presetn = 1'b1;
    $display("[%0t] APB reset released after %0d cycles", $time, cycles);
  endtask

  // Reset from unknown, traffic, a short reset of each domain in traffic, more traffic
  initial begin
    int core_cycles;
    int apb_cycles;
    core_cycles = 3;
    apb_cycles = 2;
    void'($value$plusargs("core_reset_cycles=%d", core_cycles));
    void'($value$plusargs("apb_reset_cycles=%d", apb_cycles));
    $display("reset: core reset %0d cycles, APB reset %0d cycles, from unknown state", core_cycles, apb_cycles);

    // Apply the APB reset first, so that the short core reset starts with the request to the core
    // defined. A core released earlier would sample the request of a bridge still unknown.
    #1.0;
    presetn = 1'b0;
    @(posedge pclk);
    fork
      core_reset(core_cycles);
      begin
        repeat (apb_cycles) @(negedge pclk);
        presetn = 1'b1;
        $display("[%0t] APB reset released after %0d cycles", $time, apb_cycles);
      end
    join
    repeat (8) @(negedge pclk);

    fork
      burst(4'd0);
      offer_symbols(40);
      begin
        apb_transfer(1'b0, ID_ADDRESS, 32'd0);
        apb_transfer(1'b1, IRQ_MASK_ADDRESS, 32'h7f);
        apb_transfer(1'b0, STATUS_ADDRESS, 32'd0);
        apb_transfer(1'b1, LINK_ADDRESS, 32'd0);
      end
    join

    fork
      burst(4'd1);
      core_reset(2);
      apb_reset(1);
    join
    repeat (8) @(negedge pclk);

    fork
      burst(4'd2);
      offer_symbols(40);
      apb_transfer(1'b0, STATUS_ADDRESS, 32'd0);
    join
    repeat (100) @(negedge clk);

    if (core_checks == 0 || apb_checks == 0) begin
      $display("reset: no outputs judged (%0d core, %0d APB checks)", core_checks, apb_checks);
      $display("RESET FAIL");
    end else if (unserved != 0) begin
      $display("reset: %0d APB transfers not served", unserved);
      $display("RESET FAIL");
    end else if (unknowns != 0) begin
      $display("reset: %0d unknown outputs in %0d core and %0d APB checks", unknowns, core_checks, apb_checks);
      $display("RESET FAIL");
    end else begin
      $display("reset: no unknown output in %0d core and %0d APB checks", core_checks, apb_checks);
      $display("RESET PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    #100000;
    $display("reset: watchdog after 100 us");
    $display("RESET FAIL");
    $finish;
  end

endmodule
