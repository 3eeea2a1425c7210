// SRAM clock pulse monitor

`timescale 1ns / 1ps

module rrg_sram_clock_monitor #(
  parameter int PINS = 14
) (
  input logic            clk,
  input logic            core_rst_n,
  input logic            scan_enable,
  input logic [PINS-1:0] gate_clock,
  input logic [PINS-1:0] pin_clock,
  input logic [PINS-1:0] pin_enable
);

  // Pin names, in the order of the bind below
  function automatic string pin_name(int pin);
    case (pin)
      0, 1, 2, 3: return $sformatf("u_symbol_ring.g_memory[%0d].u_sram.u_macro.clk", pin);
      4:          return "u_tap_memory.u_macro.clk";
      13:         return "u_symbol_intake.u_constellation.u_macro.clk";
      default:    return $sformatf("u_correlator.g_memory[%0d].u_memory.u_macro.%s", (pin - 5) / 2,
                                   pin % 2 == 1 ? "rclk" : "wclk");
    endcase
  endfunction

  // Count rising edges at each pin and at the input of its gate
  // Edges are counted on their own and compared at the falling edge of clk, because a gated
  // clock rises a delta after clk and a sample taken at the rising edge could miss it.
  longint unsigned rises [PINS];
  longint unsigned rises_seen [PINS];
  longint unsigned gate_rises [PINS];
  longint unsigned gate_rises_seen [PINS];

  for (genvar pin = 0; pin < PINS; pin++) begin : g_pin
    initial rises[pin] = 0;
    initial gate_rises[pin] = 0;
    always @(posedge pin_clock[pin]) rises[pin] = rises[pin] + 1;
    always @(posedge gate_clock[pin]) gate_rises[pin] = gate_rises[pin] + 1;
  end

  // Sample enables and mode at the rising edge of clk
  // These are the values that the macros and the gates see at that edge, since nothing that drives
  // them has been updated yet.
  logic            sampled;
  logic            sampled_judged;
  logic [PINS-1:0] sampled_access;
  logic [PINS-1:0] sampled_unknown;

  always @(posedge clk) begin
    sampled = 1'b1;
    sampled_judged = core_rst_n === 1'b1 && scan_enable === 1'b0;
    for (int pin = 0; pin < PINS; pin++) begin
      sampled_access[pin] = pin_enable[pin] === 1'b1;
      sampled_unknown[pin] = pin_enable[pin] !== 1'b1 && pin_enable[pin] !== 1'b0;
    end
  end

  // Tallies, judged and in reset or scan
  longint unsigned pulses [2][PINS];
  longint unsigned accesses [2][PINS];
  longint unsigned pulses_without_access [2][PINS];
  longint unsigned accesses_without_pulse [2][PINS];
  longint unsigned unknown_enables [2][PINS];
  longint unsigned stopped_enables [PINS];
  longint unsigned extra_pulses [PINS];
  longint unsigned edges [2];

  initial begin
    sampled = 1'b0;
    for (int pin = 0; pin < PINS; pin++) begin
      for (int mode = 0; mode < 2; mode++) begin
        pulses[mode][pin] = 0;
        accesses[mode][pin] = 0;
        pulses_without_access[mode][pin] = 0;
        accesses_without_pulse[mode][pin] = 0;
        unknown_enables[mode][pin] = 0;
      end
      extra_pulses[pin] = 0;
      stopped_enables[pin] = 0;
      rises_seen[pin] = 0;
      gate_rises_seen[pin] = 0;
    end
    edges[0] = 0;
    edges[1] = 0;
  end

  // Judge the last rising edge of clk at the falling edge
  // An enable counts as an access only when the gate's input clock rose. The accumulator gates sit
  // behind the correlator's root gate, and while that is stopped the correlator holds its state, so
  // an enable then is held over to the first edge that reaches it.
  always @(negedge clk) begin
    bit mode;
    bit pulse;
    bit running;
    bit access;
    if (sampled) begin
      mode = sampled_judged;
      edges[mode]++;
      for (int pin = 0; pin < PINS; pin++) begin
        pulse = rises[pin] != rises_seen[pin];
        running = gate_rises[pin] != gate_rises_seen[pin];
        access = sampled_access[pin] && running;
        if (rises[pin] > rises_seen[pin] + 1) extra_pulses[pin] += rises[pin] - rises_seen[pin] - 1;
        rises_seen[pin] = rises[pin];
        gate_rises_seen[pin] = gate_rises[pin];
        if (pulse) pulses[mode][pin]++;
        if (access) accesses[mode][pin]++;
        if (pulse && !access) pulses_without_access[mode][pin]++;
        if (!pulse && access) accesses_without_pulse[mode][pin]++;
        if (sampled_unknown[pin]) unknown_enables[mode][pin]++;
        if (sampled_judged && sampled_access[pin] && !running) stopped_enables[pin]++;
      end
      sampled = 1'b0;
    end
  end

  // Report at the end of the run
  // +sram_clocks_busy marks a run in which every pin must see judged accesses, so that a monitor
  // that sees no traffic cannot pass.
  final begin
    bit busy;
    int failures;
    busy = $test$plusargs("sram_clocks_busy");
    failures = 0;
    $display("sram clocks: %0d judged edges of clk, %0d in reset or scan", edges[1], edges[0]);
    for (int pin = 0; pin < PINS; pin++) begin
      $display("sram clock %-44s judged pulses %0d accesses %0d pulses_without_access %0d accesses_without_pulse %0d unknown_enables %0d | reset_or_scan pulses %0d accesses %0d pulses_without_access %0d accesses_without_pulse %0d | extra_pulses %0d enables_while_stopped %0d",
               pin_name(pin), pulses[1][pin], accesses[1][pin], pulses_without_access[1][pin],
               accesses_without_pulse[1][pin], unknown_enables[1][pin], pulses[0][pin], accesses[0][pin],
               pulses_without_access[0][pin], accesses_without_pulse[0][pin], extra_pulses[pin],
               stopped_enables[pin]);
      if (pulses_without_access[1][pin] != 0 || accesses_without_pulse[1][pin] != 0 || unknown_enables[1][pin] != 0
          || extra_pulses[pin] != 0) begin
        failures++;
        $display("sram clocks: %s differs from its accesses: %0d pulses without access, %0d accesses without pulse, %0d unknown enables, %0d extra pulses",
                 pin_name(pin), pulses_without_access[1][pin], accesses_without_pulse[1][pin],
                 unknown_enables[1][pin], extra_pulses[pin]);
      end
      if (busy && accesses[1][pin] == 0) begin
        failures++;
        $display("sram clocks: %s has no judged access in a busy run", pin_name(pin));
      end
    end
    if (edges[1] == 0) begin
      failures++;
      $display("sram clocks: no judged edge of clk");
    end
    if (failures == 0) $display("SRAM CLOCKS PASS");
    else $display("SRAM CLOCKS FAIL");
  end

endmodule

// Attach the monitor to the design under test
bind regnitz_rrg_tb rrg_sram_clock_monitor u_sram_clock_monitor (
  .clk                  (dut.clk),
  .core_rst_n           (dut.core_rst_n),
  .scan_enable          (dut.scan_enable),
  .gate_clock           ({dut.u_symbol_intake.u_constellation.u_clock_gate.clk,
                          dut.u_correlator.g_memory[3].u_memory.u_write_gate.clk,
                          dut.u_correlator.g_memory[3].u_memory.u_read_gate.clk,
                          dut.u_correlator.g_memory[2].u_memory.u_write_gate.clk,
                          dut.u_correlator.g_memory[2].u_memory.u_read_gate.clk,
                          dut.u_correlator.g_memory[1].u_memory.u_write_gate.clk,
                          dut.u_correlator.g_memory[1].u_memory.u_read_gate.clk,
                          dut.u_correlator.g_memory[0].u_memory.u_write_gate.clk,
                          dut.u_correlator.g_memory[0].u_memory.u_read_gate.clk,
                          dut.u_tap_memory.u_clock_gate.clk,
                          dut.u_symbol_ring.g_memory[3].u_sram.u_clock_gate.clk,
                          dut.u_symbol_ring.g_memory[2].u_sram.u_clock_gate.clk,
                          dut.u_symbol_ring.g_memory[1].u_sram.u_clock_gate.clk,
                          dut.u_symbol_ring.g_memory[0].u_sram.u_clock_gate.clk}),
  .pin_clock            ({dut.u_symbol_intake.u_constellation.u_macro.clk,
                          dut.u_correlator.g_memory[3].u_memory.u_macro.wclk,
                          dut.u_correlator.g_memory[3].u_memory.u_macro.rclk,
                          dut.u_correlator.g_memory[2].u_memory.u_macro.wclk,
                          dut.u_correlator.g_memory[2].u_memory.u_macro.rclk,
                          dut.u_correlator.g_memory[1].u_memory.u_macro.wclk,
                          dut.u_correlator.g_memory[1].u_memory.u_macro.rclk,
                          dut.u_correlator.g_memory[0].u_memory.u_macro.wclk,
                          dut.u_correlator.g_memory[0].u_memory.u_macro.rclk,
                          dut.u_tap_memory.u_macro.clk,
                          dut.u_symbol_ring.g_memory[3].u_sram.u_macro.clk,
                          dut.u_symbol_ring.g_memory[2].u_sram.u_macro.clk,
                          dut.u_symbol_ring.g_memory[1].u_sram.u_macro.clk,
                          dut.u_symbol_ring.g_memory[0].u_sram.u_macro.clk}),
  .pin_enable           ({dut.u_symbol_intake.u_constellation.u_macro.ce_in,
                          dut.u_correlator.g_memory[3].u_memory.u_macro.wen_in,
                          dut.u_correlator.g_memory[3].u_memory.u_macro.ren_in,
                          dut.u_correlator.g_memory[2].u_memory.u_macro.wen_in,
                          dut.u_correlator.g_memory[2].u_memory.u_macro.ren_in,
                          dut.u_correlator.g_memory[1].u_memory.u_macro.wen_in,
                          dut.u_correlator.g_memory[1].u_memory.u_macro.ren_in,
                          dut.u_correlator.g_memory[0].u_memory.u_macro.wen_in,
                          dut.u_correlator.g_memory[0].u_memory.u_macro.ren_in,
                          dut.u_tap_memory.u_macro.ce_in,
                          dut.u_symbol_ring.g_memory[3].u_sram.u_macro.ce_in,
                          dut.u_symbol_ring.g_memory[2].u_sram.u_macro.ce_in,
                          dut.u_symbol_ring.g_memory[1].u_sram.u_macro.ce_in,
                          dut.u_symbol_ring.g_memory[0].u_sram.u_macro.ce_in})
);
