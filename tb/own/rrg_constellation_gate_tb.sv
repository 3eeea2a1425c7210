// Constellation SRAM clock gate testbench

`timescale 1ns / 1ps

`ifndef RRG_LANES
`define RRG_LANES 8
`endif

module rrg_constellation_gate_tb;

  localparam int LANES = `RRG_LANES;
  localparam int BEATS = (16 + LANES - 1) / LANES;
  localparam int LATENCY = 20 + BEATS + 4;
  localparam int MAX_REPORTS = 10;
  localparam int APB_WAIT_LIMIT = 600;
  localparam int SHIFT_CYCLES = 40;

  localparam logic [11:0] CONST = 12'h400;
  localparam logic [11:0] LINK = 12'h100;
  localparam logic [31:0] CONST_MASK = 32'h0fff_0fff;

  // Link 0 realigns with a delay of 15, so the 32 positions of its burst read window symbol 8
  // from the 24th newest to the 9th newest symbol
  localparam int TEST_LINK = 0;
  localparam int CLOSING_LINK = 15;
  localparam int DELAY = 15;
  localparam logic [31:0] LINK_SETTING = 32'(DELAY) << 16 | 32'h1;
  localparam int SCENARIO_SYMBOLS = 32;
  localparam int OLDEST_CHECKED = 24;

`ifdef RRG_NETLIST
  localparam string DESIGN = "netlist";
`else
  localparam string DESIGN = "RTL";
`endif

  // Clocks
  realtime period_ns = 0.8333;
  longint half_ps;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  longint unsigned cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ps = longint'(period_ns * 500.0);
    forever #(real'(half_ps) / 1000.0) clk = ~clk;
  end

  initial begin
    #3.71;
    forever #5.0 pclk = ~pclk;
  end

  always @(posedge clk) cycle = cycle + 1;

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
  logic scan_mode = 1'b0;
  logic scan_enable = 1'b0;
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
    .scan_mode(scan_mode),
    .scan_enable(scan_enable),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // The SRAM's pins
  // A flat netlist keeps the instance path as one escaped name.
  wire sram_clock;
  wire sram_enable;
`ifdef RRG_NETLIST
  assign sram_clock = dut.\u_symbol_intake.u_constellation.u_macro .clk;
  assign sram_enable = dut.\u_symbol_intake.u_constellation.u_macro .ce_in;
`else
  assign sram_clock = dut.u_symbol_intake.u_constellation.u_macro.clk;
  assign sram_enable = dut.u_symbol_intake.u_constellation.u_macro.ce_in;
`endif

  // Error reporting
  // A run goes on after a mismatch, so that a wrong gate shows what it does in every part. Each
  // part reports its first few mismatches and counts the rest, and so does the edge check.
  int errors = 0;
  int part_errors = 0;
  int edge_errors = 0;
  int checks = 0;

  function automatic void fail(string message);
    errors++;
    part_errors++;
    if (part_errors <= MAX_REPORTS) $display("[%0t] mismatch: %s", $time, message);
    if (part_errors == MAX_REPORTS) $display("further errors of this part are counted only");
  endfunction

  function automatic void edge_fail(string message);
    edge_errors++;
    if (edge_errors <= MAX_REPORTS) $display("[%0t] mismatch: %s", $time, message);
    if (edge_errors == MAX_REPORTS) $display("further edge errors are counted only");
  endfunction

  // Edge check at the SRAM's clock pin
  // The sequence sets the mode in the middle of the low phase, and the check samples mode and
  // chip enable after it, for the rising edge that follows. Pulses are counted at the pin and
  // compared in the next low phase, because the gated clock rises a delta after clk.
  typedef enum int {UNJUDGED, FUNCTION, SHIFT} mode_type;
  mode_type mode = UNJUDGED;

  int unsigned pin_rises = 0;
  int unsigned pin_unknown = 0;
  int unsigned pin_low_rises = 0;

  always @(posedge sram_clock) begin
    pin_rises++;
    if (sram_clock !== 1'b1) pin_unknown++;
    if (clk !== 1'b1) pin_low_rises++;
  end

  bit armed = 1'b0;
  mode_type edge_mode;
  logic edge_enable;
  int unsigned rises_seen = 0;
  int unsigned unknown_seen = 0;
  int unsigned low_rises_seen = 0;
  longint unsigned edges [3] = '{0, 0, 0};
  longint unsigned pulses [3] = '{0, 0, 0};
  longint unsigned accesses = 0;
  longint unsigned pulses_without_access = 0;
  longint unsigned accesses_without_pulse = 0;
  longint unsigned unknown_enables = 0;
  longint unsigned unknown_clocks = 0;
  longint unsigned extra_pulses = 0;
  longint unsigned glitches = 0;
  longint unsigned shift_misses = 0;

  always begin
    @(negedge clk);
    #(real'(half_ps) * 0.75 / 1000.0);
    if (armed) judge_edge();
    edge_mode = mode;
    edge_enable = sram_enable;
    rises_seen = pin_rises;
    unknown_seen = pin_unknown;
    low_rises_seen = pin_low_rises;
    armed = 1'b1;
  end

  task automatic judge_edge();
    int unsigned count;
    bit access;
    count = pin_rises - rises_seen;
    edges[edge_mode]++;
    pulses[edge_mode] += count;
    if (edge_mode == UNJUDGED) return;
    if (pin_unknown != unknown_seen) begin
      unknown_clocks++;
      edge_fail($sformatf("SRAM clock unknown at edge %0d", cycle));
    end
    if (pin_low_rises != low_rises_seen) begin
      glitches++;
      edge_fail($sformatf("SRAM clock rose while clk was low before edge %0d", cycle + 1));
    end
    if (count > 1) begin
      extra_pulses += count - 1;
      edge_fail($sformatf("SRAM clock rose %0d times at edge %0d", count, cycle));
    end
    if (edge_mode == SHIFT) begin
      if (count != 1) begin
        shift_misses++;
        edge_fail($sformatf("SRAM clock stopped at shift edge %0d", cycle));
      end
      return;
    end
    if (edge_enable !== 1'b0 && edge_enable !== 1'b1) begin
      unknown_enables++;
      edge_fail($sformatf("SRAM chip enable unknown at edge %0d", cycle));
      return;
    end
    access = edge_enable;
    if (access) accesses++;
    if (count != 0 && !access) begin
      pulses_without_access++;
      edge_fail($sformatf("SRAM clock pulse without an access at edge %0d", cycle));
    end
    if (count == 0 && access) begin
      accesses_without_pulse++;
      edge_fail($sformatf("SRAM access without a clock pulse at edge %0d", cycle));
    end
  endtask

  // Set the mode and the scan pins between two edges
  task automatic set_mode(mode_type next, logic shifting);
    @(negedge clk);
    #(real'(half_ps) * 0.5 / 1000.0);
    scan_mode = shifting;
    scan_enable = shifting;
    mode = next;
  endtask

  // Residual checker
  function automatic logic [11:0] saturate(int value);
    if (value > 2047) return 12'h7ff;
    if (value < -2048) return 12'h800;
    return 12'(value);
  endfunction

  longint unsigned due_queue [$];
  logic [28:0] expected_queue [$];
  int residuals_checked = 0;
  logic checking = 1'b0;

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

  // APB master, driven on the falling edge of pclk
  int constellation_accesses = 0;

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
    if (address[11:8] == 4'h4) constellation_accesses++;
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
    else if ((read_data & mask) !== (expected & mask) || (read_data & ~mask) !== 32'h0)
      fail($sformatf("%s: read of %03h expected %08h, seen %08h", what, address, expected & mask, read_data));
  endtask

  // Constellation contents
  // Point p of constellation 0 is (p - 16, 31 - 2p), so every point differs from every other in
  // I and none is zero. The other constellations keep the second pattern of the APB part.
  function automatic logic [11:0] point(int index);
    logic [5:0] point_i;
    logic [5:0] point_q;
    point_i = 6'(index - 16);
    point_q = 6'(31 - 2 * index);
    return {point_q, point_i};
  endfunction

  function automatic logic [31:0] test_word(int word);
    return {4'h0, point(2 * word + 1), 4'h0, point(2 * word)};
  endfunction

  function automatic logic [31:0] pattern(int pass, int word);
    logic [31:0] value;
    value = {4'h0, 12'(word * 37 + 5), 4'h0, 12'(word * 1361 + 2900)};
    return pass == 0 ? value : ~value & CONST_MASK;
  endfunction

  function automatic int signed_part(logic [5:0] value);
    return int'($signed(value));
  endfunction

  // Symbols
  // Each accepted symbol of the test link is recorded with its point in order of acceptance,
  // which is the ring's order.
  logic [11:0] sent_points [$];
  int symbols_accepted = 0;

  task automatic send_symbol(int link, int index, int gap);
    int waited;
    symbol_valid = 1'b1;
    symbol_link = 4'(link);
    symbol_index = 5'(index);
    waited = 0;
    while (symbol_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 64) begin
        fail("symbol_ready low for 64 cycles");
        break;
      end
    end
    @(negedge clk);
    symbols_accepted++;
    if (link == TEST_LINK) sent_points.push_back(point(index));
    if (gap > 0) begin
      symbol_valid = 1'b0;
      wait_cycles(gap);
    end
  endtask

  // Send a schedule of symbols, each index 7 points on from the one before, so that no symbol
  // shares its SRAM word with the symbol before it
  task automatic send_schedule(int first_index, int gaps [SCENARIO_SYMBOLS]);
    @(negedge clk);
    for (int k = 0; k < SCENARIO_SYMBOLS; k++) send_symbol(TEST_LINK, (first_index + 7 * k) % 32, gaps[k]);
    symbol_valid = 1'b0;
  endtask

  // Links
  task automatic refresh_link(int link);
    write_register(LINK + 12'(4 * link), 32'h0);
    write_register(LINK + 12'(4 * link), LINK_SETTING);
  endtask

  task automatic close_bursts();
    sample_at(cycle + 2, 1'b1, CLOSING_LINK, 0, 0, 0, 0);
    wait_residuals();
    wait_cycles(32 * BEATS + 100);
  endtask

  // Read the window back through the residual
  // The fresh link has only tap 8 of phase 0 at one. A phase-0 composite of 32 times the
  // expected point leaves a residual of zero and no update, so the taps stay as they started
  // and every phase-0 position reads one more symbol. The last two positions carry other values,
  // so that a residual stuck at zero fails too.
  task automatic read_window();
    int first;
    logic [11:0] expected;
    int part_i;
    int part_q;
    longint unsigned start_edge;
    first = sent_points.size() - OLDEST_CHECKED;
    refresh_link(TEST_LINK);
    wait_cycles(8);
    start_edge = cycle + 2;
    for (int position = 0; position < 32; position++) begin
      expected = sent_points[first + position / 2];
      part_i = signed_part(expected[5:0]);
      part_q = signed_part(expected[11:6]);
      if (position == 30)
        sample_at(start_edge + longint'(position * BEATS), 1'b0, TEST_LINK, 600, -600,
                  600 - 32 * part_i, -600 - 32 * part_q);
      else if (position == 31)
        sample_at(start_edge + longint'(position * BEATS), 1'b0, TEST_LINK, -700, 300, -700, 300);
      else if (position % 2 == 0)
        sample_at(start_edge + longint'(position * BEATS), position == 0, TEST_LINK, 32 * part_i, 32 * part_q, 0, 0);
      else
        sample_at(start_edge + longint'(position * BEATS), 1'b0, TEST_LINK, 0, 0, 0, 0);
    end
    wait_residuals();
  endtask

  // Count the SRAM accesses of one part against the accesses it made
  string part_name;
  longint unsigned part_accesses;
  int part_symbols;
  int part_constellation;
  int part_residuals;

  task automatic start_part(string name);
    part_name = name;
    part_errors = 0;
    part_accesses = accesses;
    part_symbols = symbols_accepted;
    part_constellation = constellation_accesses;
    part_residuals = residuals_checked;
    $display("gate test: %s", name);
  endtask

  task automatic end_part();
    longint unsigned seen;
    longint unsigned expected;
    wait_cycles(4);
    seen = accesses - part_accesses;
    expected = longint'(symbols_accepted - part_symbols + constellation_accesses - part_constellation);
    checks++;
    if (seen != expected)
      fail($sformatf("%0d SRAM accesses, expected %0d", seen, expected));
    $display("gate test: %s: %0d SRAM accesses for %0d symbols and %0d constellation accesses, %0d residuals, %0d errors",
             part_name, seen, symbols_accepted - part_symbols, constellation_accesses - part_constellation,
             residuals_checked - part_residuals, part_errors);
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
    set_mode(FUNCTION, 1'b0);
    part_errors = 0;
  endtask

  // APB writes and reads of every word with no symbol traffic
  task automatic test_apb();
    start_part("constellation writes and reads with no symbol traffic");
    for (int pass = 0; pass < 2; pass++) begin
      for (int word = 0; word < 64; word++) write_register(CONST + 12'(4 * word), pattern(pass, word));
      for (int word = 0; word < 64; word++)
        read_register(CONST + 12'(4 * word), CONST_MASK, pattern(pass, word), $sformatf("CONST[%0d] pass %0d", word, pass));
    end
    for (int word = 0; word < 16; word++) write_register(CONST + 12'(4 * word), test_word(word));
    for (int word = 0; word < 16; word++)
      read_register(CONST + 12'(4 * word), CONST_MASK, test_word(word), $sformatf("CONST[%0d] test points", word));
    end_part();
  endtask

  // One isolated symbol after another, each followed by an idle cycle
  task automatic test_isolated();
    int gaps [SCENARIO_SYMBOLS];
    close_bursts();
    start_part("isolated symbols, each followed by an idle cycle");
    foreach (gaps[k]) gaps[k] = 1;
    send_schedule(3, gaps);
    read_window();
    end_part();
  endtask

  // Runs of one to five symbols between gaps of one to 40 idle cycles
  task automatic test_runs();
    int gaps [SCENARIO_SYMBOLS];
    int lengths [6] = '{1, 3, 2, 5, 4, 1};
    int spaces [6] = '{1, 2, 1, 40, 1, 3};
    int k;
    close_bursts();
    start_part("runs of one to five symbols between gaps of 1 to 40 cycles");
    foreach (gaps[n]) gaps[n] = 0;
    k = 0;
    for (int run = 0; k < SCENARIO_SYMBOLS; run++) begin
      k += lengths[run % 6];
      if (k > SCENARIO_SYMBOLS) k = SCENARIO_SYMBOLS;
      gaps[k - 1] = spaces[run % 6];
    end
    send_schedule(11, gaps);
    read_window();
    end_part();
  endtask

  // Constellation reads of constellation 3 while symbols come, one at a time and in pairs
  task automatic test_shared();
    int gaps [SCENARIO_SYMBOLS];
    close_bursts();
    start_part("symbols beside constellation reads");
    foreach (gaps[k]) gaps[k] = k % 3 == 0 ? 0 : 1;
    fork
      send_schedule(20, gaps);
      for (int word = 48; word < 52; word++)
        read_register(CONST + 12'(4 * word), CONST_MASK, pattern(1, word), $sformatf("CONST[%0d] beside symbols", word));
    join
    read_window();
    end_part();
  endtask

  // Every edge passes while the chains shift
  task automatic test_shift();
    longint unsigned shift_start;
    start_part($sformatf("scan_enable high for %0d cycles", SHIFT_CYCLES));
    shift_start = edges[SHIFT];

    // Stop the residual check, because in a netlist with chains the outputs shift too
    checking = 1'b0;
    set_mode(SHIFT, 1'b1);
    wait_cycles(SHIFT_CYCLES - 1);
    set_mode(UNJUDGED, 1'b0);
    wait_cycles(2);
    checks++;
    if (edges[SHIFT] - shift_start != SHIFT_CYCLES)
      fail($sformatf("%0d shift edges judged, expected %0d", edges[SHIFT] - shift_start, SHIFT_CYCLES));
    end_part();

    // Reset after the shift, which in a netlist with chains has moved every register
    rst_n = 1'b0;
    wait_cycles(12);
    rst_n = 1'b1;
    wait_cycles(8);
  endtask

  // Watchdog
  initial begin
    #(1000.0 * 1000.0);
    $display("watchdog: test still running after 1000 us");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    $display("gate test: %s, LANES %0d, BEATS %0d, latency %0d cycles, clk period %0d ps", DESIGN, LANES, BEATS,
             LATENCY, 2 * longint'(period_ns * 500.0));
    power_up();
    test_apb();
    test_isolated();
    test_runs();
    test_shared();
    test_shift();
    $display("gate test: %0d judged edges: %0d pulses, %0d accesses, %0d pulses without access, %0d accesses without pulse, %0d unknown enables, %0d unknown clocks, %0d extra pulses, %0d glitches",
             edges[FUNCTION], pulses[FUNCTION], accesses, pulses_without_access, accesses_without_pulse,
             unknown_enables, unknown_clocks, extra_pulses, glitches);
    $display("gate test: %0d shift edges: %0d pulses, %0d missed; %0d edges in reset, not judged, %0d pulses",
             edges[SHIFT], pulses[SHIFT], shift_misses, edges[UNJUDGED], pulses[UNJUDGED]);
    $display("gate test: %0d symbols, %0d constellation accesses, %0d residuals and %0d register checks",
             symbols_accepted, constellation_accesses, residuals_checked, checks);
    if (due_queue.size() != 0) fail($sformatf("%0d residuals never came", due_queue.size()));
    if (accesses == 0 || residuals_checked == 0) fail("no SRAM access or no residual judged");
    $display("gate test: %0d function errors and %0d edge errors", errors, edge_errors);
    if (errors == 0 && edge_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
