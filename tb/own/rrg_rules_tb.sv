// Request rules testbench

`timescale 1ns / 1ps

`ifndef RRG_LANES
`define RRG_LANES 8
`endif

module rrg_rules_tb;

  localparam int LANES = `RRG_LANES;
  localparam int BEATS = (16 + LANES - 1) / LANES;
  localparam int LATENCY = 20 + BEATS + 4;
  localparam int VISIBLE = BEATS + 9;
  localparam int MAX_REPORTS = 10;
  localparam int APB_WAIT_LIMIT = 600;
  localparam longint PCLK_PERIOD_PS = 10000;

  // Edge margin of the aligned accesses, so that no clk edge meets the pclk edge
  localparam longint ALIGN_MARGIN_PS = 60;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] IRQ_MASK = 12'h008;
  localparam logic [11:0] LANES_REGISTER = 12'h00c;
  localparam logic [11:0] UNMAPPED = 12'h0fc;
  localparam logic [31:0] ID_VALUE = 32'h5252_4703;

  localparam logic [7:0] FRAMING = 8'h02;
  localparam logic [7:0] NO_BANK = 8'h08;
  localparam logic [7:0] ACC_TIMEOUT = 8'h40;

  function automatic logic [11:0] link_address(int link);
    return 12'h100 + 12'(4 * link);
  endfunction

  function automatic logic [11:0] constellation_address(int word);
    return 12'h400 + 12'(4 * word);
  endfunction

  function automatic logic [11:0] accumulator_address(int index);
    return 12'h800 + 12'(4 * index);
  endfunction

  // LINK word from its fields
  function automatic logic [31:0] link_word(int enable, int step, int delay);
    return {8'h00, 8'(delay), 8'h00, 1'b0, 3'(step), 3'h0, 1'(enable)};
  endfunction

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
  // A run goes on after a mismatch, so that the log shows how often a rule is broken. The first
  // few mismatches are printed and the rest are counted.
  int errors = 0;
  int checks = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTS) $display("[%0t] mismatch: %s", $time, message);
    if (errors == MAX_REPORTS) $display("further mismatches are counted only");
  endfunction

  // Report the end of one case with the mismatches that it added
  int case_errors = 0;

  task automatic begin_case();
    case_errors = errors;
  endtask

  task automatic end_case(string name);
    if (errors == case_errors) $display("%s passed", name);
    else $display("%s FAILED with %0d mismatches", name, errors - case_errors);
  endtask

  // Pseudo-random numbers, the same in every run
  int unsigned seed = 32'h1234_5678;

  function automatic int random_range(int low, int high);
    seed = seed * 32'd1664525 + 32'd1013904223;
    return low + int'((seed >> 8) % 32'(high - low + 1));
  endfunction

  // Arithmetic of the specification
  function automatic int saturate(int value, int bits);
    int top;
    top = (1 << (bits - 1)) - 1;
    if (value > top) return top;
    if (value < -top - 1) return -top - 1;
    return value;
  endfunction

  function automatic int signed12(logic [11:0] value);
    return value[11] ? int'(value) - 4096 : int'(value);
  endfunction

  function automatic logic [23:0] pack(int value_i, int value_q);
    return {12'(value_q), 12'(value_i)};
  endfunction

  // Constellation 0
  // Point p is (p - 16, 31 - 2p), so no two points share a coordinate.
  function automatic int point_i(int index);
    return index - 16;
  endfunction

  function automatic int point_q(int index);
    return 31 - 2 * index;
  endfunction

  // Symbols sent to each link, by number, with the edge that took each
  localparam int RECORDED = 4096;
  int sent [16];
  int sent_index [16][RECORDED];
  longint unsigned sent_edge [16][RECORDED];

  // Residual checker
  // Each sample queues its due edge and what to do with its residual: compare the value, ignore
  // it, or keep it for a later comparison. Link, start flag and edge are always compared.
  typedef enum int {COMPARE, IGNORE, CAPTURE} judgement_t;

  longint unsigned due_queue [$];
  logic [28:0] expected_queue [$];
  judgement_t judgement_queue [$];
  logic [23:0] captured [$];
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
      if ({residual_start, residual_link} !== expected_queue[0][28:24])
        fail($sformatf("residual after edge %0d: expected start %0b link %0d, seen start %0b link %0d", cycle,
                       expected_queue[0][28], expected_queue[0][27:24], residual_start, residual_link));
      if (judgement_queue[0] == COMPARE && residual_sample !== expected_queue[0][23:0])
        fail($sformatf("residual after edge %0d of link %0d: expected %06h, seen %06h", cycle, residual_link,
                       expected_queue[0][23:0], residual_sample));
      if (judgement_queue[0] == CAPTURE) captured.push_back(residual_sample);
      void'(due_queue.pop_front());
      void'(expected_queue.pop_front());
      void'(judgement_queue.pop_front());
      residuals_checked++;
    end else if (due_queue.size() != 0 && due_queue[0] <= cycle) begin
      fail($sformatf("residual due after edge %0d missing", due_queue[0]));
      void'(due_queue.pop_front());
      void'(expected_queue.pop_front());
      void'(judgement_queue.pop_front());
    end
  endtask

  // Drive one composite sample at a given edge
  task automatic sample_at(longint unsigned edge_number, logic start, int link, logic [23:0] sample,
                           logic [23:0] residual, judgement_t judgement);
    if (cycle + 1 > edge_number) fail($sformatf("sample for edge %0d planned too late", edge_number));
    while (cycle + 1 < edge_number) @(negedge clk);
    composite_valid = 1'b1;
    composite_start = start;
    composite_link = 4'(link);
    composite_sample = sample;
    due_queue.push_back(edge_number + LATENCY);
    expected_queue.push_back({start, 4'(link), residual});
    judgement_queue.push_back(judgement);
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
  task automatic record_symbol(int link, int index);
    if (sent[link] < RECORDED) begin
      sent_index[link][sent[link]] = index;
      sent_edge[link][sent[link]] = cycle + 1;
    end
    sent[link]++;
  endtask

  task automatic send_symbol(int link, int index);
    int waited;
    @(negedge clk);
    symbol_valid = 1'b1;
    symbol_link = 4'(link);
    symbol_index = 5'(index);
    waited = 0;
    while (symbol_ready !== 1'b1 && waited < 64) begin
      @(negedge clk);
      waited++;
    end
    if (symbol_ready !== 1'b1) fail($sformatf("symbol of link %0d not taken in 64 cycles", link));
    else record_symbol(link, index);
    @(negedge clk);
    symbol_valid = 1'b0;
  endtask

  task automatic send_symbols(int link, int index, int count);
    repeat (count) send_symbol(link, index);
  endtask

  // Drive one symbol at a given edge, which must take it
  task automatic symbol_at(longint unsigned edge_number, int link, int index);
    if (cycle + 1 > edge_number) fail($sformatf("symbol for edge %0d planned too late", edge_number));
    while (cycle + 1 < edge_number) @(negedge clk);
    symbol_valid = 1'b1;
    symbol_link = 4'(link);
    symbol_index = 5'(index);
    if (symbol_ready !== 1'b1) fail($sformatf("symbol_ready low at edge %0d", edge_number));
    else record_symbol(link, index);
    @(negedge clk);
    symbol_valid = 1'b0;
  endtask

  // APB master, driven on the falling edge of pclk
  // waited counts the pclk cycles from the setup phase's sampling edge to the completing edge.
  task automatic apb_transfer(logic write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data,
                              output logic error, output int waited);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'h0;
    @(negedge pclk);
    penable = 1'b1;
    waited = 1;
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
    int waited;
    @(negedge pclk);
    apb_transfer(1'b1, address, data, read_data, error, waited);
    if (error !== 1'b0) fail($sformatf("pslverr on write of %08h to %03h", data, address));
  endtask

  task automatic read_value(logic [11:0] address, output logic [31:0] value);
    logic error;
    int waited;
    @(negedge pclk);
    apb_transfer(1'b0, address, 32'h0, value, error, waited);
    if (error !== 1'b0) fail($sformatf("pslverr on read of %03h", address));
  endtask

  task automatic read_register(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] value;
    read_value(address, value);
    checks++;
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: read of %03h expected %08h (mask %08h), seen %08h", what, address, expected, mask, value));
  endtask

  // irq follows irq_level within one clk cycle and four pclk cycles
  task automatic check_irq(logic expected, string what);
    wait_cycles(4);
    repeat (6) @(negedge pclk);
    checks++;
    if (irq !== expected) fail($sformatf("%s: irq %0b, expected %0b", what, irq, expected));
  endtask

  // Aligned access
  // The core serves an access three clk edges after the first clk edge that follows the pclk
  // edge sampling its setup phase. The plan picks a pclk edge far enough ahead, clear of every
  // clk edge, and returns its number and that first clk edge.
  task automatic plan_access(int lead_cycles, output longint unsigned setup_pcycle, output longint unsigned first_edge);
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
    first_edge = cycle + longint'(steps);
  endtask

  task automatic aligned_write(longint unsigned setup_pcycle, logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    int waited;
    do @(negedge pclk); while (pcycle + 1 < setup_pcycle);
    if (pcycle + 1 != setup_pcycle) fail($sformatf("aligned access missed pclk edge %0d", setup_pcycle));
    apb_transfer(1'b1, address, data, read_data, error, waited);
    if (error !== 1'b0) fail($sformatf("pslverr on an aligned write to %03h", address));
  endtask

  // Resets
  task automatic power_up();
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    repeat (10) @(posedge clk);
    #(real'(half_ps) / 2000.0);
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (8) @(negedge pclk);
  endtask

  // Reset the core and wait until the bridge and the accumulator clear are done with it
  task automatic core_reset();
    rst_n = 1'b0;
    wait_cycles(12);
    @(posedge clk);
    #(real'(half_ps) / 2000.0);
    rst_n = 1'b1;
    for (int link = 0; link < 16; link++) sent[link] = 0;
    repeat (10) @(negedge pclk);
  endtask

  task automatic set_up_constellation();
    for (int word = 0; word < 16; word++) begin
      int even;
      int odd;
      even = 2 * word;
      odd = even + 1;
      write_register(constellation_address(word),
                     {4'h0, 6'(point_q(odd)), 6'(point_i(odd)), 4'h0, 6'(point_q(even)), 6'(point_i(even))});
    end
  endtask

  // Status of a sample with several causes

  // Let the banks be written back and freed
  task automatic settle_banks();
    wait_residuals();
    wait_cycles(32 * BEATS + 200);
  endtask

  // A burst of link 3 that finds both banks busy and whose window also fails from some position
  // on. Its samples must set no_bank alone.
  task automatic status_order_case(int link3_symbols, int link3_delay, string window);
    longint unsigned start;
    int index [4];
    int offset [4];
    index = '{0, 20, 5, 9};
    offset = '{100, -200, 300, -400};
    $display("status order: no_bank with %s window at LANES %0d", window, LANES);
    begin_case();
    core_reset();

    // Links 1 and 2 cancel, link 3 has too few or too old symbols
    write_register(link_address(1), link_word(1, 0, 30));
    write_register(link_address(2), link_word(1, 0, 30));
    write_register(link_address(3), link_word(1, 0, link3_delay));
    send_symbols(1, index[1], 60);
    send_symbols(2, index[2], 60);
    send_symbols(3, index[3], link3_symbols);
    wait_cycles(16);

    // Take link 3 out of the fresh state with a full burst of its own
    start = cycle + 4;
    for (int k = 0; k < 32; k++)
      sample_at(start + longint'(k * BEATS), k == 0, 3, pack(k, -k), '0, IGNORE);
    settle_banks();
    write_register(STATUS, 32'hff);
    read_register(STATUS, 32'hff, 32'h00, "STATUS cleared");

    // Links 1 and 2 take both banks, link 3 finds none
    start = cycle + 4;
    for (int burst = 0; burst < 2; burst++) begin
      int link;
      int symbol_i;
      int symbol_q;
      link = burst + 1;
      symbol_i = point_i(index[link]);
      symbol_q = point_q(index[link]);
      for (int k = 0; k < 4; k++) begin
        int sample_i;
        int sample_q;
        int residual_i;
        int residual_q;
        sample_i = 32 * symbol_i + offset[k];
        sample_q = 32 * symbol_q - offset[k];
        residual_i = sample_i;
        residual_q = sample_q;

        // A fresh link's phase 0 sample sees c - 32 s of window symbol 8, its phase 1 sample c
        if (k % 2 == 0) begin
          residual_i = sample_i - 32 * symbol_i;
          residual_q = sample_q - 32 * symbol_q;
        end
        sample_at(start + longint'((4 * burst + k) * BEATS), k == 0, link, pack(sample_i, sample_q),
                  pack(residual_i, residual_q), COMPARE);
      end
    end
    for (int k = 0; k < 32; k++) begin
      int sample_i;
      int sample_q;
      sample_i = 40 * k - 600;
      sample_q = 500 - 30 * k;
      sample_at(start + longint'((8 + k) * BEATS), k == 0, 3, pack(sample_i, sample_q), pack(sample_i, sample_q),
                COMPARE);
    end
    wait_residuals();

    // Two cuts set framing and link 3's burst sets no_bank, and nothing else
    read_register(STATUS, 32'hff, 32'(FRAMING | NO_BANK),
                  $sformatf("STATUS after a no_bank burst with %s window", window));
    settle_banks();
    end_case($sformatf("status order: no_bank with %s window", window));
  endtask

  task automatic status_order_test();
    status_order_case(20, 0, "an underrun");
    status_order_case(240, 230, "an overrun");
  endtask

  // APB answer against a core reset

  localparam int RESET_POINTS = 30;
  localparam int ANSWER_LINK = 5;
  localparam int ANSWER_WORD = 37;
  localparam logic [31:0] ANSWER_LINK_VALUE = 32'h00a5_0251;
  localparam logic [31:0] ANSWER_CONSTANT = 32'h0a5c_03e9;

  // Race one access against a core reset pulse
  // fall_ns is counted from the pclk edge that samples the setup phase.
  task automatic reset_race(int kind, real fall_ns, real length_ns, output logic [31:0] read_data,
                            output logic error);
    logic write;
    logic [11:0] address;
    int waited;
    write = 1'b0;
    case (kind)
      0: address = ID;
      1: address = link_address(ANSWER_LINK);
      2: address = constellation_address(ANSWER_WORD);
      3: address = UNMAPPED;
      default: begin
        address = LANES_REGISTER;
        write = 1'b1;
      end
    endcase
    @(negedge pclk);
    fork
      begin
        @(posedge pclk);
        #(fall_ns);
        rst_n = 1'b0;
        #(length_ns);
        rst_n = 1'b1;
      end
      apb_transfer(write, address, 32'hffff_ffff, read_data, error, waited);
    join
    repeat (10) @(negedge pclk);
    wait_cycles(80);
  endtask

  task automatic reset_answer_test();
    string names [5];
    logic [31:0] values [5];
    logic refused [5];
    real lengths [5];
    names = '{"ID read", "LINK read", "CONST read", "unmapped read", "LANES write"};
    values = '{ID_VALUE, ANSWER_LINK_VALUE, ANSWER_CONSTANT, 32'h0, 32'h0};
    refused = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
    lengths = '{0.2, 0.9, 1.6, 2.3, 3.0};
    write_register(constellation_address(ANSWER_WORD), ANSWER_CONSTANT);
    for (int kind = 0; kind < 5; kind++) begin
      int answered;
      int refusals;
      int wrong;
      answered = 0;
      refusals = 0;
      wrong = 0;
      $display("reset answer: %s against %0d core resets", names[kind], RESET_POINTS);
      for (int point = 0; point < RESET_POINTS; point++) begin
        logic [31:0] read_data;
        logic error;
        real fall_ns;
        real length_ns;
        fall_ns = 0.1 + 39.9 * real'(point) / real'(RESET_POINTS - 1);
        length_ns = lengths[point % 5];
        write_register(link_address(ANSWER_LINK), ANSWER_LINK_VALUE);
        reset_race(kind, fall_ns, length_ns, read_data, error);
        checks++;
        if (error === 1'b1) begin
          refusals++;
        end else if (refused[kind]) begin
          wrong++;
          fail($sformatf("%s with rst_n low from %.1f to %.1f ns: completed without pslverr", names[kind], fall_ns,
                         fall_ns + length_ns));
        end else if (error !== 1'b0 || read_data !== values[kind]) begin
          wrong++;
          fail($sformatf("%s with rst_n low from %.1f to %.1f ns: pslverr %b, read %08h, expected %08h or pslverr",
                         names[kind], fall_ns, fall_ns + length_ns, error, read_data, values[kind]));
        end else begin
          answered++;
        end
      end
      $display("reset answer: %s, %0d answered, %0d refused, %0d wrong", names[kind], answered, refusals, wrong);
    end
  endtask

  // LINK write at a burst start

  localparam int START_LINK = 4;
  localparam int START_SYMBOLS = 250;
  localparam int OLD_STEP = 0;
  localparam int OLD_DELAY = 30;
  localparam int NEW_STEP = 7;
  localparam int NEW_DELAY = 90;

  int start_composite [32];

  // Residuals of a fresh link's full burst, one sample every BEATS edges, with every window held
  // Updates follow the visibility rule, and the taps start at the centre tap.
  function automatic logic [31:0][23:0] burst_residuals(int link, int step, int delay);
    logic [31:0][23:0] residuals;
    int tap_i [2][16];
    int tap_q [2][16];
    int term_i [32][16];
    int term_q [32][16];
    int applied [2];
    int base;
    base = sent[link] - 1 - delay;
    for (int phase = 0; phase < 2; phase++) begin
      applied[phase] = phase;
      for (int j = 0; j < 16; j++) begin
        tap_i[phase][j] = 0;
        tap_q[phase][j] = 0;
      end
    end
    tap_i[0][8] = 16384;
    for (int m = 0; m < 32; m++) begin
      int phase;
      int newest;
      int sum_i;
      int sum_q;
      int sample_i;
      int sample_q;
      int residual_i;
      int residual_q;
      phase = m % 2;

      // Apply the updates that this sample sees
      while (applied[phase] < m && BEATS * (m - applied[phase]) >= VISIBLE) begin
        for (int j = 0; j < 16; j++) begin
          tap_i[phase][j] = saturate(tap_i[phase][j] + term_i[applied[phase]][j], 16);
          tap_q[phase][j] = saturate(tap_q[phase][j] + term_q[applied[phase]][j], 16);
        end
        applied[phase] += 2;
      end

      // Reference and residual
      newest = base + m / 2;
      sum_i = 0;
      sum_q = 0;
      for (int j = 0; j < 16; j++) begin
        int symbol;
        symbol = sent_index[link][newest - j];
        sum_i += (tap_i[phase][j] >>> 4) * point_i(symbol) - (tap_q[phase][j] >>> 4) * point_q(symbol);
        sum_q += (tap_i[phase][j] >>> 4) * point_q(symbol) + (tap_q[phase][j] >>> 4) * point_i(symbol);
      end
      sample_i = signed12(12'(start_composite[m]));
      sample_q = signed12(12'(start_composite[m] >> 12));
      residual_i = saturate((32 * sample_i - sum_i + 16) >>> 5, 12);
      residual_q = saturate((32 * sample_q - sum_q + 16) >>> 5, 12);
      residuals[m] = pack(residual_i, residual_q);

      // Update terms
      for (int j = 0; j < 16; j++) begin
        int symbol;
        symbol = sent_index[link][newest - j];
        term_i[m][j] = (residual_i * point_i(symbol) + residual_q * point_q(symbol)) >>> (8 + step);
        term_q[m][j] = (residual_q * point_i(symbol) - residual_i * point_q(symbol)) >>> (8 + step);
      end
    end
    return residuals;
  endfunction

  task automatic burst_at(longint unsigned start, int link, judgement_t judgement);
    for (int k = 0; k < 32; k++)
      sample_at(start + longint'(k * BEATS), k == 0, link, 24'(start_composite[k]), '0, judgement);
  endtask

  function automatic int first_difference(logic [31:0][23:0] expected);
    for (int k = 0; k < 32; k++)
      if (captured[k] !== expected[k]) return k;
    return 32;
  endfunction

  task automatic link_start_test();
    logic [31:0][23:0] old_residuals;
    logic [31:0][23:0] new_residuals;
    int old_seen;
    int new_seen;
    $display("link start: LINK[%0d] from STEP %0d, DELAY %0d to STEP %0d, DELAY %0d at LANES %0d", START_LINK, OLD_STEP,
             OLD_DELAY, NEW_STEP, NEW_DELAY, LANES);
    for (int k = 0; k < START_SYMBOLS; k++) send_symbol(START_LINK, random_range(0, 31));
    for (int k = 0; k < 32; k++) start_composite[k] = int'(pack(random_range(-1000, 1000), random_range(-1000, 1000)));
    old_residuals = burst_residuals(START_LINK, OLD_STEP, OLD_DELAY);
    new_residuals = burst_residuals(START_LINK, NEW_STEP, NEW_DELAY);
    if (old_residuals[0] === new_residuals[0]) fail("old and new settings give the same first residual");

    // Sweep the burst start from before the write's service edge to after it
    old_seen = 0;
    new_seen = 0;
    for (int offset = -3; offset <= 5; offset++) begin
      longint unsigned setup_pcycle;
      longint unsigned first_edge;
      int old_difference;
      int new_difference;
      write_register(link_address(START_LINK), link_word(0, OLD_STEP, OLD_DELAY));
      write_register(link_address(START_LINK), link_word(1, OLD_STEP, OLD_DELAY));
      wait_cycles(20);
      captured.delete();
      plan_access(16, setup_pcycle, first_edge);
      fork
        aligned_write(setup_pcycle, link_address(START_LINK), link_word(1, NEW_STEP, NEW_DELAY));
        burst_at(first_edge + longint'(offset), START_LINK, CAPTURE);
      join
      wait_residuals();
      checks++;
      if (captured.size() != 32) begin
        fail($sformatf("start %0d edges after the first clk edge: %0d residuals captured", offset, captured.size()));
      end else begin
        old_difference = first_difference(old_residuals);
        new_difference = first_difference(new_residuals);
        if (old_difference == 32) begin
          old_seen++;
          $display("link start: start %0d edges after the first clk edge used the old settings", offset);
        end else if (new_difference == 32) begin
          new_seen++;
          $display("link start: start %0d edges after the first clk edge used the new settings", offset);
        end else begin
          $display("link start: start %0d edges after the first clk edge used neither setting", offset);
          fail($sformatf("start %0d edges after the first clk edge: residuals match neither setting, old from position %0d (%06h, expected %06h), new from position %0d (%06h, expected %06h)",
                         offset, old_difference, captured[old_difference], old_residuals[old_difference],
                         new_difference, captured[new_difference], new_residuals[new_difference]));
        end
      end
      settle_banks();
    end

    // The sweep must cross the service edge to mean anything
    checks++;
    if (old_seen == 0 || new_seen == 0)
      fail($sformatf("the sweep did not cross the service edge: %0d starts with old, %0d with new settings", old_seen,
                     new_seen));
  endtask

  // Accumulator read abandoned by an APB reset

  // Twin links get the same symbols, composites and settings two edges apart, so their
  // accumulators must read the same. Only the first one's accumulator is read and abandoned.
  localparam int TWIN_FIRST = 6;
  localparam int TWIN_SECOND = 7;
  localparam int ABANDONED_TAP = 5;
  localparam int TWIN_STEP = 5;
  localparam int TWIN_DELAY = 200;
  localparam int TWIN_SYMBOLS = 240;
  localparam int READ_PAIR = 100;

  // Bound on a transfer after the APB reset, from the setup phase's sampling edge to pready.
  // A register access takes two synchronizer stages each way and a few core cycles, about four
  // pclk cycles, and the core drops the abandoned read within a few clk cycles.
  localparam int AFTER_RESET_BOUND = 16;

  task automatic twin_stream(longint unsigned start, int pairs);
    for (int pair = 0; pair < pairs; pair++) begin
      logic [23:0] sample;
      sample = pack(random_range(-600, 600), random_range(-600, 600));
      sample_at(start + longint'(4 * pair), 1'b1, TWIN_FIRST, sample, '0, IGNORE);
      sample_at(start + longint'(4 * pair + 2), 1'b1, TWIN_SECOND, sample, '0, IGNORE);
    end
  endtask

  // One symbol with every second sample of each link
  task automatic twin_symbols(longint unsigned start, int pairs);
    for (int pair = 0; pair < pairs; pair += 2) begin
      int index;
      index = (7 * pair + 3) % 32;
      symbol_at(start + longint'(4 * pair + 1), TWIN_FIRST, index);
      symbol_at(start + longint'(4 * pair + 3), TWIN_SECOND, index);
    end
  endtask

  // An ACC read set up and abandoned by an APB reset, then accesses right after the reset
  task automatic abandon_read(real fall_ns, real length_ns);
    int waited;
    logic completed;
    string names [4];
    logic [11:0] addresses [4];
    logic writes [4];
    logic [31:0] data [4];
    names = '{"ID read", "LANES read", "IRQ_MASK write", "LINK read"};
    writes = '{1'b0, 1'b0, 1'b1, 1'b0};
    addresses[0] = ID;
    addresses[1] = LANES_REGISTER;
    addresses[2] = IRQ_MASK;
    addresses[3] = link_address(TWIN_FIRST);
    data[0] = ID_VALUE;
    data[1] = {24'h0, 4'(BEATS), 4'(LANES)};
    data[2] = 32'(ACC_TIMEOUT);
    data[3] = link_word(1, TWIN_STEP, TWIN_DELAY);

    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = accumulator_address(32 * TWIN_FIRST + ABANDONED_TAP);
    @(posedge pclk);
    completed = 1'b0;
    fork
      begin
        #(fall_ns);
        presetn = 1'b0;
      end
      begin
        @(negedge pclk);
        penable = 1'b1;
        while (presetn === 1'b1) begin
          @(negedge pclk or negedge presetn);
          if (presetn === 1'b1 && pready !== 1'b0) completed = 1'b1;
        end
      end
    join
    checks++;
    if (completed) fail("the ACC read completed before the APB reset");
    psel = 1'b0;
    penable = 1'b0;
    #(length_ns);
    presetn = 1'b1;

    // Transfers whose setup phase is sampled at P + 2
    @(posedge pclk);
    @(posedge pclk);
    for (int k = 0; k < 4; k++) begin
      logic [31:0] read_data;
      logic error;
      @(negedge pclk);
      apb_transfer(writes[k], addresses[k], data[k], read_data, error, waited);
      checks++;
      if (error !== 1'b0) fail($sformatf("%s after the APB reset: pslverr", names[k]));
      else if (!writes[k] && read_data !== data[k])
        fail($sformatf("%s after the APB reset: read %08h, expected %08h", names[k], read_data, data[k]));
      if (waited > AFTER_RESET_BOUND)
        fail($sformatf("%s after the APB reset took %0d pclk cycles, bound %0d", names[k], waited,
                       AFTER_RESET_BOUND));
      if (k == 0) $display("abandoned read: first transfer after the APB reset took %0d pclk cycles", waited);
    end
  endtask

  // stream_after is the number of clk cycles that the stream goes on after the read's setup
  task automatic abandoned_case(real fall_ns, real length_ns, int stream_after);
    longint unsigned start;
    int pairs;
    logic [31:0] first;
    logic [31:0] second;
    $display("abandoned read: presetn low from %.1f to %.1f ns, stream on for %0d cycles", fall_ns,
             fall_ns + length_ns, stream_after);
    begin_case();
    pairs = READ_PAIR + stream_after / 4;
    start = cycle + 8;
    fork
      twin_stream(start, pairs);
      twin_symbols(start, pairs);
      begin
        while (cycle < start + longint'(4 * READ_PAIR)) @(negedge clk);
        abandon_read(fall_ns, length_ns);
      end
    join
    settle_banks();

    // A full burst of each twin, the second after the first
    for (int k = 0; k < 32; k++) start_composite[k] = int'(pack(random_range(-600, 600), random_range(-600, 600)));
    burst_at(cycle + 4, TWIN_FIRST, IGNORE);
    wait_residuals();
    burst_at(cycle + 4, TWIN_SECOND, IGNORE);
    settle_banks();

    // No read timed out, so acc_timeout and irq stay clear
    read_register(STATUS, 32'(ACC_TIMEOUT), 32'h0, "STATUS.acc_timeout after the stream");
    check_irq(1'b0, "irq with IRQ_MASK 0x40 after the stream");

    // Every term since the last clear is in both twins' accumulators
    for (int tap = 0; tap < 16; tap++) begin
      read_value(accumulator_address(32 * TWIN_FIRST + tap), first);
      read_value(accumulator_address(32 * TWIN_SECOND + tap), second);
      checks++;
      if (first !== second)
        fail($sformatf("ACC tap %0d: link %0d reads %08h, link %0d reads %08h%s", tap, TWIN_FIRST, first,
                       TWIN_SECOND, second, tap == ABANDONED_TAP ? " after the abandoned read" : ""));
      if (tap == ABANDONED_TAP) begin
        $display("abandoned read: ACC tap %0d reads %08h and %08h", tap, first, second);
        if (second == 32'h0) fail("the twin's terms add up to 0, so the accumulator check proves nothing");
      end
    end
    write_register(STATUS, 32'hff);
    end_case($sformatf("abandoned read: presetn low from %.1f ns", fall_ns));
  endtask

  task automatic abandoned_read_test();
    real falls [6];
    real lengths [6];
    falls = '{2.0, 7.3, 12.6, 18.9, 24.2, 29.5};
    lengths = '{0.2, 19.7, 4.1, 11.3, 0.9, 7.7};
    if (BEATS != 2) begin
      fail($sformatf("the stream holds the accumulator SRAMs only at BEATS 2, not %0d", BEATS));
      return;
    end
    $display("abandoned read: twin links %0d and %0d at LANES %0d", TWIN_FIRST, TWIN_SECOND, LANES);
    write_register(link_address(TWIN_FIRST), link_word(1, TWIN_STEP, TWIN_DELAY));
    write_register(link_address(TWIN_SECOND), link_word(1, TWIN_STEP, TWIN_DELAY));
    for (int k = 0; k < TWIN_SYMBOLS; k++) begin
      int index;
      index = random_range(0, 31);
      send_symbol(TWIN_FIRST, index);
      send_symbol(TWIN_SECOND, index);
    end
    for (int trial = 0; trial < 6; trial++)
      abandoned_case(falls[trial], lengths[trial], trial % 2 == 0 ? 4700 : 700);
  endtask

  // Symbol port under cut bursts

  localparam int CUT_CYCLES = 3000;
  localparam int CUT_CYCLES_MOST = 12000;
  localparam int CUT_LEAD = 8;
  localparam int CUT_TAIL = 200;
  localparam int CUT_SAMPLES = CUT_CYCLES_MOST / BEATS + 1;
  localparam int CUT_LINKS = 3;

  // The third link of a handover starts this many cycles after the first link's last start, well
  // after the first link's bank has been written back and freed.
  localparam int HANDOVER_GAP = 160;

  // Symbol port bounds
  localparam int READY_RUN_BOUND = BEATS == 2 ? 39 : 20;
  localparam int TAKE_SPAN = BEATS == 2 ? 43 : 24;
  localparam int TAKE_LEAST = 4;
  localparam int RECOVERY = 4;

  // Fewest symbols taken in any 128 cycles, the interface's figures
  localparam int MIN_IN_128_LANES_8_TO_10 = 34;
  localparam int MIN_IN_128_LANES_6_AND_7 = 56;
  localparam int MIN_IN_128 = LANES >= 8 ? MIN_IN_128_LANES_8_TO_10 : MIN_IN_128_LANES_6_AND_7;

  // Bursting links of the trial, by turn
  int cut_links = 1;
  int cut_link [CUT_LINKS];
  int cut_delay [CUT_LINKS];
  int cut_step [CUT_LINKS];
  int cut_symbols_before [CUT_LINKS];
  int cut_own = 0;
  logic cut_pairs = 1'b1;
  int cut_pause = 0;
  int cut_cycles = CUT_CYCLES;

  // Planned samples and their residuals
  int cut_count = 0;
  int cut_offset [CUT_SAMPLES];
  int cut_turn [CUT_SAMPLES];
  logic cut_start [CUT_SAMPLES];
  int cut_phase [CUT_SAMPLES];
  logic cut_held [CUT_SAMPLES];
  logic [23:0] cut_composite [CUT_SAMPLES];
  logic [23:0] cut_residual [CUT_SAMPLES];
  int cut_term_i [CUT_SAMPLES][16];
  int cut_term_q [CUT_SAMPLES][16];
  logic ready_trace [$];

  task automatic set_cut_link(int turn, int link, int delay, int step, int symbols);
    cut_link[turn] = link;
    cut_delay[turn] = delay;
    cut_step[turn] = step;
    cut_symbols_before[turn] = symbols;
  endtask

  function automatic logic bursting(int link);
    for (int turn = 0; turn < cut_links; turn++)
      if (cut_link[turn] == link) return 1'b1;
    return 1'b0;
  endfunction

  // Pick the turn of the next start
  // Two links alternate, or with cut_pause set the first takes three starts and the second the next
  // cut_pause. With three links, the first stops halfway, the second bursts alone for HANDOVER_GAP
  // cycles, and the third then takes the first one's turns and its freed bank.
  function automatic int next_turn(int offset, int index, int previous);
    if (cut_links == 1) return 0;
    if (cut_pause != 0) return index % (3 + cut_pause) < 3 ? 0 : 1;
    if (cut_links == 2 || offset < cut_cycles / 2) return previous == 0 ? 1 : 0;
    if (offset < cut_cycles / 2 + HANDOVER_GAP) return 1;
    return previous == 2 ? 1 : 2;
  endfunction

  // Plan starts BEATS or 2 BEATS edges apart, so that every start after the first cuts a burst
  // With cut_pairs clear every burst has one sample.
  task automatic plan_cut_bursts(output int bursts, output int singles);
    int offset;
    int turn;
    cut_count = 0;
    bursts = 0;
    singles = 0;
    offset = 0;
    turn = 1;
    while (offset < cut_cycles) begin
      turn = next_turn(offset, bursts, turn);
      cut_offset[cut_count] = offset;
      cut_turn[cut_count] = turn;
      cut_start[cut_count] = 1'b1;
      cut_composite[cut_count] = pack(random_range(-1000, 1000), random_range(-1000, 1000));
      cut_count++;
      bursts++;
      offset += BEATS;
      if (offset < cut_cycles && cut_pairs && random_range(0, 1) == 1) begin
        cut_offset[cut_count] = offset;
        cut_turn[cut_count] = turn;
        cut_start[cut_count] = 1'b0;
        cut_composite[cut_count] = pack(random_range(-1000, 1000), random_range(-1000, 1000));
        cut_count++;
        offset += BEATS;
      end else begin
        singles++;
      end
    end
  endtask

  function automatic logic window_held(int count, int limit, int newest);
    int behind;
    behind = count - 1 - newest;
    return behind >= 0 && behind + 16 <= limit;
  endfunction

  // Symbols of a link taken at or before an edge
  function automatic int taken_by(int link, longint unsigned edge_number);
    int count;
    count = sent[link] < RECORDED ? sent[link] : RECORDED;
    while (count > 0 && sent_edge[link][count - 1] > edge_number) count--;
    return count;
  endfunction

  // Residuals of the planned samples, from the symbols that each link had at each sample's edge
  // Each link keeps its bank across its cut bursts, so its taps carry on, and updates follow the
  // visibility rule per link and phase.
  task automatic model_cut_stream(longint unsigned first, output int clipped, output int unheld);
    int tap_i [CUT_LINKS][2][16];
    int tap_q [CUT_LINKS][2][16];
    int next [CUT_LINKS][2];
    int base [CUT_LINKS];
    int position [CUT_LINKS];
    logic fresh [CUT_LINKS];
    clipped = 0;
    unheld = 0;
    for (int turn = 0; turn < CUT_LINKS; turn++) begin
      base[turn] = 0;
      position[turn] = 0;
      fresh[turn] = 1'b1;
      for (int phase = 0; phase < 2; phase++) begin
        next[turn][phase] = 0;
        for (int j = 0; j < 16; j++) begin
          tap_i[turn][phase][j] = 0;
          tap_q[turn][phase][j] = 0;
        end
      end
      tap_i[turn][0][8] = 16384;
    end

    for (int m = 0; m < cut_count; m++) begin
      int turn;
      int link;
      int count;
      int limit;
      int phase;
      int newest;
      int sum_i;
      int sum_q;
      int sample_i;
      int sample_q;
      int exact_i;
      int exact_q;
      int residual_i;
      int residual_q;
      turn = cut_turn[m];
      link = cut_link[turn];
      count = taken_by(link, first + longint'(cut_offset[m]));
      limit = count < 224 ? count : 224;

      // Continue the base by 16 at a start, or realign it
      if (cut_start[m]) begin
        if (fresh[turn] || !window_held(count, limit, base[turn] + 16)) base[turn] = count - 1 - cut_delay[turn];
        else base[turn] += 16;
        fresh[turn] = 1'b0;
        position[turn] = 0;
      end
      phase = position[turn] % 2;
      newest = base[turn] + position[turn] / 2;
      position[turn]++;
      cut_phase[m] = phase;
      cut_held[m] = window_held(count, limit, newest);
      sample_i = signed12(cut_composite[m][11:0]);
      sample_q = signed12(cut_composite[m][23:12]);
      for (int j = 0; j < 16; j++) begin
        cut_term_i[m][j] = 0;
        cut_term_q[m][j] = 0;
      end

      // A window that is not held passes the sample through
      if (!cut_held[m]) begin
        unheld++;
        cut_residual[m] = cut_composite[m];
        continue;
      end

      // Apply the updates of this link and phase that this sample sees
      while (next[turn][phase] < m) begin
        int n;
        n = next[turn][phase];
        if (cut_turn[n] == turn && cut_phase[n] == phase && cut_held[n]) begin
          if (cut_offset[m] - cut_offset[n] < VISIBLE) break;
          for (int j = 0; j < 16; j++) begin
            tap_i[turn][phase][j] = saturate(tap_i[turn][phase][j] + cut_term_i[n][j], 16);
            tap_q[turn][phase][j] = saturate(tap_q[turn][phase][j] + cut_term_q[n][j], 16);
          end
        end
        next[turn][phase]++;
      end

      // Reference and residual
      sum_i = 0;
      sum_q = 0;
      for (int j = 0; j < 16; j++) begin
        int symbol;
        symbol = sent_index[link][newest - j];
        sum_i += (tap_i[turn][phase][j] >>> 4) * point_i(symbol) - (tap_q[turn][phase][j] >>> 4) * point_q(symbol);
        sum_q += (tap_i[turn][phase][j] >>> 4) * point_q(symbol) + (tap_q[turn][phase][j] >>> 4) * point_i(symbol);
      end
      exact_i = (32 * sample_i - sum_i + 16) >>> 5;
      exact_q = (32 * sample_q - sum_q + 16) >>> 5;
      residual_i = saturate(exact_i, 12);
      residual_q = saturate(exact_q, 12);
      if (residual_i != exact_i || residual_q != exact_q) clipped++;
      cut_residual[m] = pack(residual_i, residual_q);

      // Update terms
      for (int j = 0; j < 16; j++) begin
        int symbol;
        symbol = sent_index[link][newest - j];
        cut_term_i[m][j] = (residual_i * point_i(symbol) + residual_q * point_q(symbol)) >>> (8 + cut_step[turn]);
        cut_term_q[m][j] = (residual_q * point_i(symbol) - residual_i * point_q(symbol)) >>> (8 + cut_step[turn]);
      end
    end
  endtask

  // Keep the residuals and judge them after the stream
  // The symbols that a bursting link takes during the stream depend on symbol_ready, so the model
  // runs once the stream is over.
  task automatic cut_bursts(longint unsigned first);
    for (int m = 0; m < cut_count; m++)
      sample_at(first + longint'(cut_offset[m]), cut_start[m], cut_link[cut_turn[m]], cut_composite[m], '0, CAPTURE);
  endtask

  // Pick the link of the next symbol of the stream
  // The symbols go to the other links in turn. With cut_own set, every cut_own-th symbol goes to
  // the bursting links in turn instead.
  function automatic int stream_link(int given, int turn, inout int other);
    if (cut_own != 0 && given % cut_own == cut_own - 1) return cut_link[turn];
    while (bursting(other)) other = (other + 1) % 16;
    return other;
  endfunction

  // Hold a symbol at every edge and record symbol_ready
  task automatic cut_symbols(longint unsigned first, longint unsigned last);
    int other;
    int turn;
    int given;
    int link;
    int index;
    other = 0;
    turn = 0;
    given = 0;
    link = stream_link(given, turn, other);
    index = random_range(0, 31);
    while (cycle + 1 < first) @(negedge clk);
    symbol_valid = 1'b1;
    while (cycle + 1 <= last) begin
      symbol_link = 4'(link);
      symbol_index = 5'(index);
      ready_trace.push_back(symbol_ready === 1'b1);
      if (symbol_ready === 1'b1) begin
        record_symbol(link, index);
        given++;
        if (bursting(link)) turn = (turn + 1) % cut_links;
        else other = (other + 1) % 16;
        link = stream_link(given, turn, other);
        index = random_range(0, 31);
      end
      @(negedge clk);
    end
    symbol_valid = 1'b0;
  endtask

  // Fewest symbols taken in any span of the trace
  function automatic int fewest_taken(int span);
    int taken;
    int fewest;
    taken = 0;
    for (int k = 0; k < span; k++) taken += int'(ready_trace[k]);
    fewest = taken;
    for (int k = span; k < ready_trace.size(); k++) begin
      taken += int'(ready_trace[k]) - int'(ready_trace[k - span]);
      if (taken < fewest) fewest = taken;
    end
    return fewest;
  endfunction

  task automatic judge_symbol_port(string name);
    int longest;
    int run;
    int taken;
    int short_recoveries;
    int fewest_span;
    int fewest_128;
    if (ready_trace.size() < 128) begin
      fail($sformatf("%s: only %0d cycles of symbol_ready recorded", name, ready_trace.size()));
      return;
    end
    longest = 0;
    run = 0;
    taken = 0;
    short_recoveries = 0;
    for (int k = 0; k < ready_trace.size(); k++) begin
      if (ready_trace[k]) begin
        taken++;

        // Judge a run of RECOVERY or more once the trace holds the RECOVERY cycles after it
        if (run >= RECOVERY && k + RECOVERY <= ready_trace.size()) begin
          int ones;
          ones = 0;
          while (ones < RECOVERY && ready_trace[k + ones]) ones++;
          if (ones < RECOVERY) begin
            short_recoveries++;
            if (short_recoveries == 1)
              fail($sformatf("%s: a run of %0d cycles at 0 ending at stream cycle %0d is followed by %0d at 1",
                             name, run, k, ones));
          end
        end
        run = 0;
      end else begin
        run++;
        if (run > longest) longest = run;
      end
    end
    fewest_span = fewest_taken(TAKE_SPAN);
    fewest_128 = fewest_taken(128);
    $display("cut stream: %0d symbols taken in %0d cycles, longest run of symbol_ready 0 %0d (bound %0d), fewest %0d in %0d (bound %0d), fewest %0d in 128 (bound %0d), %0d short recoveries",
             taken, ready_trace.size(), longest, READY_RUN_BOUND, fewest_span, TAKE_SPAN, TAKE_LEAST, fewest_128,
             MIN_IN_128, short_recoveries);
    checks += 4;
    if (longest > READY_RUN_BOUND)
      fail($sformatf("%s: symbol_ready 0 for %0d cycles in a row, bound %0d", name, longest, READY_RUN_BOUND));
    if (fewest_span < TAKE_LEAST)
      fail($sformatf("%s: %0d symbols taken in %0d cycles, bound %0d", name, fewest_span, TAKE_SPAN, TAKE_LEAST));
    if (fewest_128 < MIN_IN_128)
      fail($sformatf("%s: %0d symbols taken in 128 cycles, bound %0d", name, fewest_128, MIN_IN_128));
    if (short_recoveries > 0)
      fail($sformatf("%s: %0d runs of %0d or more followed by fewer than %0d cycles at 1", name, short_recoveries,
                     RECOVERY, RECOVERY));
  endtask

  // Compare the kept residuals with the model's
  task automatic judge_cut_residuals(string name, longint unsigned first, output int wrong);
    int compared;
    string kind;
    wrong = 0;
    compared = captured.size() < cut_count ? captured.size() : cut_count;
    checks++;
    if (captured.size() != cut_count)
      fail($sformatf("%s: %0d residuals kept, %0d samples sent", name, captured.size(), cut_count));
    for (int m = 0; m < compared; m++) begin
      checks++;
      if (captured[m] !== cut_residual[m]) begin
        wrong++;
        kind = "second sample";
        if (cut_start[m]) kind = "start";
        fail($sformatf("%s: residual of the sample at edge %0d (link %0d, %s) expected %06h, seen %06h", name,
                       first + longint'(cut_offset[m]), cut_link[cut_turn[m]], kind, cut_residual[m], captured[m]));
      end
    end
  endtask

  // Name a trial by its links, their DELAY and STEP, and its own symbols
  function automatic string cut_name();
    string links;
    string delays;
    string steps;
    string name;
    links = "";
    delays = "";
    steps = "";
    for (int turn = 0; turn < cut_links; turn++) begin
      string separator;
      separator = turn == 0 ? "" : ", ";
      links = {links, separator, $sformatf("%0d", cut_link[turn])};
      delays = {delays, separator, $sformatf("%0d", cut_delay[turn])};
      steps = {steps, separator, $sformatf("%0d", cut_step[turn])};
    end
    name = cut_links == 1 ? "cut stream: link " : "cut stream: links ";
    name = {name, links, " with DELAY ", delays, " and STEP ", steps};
    if (cut_own != 0) name = {name, $sformatf(", own symbols 1 in %0d", cut_own)};
    if (!cut_pairs) name = {name, ", one-sample bursts"};
    if (cut_pause != 0) name = {name, $sformatf(", pauses of %0d starts", cut_pause)};
    return name;
  endfunction

  task automatic cut_stream_case(int links, int own = 0, logic pairs = 1'b1, int pause = 0, int cycles = CUT_CYCLES);
    longint unsigned stream_first;
    longint unsigned burst_first;
    longint unsigned stream_last;
    int bursts;
    int singles;
    int clipped;
    int unheld;
    int wrong;
    int taken_during;
    string name;
    cut_links = links;
    cut_own = own;
    cut_pairs = pairs;
    cut_pause = pause;
    cut_cycles = cycles;
    name = cut_name();
    $display("%s at LANES %0d", name, LANES);
    begin_case();
    core_reset();

    // Make the links fresh and give them their symbols
    for (int turn = 0; turn < cut_links; turn++)
      write_register(link_address(cut_link[turn]), link_word(1, cut_step[turn], cut_delay[turn]));
    for (int turn = 0; turn < cut_links; turn++)
      for (int k = 0; k < cut_symbols_before[turn]; k++) send_symbol(cut_link[turn], random_range(0, 31));

    plan_cut_bursts(bursts, singles);
    $display("cut stream: %0d bursts, %0d of one sample, %0d residuals to compare", bursts, singles, cut_count);

    // Stream the symbols around the bursts and keep the residuals
    ready_trace.delete();
    captured.delete();
    stream_first = cycle + 4;
    burst_first = stream_first + CUT_LEAD;
    stream_last = burst_first + longint'(cut_cycles + CUT_TAIL);
    fork
      cut_symbols(stream_first, stream_last);
      cut_bursts(burst_first);
    join
    wait_residuals();
    judge_symbol_port(name);

    // Judge the residuals against the symbols that each link had taken at each sample
    taken_during = 0;
    checks++;
    for (int turn = 0; turn < cut_links; turn++) begin
      taken_during += sent[cut_link[turn]] - cut_symbols_before[turn];
      if (sent[cut_link[turn]] > RECORDED)
        fail($sformatf("%s: link %0d took %0d symbols, more than the %0d recorded", name, cut_link[turn],
                       sent[cut_link[turn]], RECORDED));
    end
    model_cut_stream(burst_first, clipped, unheld);
    checks++;
    if (unheld != 0) fail($sformatf("%s: %0d windows are not held", name, unheld));
    judge_cut_residuals(name, burst_first, wrong);
    $display("cut stream: %0d residuals compared, %0d of them clipped, %0d wrong, %0d symbols of the bursting links taken during the stream",
             cut_count, clipped, wrong, taken_during);

    // Expect framing alone, since every start after the first cuts a burst and none passes through
    read_register(STATUS, 32'hff, 32'(FRAMING) | (clipped != 0 ? 32'h80 : 32'h00),
                  $sformatf("%s: STATUS after the stream", name));
    end_case(name);
  endtask

  task automatic cut_stream_test();
    int links [7];
    int delays [7];
    int steps [7];

    // One link with a fixed window, off a word boundary and, with DELAY 8, on one
    links = '{15, 3, 13, 4, 9, 0, 6};
    delays = '{14, 2, 2, 2, 7, 13, 8};
    steps = '{3, 0, 7, 5, 2, 6, 4};
    for (int trial = 0; trial < 7; trial++) begin
      set_cut_link(0, links[trial], delays[trial], steps[trial], 40);
      cut_stream_case(1, 0);
    end

    // One link whose base continues by 16 and realigns back
    set_cut_link(0, 5, 21, 3, 40);
    cut_stream_case(1, 0, 1'b0);
    set_cut_link(0, 12, 40, 5, 70);
    cut_stream_case(1);
    set_cut_link(0, 8, 100, 1, 130);
    cut_stream_case(1);

    // Two links in turns, their windows in one SRAM and in two
    set_cut_link(0, 2, 2, 4, 40);
    set_cut_link(1, 11, 6, 2, 44);
    cut_stream_case(2, 0, 1'b0);
    set_cut_link(0, 6, 21, 0, 40);
    set_cut_link(1, 14, 25, 5, 44);
    cut_stream_case(2, 0, 1'b0);
    set_cut_link(0, 7, 14, 6, 40);
    set_cut_link(1, 10, 21, 3, 40);
    cut_stream_case(2);

    // Hand the first link's bank to a third link with the same windows
    set_cut_link(0, 1, 2, 5, 40);
    set_cut_link(1, 14, 6, 3, 44);
    set_cut_link(2, 12, 2, 7, 40);
    cut_stream_case(3);

    // Own symbols during the stream
    set_cut_link(0, 5, 1, 4, 40);
    cut_stream_case(1, 8);
    set_cut_link(0, 9, 17, 2, 40);
    cut_stream_case(1, 8);
    set_cut_link(0, 3, 2, 6, 40);
    set_cut_link(1, 13, 18, 1, 40);
    cut_stream_case(2, 6);

    // Three starts of the first link and a pause, in which the first link's own symbols continue
    // its base by 16 at its next start
    set_cut_link(0, 11, 17, 3, 40);
    set_cut_link(1, 4, 8, 6, 40);
    cut_stream_case(2, 4, 1'b0, 64, CUT_CYCLES_MOST);
  endtask

  // Watchdog
  initial begin
    #(2000.0 * 1000.0);
    $display("watchdog: test still running after 2000 us");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    string test;
    test = "";
    void'($value$plusargs("test=%s", test));
    $display("rules: test %s, LANES %0d, BEATS %0d, latency %0d cycles, clk period %0d ps", test, LANES, BEATS,
             LATENCY, 2 * longint'(period_ns * 500.0));
    power_up();
    set_up_constellation();
    case (test)
      "status_order": status_order_test();
      "reset_answer": reset_answer_test();
      "link_start": link_start_test();
      "abandoned_read": abandoned_read_test();
      "cut_stream": cut_stream_test();
      default: fail($sformatf("unknown test '%s'", test));
    endcase
    wait_residuals();
    if (due_queue.size() != 0) fail($sformatf("%0d residuals never came", due_queue.size()));
    $display("rules: %0d residuals and %0d checks, %0d mismatches", residuals_checked, checks, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
