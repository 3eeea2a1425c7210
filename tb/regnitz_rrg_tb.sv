// Regnitz-RRG top-level testbench

// case files, relative to the folder the bench runs in
`ifndef RRG_CASES
`define RRG_CASES "tests/cases"
`endif

`timescale 1ns / 1ps

`ifndef RRG_LANES
`define RRG_LANES 8
`endif

module regnitz_rrg_tb;

  localparam int LANES = `RRG_LANES;
  localparam int BEATS = (16 + LANES - 1) / LANES;
  localparam int LATENCY = 20 + BEATS + 4;
  localparam int PROGRAM_WORDS = 1 << 16;
  localparam int RESIDUAL_WORDS = 1 << 15;
  localparam int MAX_ERRORS = 20;
  localparam int READY_LOW_LIMIT = 32;
  localparam int APB_WAIT_LIMIT = 600;
  localparam int SYNC_LIMIT = 40000;
  localparam int SYNC_QUIET = 100;
  localparam int IRQ_SETTLE = 8;

  // instruction codes
  localparam logic [3:0] OP_SAMPLE = 1;
  localparam logic [3:0] OP_SYMBOL = 2;
  localparam logic [3:0] OP_APB = 3;
  localparam logic [3:0] OP_SYNC = 4;
  localparam logic [3:0] OP_CORE_RESET = 5;
  localparam logic [3:0] OP_APB_RESET = 6;
  localparam logic [3:0] OP_IRQ = 7;
  localparam logic [3:0] OP_MARK = 8;
  localparam logic [3:0] OP_WAIT = 9;
  localparam logic [3:0] OP_ALIGN = 10;
  localparam logic [3:0] OP_TALLY = 11;
  localparam logic [3:0] OP_END = 15;

  localparam logic [3:0] APB_WRITE = 0;
  localparam logic [3:0] APB_READ = 1;
  localparam logic [3:0] APB_ACC_SUM = 2;
  localparam logic [3:0] APB_ACC_FINAL = 3;
  localparam logic [1:0] EXPECT_OKAY = 0;
  localparam logic [1:0] EXPECT_ERROR = 1;
  localparam logic [1:0] EXPECT_EITHER = 2;

  // clocks
  realtime period_ns = 0.8333;
  realtime pclk_half_ns = 5.0;
  realtime pclk_phase_ns = 3.71;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  longint unsigned cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Start pclk at an odd phase so that its edges drift across those of clk.
  initial begin
    #(pclk_phase_ns);
    forever #(pclk_half_ns) pclk = ~pclk;
  end

  longint clk_period_ps = 0;
  longint clk_edge_ps = 0;

  // Take the time through a variable, because a cast of $realtime itself drops the fraction.
  function automatic longint time_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    clk_period_ps = time_ps() - clk_edge_ps;
    clk_edge_ps = time_ps();
  end

  // ports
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
  logic [15:0] scan_in = '0;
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
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // error reporting
  int errors = 0;

  function automatic void fail(string message);
    errors = errors + 1;
    $display("[%0t] mismatch: %s", $time, message);
    if (errors >= MAX_ERRORS) begin
      $display("stopping after %0d mismatches", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // test data
  string test_name = "workload";
  logic [63:0] program_memory [PROGRAM_WORDS];
  logic [31:0] residual_memory [RESIDUAL_WORDS];

  task automatic load_case();
    string folder;
    string name;
    int handle;
    void'($value$plusargs("test=%s", test_name));
    folder = $sformatf("%s/lanes%0d", `RRG_CASES, LANES);
    for (int k = 0; k < PROGRAM_WORDS; k++) program_memory[k] = '0;
    for (int k = 0; k < RESIDUAL_WORDS; k++) residual_memory[k] = 32'h4000_0000;

    // Fail on a missing file here, because $readmemh only warns.
    name = $sformatf("%s/%s.program", folder, test_name);
    handle = $fopen(name, "r");
    if (handle == 0) begin
      $display("cannot open %s", name);
      $display("BENCH FAIL");
      $finish;
    end
    $fclose(handle);
    $readmemh(name, program_memory);
    name = $sformatf("%s/%s.residual", folder, test_name);
    handle = $fopen(name, "r");
    if (handle == 0) begin
      $display("cannot open %s", name);
      $display("BENCH FAIL");
      $finish;
    end
    $fclose(handle);
    $readmemh(name, residual_memory);
    $display("test %s, LANES %0d, BEATS %0d, latency %0d cycles", test_name, LANES, BEATS, LATENCY);
  endtask

  // core reset bookkeeping
  longint unsigned accept_from = '1;
  logic outputs_valid = 1'b0;

  // residual checking
  longint unsigned due_queue [$];
  logic [31:0] expected_queue [$];
  int residual_pointer = 0;
  int residuals_checked = 0;
  int residuals_expected = 0;
  logic have_last = 1'b0;
  logic [28:0] last_residual = '0;

  // throughput measurement
  int measure_first = -1;
  int measure_last = -1;
  longint unsigned measure_first_cycle = 0;

  // symbol port
  logic [9:0] symbol_queue [$];
  longint unsigned symbol_due [$];
  int symbols_accepted = 0;
  int ready_low = 0;

  // APB master
  logic [63:0] apb_first [$];
  logic [63:0] apb_second [$];
  logic [63:0] apb_third [$];
  int apb_reset_cycles = 0;
  longint unsigned pcycle = 0;
  longint unsigned probe_edge = 0;
  int probe_offset = 0;
  logic probe_waiting = 1'b0;
  logic presetn_seen_low = 1'b0;
  int apb_done = 0;
  int signed acc_sum_i [512];
  int signed acc_sum_q [512];

  // accumulator reads whose timeout is free
  logic timeout_seen = 1'b0;
  int tries_served = 0;
  int tries_timed_out = 0;
  int tries_out_of_order = 0;
  longint unsigned apb_start_cycle = 0;

  initial begin
    for (int k = 0; k < 512; k++) begin
      acc_sum_i[k] = 0;
      acc_sum_q[k] = 0;
    end
  end

  // residual and symbol port, one eighth of a period after the falling edge
  always begin
    @(negedge clk);
    #(period_ns / 8.0);
    check_residual();
    drive_symbol();
  end

  task automatic check_residual();
    logic [31:0] expected;
    longint unsigned due;
    if (!outputs_valid) return;
    if (residual_valid) begin
      if (due_queue.size() == 0) begin
        fail($sformatf("residual_valid with no sample in flight (link %0d)", residual_link));
        return;
      end
      expected = expected_queue.pop_front();
      due = due_queue.pop_front();
      if (due != cycle)
        fail($sformatf("residual %0d due at cycle %0d, seen at %0d", residuals_checked, due, cycle));
      if ({residual_start, residual_link, residual_sample} != expected[28:0])
        fail($sformatf("residual %0d: expected start %0d link %0d sample %06h, seen start %0d link %0d sample %06h",
                       residuals_checked, expected[28], expected[27:24], expected[23:0],
                       residual_start, residual_link, residual_sample));
      if (residuals_checked == measure_first) measure_first_cycle = cycle;
      if (residuals_checked == measure_last && measure_first >= 0)
        $display("FIGURE cycles_per_output %0.3f",
                 real'(cycle - measure_first_cycle) / real'(measure_last - measure_first));
      residuals_checked++;
      last_residual = {residual_start, residual_link, residual_sample};

      // The outputs are not specified after a core reset until its first residual.
      if (cycle >= accept_from) have_last = 1'b1;
    end else begin
      if (due_queue.size() != 0 && due_queue[0] <= cycle) begin
        fail($sformatf("residual %0d missing at cycle %0d", residuals_checked, due_queue[0]));
        void'(due_queue.pop_front());
        void'(expected_queue.pop_front());
        residuals_checked++;
      end
      if (have_last && {residual_start, residual_link, residual_sample} != last_residual)
        fail("residual outputs changed while residual_valid was low");
    end
  endtask

  task automatic drive_symbol();
    if (outputs_valid) begin
      if (!rst_n || cycle < accept_from) begin
        if (symbol_ready) fail("symbol_ready high during core reset");
      end else if (!symbol_ready) begin
        ready_low++;
        if (ready_low == READY_LOW_LIMIT) fail($sformatf("symbol_ready low for %0d cycles", READY_LOW_LIMIT));
      end else begin
        ready_low = 0;
      end
    end
    if (symbol_queue.size() != 0 && symbol_due[0] <= cycle + 1) begin
      symbol_valid = 1'b1;
      {symbol_link, symbol_index} = symbol_queue[0][8:0];
      if (rst_n && symbol_ready && cycle >= accept_from) begin
        if (symbol_queue[0][9] && symbol_due[0] != cycle + 1)
          fail($sformatf("symbol due at edge %0d taken at %0d", symbol_due[0], cycle + 1));
        void'(symbol_queue.pop_front());
        void'(symbol_due.pop_front());
        symbols_accepted++;
      end
    end else begin
      symbol_valid = 1'b0;
    end
  endtask

  // APB master, driven on the falling edge of pclk
  logic [63:0] apb_op [3];
  int apb_state = 0;
  int apb_wait = 0;
  logic [31:0] apb_rdata;
  logic apb_error;

  always @(posedge pclk) begin
    pcycle = pcycle + 1;
    if (probe_offset != 0 && rst_n) begin
      probe_edge = pcycle + longint'(probe_offset);
      probe_offset = 0;
    end
  end

  always @(negedge pclk) begin
    if (outputs_valid) check_apb_outputs();
    if (apb_reset_cycles != 0 && presetn) begin
      presetn = 1'b0;
      psel = 1'b0;
      penable = 1'b0;
      if (apb_state != 0) $display("[%0t] APB access to %03h dropped by presetn", $time, apb_op[0][11:0]);
      apb_state = 0;
    end else if (apb_reset_cycles != 0) begin
      apb_reset_cycles--;

      // Release after a falling edge, so P is the next rising edge and the
      // first setup phase is sampled at P + 2.
      if (apb_reset_cycles == 0) begin
        presetn = 1'b1;
        probe_edge = pcycle + 3;
      end
    end else begin
      apb_step();
    end
  end

  task automatic check_apb_outputs();
    if (!presetn && presetn_seen_low) begin
      if (pready || pslverr || irq) fail("pready, pslverr or irq high during APB reset");
    end else if (!pready && pslverr) begin
      fail("pslverr high while pready is low");
    end else if (pready && !(psel && (apb_state == 1 || apb_state == 2))) begin
      fail($sformatf("pready high outside a transfer (psel %0d, penable %0d, paddr %03h)", psel, penable, paddr));
    end
    presetn_seen_low = !presetn;
  endtask

  task automatic apb_step();
    case (apb_state)
      // idle: start the next access
      0: begin
        psel = 1'b0;
        penable = 1'b0;

        // Hold the next access for a probe of the first cycle after a reset.
        if (probe_offset != 0 || (probe_edge != 0 && pcycle + 1 < probe_edge)) begin
          if (apb_first.size() != 0) probe_waiting = 1'b1;
          return;
        end
        if (probe_waiting && pcycle + 1 > probe_edge)
          fail($sformatf("APB probe for pclk edge %0d started late", probe_edge));
        probe_waiting = 1'b0;
        probe_edge = 0;
        if (apb_first.size() != 0) begin
          apb_op[0] = apb_first.pop_front();
          apb_op[1] = apb_second.pop_front();
          apb_op[2] = apb_third.pop_front();
          paddr = apb_op[0][11:0];
          pwrite = apb_op[0][43:40] == APB_WRITE;
          pwdata = apb_op[0][43:40] == APB_WRITE ? apb_op[1][31:0] : $urandom;
          psel = 1'b1;
          apb_wait = 0;
          apb_start_cycle = cycle;
          apb_state = 1;
        end
      end

      // setup phase done: enable
      1: begin
        penable = 1'b1;
        apb_state = pready ? 3 : 2;
        apb_rdata = prdata;
        apb_error = pslverr;
      end

      // access phase: wait for pready
      2: begin
        apb_wait++;
        if (pready) begin
          apb_rdata = prdata;
          apb_error = pslverr;
          apb_state = 3;
        end else if (apb_wait > (apb_op[2][63:48] != 0 ? int'(apb_op[2][63:48]) : APB_WAIT_LIMIT)) begin
          fail($sformatf("APB access to %03h waited more than %0d pclk cycles", paddr, apb_wait - 1));
          psel = 1'b0;
          penable = 1'b0;
          apb_state = 0;
        end
      end

      // transfer completed at the last rising edge
      3: begin
        apb_finish();
        apb_done++;
        apb_state = 0;
        apb_step();
      end
      default: apb_state = 0;
    endcase
  endtask

  task automatic apb_finish();
    logic [3:0] kind;
    logic [1:0] expect_code;
    logic [31:0] mask;
    logic [31:0] value;
    int index;
    kind = apb_op[0][43:40];
    expect_code = apb_op[0][39:38];
    mask = apb_op[1][63:32];
    value = apb_op[1][31:0];
    index = int'(apb_op[0][10:2]);
    if (expect_code == EXPECT_OKAY && apb_error) begin
      fail($sformatf("pslverr on access to %03h", apb_op[0][11:0]));
      return;
    end
    if (expect_code == EXPECT_ERROR && !apb_error) begin
      fail($sformatf("no pslverr on access to %03h", apb_op[0][11:0]));
      return;
    end

    // Record the outcome of a read that may time out, for the STATUS check and the tally.
    if (kind == APB_ACC_SUM && apb_op[2][33]) begin
      if (apb_error) begin
        timeout_seen = 1'b1;
        tries_timed_out++;
        $display("[%0t] accumulator %0d: pslverr after %0d clk cycles", $time, index, cycle - apb_start_cycle);
      end else begin
        tries_served++;
        if (tries_timed_out != 0) tries_out_of_order++;
        $display("[%0t] accumulator %0d: read %08h after %0d clk cycles", $time, index, apb_rdata,
                 cycle - apb_start_cycle);
      end
    end
    if (apb_error) return;
    case (kind)
      APB_WRITE:
        if (apb_op[0][11:2] == 10'h001 && value[6]) timeout_seen = 1'b0;
      APB_READ: begin
        if (apb_op[2][34]) value[6] = timeout_seen;
        if ((apb_rdata & mask) != (value & mask) &&
            !(apb_op[2][32] && (apb_rdata & mask) == (apb_op[2][31:0] & mask)))
          fail($sformatf("read of %03h: expected %08h (mask %08h), seen %08h", apb_op[0][11:0], value, mask, apb_rdata));
      end
      APB_ACC_SUM: begin
        if ((apb_rdata & mask) != (value & mask))
          fail($sformatf("accumulator %0d: expected %08h (mask %08h), seen %08h", index, value, mask, apb_rdata));
        acc_sum_i[index] = acc_sum_i[index] + int'($signed(apb_rdata[15:0]));
        acc_sum_q[index] = acc_sum_q[index] + int'($signed(apb_rdata[31:16]));
      end
      APB_ACC_FINAL: begin
        acc_sum_i[index] = acc_sum_i[index] + int'($signed(apb_rdata[15:0]));
        acc_sum_q[index] = acc_sum_q[index] + int'($signed(apb_rdata[31:16]));
        if (acc_sum_i[index] != int'($signed(value[15:0])) || acc_sum_q[index] != int'($signed(value[31:16])))
          fail($sformatf("accumulator %0d: expected I %0d Q %0d, read in total I %0d Q %0d", index,
                         $signed(value[15:0]), $signed(value[31:16]), acc_sum_i[index], acc_sum_q[index]));
        acc_sum_i[index] = 0;
        acc_sum_q[index] = 0;
      end
      default: ;
    endcase
  endtask

  // sequencer
  task automatic step();
    @(negedge clk);
    composite_valid = 1'b0;
  endtask

  task automatic drive_sample(logic [63:0] word);
    longint unsigned edge_number;
    logic accepted;
    logic [31:0] expected;
    edge_number = cycle + 1;
    composite_valid = 1'b1;
    composite_start = word[28];
    composite_link = word[27:24];
    composite_sample = word[23:0];
    accepted = rst_n && edge_number >= accept_from;
    expected = residual_memory[residual_pointer];
    residual_pointer++;
    if (expected[30]) begin
      $display("residual file ends before the program");
      $display("BENCH FAIL");
      $finish;
    end
    if (accepted == expected[31]) begin
      $display("sample at edge %0d: scenario and bench disagree on core reset", edge_number);
      $display("BENCH FAIL");
      $finish;
    end
    if (accepted) begin
      due_queue.push_back(edge_number + LATENCY);
      expected_queue.push_back(expected);
      residuals_expected++;
    end
  endtask

  function automatic logic quiet();
    return apb_first.size() == 0 && apb_state == 0 && symbol_queue.size() == 0 && due_queue.size() == 0;
  endfunction

  task automatic wait_quiet(string what);
    int count;
    count = 0;
    while (!quiet()) begin
      step();
      count++;
      if (count == SYNC_LIMIT) begin
        $display("%s: block not quiet after %0d cycles (APB %0d queued, %0d symbols, %0d residuals)",
                 what, count, apb_first.size(), symbol_queue.size(), due_queue.size());
        $display("BENCH FAIL");
        $finish;
      end
    end
    repeat (SYNC_QUIET) step();
  endtask

  task automatic core_reset(int length, logic traffic, int probe);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    accept_from = '1;
    timeout_seen = 1'b0;
    while (due_queue.size() != 0 && due_queue[due_queue.size() - 1] > cycle) begin
      void'(due_queue.pop_back());
      void'(expected_queue.pop_back());
    end
    have_last = 1'b0;
    for (int k = 0; k < length; k++) begin
      @(negedge clk);
      composite_valid = traffic && (k % BEATS == 0);
      composite_start = $urandom_range(1, 0);
      composite_link = 4'($urandom);
      composite_sample = 24'($urandom);
    end
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    probe_offset = probe;
    accept_from = cycle + 3;
    step();
  endtask

  // Continue 12n - 1 clk cycles before the first clk edge after the n-th pclk edge from now. An
  // access queued 12(n - 1) cycles later has its setup phase sampled at that pclk edge, so its
  // request reaches the core at a fixed cycle, whatever the phase of the two clocks. A nonzero
  // lead continues that many cycles before the edge instead, which does not depend on the period.
  task automatic align(int periods, int lead);
    longint crossing_ps;
    longint now_ps;
    int ahead;
    int cycles_per_pclk;
    cycles_per_pclk = int'(2.0 * pclk_half_ns / period_ns);
    if (lead == 0) lead = cycles_per_pclk * periods - 1;
    @(posedge pclk);
    crossing_ps = time_ps() + longint'(periods) * longint'(2000.0 * pclk_half_ns);
    @(posedge clk);
    now_ps = time_ps();
    ahead = int'((crossing_ps - now_ps) / clk_period_ps) + 1;
    if (ahead < lead) fail($sformatf("align: pclk edge only %0d cycles ahead", ahead));
    repeat (ahead - lead) @(posedge clk);
    step();
  endtask

  task automatic run_program();
    logic [63:0] word;
    logic [3:0] op;
    int pc;
    int syncs;
    pc = 0;
    syncs = 0;
    forever begin
      word = program_memory[pc];
      op = word[63:60];
      repeat (int'(word[59:44])) step();
      case (op)
        OP_SAMPLE: drive_sample(word);
        OP_SYMBOL: begin
          symbol_queue.push_back(word[9:0]);
          symbol_due.push_back(cycle + 1);
        end
        OP_APB: begin
          apb_first.push_back(word);
          apb_second.push_back(program_memory[pc + 1]);
          apb_third.push_back(program_memory[pc + 2]);
          pc += 2;
        end
        OP_SYNC: begin
          wait_quiet("sync");
          syncs++;
          $display("[%0t] segment %0d done: %0d residuals, %0d symbols, %0d APB accesses",
                   $time, syncs, residuals_checked, symbols_accepted, apb_done);
        end
        OP_CORE_RESET: begin
          $display("[%0t] core reset for %0d cycles", $time, word[15:0]);
          core_reset(int'(word[15:0]), word[16], int'(word[23:20]));
        end
        OP_APB_RESET: begin
          $display("[%0t] APB reset for %0d pclk cycles", $time, word[15:0]);
          apb_reset_cycles = int'(word[15:0]);
        end
        OP_IRQ: begin
          while (apb_first.size() != 0 || apb_state != 0) step();
          repeat (IRQ_SETTLE * 13) step();
          if (irq != word[0]) fail($sformatf("irq %0d, expected %0d", irq, word[0]));
        end
        OP_MARK: begin
          if (word[7:0] == 1) begin
            measure_first = residuals_expected;
            $display("FIGURE activity_start_ns %0.1f", $realtime);
          end else begin
            measure_last = residuals_expected - 1;
            $display("FIGURE activity_end_ns %0.1f", $realtime);
          end
        end
        OP_WAIT: ;
        OP_ALIGN: align(int'(word[7:0]), int'(word[15:8]));
        OP_TALLY: begin
          $display("[%0t] accumulator reads: %0d returned the value, then %0d timed out", $time, tries_served,
                   tries_timed_out);
          if (tries_served < int'(word[31:16]) || tries_timed_out < int'(word[15:0]))
            fail($sformatf("expected at least %0d reads returning the value and %0d timing out",
                           word[31:16], word[15:0]));
          if (tries_out_of_order != 0)
            fail($sformatf("%0d reads returned the value after one had timed out", tries_out_of_order));
          tries_served = 0;
          tries_timed_out = 0;
          tries_out_of_order = 0;
        end
        OP_END: begin
          wait_quiet("end");
          if (!residual_memory[residual_pointer][30]) fail("samples left over in the residual file");
          $display("[%0t] %0d residuals, %0d symbols, %0d APB accesses", $time, residuals_checked,
                   symbols_accepted, apb_done);
          if (errors == 0) $display("BENCH PASS");
          else $display("BENCH FAIL");
          $finish;
        end
        default: begin
          $display("program word %0d is not an instruction: %016h", pc, word);
          $display("BENCH FAIL");
          $finish;
        end
      endcase
      pc++;
    end
  endtask

  // watchdog
  initial begin
    longint limit_us;
    limit_us = 300;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(real'(limit_us) * 1000.0);
    $display("watchdog: test still running after %0d us", limit_us);
    $display("BENCH FAIL");
    $finish;
  end

  // power-on reset, then the program
  initial begin
    load_case();
    repeat (4) @(negedge pclk);
    apb_reset_cycles = 2;
    repeat (10) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    accept_from = cycle + 3;
    outputs_valid = 1'b1;

    // Let the pclk side see the core leave reset before the first access.
    repeat (8) @(negedge pclk);
    step();
    run_program();
  end

endmodule
