// Clipped status bit testbench

`timescale 1ns / 1ps

`ifndef RRG_LANES
`define RRG_LANES 8
`endif

module rrg_clipped_tb;

  localparam int LANES = `RRG_LANES;
  localparam int BEATS = (16 + LANES - 1) / LANES;
  localparam int LATENCY = 20 + BEATS + 4;
  localparam int MAX_ERRORS = 20;
  localparam int APB_WAIT_LIMIT = 600;
  localparam longint PCLK_PERIOD_PS = 10000;

  // Edge margin of the aligned accesses, so that no clk edge meets the pclk edge
  localparam longint ALIGN_MARGIN_PS = 60;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] IRQ_MASK = 12'h008;
  localparam logic [7:0] CLIPPED = 8'h80;

  // Points of constellation 0 and the symbols that name them
  localparam int LOW_POINT = 0;
  localparam int HIGH_POINT = 1;
  localparam int ZERO_POINT = 2;
  localparam int CLOSING_LINK = 15;

  // Clocks
  // The core clock takes a whole number of picoseconds for each half period, so that the aligned
  // accesses can be planned exactly.
  realtime period_ns = 0.8333;
  longint half_ps;
  longint clk_period_ps;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  longint unsigned cycle = 0;
  longint unsigned pcycle = 0;
  longint clk_rise_ps = 0;
  longint pclk_rise_ps = 0;

  function automatic longint time_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ps = longint'(period_ns * 500.0);
    clk_period_ps = 2 * half_ps;
    forever #(real'(half_ps) / 1000.0) clk = ~clk;
  end

  initial begin
    #3.71;
    forever #5.0 pclk = ~pclk;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    clk_rise_ps = time_ps();
  end

  always @(posedge pclk) begin
    pcycle = pcycle + 1;
    pclk_rise_ps = time_ps();
  end

  // Ports
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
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
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // Error reporting
  int errors = 0;
  int checks = 0;

  function automatic void fail(string message);
    errors = errors + 1;
    $display("[%0t] mismatch: %s", $time, message);
    if (errors >= MAX_ERRORS) begin
      $display("stopping after %0d mismatches", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Residual expected from the specification
  // A fresh link's position 0 sees e = c - 32 s, with s the window's symbol 8. A sample that
  // passes through, and a phase 1 sample of a fresh link, sees e = c.
  function automatic logic [11:0] saturate(int value);
    if (value > 2047) return 12'h7ff;
    if (value < -2048) return 12'h800;
    return 12'(value);
  endfunction

  // Residual checker
  longint unsigned due_queue [$];
  logic [28:0] expected_queue [$];
  int residuals_checked = 0;
  logic checking = 1'b0;

  // Judge nothing before the power-up reset has acted
  always begin
    @(negedge clk);
    #(real'(half_ps) / 4000.0);
    if (checking) check_residual();
  end

  task automatic check_residual();
    if (residual_valid !== 1'b0) begin
      if (due_queue.size() == 0) begin
        fail($sformatf("residual_valid with no sample in flight (link %0d)", residual_link));
        return;
      end
      if (due_queue[0] != cycle)
        fail($sformatf("residual due after edge %0d, seen after %0d", due_queue[0], cycle));
      if ({residual_start, residual_link, residual_sample} !== expected_queue[0])
        fail($sformatf("residual after edge %0d: expected %08h, seen %08h", cycle, expected_queue[0],
                       {residual_start, residual_link, residual_sample}));
      void'(due_queue.pop_front());
      void'(expected_queue.pop_front());
      residuals_checked++;
    end else if (due_queue.size() != 0 && due_queue[0] <= cycle) begin
      fail($sformatf("residual due after edge %0d missing", due_queue[0]));
      void'(due_queue.pop_front());
      void'(expected_queue.pop_front());
    end
  endtask

  // Drive one composite sample at a given edge
  task automatic sample_at(longint unsigned edge_number, logic start, int link, int sample_i, int sample_q,
                           int residual_i, int residual_q);
    if (cycle + 1 > edge_number) fail($sformatf("sample for edge %0d planned too late", edge_number));
    while (cycle + 1 < edge_number) @(negedge clk);
    composite_valid = 1'b1;
    composite_start = start;
    composite_link = 4'(link);
    composite_sample = {12'(sample_q), 12'(sample_i)};
    due_queue.push_back(edge_number + LATENCY);
    expected_queue.push_back({start, 4'(link), saturate(residual_q), saturate(residual_i)});
    @(negedge clk);
    composite_valid = 1'b0;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_residuals();
    int count;
    count = 0;
    while (due_queue.size() != 0 && count < 4 * LATENCY) begin
      @(negedge clk);
      count++;
    end
    wait_cycles(4);
  endtask

  // Symbols
  task automatic send_symbols(int link, int index, int count);
    int accepted;
    int waited;
    accepted = 0;
    waited = 0;
    @(negedge clk);
    symbol_valid = 1'b1;
    symbol_link = 4'(link);
    symbol_index = 5'(index);
    while (accepted < count) begin
      if (symbol_ready === 1'b1) accepted++;
      waited++;
      if (waited > 8 * count) begin
        fail($sformatf("only %0d of %0d symbols taken", accepted, count));
        break;
      end
      @(negedge clk);
    end
    symbol_valid = 1'b0;
  endtask

  // APB master, driven on the falling edge of pclk
  task automatic apb_transfer(logic write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data,
                              output logic error);
    int waited;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'h0;
    @(negedge pclk);
    penable = 1'b1;
    waited = 0;
    while (pready !== 1'b1) begin
      @(negedge pclk);
      waited++;
      if (waited > APB_WAIT_LIMIT) begin
        fail($sformatf("APB access to %03h waited more than %0d pclk cycles", address, APB_WAIT_LIMIT));
        break;
      end
    end
    read_data = prdata;
    error = pslverr;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    @(negedge pclk);
    apb_transfer(1'b1, address, data, read_data, error);
    if (error !== 1'b0) fail($sformatf("pslverr on write of %08h to %03h", data, address));
  endtask

  task automatic read_register(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] read_data;
    logic error;
    @(negedge pclk);
    apb_transfer(1'b0, address, 32'h0, read_data, error);
    checks++;
    if (error !== 1'b0) fail($sformatf("%s: pslverr on read of %03h", what, address));
    else if ((read_data & mask) !== (expected & mask))
      fail($sformatf("%s: read of %03h expected %08h (mask %08h), seen %08h", what, address, expected, mask,
                     read_data));
  endtask

  task automatic check_clipped(logic expected, string what);
    read_register(STATUS, 32'(CLIPPED), expected ? 32'(CLIPPED) : 32'h0, what);
  endtask

  // irq follows irq_level within one clk cycle and four pclk cycles
  task automatic check_irq(logic expected, string what);
    wait_cycles(4);
    repeat (6) @(negedge pclk);
    checks++;
    if (irq !== expected) fail($sformatf("%s: irq %0b, expected %0b", what, irq, expected));
  endtask

  // Links
  // A write that changes ENABLE makes the link fresh, so disabling and enabling again restarts
  // it from the centre tap.
  task automatic refresh_link(int link);
    write_register(12'h100 + 12'(4 * link), 32'h0);
    write_register(12'h100 + 12'(4 * link), 32'h1);
  endtask

  // End any open burst with the start of a disabled link, which takes no bank, and let both
  // banks be written back
  task automatic close_bursts();
    sample_at(cycle + 2, 1'b1, CLOSING_LINK, 0, 0, 0, 0);
    wait_residuals();
    wait_cycles(32 * BEATS + 100);
  endtask

  // Clip or not at position 0 of a fresh link
  // The symbols fill the whole window with one point. The residual is then c - 32 s in I and Q.
  task automatic fresh_start(int link, int point, int sample_i, int sample_q);
    int symbol;
    symbol = point == LOW_POINT ? -32 : point == HIGH_POINT ? 31 : 0;
    close_bursts();
    send_symbols(link, point, 16);
    refresh_link(link);
    wait_cycles(8);
    sample_at(cycle + 2, 1'b1, link, sample_i, sample_q, sample_i - 32 * symbol, sample_q - 32 * symbol);
    wait_residuals();
  endtask

  task automatic clear_clipped();
    write_register(STATUS, 32'(CLIPPED));
    check_clipped(1'b0, "clipped cleared");
  endtask

  // Aligned access
  // The core serves an access three clk edges after the first clk edge that follows the pclk
  // edge sampling its setup phase. The plan picks a pclk edge far enough ahead, clear of every
  // clk edge, and returns its number and the service edge.
  task automatic plan_access(int lead_cycles, output longint unsigned setup_pcycle, output longint unsigned service);
    longint setup_ps;
    longint steps;
    longint first_edge_ps;
    longint periods;
    @(negedge clk);
    periods = (longint'(lead_cycles) * clk_period_ps) / PCLK_PERIOD_PS + 1;
    forever begin
      setup_ps = pclk_rise_ps + periods * PCLK_PERIOD_PS;
      steps = (setup_ps - clk_rise_ps) / clk_period_ps + 1;
      first_edge_ps = clk_rise_ps + steps * clk_period_ps;
      if (first_edge_ps - setup_ps >= ALIGN_MARGIN_PS &&
          setup_ps - (first_edge_ps - clk_period_ps) >= ALIGN_MARGIN_PS &&
          steps >= longint'(lead_cycles))
        break;
      periods++;
    end
    setup_pcycle = pcycle + longint'(periods);
    service = cycle + longint'(steps) + 3;
  endtask

  task automatic aligned_transfer(longint unsigned setup_pcycle, logic write, logic [31:0] data,
                                  output logic [31:0] read_data);
    logic error;
    do @(negedge pclk); while (pcycle + 1 < setup_pcycle);
    if (pcycle + 1 != setup_pcycle) fail($sformatf("aligned access missed pclk edge %0d", setup_pcycle));
    apb_transfer(write, STATUS, data, read_data, error);
    if (error !== 1'b0) fail("pslverr on an aligned STATUS access");
  endtask

  // Race one STATUS access against the set edge of a clipped residual
  // offset is the service edge minus the set edge. A read returns the bit before its service
  // edge. A clear leaves it set unless the clear comes after the set edge.
  task automatic race(logic write, int offset, logic expected);
    longint unsigned setup_pcycle;
    longint unsigned service;
    longint unsigned set_edge;
    logic [31:0] read_data;
    string what;
    string access;
    access = "read";
    if (write) access = "clear";
    what = $sformatf("%s with its service edge %0d from the set edge", access, offset);
    close_bursts();
    clear_clipped();
    send_symbols(0, LOW_POINT, 16);
    refresh_link(0);
    plan_access(LATENCY + 8, setup_pcycle, service);
    set_edge = service - longint'(offset);
    fork
      aligned_transfer(setup_pcycle, write, 32'(CLIPPED), read_data);
      sample_at(set_edge - LATENCY - 1, 1'b1, 0, 1024, 0, 2048, 1024);
    join
    wait_residuals();
    if (write) begin
      check_clipped(expected, what);
    end else begin
      checks++;
      if (read_data[7] !== expected) fail($sformatf("%s: clipped read %0b, expected %0b", what, read_data[7], expected));
      check_clipped(1'b1, $sformatf("%s, read again", what));
    end
    $display("clipped: %s passed", what);
  endtask

  // Sequence
  task automatic power_up();
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    repeat (10) @(posedge clk);
    #(real'(half_ps) / 2000.0);
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (8) @(negedge pclk);
  endtask

  task automatic set_up_constellation();
    // points 0 and 1 of constellation 0: (-32, -32) and (31, 31); points 2 and 3 at zero
    write_register(12'h400, 32'h07df_0820);
    write_register(12'h404, 32'h0000_0000);
  endtask

  task automatic core_reset();
    rst_n = 1'b0;
    wait_cycles(12);
    @(posedge clk);
    #(real'(half_ps) / 2000.0);
    rst_n = 1'b1;
    repeat (10) @(negedge pclk);
  endtask

  task automatic test_registers();
    $display("clipped: ID and IRQ_MASK");
    read_register(ID, 32'hffff_ffff, 32'h5252_4703, "ID");
    begin
      logic [7:0] patterns [6] = '{8'h80, 8'h7f, 8'hff, 8'h00, 8'ha5, 8'h5a};
      foreach (patterns[k]) begin
        write_register(IRQ_MASK, {24'hff_ffff, patterns[k]});
        read_register(IRQ_MASK, 32'hffff_ffff, {24'h0, patterns[k]}, $sformatf("IRQ_MASK after %02h", patterns[k]));
      end
    end
    read_register(STATUS, 32'hffff_ffff, 32'h0, "STATUS after reset");
  endtask

  // Samples that pass through, and a cancelled one with zero taps, at full scale
  task automatic test_no_clip();
    $display("clipped: full-scale residuals that do not saturate");

    // disabled link
    close_bursts();
    write_register(STATUS, 32'hff);
    sample_at(cycle + 2, 1'b1, 3, 2047, -2048, 2047, -2048);
    sample_at(cycle + 2 * BEATS, 1'b0, 3, -2048, 2047, -2048, 2047);
    wait_residuals();
    read_register(STATUS, 32'h81, 32'h01, "disabled samples at full scale");

    // sample outside a burst
    close_bursts();
    write_register(STATUS, 32'hff);
    sample_at(cycle + 2, 1'b0, 4, -2048, -2048, -2048, -2048);
    wait_residuals();
    read_register(STATUS, 32'h82, 32'h02, "framing sample at full scale");

    // sample that comes too soon
    close_bursts();
    write_register(STATUS, 32'hff);
    sample_at(cycle + 2, 1'b1, 3, 0, 0, 0, 0);
    sample_at(cycle + 1, 1'b0, 3, 2047, 2047, 2047, 2047);
    wait_residuals();
    read_register(STATUS, 32'h84, 32'h04, "rate sample at full scale");

    // enabled link without symbols
    close_bursts();
    write_register(STATUS, 32'hff);
    refresh_link(5);
    wait_cycles(8);
    sample_at(cycle + 2, 1'b1, 5, 2047, -2048, 2047, -2048);
    wait_residuals();
    read_register(STATUS, 32'h90, 32'h10, "underrun sample at full scale");

    // phase 1 of a fresh link, cancelled with taps at zero
    close_bursts();
    send_symbols(0, ZERO_POINT, 16);
    refresh_link(0);
    write_register(STATUS, 32'hff);
    wait_cycles(8);
    sample_at(cycle + 2, 1'b1, 0, 0, 0, 0, 0);
    sample_at(cycle + 2 * BEATS, 1'b0, 0, -2048, 2047, -2048, 2047);
    wait_residuals();
    read_register(STATUS, 32'hfd, 32'h00, "cancelled sample at full scale");
    write_register(IRQ_MASK, 32'h80);
    check_irq(1'b0, "no clip, mask 0x80");
    write_register(IRQ_MASK, 32'h00);
  endtask

  // Residuals on both edges of the range, in I and in Q
  task automatic test_range();
    $display("clipped: range edges");
    for (int part = 0; part < 2; part++) begin
      for (int step = 0; step < 2; step++) begin
        int high;
        int low;
        string name;
        name = part == 0 ? "I" : "Q";

        // (-32, -32) adds 1024 and (31, 31) takes away 992
        high = 1023 + step;
        low = -1056 - step;
        clear_clipped();
        fresh_start(0, LOW_POINT, part == 0 ? high : 0, part == 1 ? high : 0);
        check_clipped(step == 1, $sformatf("%s residual %0d", name, 2047 + step));
        clear_clipped();
        fresh_start(0, HIGH_POINT, part == 0 ? low : 0, part == 1 ? low : 0);
        check_clipped(step == 1, $sformatf("%s residual %0d", name, -2048 - step));
      end
    end

    // far outside the range in both parts
    clear_clipped();
    fresh_start(0, HIGH_POINT, -2048, -2048);
    check_clipped(1'b1, "I and Q residual -3040");
    $display("clipped: range edges passed");
  endtask

  // Set edge against reads and clears
  task automatic test_races();
    $display("clipped: accesses against the set edge");
    race(1'b0, -1, 1'b0);
    race(1'b0, 0, 1'b0);
    race(1'b0, 1, 1'b1);
    race(1'b1, -1, 1'b1);
    race(1'b1, 0, 1'b1);
    race(1'b1, 1, 1'b0);
  endtask

  // Write one to clear, mask and irq
  task automatic test_irq();
    $display("clipped: clear, mask and irq");
    write_register(STATUS, 32'hff);
    write_register(IRQ_MASK, 32'h80);
    check_irq(1'b0, "mask 0x80, STATUS clear");
    fresh_start(0, LOW_POINT, 2047, 2047);
    write_register(STATUS, 32'h7f);
    read_register(STATUS, 32'hff, 32'h80, "clipped alone after a clear of bits 6 to 0");
    check_irq(1'b1, "clipped with mask 0x80");
    write_register(IRQ_MASK, 32'h7f);
    check_irq(1'b0, "clipped with mask 0x7F");
    write_register(IRQ_MASK, 32'h80);
    check_irq(1'b1, "clipped with mask 0x80 again");
    write_register(STATUS, 32'h80);
    read_register(STATUS, 32'hff, 32'h00, "STATUS after a clear of clipped");
    check_irq(1'b0, "mask 0x80 after the clear");
  endtask

  // Core reset clears clipped and its mask bit, also for a residual on the port as it asserts
  task automatic test_core_reset();
    longint unsigned start_edge;
    $display("clipped: core reset");

    // set before the reset
    write_register(IRQ_MASK, 32'h80);
    fresh_start(0, LOW_POINT, 2047, 0);
    check_irq(1'b1, "clipped before reset");
    core_reset();
    read_register(STATUS, 32'hff, 32'h00, "STATUS after reset");
    read_register(IRQ_MASK, 32'hff, 32'h00, "IRQ_MASK after reset");
    check_irq(1'b0, "after reset");

    // reset asserted while the clipped residual is on the port
    set_up_constellation();
    close_bursts();
    send_symbols(0, LOW_POINT, 16);
    refresh_link(0);
    write_register(IRQ_MASK, 32'h80);
    write_register(STATUS, 32'hff);
    wait_cycles(8);
    start_edge = cycle + 2;
    sample_at(start_edge, 1'b1, 0, 2047, 2047, 3071, 3071);
    while (cycle < start_edge + LATENCY) @(negedge clk);
    #(real'(half_ps) / 2000.0);
    rst_n = 1'b0;
    wait_cycles(12);
    @(posedge clk);
    #(real'(half_ps) / 2000.0);
    rst_n = 1'b1;
    repeat (10) @(negedge pclk);
    read_register(STATUS, 32'hff, 32'h00, "STATUS after a reset as clipped was due");
    check_irq(1'b0, "after a reset as clipped was due");
    $display("clipped: core reset passed");
  endtask

  // Watchdog
  initial begin
    #(1000.0 * 1000.0);
    $display("watchdog: test still running after 1000 us");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    $display("clipped: LANES %0d, BEATS %0d, latency %0d cycles, clk period %0d ps", LANES, BEATS, LATENCY,
             2 * longint'(period_ns * 500.0));
    power_up();
    test_registers();
    set_up_constellation();
    test_no_clip();
    test_range();
    test_races();
    test_irq();
    test_core_reset();
    $display("clipped: %0d residuals and %0d register checks", residuals_checked, checks);
    if (due_queue.size() != 0) fail($sformatf("%0d residuals never came", due_queue.size()));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
