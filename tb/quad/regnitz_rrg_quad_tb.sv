// Regnitz-RRG quad testbench

// case files, relative to the folder the bench runs in
`ifndef RRG_CASES
`define RRG_CASES "tests/cases"
`endif

`timescale 1ns / 1ps

`ifndef RRG_LANES
`define RRG_LANES 8
`endif

module regnitz_rrg_quad_tb;

  localparam int SLOTS = 4;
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

  // edges that the top adds on the way in and on the way out
  localparam int COMPOSITE_STAGE = 1;
  localparam int RESIDUAL_STAGE = 1;

  localparam logic [31:0] ID_VALUE = 32'h5252_4703;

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
  logic [SLOTS-1:0] composite_valid = '0;
  logic [SLOTS-1:0] composite_start = '0;
  logic [4*SLOTS-1:0] composite_link = '0;
  logic [24*SLOTS-1:0] composite_sample = '0;
  logic [SLOTS-1:0] symbol_valid = '0;
  logic [SLOTS-1:0] symbol_ready;
  logic [5*SLOTS-1:0] symbol_index = '0;
  logic [4*SLOTS-1:0] symbol_link = '0;
  logic [SLOTS-1:0] residual_valid;
  logic [SLOTS-1:0] residual_start;
  logic [4*SLOTS-1:0] residual_link;
  logic [24*SLOTS-1:0] residual_sample;
  logic [13:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic [SLOTS-1:0] irq;
  logic scan_mode = 1'b0;
  logic scan_enable = 1'b0;
  logic [15:0] scan_in = '0;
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
    .scan_mode(scan_mode),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // runs
  string run_name = "workload";
  string case_name [SLOTS];
  int early [SLOTS];
  logic lockstep = 1'b0;
  int phases = 1;
  string slot_list = "";
  string early_list = "";

  // cases that touch neither reset nor cycle-timed APB accesses
  string shared_cases [6] = '{"idle", "partial", "errors", "back_to_back", "ring_stall", "relink"};

  // Each run plays one or more phases. The shared cases rotate, so that over the three mixed runs
  // every case plays once in every slot. A case that needs reset or exact APB cycles plays alone,
  // in each slot in turn. An early slot drives its traffic one edge ahead of its accesses and
  // resets, so that the slot meets them as the block did in the locked bench.
  task automatic choose_phase(int phase);
    string plan [SLOTS];
    int rotation;
    for (int s = 0; s < SLOTS; s++) begin
      plan[s] = "";
      early[s] = 0;
    end
    case (run_name)
      "workload": begin
        plan = '{"workload", "workload", "workload", "workload"};
        lockstep = 1'b1;
      end
      "mixed_a", "mixed_b", "mixed_c": begin
        phases = 2;
        rotation = phase + (run_name == "mixed_a" ? 0 : run_name == "mixed_b" ? 2 : 4);
        for (int s = 0; s < SLOTS; s++) plan[s] = shared_cases[(rotation + s) % 6];
      end
      "accumulator_races", "core_reset", "saturation": begin
        phases = SLOTS;
        plan[phase] = run_name;
        early[phase] = 1;
      end
      "apb_races", "apb_reset": begin
        phases = SLOTS;
        plan[phase] = run_name;
      end
      "registers": ;
      default: give_up(-1, $sformatf("unknown run %s", run_name));
    endcase

    // Take one phase from +slots=A,B,C,D (- for an idle slot) and +early=0101 instead, for trials.
    if (slot_list != "") begin
      int slot;
      string part;
      phases = 1;
      slot = 0;
      part = "";
      for (int k = 0; k <= slot_list.len(); k++) begin
        if (k == slot_list.len() || slot_list.substr(k, k) == ",") begin
          if (slot < SLOTS) plan[slot] = part == "-" ? "" : part;
          slot++;
          part = "";
        end else begin
          part = {part, slot_list.substr(k, k)};
        end
      end
    end
    for (int s = 0; s < SLOTS && s < early_list.len(); s++) early[s] = early_list.substr(s, s) == "1" ? 1 : 0;
    case_name = plan;
    for (int s = 0; s < SLOTS; s++) begin
      if (early[s] != 0) $display("run %s, phase %0d: %s, traffic one edge early", run_name, phase, label(s));
      else $display("run %s, phase %0d: %s", run_name, phase, label(s));
    end
  endtask

  // error reporting
  int errors = 0;
  int slot_errors [SLOTS];

  function automatic string label(int s);
    if (s < 0) return "top";
    return $sformatf("slot %0d %s", s, case_name[s] == "" ? "unused" : case_name[s]);
  endfunction

  function automatic void fail(int s, string message);
    errors = errors + 1;
    if (s >= 0) slot_errors[s] = slot_errors[s] + 1;
    $display("[%0t] %s: mismatch: %s", $time, label(s), message);
    if (errors >= MAX_ERRORS) begin
      $display("stopping after %0d mismatches", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void give_up(int s, string message);
    $display("[%0t] %s: %s", $time, label(s), message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // test data
  logic [63:0] program_memory [SLOTS][PROGRAM_WORDS];
  logic [31:0] residual_memory [SLOTS][RESIDUAL_WORDS];
  logic [63:0] program_file [PROGRAM_WORDS];
  logic [31:0] residual_file [RESIDUAL_WORDS];

  task automatic load_case(int s);
    string folder;
    string name;
    int handle;
    folder = $sformatf("%s/lanes%0d", `RRG_CASES, LANES);
    for (int k = 0; k < PROGRAM_WORDS; k++) program_file[k] = '0;
    for (int k = 0; k < RESIDUAL_WORDS; k++) residual_file[k] = 32'h4000_0000;

    // Fail on a missing file here, because $readmemh only warns.
    name = $sformatf("%s/%s.program", folder, case_name[s]);
    handle = $fopen(name, "r");
    if (handle == 0) give_up(s, $sformatf("cannot open %s", name));
    $fclose(handle);
    $readmemh(name, program_file);
    name = $sformatf("%s/%s.residual", folder, case_name[s]);
    handle = $fopen(name, "r");
    if (handle == 0) give_up(s, $sformatf("cannot open %s", name));
    $fclose(handle);
    $readmemh(name, residual_file);
    for (int k = 0; k < PROGRAM_WORDS; k++) program_memory[s][k] = program_file[k];
    for (int k = 0; k < RESIDUAL_WORDS; k++) residual_memory[s][k] = residual_file[k];
    $display("%s: LANES %0d, BEATS %0d, latency %0d cycles at the slot, %0d at the top", label(s), LANES, BEATS,
             LATENCY, LATENCY + COMPOSITE_STAGE + RESIDUAL_STAGE);
  endtask

  // core reset bookkeeping, in each player's own edges
  longint unsigned accept_from [SLOTS];
  logic outputs_valid = 1'b0;

  // core reset as the top sees it
  longint unsigned reset_assert_at = '1;
  longint unsigned reset_release_at = '1;
  int reset_probe = 0;
  longint unsigned ready_from = '1;
  longint unsigned symbol_deadline = 0;

  // residual checking
  longint unsigned due_queue [SLOTS][$];
  logic [31:0] expected_queue [SLOTS][$];
  int residual_pointer [SLOTS];
  int residuals_checked [SLOTS];
  int residuals_expected [SLOTS];
  logic have_last [SLOTS];
  logic [28:0] last_residual [SLOTS];

  // throughput and activity
  int measure_first [SLOTS];
  int measure_last [SLOTS];
  longint unsigned measure_first_cycle [SLOTS];
  real cycles_per_output [SLOTS];
  real activity_start_ns [SLOTS];
  real activity_end_ns [SLOTS];

  // symbol ports
  logic [9:0] symbol_queue [SLOTS][$];
  longint unsigned symbol_due [SLOTS][$];
  int symbols_accepted [SLOTS];
  int ready_low [SLOTS];

  // APB master, shared by the slots
  logic [63:0] apb_first [SLOTS][$];
  logic [63:0] apb_second [SLOTS][$];
  logic [63:0] apb_third [SLOTS][$];
  longint apb_release_ps [SLOTS][$];
  int apb_reset_request = 0;
  longint apb_reset_request_ps = 0;
  int apb_reset_cycles = 0;
  longint unsigned pcycle = 0;
  longint unsigned probe_edge = 0;
  int probe_offset = 0;
  logic probe_waiting = 1'b0;
  logic presetn_seen_low = 1'b0;
  int apb_done [SLOTS];
  int signed acc_sum_i [SLOTS][512];
  int signed acc_sum_q [SLOTS][512];

  // accumulator reads whose timeout is free
  logic timeout_seen [SLOTS];
  int tries_served [SLOTS];
  int tries_timed_out [SLOTS];
  int tries_out_of_order [SLOTS];
  longint unsigned apb_start_cycle [SLOTS];

  // players
  logic slot_done [SLOTS];
  int barrier_arrived = 0;

  initial for (int s = 0; s < SLOTS; s++) slot_errors[s] = 0;

  task automatic clear_slots();
    for (int s = 0; s < SLOTS; s++) begin
      due_queue[s].delete();
      expected_queue[s].delete();
      symbol_queue[s].delete();
      symbol_due[s].delete();
      accept_from[s] = '1;
      residual_pointer[s] = 0;
      residuals_checked[s] = 0;
      residuals_expected[s] = 0;
      have_last[s] = 1'b0;
      last_residual[s] = '0;
      measure_first[s] = -1;
      measure_last[s] = -1;
      measure_first_cycle[s] = 0;
      cycles_per_output[s] = -1.0;
      activity_start_ns[s] = -1.0;
      activity_end_ns[s] = -1.0;
      symbols_accepted[s] = 0;
      ready_low[s] = 0;
      apb_done[s] = 0;
      timeout_seen[s] = 1'b0;
      tries_served[s] = 0;
      tries_timed_out[s] = 0;
      tries_out_of_order[s] = 0;
      apb_start_cycle[s] = 0;
      slot_done[s] = 1'b0;
      for (int k = 0; k < 512; k++) begin
        acc_sum_i[s][k] = 0;
        acc_sum_q[s][k] = 0;
      end
    end
  endtask

  // residual and symbol ports, one eighth of a period after the falling edge
  logic [SLOTS-1:0] ready_seen;

  always begin
    @(negedge clk);
    #(period_ns / 8.0);
    ready_seen = symbol_ready;
    for (int s = 0; s < SLOTS; s++) begin
      check_residual(s);
      drive_symbol(s);
    end

    // A ready that moves between edges comes through logic from the symbol inputs, not from a register.
    #(period_ns / 8.0);
    if (outputs_valid && symbol_ready !== ready_seen)
      fail(-1, $sformatf("symbol_ready changed from %b to %b between clk edges", ready_seen, symbol_ready));
  end

  task automatic check_residual(int s);
    logic [31:0] expected;
    logic [28:0] seen;
    longint unsigned due;
    if (!outputs_valid) return;
    seen = {residual_start[s], residual_link[4*s +: 4], residual_sample[24*s +: 24]};
    if (residual_valid[s]) begin
      if (due_queue[s].size() == 0) begin
        fail(s, $sformatf("residual_valid with no sample in flight (link %0d)", seen[27:24]));
        return;
      end
      expected = expected_queue[s].pop_front();
      due = due_queue[s].pop_front();
      if (due != cycle)
        fail(s, $sformatf("residual %0d due at cycle %0d, seen at %0d", residuals_checked[s], due, cycle));
      if (seen != expected[28:0])
        fail(s, $sformatf("residual %0d: expected start %0d link %0d sample %06h, seen start %0d link %0d sample %06h",
                          residuals_checked[s], expected[28], expected[27:24], expected[23:0],
                          seen[28], seen[27:24], seen[23:0]));
      if (residuals_checked[s] == measure_first[s]) measure_first_cycle[s] = cycle;
      if (residuals_checked[s] == measure_last[s] && measure_first[s] >= 0) begin
        cycles_per_output[s] = real'(cycle - measure_first_cycle[s]) / real'(measure_last[s] - measure_first[s]);
        $display("[%0t] %s: cycles per output %0.3f", $time, label(s), cycles_per_output[s]);
      end
      residuals_checked[s]++;
      last_residual[s] = seen;

      // The outputs are not specified after a core reset until its first residual.
      if (cycle >= accept_from[s]) have_last[s] = 1'b1;
    end else begin
      if (due_queue[s].size() != 0 && due_queue[s][0] <= cycle) begin
        fail(s, $sformatf("residual %0d missing at cycle %0d", residuals_checked[s], due_queue[s][0]));
        void'(due_queue[s].pop_front());
        void'(expected_queue[s].pop_front());
        residuals_checked[s]++;
      end
      if (have_last[s] && seen != last_residual[s])
        fail(s, "residual outputs changed while residual_valid was low");
    end
  endtask

  // symbol port of a slot
  task automatic drive_symbol(int s);
    logic ready;
    longint unsigned taken;
    ready = ready_seen[s];
    if (outputs_valid) begin
      if (!rst_n || cycle < ready_from) begin
        if (ready) fail(s, "symbol_ready high during core reset");
      end else if (!ready) begin
        ready_low[s]++;
        if (ready_low[s] == READY_LOW_LIMIT) fail(s, $sformatf("symbol_ready low for %0d cycles", READY_LOW_LIMIT));
      end else begin
        ready_low[s] = 0;
      end
    end
    if (symbol_queue[s].size() != 0 && symbol_due[s][0] <= cycle + 1) begin
      symbol_valid[s] = 1'b1;
      {symbol_link[4*s +: 4], symbol_index[5*s +: 5]} = symbol_queue[s][0][8:0];
      if (rst_n && ready) begin
        // After a core reset the slice takes its first symbol at the fourth edge after release.
        taken = cycle + 1;
        if (symbol_queue[s][0][9] && symbol_due[s][0] != taken && taken > symbol_deadline)
          fail(s, $sformatf("symbol due at edge %0d taken at %0d", symbol_due[s][0], taken));
        void'(symbol_queue[s].pop_front());
        void'(symbol_due[s].pop_front());
        symbols_accepted[s]++;
      end
    end else begin
      symbol_valid[s] = 1'b0;
    end
  endtask

  // APB master, driven on the falling edge of pclk
  logic [63:0] apb_op [3];
  int apb_state = 0;
  int apb_owner = 0;
  int apb_turn = 0;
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
    if (apb_reset_request != 0 && time_ps() >= apb_reset_request_ps) begin
      apb_reset_cycles = apb_reset_request;
      apb_reset_request = 0;
    end
    if (apb_reset_cycles != 0 && presetn) begin
      presetn = 1'b0;
      psel = 1'b0;
      penable = 1'b0;
      if (apb_state != 0)
        $display("[%0t] %s: APB access to %03h dropped by presetn", $time, label(apb_owner), apb_op[0][11:0]);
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
      if (pready || pslverr || irq != '0) fail(-1, "pready, pslverr or irq high during APB reset");
    end else if (!pready && pslverr) begin
      fail(-1, "pslverr high while pready is low");
    end else if (pready && !(psel && (apb_state == 1 || apb_state == 2))) begin
      fail(-1, $sformatf("pready high outside a transfer (psel %0d, penable %0d, paddr %04h)", psel, penable, paddr));
    end
    presetn_seen_low = !presetn;
  endtask

  function automatic logic apb_ready(int s);
    return apb_first[s].size() != 0 && apb_release_ps[s][0] <= time_ps();
  endfunction

  function automatic logic apb_queued();
    for (int s = 0; s < SLOTS; s++)
      if (apb_first[s].size() != 0) return 1'b1;
    return 1'b0;
  endfunction

  // idle: start the next access, taking the slots in turn
  task automatic apb_start();
    int s;
    logic probed;
    psel = 1'b0;
    penable = 1'b0;

    // Hold the next access for a probe of the first cycle after a reset.
    if (probe_offset != 0 || (probe_edge != 0 && pcycle + 1 < probe_edge)) begin
      if (apb_queued()) probe_waiting = 1'b1;
      return;
    end
    if (probe_waiting && pcycle + 1 > probe_edge)
      fail(-1, $sformatf("APB probe for pclk edge %0d started late", probe_edge));
    probed = probe_waiting;
    probe_waiting = 1'b0;
    probe_edge = 0;
    s = -1;
    for (int k = 0; k < SLOTS && s < 0; k++)
      if (apb_ready((apb_turn + k) % SLOTS)) s = (apb_turn + k) % SLOTS;
    if (s < 0) begin
      if (probed) fail(-1, "APB probe found no access to start");
      return;
    end
    apb_turn = (s + 1) % SLOTS;
    apb_owner = s;
    apb_op[0] = apb_first[s].pop_front();
    apb_op[1] = apb_second[s].pop_front();
    apb_op[2] = apb_third[s].pop_front();
    void'(apb_release_ps[s].pop_front());
    paddr = {2'(s), apb_op[0][11:0]};
    pwrite = apb_op[0][43:40] == APB_WRITE;
    pwdata = apb_op[0][43:40] == APB_WRITE ? apb_op[1][31:0] : $urandom;
    psel = 1'b1;
    apb_wait = 0;
    apb_start_cycle[s] = cycle;
    apb_state = 1;
  endtask

  // Keep the port writes out of recursive tasks. Verilator 5.046 with --timing drops a write made
  // in a task that calls itself from its scheduling, so logic fed only by that port is never
  // evaluated again (the top's netlist decoder kept the first paddr).
  task automatic apb_step();
    case (apb_state)
      0: apb_start();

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
          fail(apb_owner, $sformatf("APB access to %03h waited more than %0d pclk cycles", apb_op[0][11:0], apb_wait - 1));
          psel = 1'b0;
          penable = 1'b0;
          apb_state = 0;
        end
      end

      // transfer completed at the last rising edge
      3: begin
        apb_finish(apb_owner);
        apb_done[apb_owner]++;
        apb_state = 0;
        apb_start();
      end
      default: apb_state = 0;
    endcase
  endtask

  task automatic apb_finish(int s);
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
      fail(s, $sformatf("pslverr on access to %03h", apb_op[0][11:0]));
      return;
    end
    if (expect_code == EXPECT_ERROR && !apb_error) begin
      fail(s, $sformatf("no pslverr on access to %03h", apb_op[0][11:0]));
      return;
    end

    // Record the outcome of a read that may time out, for the STATUS check and the tally.
    if (kind == APB_ACC_SUM && apb_op[2][33]) begin
      if (apb_error) begin
        timeout_seen[s] = 1'b1;
        tries_timed_out[s]++;
        $display("[%0t] %s: accumulator %0d: pslverr after %0d clk cycles", $time, label(s), index,
                 cycle - apb_start_cycle[s]);
      end else begin
        tries_served[s]++;
        if (tries_timed_out[s] != 0) tries_out_of_order[s]++;
        $display("[%0t] %s: accumulator %0d: read %08h after %0d clk cycles", $time, label(s), index, apb_rdata,
                 cycle - apb_start_cycle[s]);
      end
    end
    if (apb_error) return;
    case (kind)
      APB_WRITE:
        if (apb_op[0][11:2] == 10'h001 && value[6]) timeout_seen[s] = 1'b0;
      APB_READ: begin
        if (apb_op[2][34]) value[6] = timeout_seen[s];
        if ((apb_rdata & mask) != (value & mask) &&
            !(apb_op[2][32] && (apb_rdata & mask) == (apb_op[2][31:0] & mask)))
          fail(s, $sformatf("read of %03h: expected %08h (mask %08h), seen %08h", apb_op[0][11:0], value, mask,
                            apb_rdata));
      end
      APB_ACC_SUM: begin
        if ((apb_rdata & mask) != (value & mask))
          fail(s, $sformatf("accumulator %0d: expected %08h (mask %08h), seen %08h", index, value, mask, apb_rdata));
        acc_sum_i[s][index] = acc_sum_i[s][index] + int'($signed(apb_rdata[15:0]));
        acc_sum_q[s][index] = acc_sum_q[s][index] + int'($signed(apb_rdata[31:16]));
      end
      APB_ACC_FINAL: begin
        acc_sum_i[s][index] = acc_sum_i[s][index] + int'($signed(apb_rdata[15:0]));
        acc_sum_q[s][index] = acc_sum_q[s][index] + int'($signed(apb_rdata[31:16]));
        if (acc_sum_i[s][index] != int'($signed(value[15:0])) || acc_sum_q[s][index] != int'($signed(value[31:16])))
          fail(s, $sformatf("accumulator %0d: expected I %0d Q %0d, read in total I %0d Q %0d", index,
                            $signed(value[15:0]), $signed(value[31:16]), acc_sum_i[s][index], acc_sum_q[s][index]));
        acc_sum_i[s][index] = 0;
        acc_sum_q[s][index] = 0;
      end
      default: ;
    endcase
  endtask

  // Queue an access. A slot that plays early releases it one clk period later.
  task automatic queue_access(int s, logic [63:0] first, logic [63:0] second, logic [63:0] third);
    apb_first[s].push_back(first);
    apb_second[s].push_back(second);
    apb_third[s].push_back(third);
    apb_release_ps[s].push_back(time_ps() + longint'(real'(early[s]) * period_ns * 1000.0));
  endtask

  function automatic logic apb_pending(int s);
    return apb_first[s].size() != 0 || (apb_state != 0 && apb_owner == s);
  endfunction

  // core reset at the top, late by the slot's lead
  task automatic assert_core_reset();
    rst_n = 1'b0;

    // The top registers the slot's residual, so one due at the edge after rst_n falls still comes out.
    for (int s = 0; s < SLOTS; s++) begin
      while (due_queue[s].size() != 0 && due_queue[s][due_queue[s].size() - 1] > cycle + RESIDUAL_STAGE) begin
        void'(due_queue[s].pop_back());
        void'(expected_queue[s].pop_back());
      end
      have_last[s] = 1'b0;
    end
    ready_from = '1;
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    probe_offset = reset_probe;

    // The slice leaves reset after the second edge and sets symbol_ready at the third.
    ready_from = cycle + 2;
    symbol_deadline = cycle + 4;
  endtask

  always @(posedge clk) begin
    #(period_ns / 4.0);
    if (cycle == reset_assert_at) assert_core_reset();
    if (cycle == reset_release_at) release_core_reset();
  end

  // sequencer
  task automatic step(int s);
    @(negedge clk);
    composite_valid[s] = 1'b0;
  endtask

  task automatic drive_sample(int s, logic [63:0] word);
    longint unsigned edge_number;
    logic accepted;
    logic [31:0] expected;
    edge_number = cycle + 1;
    composite_valid[s] = 1'b1;
    composite_start[s] = word[28];
    composite_link[4*s +: 4] = word[27:24];
    composite_sample[24*s +: 24] = word[23:0];
    accepted = edge_number >= accept_from[s];
    expected = residual_memory[s][residual_pointer[s]];
    residual_pointer[s]++;
    if (expected[30]) give_up(s, "residual file ends before the program");
    if (accepted == expected[31])
      give_up(s, $sformatf("sample at edge %0d: scenario and bench disagree on core reset", edge_number));
    if (accepted) begin
      due_queue[s].push_back(edge_number + LATENCY + COMPOSITE_STAGE + RESIDUAL_STAGE);
      expected_queue[s].push_back(expected);
      residuals_expected[s]++;
    end
  endtask

  function automatic logic quiet(int s);
    return !apb_pending(s) && symbol_queue[s].size() == 0 && due_queue[s].size() == 0;
  endfunction

  task automatic wait_quiet(int s, string what);
    int count;
    count = 0;
    while (!quiet(s)) begin
      step(s);
      count++;
      if (count == SYNC_LIMIT)
        give_up(s, $sformatf("%s: slot not quiet after %0d cycles (APB %0d queued, %0d symbols, %0d residuals)",
                             what, count, apb_first[s].size(), symbol_queue[s].size(), due_queue[s].size()));
    end
    repeat (SYNC_QUIET) step(s);
  endtask

  // Hold the slots that play in step at every synchronization, so that their traffic coincides.
  // Every slot arrives on a falling edge, so all of them see the last arrival at the next rising one.
  task automatic barrier(int s, int number);
    barrier_arrived++;
    while (barrier_arrived < number * SLOTS) @(posedge clk);
    step(s);
  endtask

  task automatic core_reset(int s, int length, logic traffic, int probe);
    @(posedge clk);
    #(period_ns / 4.0);
    accept_from[s] = '1;
    timeout_seen[s] = 1'b0;
    reset_probe = probe;
    if (early[s] == 0) assert_core_reset();
    else reset_assert_at = cycle + longint'(early[s]);
    for (int k = 0; k < length; k++) begin
      @(negedge clk);
      composite_valid[s] = traffic && (k % BEATS == 0);
      composite_start[s] = 1'($urandom_range(1, 0));
      composite_link[4*s +: 4] = 4'($urandom);
      composite_sample[24*s +: 24] = 24'($urandom);
    end
    @(posedge clk);
    #(period_ns / 4.0);
    if (early[s] == 0) release_core_reset();
    else reset_release_at = cycle + longint'(early[s]);
    accept_from[s] = cycle + 3;
    step(s);
  endtask

  // Continue 12n - 1 clk cycles before the first clk edge after the n-th pclk edge from now, as
  // the locked bench does. A slot that plays early continues one cycle sooner, and its access is
  // released one cycle later, so that the access meets the slot's traffic where the case placed it.
  // The early slot aims at one pclk edge later, because 12n cycles need not fit before the n-th.
  task automatic align(int s, int periods, int lead);
    longint crossing_ps;
    longint now_ps;
    int ahead;
    int cycles_per_pclk;
    cycles_per_pclk = int'(2.0 * pclk_half_ns / period_ns);
    if (lead == 0) lead = cycles_per_pclk * periods - 1;
    lead += early[s];
    periods += early[s];
    @(posedge pclk);
    crossing_ps = time_ps() + longint'(periods) * longint'(2000.0 * pclk_half_ns);
    @(posedge clk);
    now_ps = time_ps();
    ahead = int'((crossing_ps - now_ps) / clk_period_ps) + 1;
    if (ahead < lead) fail(s, $sformatf("align: pclk edge only %0d cycles ahead", ahead));
    repeat (ahead - lead) @(posedge clk);
    step(s);
  endtask

  task automatic run_program(int s);
    logic [63:0] word;
    logic [3:0] op;
    int pc;
    int syncs;
    pc = 0;
    syncs = 0;
    forever begin
      word = program_memory[s][pc];
      op = word[63:60];
      repeat (int'(word[59:44])) step(s);
      case (op)
        OP_SAMPLE: drive_sample(s, word);
        OP_SYMBOL: begin
          symbol_queue[s].push_back(word[9:0]);
          symbol_due[s].push_back(cycle + 1);
        end
        OP_APB: begin
          queue_access(s, word, program_memory[s][pc + 1], program_memory[s][pc + 2]);
          pc += 2;
        end
        OP_SYNC: begin
          wait_quiet(s, "sync");
          syncs++;
          if (lockstep) barrier(s, syncs);
          $display("[%0t] %s: segment %0d done: %0d residuals, %0d symbols, %0d APB accesses", $time, label(s),
                   syncs, residuals_checked[s], symbols_accepted[s], apb_done[s]);
        end
        OP_CORE_RESET: begin
          $display("[%0t] %s: core reset for %0d cycles", $time, label(s), word[15:0]);
          core_reset(s, int'(word[15:0]), word[16], int'(word[23:20]));
        end
        OP_APB_RESET: begin
          $display("[%0t] %s: APB reset for %0d pclk cycles", $time, label(s), word[15:0]);
          apb_reset_request = int'(word[15:0]);
          apb_reset_request_ps = time_ps() + longint'(real'(early[s]) * period_ns * 1000.0);
        end
        OP_IRQ: begin
          while (apb_pending(s)) step(s);
          repeat (IRQ_SETTLE * 13) step(s);
          if (irq[s] != word[0]) fail(s, $sformatf("irq %0d, expected %0d", irq[s], word[0]));
        end
        OP_MARK: begin
          if (word[7:0] == 1) begin
            measure_first[s] = residuals_expected[s];
            activity_start_ns[s] = $realtime;
          end else begin
            measure_last[s] = residuals_expected[s] - 1;
            activity_end_ns[s] = $realtime;
          end
        end
        OP_WAIT: ;
        OP_ALIGN: align(s, int'(word[7:0]), int'(word[15:8]));
        OP_TALLY: begin
          $display("[%0t] %s: accumulator reads: %0d returned the value, then %0d timed out", $time, label(s),
                   tries_served[s], tries_timed_out[s]);
          if (tries_served[s] < int'(word[31:16]) || tries_timed_out[s] < int'(word[15:0]))
            fail(s, $sformatf("expected at least %0d reads returning the value and %0d timing out",
                              word[31:16], word[15:0]));
          if (tries_out_of_order[s] != 0)
            fail(s, $sformatf("%0d reads returned the value after one had timed out", tries_out_of_order[s]));
          tries_served[s] = 0;
          tries_timed_out[s] = 0;
          tries_out_of_order[s] = 0;
        end
        OP_END: begin
          wait_quiet(s, "end");
          if (!residual_memory[s][residual_pointer[s]][30]) fail(s, "samples left over in the residual file");
          $display("[%0t] %s: %0d residuals, %0d symbols, %0d APB accesses, %0d mismatches", $time, label(s),
                   residuals_checked[s], symbols_accepted[s], apb_done[s], slot_errors[s]);
          if (activity_start_ns[s] >= 0.0)
            $display("%s: activity from %0.1f ns to %0.1f ns", label(s), activity_start_ns[s], activity_end_ns[s]);
          slot_done[s] = 1'b1;
          return;
        end
        default: give_up(s, $sformatf("program word %0d is not an instruction: %016h", pc, word));
      endcase
      pc++;
    end
  endtask

  function automatic logic all_done();
    for (int s = 0; s < SLOTS; s++)
      if (!slot_done[s]) return 1'b0;
    return 1'b1;
  endfunction

  // register checks through the decoder
  task automatic queue_read(int s, logic [11:0] address, logic [31:0] value, logic [1:0] expect_code = EXPECT_OKAY);
    queue_access(s, {OP_APB, 16'd0, APB_READ, expect_code, 26'd0, address}, {32'hFFFF_FFFF, value}, 64'd0);
  endtask

  task automatic queue_write(int s, logic [11:0] address, logic [31:0] value, logic [1:0] expect_code = EXPECT_OKAY);
    queue_access(s, {OP_APB, 16'd0, APB_WRITE, expect_code, 26'd0, address}, {32'd0, value}, 64'd0);
  endtask

  task automatic drain(string what);
    int count;
    logic busy;
    count = 0;
    do begin
      @(negedge clk);
      busy = 1'b0;
      for (int s = 0; s < SLOTS; s++)
        if (!quiet(s)) busy = 1'b1;
      count++;
      if (count == SYNC_LIMIT) give_up(-1, $sformatf("%s: accesses still waiting after %0d cycles", what, count));
    end while (busy);
  endtask

  function automatic logic [31:0] mask_value(int s, int round);
    logic [7:0] value;
    value = 8'h81 >> s | 8'h81 << s;
    if (round != 0) value = ~value;
    return 32'(value);
  endfunction

  function automatic logic [31:0] link_value(int s);
    return 32'((s + 1) << 4 | s << 8 | (8'h30 + s) << 16);
  endfunction

  function automatic logic [31:0] link_pattern(int s, int link, int round);
    logic [31:0] value;
    value = 32'h9E37_79B9 * 32'(link + 1) ^ 32'h0100_0193 * 32'(s + 1);
    if (round != 0) value = ~value;
    return value & 32'h00FF_0371;
  endfunction

  function automatic logic [31:0] constellation_value(int s);
    return 32'h0ABC_0DEF ^ (32'h0101_0101 * s);
  endfunction

  task automatic registers();
    logic [31:0] value;

    // identity of every slot at its own base
    for (int s = 0; s < SLOTS; s++) begin
      queue_read(s, 12'h000, ID_VALUE);
      queue_read(s, 12'h00C, 32'(LANES | BEATS << 4));
    end
    drain("identity");
    $display("[%0t] registers: ID and LANES read in every slot", $time);

    // own values in every slot, then read back from all
    for (int s = 0; s < SLOTS; s++) begin
      queue_write(s, 12'h008, mask_value(s, 0));
      queue_write(s, 12'h10C, link_value(s));
      queue_write(s, 12'h414, constellation_value(s));
    end
    for (int s = 0; s < SLOTS; s++) begin
      queue_read(s, 12'h008, mask_value(s, 0));
      queue_read(s, 12'h10C, link_value(s) & 32'h00FF_0371);
      queue_read(s, 12'h414, constellation_value(s) & 32'h0FFF_0FFF);
    end
    drain("own values");
    $display("[%0t] registers: every slot keeps its own IRQ_MASK, LINK[3] and CONST[5]", $time);

    // one write at a time, every slot read after it
    for (int target = 0; target < SLOTS; target++) begin
      queue_write(target, 12'h008, mask_value(target, 1));
      queue_write(target, 12'h10C, 32'd0);
      drain("isolation write");
      for (int s = 0; s < SLOTS; s++) begin
        queue_read(s, 12'h008, mask_value(s, s <= target ? 1 : 0));
        queue_read(s, 12'h10C, s <= target ? 32'd0 : link_value(s) & 32'h00FF_0371);
        queue_read(s, 12'h414, constellation_value(s) & 32'h0FFF_0FFF);
      end
      drain("isolation read");
    end
    $display("[%0t] registers: a write to one slot changed no other", $time);

    // an error stays with its own access
    for (int s = 0; s < SLOTS; s++) begin
      queue_read(s, 12'h010, 32'd0, EXPECT_ERROR);
      queue_write(s, 12'h000, 32'h1234_5678, EXPECT_ERROR);
      queue_read((s + 1) % SLOTS, 12'h000, ID_VALUE);
    end
    drain("errors");
    $display("[%0t] registers: pslverr only on the slot that refuses", $time);

    // every LINK field at 0 and at 1 in every slot, each slot with its own values
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < SLOTS; s++)
        for (int link = 0; link < 16; link++) queue_write(s, 12'(12'h100 + 4 * link), link_pattern(s, link, round));
      for (int s = 0; s < SLOTS; s++)
        for (int link = 0; link < 16; link++) queue_read(s, 12'(12'h100 + 4 * link), link_pattern(s, link, round));
      drain("link table");
    end
    for (int s = 0; s < SLOTS; s++)
      for (int link = 0; link < 16; link++) queue_write(s, 12'(12'h100 + 4 * link), 32'd0);
    drain("link table clear");
    $display("[%0t] registers: every bit of every LINK register read at 0 and at 1 in every slot", $time);

    // framing and irq of one slot at a time, from a stray sample that passes through
    for (int s = 0; s < SLOTS; s++) queue_write(s, 12'h008, 32'h02);
    drain("framing mask");
    for (int target = 0; target < SLOTS; target++) begin
      @(negedge clk);
      value = $urandom;
      composite_valid[target] = 1'b1;
      composite_start[target] = 1'b0;
      composite_link[4*target +: 4] = 4'(3 * target + 1);
      composite_sample[24*target +: 24] = value[23:0];
      due_queue[target].push_back(cycle + 1 + LATENCY + COMPOSITE_STAGE + RESIDUAL_STAGE);
      expected_queue[target].push_back({3'b000, 1'b0, 4'(3 * target + 1), value[23:0]});
      @(negedge clk);
      composite_valid[target] = 1'b0;
      repeat (LATENCY + 4 + IRQ_SETTLE * 13) @(negedge clk);
      if (irq != 4'(1 << target)) fail(-1, $sformatf("irq %b after framing in slot %0d", irq, target));
      for (int s = 0; s < SLOTS; s++) queue_read(s, 12'h004, s == target ? 32'h02 : 32'h00);
      queue_write(target, 12'h004, 32'hFF);
      drain("framing");
      repeat (IRQ_SETTLE * 13) @(negedge clk);
      if (irq != '0) fail(-1, $sformatf("irq %b after clearing framing in slot %0d", irq, target));
    end
    $display("[%0t] registers: each slot's composite, residual and irq fields are its own", $time);
  endtask

  // watchdog
  initial begin
    longint limit_us;
    limit_us = 1000;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(real'(limit_us) * 1000.0);
    $display("watchdog: run still going after %0d us", limit_us);
    $display("BENCH FAIL");
    $finish;
  end

  // Reset the row between phases as at power-on, so that every case starts from reset values.
  task automatic restart();
    @(posedge clk);
    #(period_ns / 4.0);
    assert_core_reset();
    apb_reset_request = 2;
    apb_reset_request_ps = time_ps();
    while (presetn) @(negedge pclk);
    while (!presetn) @(negedge pclk);
    repeat (10) @(posedge clk);
    #(period_ns / 4.0);
    reset_probe = 0;
    release_core_reset();
    for (int s = 0; s < SLOTS; s++) accept_from[s] = cycle + 3;
    repeat (8) @(negedge pclk);
    @(negedge clk);
  endtask

  // one phase: every slot plays its case, then the idle slots are read
  task automatic play_phase();
    for (int s = 0; s < SLOTS; s++) begin
      if (case_name[s] == "") begin
        slot_done[s] = 1'b1;
      end else begin
        fork
          automatic int slot = s;
          run_program(slot);
        join_none
      end
    end
    while (!all_done()) @(negedge clk);

    // Idle slots hold their reset values, so no access of a playing slot reached them.
    for (int s = 0; s < SLOTS; s++) begin
      if (case_name[s] == "") begin
        queue_read(s, 12'h008, 32'd0);
        queue_read(s, 12'h104, 32'd0);
        queue_read(s, 12'h13C, 32'd0);
      end
    end
    drain("idle slots");
  endtask

  // power-on reset, then the phases
  initial begin
    real worst;
    real window_start;
    real window_end;
    void'($value$plusargs("run=%s", run_name));
    void'($value$plusargs("slots=%s", slot_list));
    void'($value$plusargs("early=%s", early_list));
    clear_slots();
    choose_phase(0);
    for (int s = 0; s < SLOTS; s++)
      if (case_name[s] != "") load_case(s);
    repeat (4) @(negedge pclk);
    apb_reset_cycles = 2;
    repeat (10) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    ready_from = cycle + 2;
    for (int s = 0; s < SLOTS; s++) accept_from[s] = cycle + 3;
    outputs_valid = 1'b1;

    // Let the pclk side see the core leave reset before the first access.
    repeat (8) @(negedge pclk);
    @(negedge clk);
    if (run_name == "registers") begin
      registers();
    end else begin
      play_phase();
      for (int phase = 1; phase < phases; phase++) begin
        clear_slots();
        choose_phase(phase);
        for (int s = 0; s < SLOTS; s++)
          if (case_name[s] != "") load_case(s);
        restart();
        play_phase();
      end
    end

    // worst throughput and the common window
    if (lockstep) begin
      worst = 0.0;
      window_start = 0.0;
      window_end = 1.0e30;
      for (int s = 0; s < SLOTS; s++) begin
        if (cycles_per_output[s] < 0.0) fail(s, "no throughput measured");
        if (cycles_per_output[s] > worst) worst = cycles_per_output[s];
        if (activity_start_ns[s] > window_start) window_start = activity_start_ns[s];
        if (activity_end_ns[s] < window_end) window_end = activity_end_ns[s];
      end
      $display("FIGURE activity_start_ns %0.1f", window_start);
      $display("FIGURE activity_end_ns %0.1f", window_end);
      $display("FIGURE cycles_per_output %0.3f", worst);
    end
    $display("[%0t] run %s: %0d mismatches", $time, run_name, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
