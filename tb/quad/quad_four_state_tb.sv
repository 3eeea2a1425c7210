// Regnitz-RRG row four-state reset testbench

`timescale 1ns / 1ps

module quad_four_state_tb;

  localparam int SLOTS = 4;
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
  logic [3:0] composite_valid = '0;
  logic [3:0] composite_start = '0;
  logic [15:0] composite_link = '0;
  logic [95:0] composite_sample = '0;
  logic [3:0] symbol_valid = '0;
  logic [3:0] symbol_ready;
  logic [19:0] symbol_index = '0;
  logic [15:0] symbol_link = '0;
  logic [3:0] residual_valid;
  logic [3:0] residual_start;
  logic [15:0] residual_link;
  logic [95:0] residual_sample;
  logic [13:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic [3:0] irq;
  logic [15:0] scan_out;

  regnitz_rrg_quad dut (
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

  // Judge the outputs once both resets have acted
  // The residual stage at the top has no reset, so residual_valid is known from the second clk
  // edge after rst_n falls. The APB outputs are known from the first pclk edge in reset.
  int core_edges_in_reset = 0;
  logic apb_acted = 1'b0;
  logic judged;
  int unknowns = 0;
  int unserved = 0;
  longint core_checks = 0;
  longint apb_checks [SLOTS] = '{default: 0};

  always @(posedge clk) if (rst_n === 1'b0 && core_edges_in_reset < 2) core_edges_in_reset++;
  always @(posedge pclk) if (presetn === 1'b0) apb_acted <= 1'b1;
  assign judged = core_edges_in_reset >= 2 && apb_acted;

  task automatic report_unknown(string name, int slot, logic value);
    unknowns++;
    if (unknowns <= 20) $display("[%0t] unknown: %s[%0d] = %b", $time, name, slot, value);
  endtask

  // Check every slot's control outputs
  // scan_out is left out, because outside shift it shows the data of each chain's last flop,
  // which a reset need not clear.
  always @(negedge clk) begin
    if (judged) begin
      core_checks++;
      for (int s = 0; s < SLOTS; s++) begin
        if ($isunknown(symbol_ready[s])) report_unknown("symbol_ready", s, symbol_ready[s]);
        if ($isunknown(residual_valid[s])) report_unknown("residual_valid", s, residual_valid[s]);
      end
    end
  end

  // Step the selected slot while the bus is idle, then check the APB outputs
  // pready and pslverr are those of the slot that paddr[13:12] selects, so each check counts for
  // that slot alone. Both steps fall between the rising edge, after which psel is settled, and the
  // falling edge, at which the master drives its transfers.
  always @(posedge pclk) begin
    #1.0;
    if (psel == 1'b0) paddr[13:12] = paddr[13:12] + 2'd1;
    #1.0;
    if (judged && !$isunknown(paddr[13:12])) begin
      apb_checks[paddr[13:12]]++;
      if ($isunknown(pready)) report_unknown("pready", int'(paddr[13:12]), pready);
      if ($isunknown(pslverr)) report_unknown("pslverr", int'(paddr[13:12]), pslverr);
      for (int s = 0; s < SLOTS; s++) begin
        if ($isunknown(irq[s])) report_unknown("irq", s, irq[s]);
      end
    end
  end

  // APB transfer, driven on the falling edge of pclk
  task automatic apb_transfer(logic write, int slot, logic [11:0] address, logic [31:0] data);
    int wait_cycles;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = {2'(slot), address};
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
      $display("[%0t] APB transfer to %04h not served", $time, paddr);
    end else begin
      $display("[%0t] APB %s %04h: prdata %08h, pslverr %b", $time, write ? "write" : "read", paddr, prdata, pslverr);
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // Set up every slot in turn
  task automatic apb_setup();
    for (int s = 0; s < SLOTS; s++) begin
      apb_transfer(1'b0, s, ID_ADDRESS, 32'd0);
      apb_transfer(1'b1, s, IRQ_MASK_ADDRESS, 32'h7f);
      apb_transfer(1'b0, s, STATUS_ADDRESS, 32'd0);
      apb_transfer(1'b1, s, LINK_ADDRESS, 32'd0);
    end
  endtask

  // One burst of samples into every slot, every second edge
  task automatic burst(logic [3:0] link);
    for (int k = 0; k < 32; k++) begin
      @(negedge clk);
      for (int s = 0; s < SLOTS; s++) begin
        composite_valid[s] = 1'b1;
        composite_start[s] = k == 0;
        composite_link[4*s +: 4] = link + 4'(s);
        composite_sample[24*s +: 24] = 24'($urandom);
      end
      @(negedge clk);
      composite_valid = '0;
    end
  endtask

  // Offer symbols to every slot at once, whether or not it is ready
  task automatic offer_symbols(int count);
    for (int k = 0; k < count; k++) begin
      @(negedge clk);
      symbol_valid = '1;
      symbol_index = 20'($urandom);
      symbol_link = 16'($urandom);
    end
    @(negedge clk);
    symbol_valid = '0;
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
    int unjudged;
    core_cycles = 3;
    apb_cycles = 2;
    void'($value$plusargs("core_reset_cycles=%d", core_cycles));
    void'($value$plusargs("apb_reset_cycles=%d", apb_cycles));
    $display("reset: core reset %0d cycles, APB reset %0d cycles, from unknown state", core_cycles, apb_cycles);

    // Apply the APB reset first, as at power-up, so that the slots' bridges are defined before
    // their cores leave reset.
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
      apb_setup();
    join

    fork
      burst(4'd4);
      core_reset(2);
      apb_reset(1);
    join
    repeat (8) @(negedge pclk);

    fork
      burst(4'd8);
      offer_symbols(40);
      for (int s = 0; s < SLOTS; s++) apb_transfer(1'b0, s, STATUS_ADDRESS, 32'd0);
    join
    repeat (100) @(negedge clk);

    unjudged = 0;
    for (int s = 0; s < SLOTS; s++) if (apb_checks[s] == 0) unjudged++;
    if (core_checks == 0 || unjudged != 0) begin
      $display("reset: outputs not judged (%0d core checks, %0d slots without APB checks)", core_checks, unjudged);
      $display("RESET FAIL");
    end else if (unserved != 0) begin
      $display("reset: %0d APB transfers not served", unserved);
      $display("RESET FAIL");
    end else if (unknowns != 0) begin
      $display("reset: %0d unknown outputs in %0d core checks and %0d, %0d, %0d, %0d APB checks of slots 0 to 3",
               unknowns, core_checks, apb_checks[0], apb_checks[1], apb_checks[2], apb_checks[3]);
      $display("RESET FAIL");
    end else begin
      $display("reset: no unknown output in %0d core checks and %0d, %0d, %0d, %0d APB checks of slots 0 to 3",
               core_checks, apb_checks[0], apb_checks[1], apb_checks[2], apb_checks[3]);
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
